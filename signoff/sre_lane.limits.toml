# Lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.4

# Every SRAM counted as accessed on each cycle
[power]
macro_mw.fakeram7_64x256 = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Lane outline at RTL freeze: 234.576 x 117.72 um, 53% utilization at the floorplan
[[goal]]
figure = "die_area_um2"
min = 27560
max = 27670
