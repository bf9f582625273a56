kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# 2 mW per macro at 1.06 GHz, scaled to the 1.15 GHz grade
macro_mw = { fakeram7_256x32 = 2.18 }

[[timing.clock]]
# 1.15 GHz grade
name = "clk"
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "in_credit*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "out_credit*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# one beat of 64 bits per cycle on each of the 8 outputs at 1.15 GHz
[[goal]]
figure = "bench_egress_gbps"
min = 588.8

[[goal]]
figure = "bench_latency_cycles"
max = 13

# ingress at one beat per cycle on every input, unicast, all inputs backlogged
[[goal]]
figure = "bench_unicast_ingress_gbps"
min = 588.8
