kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

# The requirements give each level its layers, for its supply as well as its signals.
[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 3.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 7,549 um2 of routed standard cells at 54% of the
# core less the ten banks, at the partitions' common height, gives
# 92.4 x 235.0 um (21,704 um2); 1% covers the placement grid.
[[goal]]
figure = "die_area_um2"
max = 21920
