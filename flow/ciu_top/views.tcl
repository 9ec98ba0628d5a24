set corner $::env(VIEW_CORNER)
set tag [string toupper $corner]
source flow/common.tcl
set block ciu_top

# the tiles are read flat, each with its own parasitics, so that arcs through them and the clock
# insertion to their registers come from their extracted layout rather than from their timing view;
# TOP_NETLIST, TOP_SPEF, TILE_NETLIST and TILE_SPEF are the netlists and this corner's parasitics of both
# levels' sign-off, SDC_DIR holds the standalone constraints and VIEWS_DIR takes the model
foreach vt {LVT RVT SLVT} {
  foreach {group date} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date
  }
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $block
read_spef $::env(TOP_SPEF)
foreach tile [get_cells -filter "ref_name == ciu_tile" *] {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
report_parasitic_annotation

# the view carries no port drivers, since the chip's own cells drive the pins, and keeps the scan arcs
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/${block}_func_$tag.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

file mkdir $::env(VIEWS_DIR)
set name ${block}_$tag
write_timing_model -library_name $name $::env(VIEWS_DIR)/$name.lib
