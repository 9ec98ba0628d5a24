set block ciu_tile
set sdc constraints/ciu_tile_func.sdc

# speed grade
# the constraints read GRADE too, and a grade's own settings by stage follow the defaults below
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 800}]

# floorplan
# the outline is fixed since the RTL froze: 2,370 sites by 316 rows, 130.14 x 87.48 um with the margin
set utilization 0.60
set aspect 1.5
set growth 1.15
set core_margin 1.08
set core_sites 2370
set core_rows 316

# placement: the plan of spare islands, none if empty
set spare_plan ""

# repair at global route, and after detailed route if a margin is given: hold margins (ps)
set groute_hold_margin 16
set route_hold_margin ""

# clock tree: its root cell and the cells it may build with
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5
set supply_pin_layer M6

# fill
# each threshold flavour has its own decaps and fillers, so that a gap takes the implant of its neighbours
set fill_cells {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# timing views are written one corner a session
if {![info exists corners]} {
  set corners {ss ff}
}
read_libraries $corners

# cells
# the weakest cells and the scan cells stay out of repair; clock gates may be sized
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}

# the grade's own settings, and a revision's
if {$grade != 800} {
  source flow/ciu_tile/grade_$grade.tcl
}
if {[info exists ::env(TILE_REVISION)] && $::env(TILE_REVISION) ne ""} {
  source flow/ciu_tile/revision_$::env(TILE_REVISION).tcl
}
