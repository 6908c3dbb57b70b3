kind = "block"
kit = "asap7"
cells = 68000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

[[goal]]
figure = "bench_cycles_per_vector"
max = 11.0

[[goal]]
figure = "die_area_um2"
max = 21700.0
