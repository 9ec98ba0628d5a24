source flow/common.tcl
source flow/checks.tcl
source flow/ciu_tile/setup.tcl
source flow/scan.tcl
source flow/bitslice.tcl

read_db $build_dir/1_floorplan.odb
read_sdc $sdc
# scan_en stays free here, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# split unit in bit-slice columns
place_bitslice

# global placement
global_placement -timing_driven -density 0.70

# scan chains
stitch_scan_chains {0 1 2 3 4 5 6 7} clk DLLx1_ASAP7_75t_L

# repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# checks
global_connect
estimate_parasitics -placement
check_queries
check_constraints 2_place
check_placed
check_supplies
check_macros {}
check_bitslice
report_stage 2_place
finish_checks

save_stage 2_place
