include = ["signoff/ciu_top.limits.toml", "signoff/ciu_top_bumps.toml"]
design = "designs/ciu_top.json"

[files]
synth = "build/ciu_top/synth/ciu_top.v"
def = "build/ciu_top/final/ciu_top.def"
gds = "build/ciu_top/final/ciu_top.gds"

# scan is swapped in and the top's own chains 8 to 11 are stitched by the layout flow, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches chains 8 to 11 by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each of the top's chains ends on a lockup latch that opens at the falling edge, so that the tester takes its bit with half a period of hold"

[[mode]]
name = "func"
sdc = ["constraints/ciu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ciu_top_shift.sdc"]

[[macro]]
name = "ciu_tile"
lef = "build/ciu_tile/views/ciu_tile.lef"
gds = "build/ciu_tile/final/ciu_tile.gds"
lib = { slow = "build/ciu_tile/views/ciu_tile_SS.lib", typical = "build/ciu_tile/views/ciu_tile_TT.lib", fast = "build/ciu_tile/views/ciu_tile_FF.lib" }

# every port is driven by a four-times buffer and loaded with 3 fF
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# the compute reset comes with the traversal-unit interface
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.56]

# the shift mode keeps the functional budgets on the functional ports
[[timing.port]]
name = ["rec_*", "root_*"]
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.0]

# scan inputs come with the traversal-unit interface; the chains end on lockup latches that open at the
# falling edge and only the tester reads them, so the scan outputs keep all but 100 ps of the period
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.1]
