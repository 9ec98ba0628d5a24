# floorplan
# the outline is fixed, so the grade takes the utilization that its closure needs; the synthesis at
# 1.111 ns filled 60.4% of the core after growth, close to the 800 MHz grade's stop at 61%
set utilization 0.65
