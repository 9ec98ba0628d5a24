# ciu_tile: one of the twelve tiles of the curve intersection unit
kind = "block"
kit = "asap7"

# planned size 29,000 cells; ceiling at twice that, since synthesis settings alone move the count by half
cells = 58000

# compute clock, 800 MHz at SS (0.63 V, 100 C); hold also at FF
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# the 3% static drop is shared: 1% inside the tile, 2% at the top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at RTL freeze: a 1.5:1 rectangle at 60% utilization, 130.14 x 87.48 um
[[goal]]
figure = "die_area_um2"
max = 11400
