# ciu_tile_900: the 900 MHz grade of the curve intersection unit's tile, same function and outline
# as release 1.1
kind = "block"
kit = "asap7"

# planned size 29,000 cells; ceiling at twice that, as for the 800 MHz grade
cells = 58000

# compute clock, 900 MHz at SS (0.63 V, 100 C); hold also at FF; uncertainty as for 800 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.038]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# the 3% static drop is shared again from the 800 MHz grade's drops (0.27% tile, 1.74% top),
# which grow with the clock: 0.75% inside the tile, 2.25% at the top
[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# the outline of the 800 MHz grade, 130.14 x 87.48 um
[[goal]]
figure = "die_area_um2"
max = 11400
