set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/common.tcl
source flow/ciu_tile/setup.tcl

read_db $build_dir/final/$block.odb

# the view carries no port drivers, since the top's own cells drive the tile's pins, and keeps the scan arcs
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $build_dir/final/$block.spef

file mkdir $build_dir/views
set name ${block}_[string toupper $corner]
write_timing_model -corner $corner -library_name $name $build_dir/views/$name.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$block.lef
}
