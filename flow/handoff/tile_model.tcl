# The tile's timing model at one corner for the hand-off, from the routed database with the parasitics
# that sign-off extracted at that corner (SPEF), written to OUT_DIR.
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
read_spef $::env(SPEF)
report_parasitic_annotation

file mkdir $::env(OUT_DIR)
set name ${block}_[string toupper $corner]
write_timing_model -corner $corner -library_name $name $::env(OUT_DIR)/$name.lib
