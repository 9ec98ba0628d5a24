source flow/common.tcl
source flow/checks.tcl
source flow/ciu_tile/setup.tcl
source flow/bitslice.tcl

read_db $build_dir/2_place.odb
read_sdc $sdc
# scan_en stays free here, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# trial clock tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
detailed_placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# repair
estimate_parasitics -placement
repair_timing -hold
repair_timing -setup
detailed_placement

# checks
global_connect
estimate_parasitics -placement
check_constraints 3_clock
check_placed
check_supplies
check_bitslice
report_clock_latency -clock clk -corner ss > $build_dir/reports/3_clock.latency
report_clock_skew -clock clk -corner ss >> $build_dir/reports/3_clock.latency
report_clock_latency -clock clk -corner ff >> $build_dir/reports/3_clock.latency
report_stage 3_clock
finish_checks

save_stage 3_clock
