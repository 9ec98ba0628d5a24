# floorplan
# the grade's top keeps release 1.1's pins, so that a chip takes either grade with one abstract
set pin_reference build/ciu_top_eco/views/ciu_top.lef

# placement
set spare_plan flow/ciu_top/spares_900.json

# repair
# scan enable's setup is left out of repair: at the grade's period its 800 um tree to the far tiles held
# the setup repair at global route on a path that sign-off does not time at that period
set repair_scan_enable_setup 0

# global route
# hold is repaired only where the global route's timer sees a miss, since the clock ECO repairs it again
# on extracted wires; a margin just below zero keeps the repair from padding pins that meet hold
set groute_hold_margin -0.1
# the setup repair takes LVT and RVT cells only: with SLVT it raised the share from 9% to 24% while the
# worst paths, the spine's wires to the far tiles, gained little from it
set groute_repair_dont_use {*_ASAP7_75t_SL}

# clock ECO
# Setup is repaired again on extracted wires, with SLVT allowed, where the compute reset into the root
# return's count and the scan hops between tiles kept 10 to 23 ps. The FIFO entries of the traversal
# unit's inputs are clocked 53 ps after the registers that their port budget counts from, and their hold
# fell by 12 to 19 ps between global and detailed route. The hold margin is the extraction's largest lack
# against sign-off's parasitics.
set eco_setup_margin 30
set eco_hold_margin 5
