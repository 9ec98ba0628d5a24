source flow/common.tcl
source flow/checks.tcl
source flow/ciu_top/setup.tcl

read_db $build_dir/3_clock.odb
set ::clock_tree_built 1
read_sdc $sdc
# scan_en stays free here, so that shift paths get hold repair too
free_scan_enable
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
keep_trunk_layers
if {$trunk_wires eq "drawn"} {
  source flow/ciu_top/trunk.tcl
  draw_trunk
}

# global route
foreach {layer adjustment} {M2 0.3 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_iterations 100 -congestion_report_file $build_dir/reports/4_groute.congestion
estimate_parasitics -global_routing
report_stage 4_groute_unrepaired

# repair on the routed guides
# margins (ps) leave room for the coupling and pin access that only detailed routing brings
global_route -start_incremental
repair_design
if {$groute_repair_dont_use ne ""} {
  set_dont_use $groute_repair_dont_use
}
repair_timing -setup -setup_margin $groute_setup_margin
repair_hold -hold_margin $groute_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/4_groute_incremental.congestion

# checks
global_connect
estimate_parasitics -global_routing
check_constraints 4_groute
check_placed
check_supplies
report_stage 4_groute
finish_checks

save_stage 4_groute
