# clock ECO
# the FIFO entries of the traversal unit's inputs are clocked 53 ps after the registers that their port
# budget counts from, and their hold fell by 12 to 19 ps between global and detailed route
set eco_hold_margin 8
