# floorplan
# the outline is fixed, so the grade takes the utilization that its closure needs; the synthesis at
# 1.111 ns filled 60.4% of the core after growth, close to the 800 MHz grade's stop at 61%
set utilization 0.65

# placement
set spare_plan flow/ciu_tile/spares_900.json

# repair
# Hold is repaired where the timer of each step sees a miss, and again on extracted wires after detailed
# route with the margin that extraction lacks against sign-off's parasitics. A margin just below zero
# keeps the global route's repair from padding pins that already meet hold.
set groute_hold_margin -0.1
set route_hold_margin 6
