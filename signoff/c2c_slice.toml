# Sign-off configuration of the hardened link slice
include = "signoff/c2c_slice.limits.toml"
design = "designs/c2c_slice.json"

[files]
synth = "build/synth/c2c_slice.v"
def = "build/c2c_slice/3_place.def"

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

# Port budgets of the slice, one set for every placement: the top's figures
# plus 50 ps for the top's port buffer, wire and tap spread
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "tx_*"
input_ns = [0.0, 0.390]

[[timing.port]]
name = "rx_*"
output_ns = [0.0, 0.390]

[[timing.port]]
name = "phy_rx_data*"
input_ns = [0.0, 0.470]
against = "pin"

[[timing.port]]
name = "phy_tx_data*"
output_ns = [0.0, 0.470]
against = "pin"

# Neighbour hops: one core cycle with up to 120 ps of skew between slices
[[timing.port]]
name = "sched_in*"
input_ns = [-0.060, 0.400]

[[timing.port]]
name = "cfg_fwd_in_*"
input_ns = [-0.060, 0.400]

[[timing.port]]
name = "cfg_ret_in_*"
input_ns = [-0.060, 0.400]

[[timing.port]]
name = "sched_out*"
output_ns = [-0.060, 0.478]

[[timing.port]]
name = "cfg_fwd_out_*"
output_ns = [-0.060, 0.478]

[[timing.port]]
name = "cfg_ret_out_*"
output_ns = [-0.060, 0.478]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 20]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 20]
