kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "reg_phase"
modes = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_stored_hits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_columns_per_cycle"
min = 1.0

[[goal]]
figure = "bench_trigger_latency_cycles"
max = 7

# Outline fixed at RTL freeze: 5,850.72 x 1,281.42 um
[[goal]]
figure = "die_area_um2"
max = 7497300
