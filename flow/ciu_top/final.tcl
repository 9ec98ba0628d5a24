source flow/common.tcl
source flow/checks.tcl
source flow/ciu_top/setup.tcl

read_db $build_dir/$::env(ROUTED).odb
global_connect

# checks
detailed_route -check_only -output_drc $build_dir/reports/6_final.drc
check_placed
check_supplies
check_routed 6_final
finish_checks

# final views
# the netlist leaves out taps, decaps and fillers, which have no function
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/$block.odb
write_def $final_dir/$block.def
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[[[ord::get_db] findMaster $master] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $final_dir/$block.v

# parasitics
# the platform has one set of extraction rules for all corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$block.spef
