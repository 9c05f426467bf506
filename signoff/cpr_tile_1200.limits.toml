# Bandera-CPR tile, 1,200 MHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the tile's estimate of 26,000 cells

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_fanout = 24

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833              # 76.8 GBd over 64 symbols a cycle
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# the outline of releases 1.0 and 1.1, sized for 62% utilization, 107.7 x 55.1 um
[[goal]]
figure = "die_area_um2"
max = 5940
