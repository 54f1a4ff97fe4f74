# Kantele-VCache bank partition: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 24,000 cells
cells = 48000

# Bank share of the 3% static drop budget, which holds at 1.25 times sustained-run power
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Drop is judged at the slow corner, with the specification's SRAM power estimates
[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeram_256x128 = 2.0

# Core clock, 1.1 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "bist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Scan shift, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Frozen partition rectangle, 129.816 x 112.320 um from 54% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 14581
