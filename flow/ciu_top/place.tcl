source flow/common.tcl
source flow/checks.tcl
source flow/ciu_top/setup.tcl
source flow/scan.tcl

read_db $build_dir/1_floorplan.odb
read_sdc $sdc
# scan_en stays free here, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement of the top's own cells
global_placement -timing_driven -density 0.60

# scan chains of the top's own registers
stitch_scan_chains {8 9 10} clk DLLx1_ASAP7_75t_L
stitch_scan_chains {11} hclk DLLx1_ASAP7_75t_L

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
check_macros {R0 MX}
report_stage 2_place
finish_checks

save_stage 2_place
