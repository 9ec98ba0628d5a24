source flow/common.tcl
source flow/checks.tcl
source flow/ciu_tile/setup.tcl
source flow/bitslice.tcl

read_db $build_dir/3_clock.odb
set ::clock_tree_built 1
read_sdc $sdc
# scan_en stays free here, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
# M2 and M3 carry the pin access of the dense register rows, so they keep more of their tracks in reserve
foreach {layer adjustment} {M2 0.3 M3 0.3 M4 0.2 M5 0.2 M6 0.2} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_iterations 100 -congestion_report_file $build_dir/reports/4_groute.congestion
estimate_parasitics -global_routing
report_stage 4_groute_unrepaired

# repair on the routed guides
# margins (ps) leave room for the coupling and pin access that only detailed routing brings
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin $groute_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/4_groute_incremental.congestion

# antennas on the guides
repair_antennas

# checks
global_connect
estimate_parasitics -global_routing
check_constraints 4_groute
check_placed
check_supplies
check_bitslice
report_stage 4_groute
finish_checks

save_stage 4_groute
