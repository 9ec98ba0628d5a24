include = "signoff/ciu_tile_900.limits.toml"
name = "ciu_tile_900c"
design = "designs/ciu_tile_900c.json"

[files]
synth = "build/ciu_tile_900c/synth/ciu_tile.v"
def = "build/ciu_tile_900c/final/ciu_tile.def"
gds = "build/ciu_tile_900c/final/ciu_tile.gds"

# scan is swapped in and stitched by the layout flow, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the eight chains by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain ends on a lockup latch that opens at the falling edge, so that the next tile's chain takes its bit with half a period of hold"

[[mode]]
name = "func"
sdc = ["constraints/ciu_tile_func.sdc"]
vars = { GRADE = "900" }

[[mode]]
name = "shift"
sdc = ["constraints/ciu_tile_shift.sdc"]
vars = { GRADE = "900" }

# port budgets of the tile, 650 ps each way, which leaves the top 650 ps for the spine's wires
[[timing.port]]
name = ["beat_*", "enable", "rst_n", "root_pull", "scan_en", "scan_in*"]
input_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["beat_credit", "root_done", "root_count*", "root_valid", "root_data*", "split_event"]
output_ns = [0.0, 0.65]
load_ff = 3

# the clock port's driver, as the SDC gives every input one
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

# the chains end on lockup latches that open at the falling edge
[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.3]
load_ff = 3

# revision C's power goal at TT with the workload, from the breakdown of release 1.3's tile: the new
# gates stop the clock of 240 registers that load in under 5% of cycles, and the root clock's leaf
# buffers that fed them
[[goal]]
figure = "power_mw"
max = 5.75

# power and drop take the activity of the sustained window that the bench prints, between the
# completions of the first and the last tenth of the workload's tests, which its throughput figure uses
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
