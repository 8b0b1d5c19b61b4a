kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "isp_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "isp_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "bench_cells_per_cycle"
min = 1.0

# Outline at RTL freeze: 53% starting utilization gives 115.182 x 167.400 um (19,281 um2).
[[goal]]
figure = "die_area_um2"
max = 19380
