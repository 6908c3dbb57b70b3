# Sign-off configuration of the block top
# The bump points come from the power grid step of the flow
include = ["signoff/c2c_top.limits.toml", "build/c2c_top/power_sources.toml"]
design = "design.json"

# Power, and the static drop at that power, are judged while vectors
# stream both ways at the sustained rate of one every 11 cycles: the
# workload run's window from the first vector released on a receive
# stream to the last vector taken on a transmit stream (make duty, window
# B, in this block's bench). Each slice counts at its logic power over the
# same window in its own sign-off run signoff-slice-10 (121.63 mW less
# 72.43 mW in its 16 register files, 49.20 mW) plus the
# requirements' 16 x 1.5 mW. The slice's Liberty views carry no power, so
# this sets the figure rather than adding to one.
power.workload = "test=workload"
power.from_ns = 424.4
power.to_ns = 693.6
power.macro_mw.c2c_slice = 73.20

[files]
synth = "build/synth/c2c_top.v"
def = "build/c2c_top/7_final.def"
gds = "build/c2c_top/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/c2c_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/c2c_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "c2c_slice"
lef = "build/c2c_slice/c2c_slice.lef"
gds = "build/c2c_slice/6_final.gds"
lib = { slow = "build/c2c_slice/c2c_slice_slow.lib", typical = "build/c2c_slice/c2c_slice_typical.lib", fast = "build/c2c_slice/c2c_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# Clock-domain crossings

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_spine.u_rst.stage*"]
reason = "the spine's core reset enters through a two-stage reset synchronizer, asserted at once and released two edges after the input rises"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["core_rst_n"]
to = ["u_spine.u_rst.stage*"]
reason = "the spine's reset synchronizer keeps its asynchronous clear in shift mode and is on no scan chain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "phy*_rx_rst_n", "phy*_tx_rst_n"]
to = ["u_slice*.core_rst_n", "u_slice*.phy_rx_rst_n", "u_slice*.phy_tx_rst_n"]
reason = "the raw resets go to the slices' reset pins, and every slice synchronizes each reset to its own clock; the slice's own crossings check verifies those synchronizers"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "functional mode holds scan_en at 0, so no scan flop reads its scan input; the setup from the scan inputs is dropped in that mode only, and shift mode times these paths"

# Scan ports carry a share of the shift period, and every port in shift mode
# keeps the functional budget of the stream ports
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
