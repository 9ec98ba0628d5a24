source flow/common.tcl
source flow/checks.tcl
source flow/ciu_top/setup.tcl
source flow/ciu_top/balance.tcl

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc
free_scan_enable
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
keep_trunk_layers

set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set db [ord::get_db]
set tiles [column_tiles]
set columns [expr {[llength $tiles] / 2}]

# clock on extracted wires
# the clock stage balanced the taps and the roots on estimated wires, which put the centre taps up to
# 25 ps early once routed; here both are balanced again on the extracted trunk
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set tap_buffers {}
for {set column 0} {$column < $columns} {incr column} {
  lappend tap_buffers [$block_db findInst clock_tap_$column]
}
set roots [dict create]
foreach inst [$block_db getInsts] {
  if {[regexp {^clock_(registers|gates)_(\d+|west)$} [$inst getName] -> kind column]} {
    dict set roots "$column $kind" $inst
  }
}
foreach inst [$block_db getInsts] {
  if {[regexp {^clock_} [$inst getName]]} {
    unset_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$block_db getNets] {
  if {[regexp {^clock_} [$net getName]]} {
    unset_dont_touch [get_nets [$net getName]]
  }
}
remove_fillers
global_route -start_incremental
set tree_lines [balance_taps $tap_buffers]
lappend tree_lines {*}[delay_roots $roots BUFx2_ASAP7_75t_L {}]
set out [open $build_dir/reports/6_clock_eco.tree w]
puts $out [join $tree_lines \n]
close $out

# setup and hold on extracted wires, where the grade asks for them
if {$eco_setup_margin ne ""} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {$eco_hold_margin ne ""} {
  if {$eco_input_hold_margin ne ""} {
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$eco_input_hold_margin}] [get_ports {rec_valid rec_data[*] root_ready}]
  }
  repair_hold -hold_margin $eco_hold_margin
  if {$eco_input_hold_margin ne ""} {
    read_sdc $sdc
    free_scan_enable
    set_propagated_clock [all_clocks]
  }
}

# placement and routes of the changed cells
foreach inst [$block_db getInsts] {
  if {[regexp {^clock_(tap|registers|gates)} [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block_db getInsts] {
  if {[regexp {^clock_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$block_db getNets] {
  if {[regexp {^clock_(entry|trunk|htree)} [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
# the trunk is drawn again on the taps' new places and sizes
if {$trunk_wires eq "drawn"} {
  source flow/ciu_top/trunk.tcl
  draw_trunk
}
global_route -end_incremental
set fill_cells {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -top_routing_layer $top_layer -output_drc $build_dir/reports/6_clock_eco.drc -verbose 1
if {$trunk_wires eq "drawn"} {
  release_trunk
}

# checks
write_db $build_dir/6_clock_eco.unchecked.odb
global_connect
check_placed
check_supplies
check_routed 6_clock_eco
finish_checks

save_stage 6_clock_eco
file delete $build_dir/6_clock_eco.unchecked.odb

# timing and taps on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
for {set column 0} {$column < $columns} {incr column} {
  puts [format "clock: tap %d tiles at %.1f ps" $column [mean_arrival [column_pins $column]]]
}
report_stage 6_clock_eco
if {$eco_hold_margin ne "" && [sta::worst_slack_cmd min] < 0} {
  file delete $build_dir/6_clock_eco.odb
  error "6_clock_eco: hold misses on the routed repair"
}
