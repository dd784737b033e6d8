# Gokyo-PEA tile: limits of the specification

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[timing]
max_slew_ns = 0.1

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func", "func_aged"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_ctrl"
modes = ["func", "func_aged"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift", "shift_aged"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets by interface
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func", "func_aged"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["pix_*"]
modes = ["func", "func_aged"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["res_*", "match_*"]
modes = ["func", "func_aged"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["func", "func_aged"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["shift", "shift_aged"]
input_pct = [0, 40]
output_pct = [0, 45]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Layers
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power and static IR drop at the slow corner
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x32 = 1.0

# Throughput and fixed latencies from the sustained workload run
[[goal]]
figure = "bench_tile_cycles"
max = 32

[[goal]]
figure = "bench_coef_latency"
max = 5

[[goal]]
figure = "bench_drain_latency"
max = 7

# Outline fixed at RTL freeze: 2:1, long side east-west, from the 50% starting utilization
# of the frozen netlist (259.2 x 129.6 um die)
[[goal]]
figure = "die_area_um2"
max = 33600
