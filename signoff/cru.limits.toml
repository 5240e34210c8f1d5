# PAITA-CRU limits, from the specification
kind = "block"
kit = "asap7"

# Ceiling for the size check, twice the planned 48,000 cells, because
# synthesis settings alone move the count by half
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Macro power assumed for the drop analysis
[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram7_64x28 = 0.8

# Clocks
[[timing.clock]]
name = "clk_tree"
modes = ["func", "capture"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_noc"
modes = ["func", "capture"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Link ports, against the link layer's clock at matched insertion delay
[[timing.port]]
name = "link*"
modes = ["func", "capture"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# Core streams
[[timing.port]]
name = "axis_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# Register port and test ports, and every port during shift
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# Sustained throughput of the workload run, one word per tree cycle
[[goal]]
figure = "bench_up_mbps"
min = 68000

[[goal]]
figure = "bench_down_mbps"
min = 68000

# Outline at the specification's 53% utilization, fixed at RTL freeze
# (168.534 by 269.730 um, 1.6:1 tall)
[[goal]]
figure = "die_area_um2"
max = 45460
