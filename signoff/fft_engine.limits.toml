kind = "block"
kit = "asap7"
# Planned size 18,000 cells: the 11,000 first estimated and the 12-beat
# output buffer that holds results through an output stall. The ceiling is
# twice that, since synthesis settings alone move the count by half.
cells = 36000

[limits]
ir_drop_pct = 2.0

# The requirements give each level its layers, for its supply as well as its signals.
[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_column_cycles"
max = 4608

# Outline at RTL freeze: the partitions at 54% utilization of their routed
# standard-cell area (lane 7,549 um2, split 5,891 um2), one row with four
# 10 um channels, the 83 um strip and both end regions, at 1.6:1. That
# gives 511.7 x 319.8 um (163,650 um2); 1% covers the placement grid.
[[goal]]
figure = "die_area_um2"
max = 165300
