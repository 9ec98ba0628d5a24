source flow/common.tcl
source flow/checks.tcl
source flow/ciu_top/setup.tcl

read_db $build_dir/4_groute.odb
set ::clock_tree_built 1
read_sdc $sdc
free_scan_enable
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
keep_trunk_layers

# decap and filler cells
# decaps carry M1 shapes, so they go in before detailed routing, which then routes around them
set fill_cells {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect

# detailed route
# signals stay on M7 and below, which is also the only layer that crosses the tiles
set top_layer [lindex [split $signal_layers -] 1]
set drc_report $build_dir/reports/5_route.drc
detailed_route -top_routing_layer $top_layer -output_drc $drc_report -verbose 1
if {$trunk_wires eq "drawn"} {
  source flow/ciu_top/trunk.tcl
  release_trunk
}

# checks
# the database is kept on failure too, for a look at the markers
write_db $build_dir/5_route.unchecked.odb
global_connect
check_placed
check_supplies
check_routed 5_route
finish_checks

save_stage 5_route
file delete $build_dir/5_route.unchecked.odb

# timing on extracted wires
# extraction drops the router's patches from the database, so it comes after the save
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 5_route
