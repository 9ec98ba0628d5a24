set block ciu_top
set sdc constraints/ciu_top_func.sdc

# floorplan
set west_block 30.0
set spine 32.0
set channel 4.0
set margin 1.08

# routing
set signal_layers M2-M7
set clock_layers M4-M7

if {![info exists corners]} {
  set corners {ss ff}
}
read_libraries $corners
set tile_views build/ciu_tile/views
read_lef $tile_views/ciu_tile.lef
foreach corner $corners {
  read_liberty -corner $corner $tile_views/ciu_tile_[string toupper $corner].lib
}

# cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}
