set corner $::env(VIEW_CORNER)
set tag [string toupper $corner]
set tile_dir $::env(TILE_DIR)
source flow/common.tcl
set block ciu_top

# the tiles are read flat, each with its own parasitics, so that arcs through them and the clock
# insertion to their registers come from their extracted layout rather than from their timing view
foreach vt {LVT RVT SLVT} {
  foreach {group date} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date
  }
}
read_verilog $tile_dir/final/ciu_tile.v
read_verilog $build_dir/final/$block.v
link_design $block
read_spef $build_dir/final/$block.spef
foreach tile [get_cells -filter "ref_name == ciu_tile" *] {
  read_spef -path [get_full_name $tile] $tile_dir/final/ciu_tile.spef
}

# the view carries no port drivers, since the chip's own cells drive the pins, and keeps the scan arcs
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $build_dir/sdc/${block}_func_$tag.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

file mkdir $build_dir/views
set name ${block}_$tag
write_timing_model -library_name $name $build_dir/views/$name.lib
