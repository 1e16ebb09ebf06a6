# Laxfield-VOQ top level, from the requirements
kind = "block"
kit = "asap7"
cells = 16000                  # the requirement's estimate of the top's own logic; sign-off allows 1.5 times it

[limits]
ir_drop_pct = 2.0              # the top grid's share of the 3% per rail; the slice takes 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"        # M8 and M9 carry power only

# Clocks: main 1.0 GHz and ring 200 MHz in func, both at 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets in func: ingress and credits 400 ps, egress 450 ps, fault sideband 550 ps, ring 2.0 ns
[[timing.port]]
name = ["in_*", "crd_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["flt_*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every other port, and every port in shift: 30% of its clock's period. Drivers and loads for all.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput and idle latency, from the workload run of the testbench
[[goal]]
figure = "bench_egress_gbps"
min = 504.0

[[goal]]
figure = "bench_idle_latency_cycles"
max = 16

# Frozen outline at RTL freeze: 840 x 385.6 um, eight slices, 10 um channels and the 50 um spine
[[goal]]
figure = "die_area_um2"
max = 323904.5
