kind = "block"
kit = "asap7"
cells = 102000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 3.0

# CORE CLOCK AND APB CLOCK, FUNCTIONAL
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# SOURCE STREAM
[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.424]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# RESULT STREAM
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.424]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# THROUGHPUT, WORST REGION OF THE WORKLOAD
[[goal]]
figure = "bench_box_region_cycles"
max = 1500

[[goal]]
figure = "bench_kaiser_region_cycles"
max = 3500

# OUTLINE, FIXED AT RTL FREEZE
# 199.152 x 124.470 um, 1.6:1, from 54% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 24788
max = 24789
