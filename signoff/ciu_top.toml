include = "signoff/ciu_top.limits.toml"
design = "designs/ciu_top.json"

[files]
synth = "build/ciu_top/synth/ciu_top.v"
def = "build/ciu_top/final/ciu_top.def"
gds = "build/ciu_top/final/ciu_top.gds"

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
modes = ["func"]
input_ns = [0.0, 0.56]
