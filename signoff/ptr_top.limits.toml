kind = "block"
kit = "asap7"
cells = 36000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1494
uncertainty_ns = [0.008, 0.0345]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.2988
uncertainty_ns = [0.008, 0.069]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["ord*", "dec*"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["exe_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["s_axi_*", "sts_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_orders_per_cycle"
min = 2.0

[[goal]]
figure = "bench_same_slot_legs_per_cycle"
min = 1.0

[[goal]]
figure = "bench_uncontended_latency_cycles"
max = 13

[[goal]]
figure = "die_area_um2"
max = 178061
