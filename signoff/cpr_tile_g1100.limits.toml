kind = "block"
kit = "asap7"
# Ceiling: twice the planned 24,000 cells of a tile
cells = 48000

# The 3% static drop per rail is shared: 1.5% here, 1.5% in the top
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Speed grade g1100: the core clock at 1.1 GHz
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

# Outline at RTL freeze: 63.936 x 66.960 um, the tile at 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 4282
