include = ["signoff/ciu_top_900.limits.toml", "signoff/ciu_top_900_bumps.toml"]
design = "designs/ciu_top_900.json"

[files]
synth = "build/ciu_top_900/synth/ciu_top.v"
def = "build/ciu_top_900/final/ciu_top.def"
gds = "build/ciu_top_900/final/ciu_top.gds"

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

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ, which the slave handles alike; TILE_ENABLE is the only writable register and takes HWDATA[11:0]"

# crossings between the compute clock and the fabric clock, all inside the register block
[[crossing]]
scheme = "synchroniser"
from = ["u_dispatch.g_tile[*].pin", "u_regs.acknowledge", "u_regs.compute_reset", "u_regs.enable_register", "u_regs.request"]
reason = "two-stage synchronisers: the tile enable pins and the counter acknowledge and compute reset indication into hclk, the tile enable register and the counter request into clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.counter_index"]
to = ["u_regs.snapshot"]
reason = "the counter index is held while a counter request is up, and the snapshot's clock gate opens only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot"]
to = ["u_regs.read_data", "u_regs.counter_high"]
reason = "the snapshot is held until the request falls, and the read data and high word registers take it only on the synchronised acknowledge"

[[mode]]
name = "func"
sdc = ["constraints/ciu_top_func.sdc"]
vars = { GRADE = "900" }

[[mode]]
name = "shift"
sdc = ["constraints/ciu_top_shift.sdc"]
vars = { GRADE = "900" }

[[macro]]
name = "ciu_tile"
lef = "build/ciu_tile_900/views/ciu_tile.lef"
gds = "build/ciu_tile_900/final/ciu_tile.gds"
lib = { slow = "build/ciu_tile_900/views/ciu_tile_SS.lib", typical = "build/ciu_tile_900/views/ciu_tile_TT.lib", fast = "build/ciu_tile_900/views/ciu_tile_FF.lib" }
report = "build/signoff/ciu_tile_900/report.json"

# every port is driven by a four-times buffer and loaded with 3 fF
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# the compute reset comes with the traversal-unit interface
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.50]

# the shift mode keeps the functional budgets on the functional ports
[[timing.port]]
name = ["rec_*", "root_*"]
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.0]

# scan inputs come with the traversal-unit interface; the chains end on lockup latches that open at the
# falling edge and only the tester reads them, so the scan outputs keep all but 100 ps of the period
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.1]

# the tester changes scan_en between 1 ns and 2 ns after a compute clock edge, and its tree must reach
# every scan enable and clock gate test enable before the next edge: the shift mode times it at the shift
# period
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [1.0, 2.0]


# the grade's power at TT with the workload, from release 1.1's 81.9 mW scaled by the clock and about 6%
# for faster cells
[[goal]]
figure = "power_mw"
max = 98

# power and drop take the activity of the sustained window that the bench prints, between the
# completions of the first and the last tenth of the workload's tests, which its throughput figure uses
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
