kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9804
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "lane*_axi_*"
modes = ["func"]
input_pct = [0.0, 53.0]
output_pct = [0.0, 53.0]

[[timing.port]]
name = "meta_axi_*"
modes = ["func"]
input_pct = [0.0, 44.52]
output_pct = [0.0, 44.52]

[[timing.port]]
name = "cb_*"
modes = ["func"]
input_pct = [0.0, 40.28]
output_pct = [0.0, 40.28]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_rgba8_kilotile_cycles"
max = 2000

[[goal]]
figure = "die_area_um2"
max = 97000
