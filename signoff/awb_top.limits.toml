kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "isp_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = "isp_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

[[timing.port]]
name = ["cam*"]
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["gain*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["irq*"]
modes = ["func"]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_cells_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_gain_latency_cycles"
max = 40000

# Outline at RTL freeze: two rows of four slices, 12 um channels and the east region give 558.846 x 349.110 um (195,099 um2).
[[goal]]
figure = "die_area_um2"
max = 196100
