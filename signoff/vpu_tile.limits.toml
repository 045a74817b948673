# Bokhtar-VPU lane tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                   # twice the planned 22,000 cells of one tile

[limits]
ir_drop_pct = 1.0               # the tile's share of the 3% static drop per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176               # 850 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.035]

# Outline from RTL freeze: the frozen tile's cells at 62% utilization,
# with its supply ring and pin strip
[[goal]]
figure = "die_area_um2"
max = 3820
