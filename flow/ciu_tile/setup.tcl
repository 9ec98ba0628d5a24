set block ciu_tile
set sdc constraints/ciu_tile_func.sdc

# floorplan
set utilization 0.60
set aspect 1.5
set growth 1.15
set core_margin 1.08

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5
set supply_pin_layer M6

# timing views are written one corner a session
if {![info exists corners]} {
  set corners {ss ff}
}
read_libraries $corners

# cells
# the weakest cells and the scan cells stay out of repair; clock gates may be sized
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}
