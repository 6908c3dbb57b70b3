# Sign-off configuration of the hardened link slice, shared by the sign-off
# and the slice's own power runs
include = "signoff/c2c_slice.limits.toml"
design = "designs/c2c_slice.json"

[files]
synth = "build/synth/c2c_slice.v"
def = "build/c2c_slice/6_final.def"
gds = "build/c2c_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/c2c_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/c2c_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# Clock-domain crossings

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "phy_rx_rst_n", "phy_tx_rst_n"]
to = ["u_core_rst.stage*", "u_rx_rst.stage*", "u_tx_rst.stage*"]
reason = "each reset enters its own clock domain through a two-stage reset synchronizer, asserted at once and released two edges after the input rises"

# The reset synchronizers are the only flops without a scan twin, so shift
# reaches them just as the main mode does
[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["core_rst_n", "phy_rx_rst_n", "phy_tx_rst_n"]
to = ["u_core_rst.stage*", "u_rx_rst.stage*", "u_tx_rst.stage*"]
reason = "the reset synchronizers keep their asynchronous clear in shift mode and are on no scan chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_rel.u_writer.write_count_gray", "u_rx_rel.u_playout.read_count_gray"]
reason = "receive buffer frame counts modulo 32 in Gray code, one bit changing per published or retired frame, each into a two-stage synchronizer; a reset or buffer clear returns a count to zero only while the reset handshake keeps the buffer closed"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx.u_writer.write_gray", "u_tx.u_sender.read_gray"]
reason = "transmit buffer frame counts modulo 16 in Gray code, one bit changing per published or sent frame, each into a two-stage synchronizer; a reset or buffer clear returns a count to zero only while the reset handshake keeps the buffer closed"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_rel.u_rx_handshake.request", "u_rx_rel.u_rx_handshake.acknowledge", "u_rx_rel.u_rx_handshake.down", "u_rx_rel.u_core_handshake.request", "u_rx_rel.u_core_handshake.acknowledge", "u_rx_rel.u_core_handshake.down"]
reason = "receive buffer reset handshake: request, acknowledge and down are registered levels that each side holds until the far side's answer comes back through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx.u_writer.core_req", "u_tx.u_writer.core_ack", "u_tx.u_sender.word_req", "u_tx.u_sender.word_ack"]
reason = "transmit buffer reset handshake: registered request and acknowledge levels, each held until the far side's answer is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_rel.u_full_sync.src_toggle", "u_rx_rel.u_abort_sync.src_toggle", "u_rx_rel.u_corrected_sync.src_toggle"]
reason = "receive word events cross as toggles: one level change per event, at most one event per frame of six word cycles, detected on the core side by an edge detector behind the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_link.u_framer.locked"]
reason = "lock state is a registered level shown in STATUS, which may lag by up to four core cycles"

[[crossing]]
scheme = "static"
from = ["slice_id", "slice_position"]
reason = "straps tied to constants at the top, so they never change while a clock runs"

# Port budgets of the slice, one set for every placement. A stream budget is
# the top's 340 ps plus the top's share (port buffer and wire, the H-tree's
# tap spread and 5% on the unshared clock paths of the eight-slice block's
# longer tree): 80 ps on the inputs and 130 ps on the outputs. A PHY budget is the top's 420 ps plus 50 ps.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "tx_*"
input_ns = [0.0, 0.420]

[[timing.port]]
name = "rx_*"
output_ns = [0.0, 0.470]

[[timing.port]]
name = "phy_rx_data*"
input_ns = [0.0, 0.470]
against = "pin"

[[timing.port]]
name = "phy_tx_data*"
output_ns = [0.0, 0.470]
against = "pin"

# Neighbour hops: one core cycle with up to 60 ps of skew between slices
# at SS and 40 ps at FF
[[timing.port]]
name = "sched_in*"
input_ns = [-0.020, 0.300]

[[timing.port]]
name = "cfg_fwd_in_*"
input_ns = [-0.020, 0.300]

[[timing.port]]
name = "cfg_ret_in_*"
input_ns = [-0.020, 0.300]

[[timing.port]]
name = "sched_out*"
output_ns = [-0.020, 0.478]

[[timing.port]]
name = "cfg_fwd_out_*"
output_ns = [-0.020, 0.478]

[[timing.port]]
name = "cfg_ret_out_*"
output_ns = [-0.020, 0.478]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 20]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 20]
