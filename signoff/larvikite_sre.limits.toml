# Top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# Register port clock
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Neighbor ingress and credit return, west edge
[[timing.port]]
name = "nbr_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Local ingress, south edge
[[timing.port]]
name = "loc_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Switch egress grant, east edge
[[timing.port]]
name = "egr_grant*"
modes = ["func"]
input_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Switch egress flits, east edge
[[timing.port]]
name = "egr_*"
modes = ["func"]
output_ns = [0.0, 0.260]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Register port, north edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clocks, resets, test pins, and every port in scan shift
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained merge rate of the slowest lane, as a share of the merge width
[[goal]]
figure = "merge_rate_share"
value = "bench_lane_pairs_per_cycle / bench_merge_width"
min = 0.97

# Merge width accepted after trial synthesis
[[goal]]
figure = "bench_merge_width"
min = 2
max = 4

# Die outline at RTL freeze: 978.352 x 489.176 um, two rows of four lanes of
# 234.576 x 117.72 um at 53% utilization, channels under 10 um
[[goal]]
figure = "die_area_um2"
min = 478000
max = 479200
