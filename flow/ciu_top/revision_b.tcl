# clock trunk
# The trunk takes the kit's least wide width on M6 and M7, 160 nm, with the spacing of wide wires; the
# width table of both layers has no 96 nm. The router keeps wide rules there at the least width, so the
# flow draws the wires.
set trunk_width {M6:M7 0.16}
set trunk_spacing {M6:M7 0.072}
set trunk_wires drawn

# placement
set spare_plan flow/ciu_top/spares_900b.json

# clock ECO
# On the record inputs, sign-off's hold at FF fell 18.4 to 25.2 ps below the extraction's at the input
# FIFO's 181 missing pins: its parasitics clock the FIFO later, and its port budgets count from a later
# reference. Those inputs are repaired to the largest lack, beyond the stage's margin of 5 ps.
set eco_input_hold_margin 21
