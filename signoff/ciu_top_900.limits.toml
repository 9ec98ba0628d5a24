# ciu_top_900: the 900 MHz grade of the control top with twelve ciu_tile_900 instances, same
# function, outline and pins as release 1.1
kind = "block"
kit = "asap7"

# planned size of the top's own logic 17,000 cells; ceiling at twice that
cells = 34000

# compute clock, 900 MHz at SS (0.63 V, 100 C); hold also at FF; uncertainty as for 800 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.038]

# fabric clock for AHB-Lite, 400 MHz, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# traversal-unit interface on clk keeps its share of the cycle: inputs 45% (560 ps at 800 MHz),
# outputs 40% (500 ps at 800 MHz), rounded up
[[timing.port]]
name = ["rec_*", "root_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.45]

# AHB-Lite on hclk: inputs 1,100 ps, outputs 1,000 ps
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.0]

# the 3% static drop is shared again from the 800 MHz grade's drops (0.27% tile, 1.74% top),
# which grow with the clock: 2.25% at the top, 0.75% inside each tile
[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained workload: 0.36 tests a cycle, averaging twenty splits a test
[[goal]]
figure = "bench_tests_per_cycle"
min = 0.36

[[goal]]
figure = "bench_splits_per_test"
min = 20.0

# the outline of the 800 MHz grade, 844.13 x 209.52 um
[[goal]]
figure = "die_area_um2"
max = 177000
