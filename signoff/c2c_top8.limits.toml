kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "phy*_clk"
modes = ["func"]
period_ns = 1.2047
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "phy*_rx_data*"
modes = ["func"]
input_ns = [0.0, 0.420]
against = "pin"

[[timing.port]]
name = "phy*_tx_data*"
modes = ["func"]
output_ns = [0.0, 0.420]
against = "pin"

[[timing.port]]
name = "tx*"
modes = ["func"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = "rx*"
modes = ["func"]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "sync_pulse"
modes = ["func"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_cycles_per_vector"
max = 11.0

[[goal]]
figure = "die_area_um2"
max = 200000.0
