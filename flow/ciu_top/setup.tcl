set block ciu_top
set sdc constraints/ciu_top_func.sdc

# speed grade
# the constraints read GRADE too, and a grade's own settings by stage follow the defaults below
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 800}]

# floorplan
# the outline is fixed since the RTL froze, and the tile rows must fit it
set die_width 844.128
set die_height 209.52
set west_block 40.0
set spine 32.0
set channel 4.0
set margin 1.08

# placement: the plan of spare islands, none if empty
set spare_plan ""

# pins: placed by the floorplan, or as in a released top's abstract where a grade names one
set pin_reference ""

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# clock trunk: its rule on M6 and M7, and who draws its wires, the router or the flow
set trunk_width {M6:M7 *3}
set trunk_spacing {M6:M7 *2}
set trunk_wires router

# repair at global route: margins (ps), and cells that its setup repair leaves out
set groute_setup_margin 20
set groute_hold_margin 10
set groute_repair_dont_use ""

# margins of the clock ECO's repair on extracted wires (ps), no repair if empty, and the hold that the
# record inputs ask beyond the margin
set eco_setup_margin ""
set eco_hold_margin ""
set eco_input_hold_margin ""

# setup from scan enable in repair at the functional period, 0 to leave it out
set repair_scan_enable_setup 1

if {![info exists corners]} {
  set corners {ss ff}
}
read_libraries $corners
# a revision whose tile differs from its grade's names the tile's views in TILE_VIEWS
if {[info exists ::env(TILE_VIEWS)] && $::env(TILE_VIEWS) ne ""} {
  set tile_views $::env(TILE_VIEWS)
} else {
  set tile_views [dict get {800 build/ciu_tile 900 build/ciu_tile_900} $grade]/views
}
read_lef $tile_views/ciu_tile.lef
foreach corner $corners {
  read_liberty -corner $corner $tile_views/ciu_tile_[string toupper $corner].lib
}

# cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}

# hold repair alone may take the hold buffers: the traversal unit's inputs need about 100 ps of hold
# delay at SS, which takes a quarter as many of them as of the smallest plain buffer
set hold_cells {HB*_ASAP7_75t_*}
proc repair_hold {args} {
  unset_dont_use $::hold_cells
  repair_timing -hold {*}$args
  set_dont_use $::hold_cells
}

# Scan enable is left free in the flow, so that repair sees the shift paths' hold. Where a grade asks,
# its setup is left out of repair: sign-off holds it at 0 in the functional mode and times it at the
# 10 ns shift period in the shift mode.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  if {!$::repair_scan_enable_setup} {
    set_false_path -setup -from [get_ports scan_en]
  }
}

# the clock trunk keeps to M6 and M7, which the database does not hold; a trunk drawn by the flow is
# held as special wiring, which the routers leave as it is
proc keep_trunk_layers {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clock_(entry|trunk|htree)} [$net getName]] && ![$net isSpecial]} {
      set_net_routing -layers M6-M7 [get_nets [$net getName]]
    }
  }
}

# the grade's own settings, and a revision's
if {$grade != 800} {
  source flow/ciu_top/grade_$grade.tcl
}
if {[info exists ::env(TOP_REVISION)] && $::env(TOP_REVISION) ne ""} {
  source flow/ciu_top/revision_$::env(TOP_REVISION).tcl
}
