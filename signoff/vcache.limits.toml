# Kantele-VCache top level: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 18,000 cells of the top's own logic
cells = 36000

# Top share of the 3% static drop budget, which holds at 1.25 times sustained-run power
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

# Core clock, 1.1 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "bist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Fabric clock, 533 MHz
[[timing.clock]]
name = ["hclk"]
modes = ["func", "capture", "bist"]
period_ns = 1.876
uncertainty_ns = [0.008, 0.027]

# Scan shift, 100 MHz on every scanned clock
[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# JTAG clock, 50 MHz
[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.027]

# Triangle input from the primitive assembler
[[timing.port]]
name = ["tri_in_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Triangle output to the binner
[[timing.port]]
name = ["tri_out_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Position-shader dispatch and shaded results
[[timing.port]]
name = ["dispatch_*", "shaded_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# AXI4 write master
[[timing.port]]
name = ["m_axi_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# AHB-Lite configuration port on the fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# JTAG TAP at 40% of its period
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan ports at 40% of their clock's period
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Functional ports during shift, at tester timing
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clocks, resets and static test inputs
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained run of the grid mesh against the 40-cycle shader model
[[goal]]
figure = "bench_triangles_per_cycle"
min = 0.85

# Worst all-hit triangle, acceptance to output, without contention
[[goal]]
figure = "bench_hit_latency_cycles"
max = 13

# Frozen top outline, 864.0 x 291.6 um bounding box of the L with the binner's notch
[[goal]]
figure = "die_area_um2"
max = 251943
