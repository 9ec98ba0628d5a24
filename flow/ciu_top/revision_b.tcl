# clock trunk
# The trunk takes the kit's least wide width on M6 and M7, 160 nm, with the spacing of wide wires; the
# width table of both layers has no 96 nm. The router keeps wide rules there at the least width, so the
# flow draws the wires.
set trunk_width {M6:M7 0.16}
set trunk_spacing {M6:M7 0.072}
set trunk_wires drawn

# placement
set spare_plan flow/ciu_top/spares_900b.json
