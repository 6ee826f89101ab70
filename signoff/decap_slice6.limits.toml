kind = "block"
kit = "asap7"

# ceiling at twice the planned 52,000 standard cells of six stages
cells = 104000

[limits]
size_ratio = 1.0
ir_drop_pct = 3.0

# macro power, added to each instance
[power]
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeram7_64x256 = 4.0

# signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# asynchronous reset inputs into their synchronizers
[timing]
max_delay_ns = 0.909

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# header windows from the port aggregator, west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# flow records to the flow table one slice away, east edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20.0

# AXI4-Lite on the divided clock, west edge north end
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# clocks, resets and test ports in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# one packet per three cycles, from the sustained workload
[[goal]]
figure = "bench_cycles_per_record"
max = 3.0

# last input beat to record, for a window that finds the FIFO empty
[[goal]]
figure = "bench_latency_cycles"
max = 30

# outline fixed at the first synthesis: die 388.80 x 97.20 um, 4:1, from 48% starting utilization
[[goal]]
figure = "die_area_um2"
max = 37792.0
