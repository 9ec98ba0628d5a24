source flow/common.tcl
source flow/checks.tcl
source flow/ciu_tile/setup.tcl
source flow/bitslice.tcl

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 5_hold_start

# cells and connections before the edits
set block [ord::get_db_block]
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set before_nets [dict create]
foreach net [$block getNets] {
  dict set before_nets [$net getName] [net_pins $net]
}

# hold repair on extracted wires
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $route_hold_margin

# only new and resized cells move
foreach inst [$block getInsts] {
  if {[dict exists $before_cells [$inst getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before_cells [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $before_cells [$inst getName]] 3]
  }
}

# wires of the nets whose pins changed or moved are routed anew
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [lrange [dict get $before_cells $name] 0 2] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed_cells $name
  }
}
set changed_cells [lsort $changed_cells]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set pins [net_pins $net]
  set touched [expr {![dict exists $before_nets [$net getName]] || [dict get $before_nets [$net getName]] ne $pins}]
  foreach pin $pins {
    if {[lsearch -sorted -exact $changed_cells [lindex $pin 0]] >= 0} {
      set touched 1
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "5_hold: [llength $changed_cells] cells changed, $rerouted nets rerouted"
global_route -end_incremental

# fill and route
filler_placement $fill_cells
global_connect
set top_layer [lindex [split $signal_layers -] 1]
set drc_report $build_dir/reports/5_hold.drc
detailed_route -top_routing_layer $top_layer -output_drc $drc_report -verbose 1
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas
  detailed_route -top_routing_layer $top_layer -output_drc $drc_report -verbose 1
  incr rounds
}

# checks
write_db $build_dir/5_hold.unchecked.odb
global_connect
check_placed
check_supplies
check_bitslice
check_routed 5_hold
finish_checks

save_stage 5_hold
file delete $build_dir/5_hold.unchecked.odb

# timing on the new wires
# the last hold repair is judged on the wires that it routed, and its database goes if hold misses
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 5_hold
if {[sta::worst_slack_cmd min] < 0} {
  file delete $build_dir/5_hold.odb
  error "5_hold: hold misses on the routed repair"
}
