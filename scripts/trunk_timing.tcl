# Clock arrival along the trunk and the H-tree, at each repeater, tap and tile clk pin, as sign-off's
# parasitics give it. Run from the project root with CORNER, TOP_NETLIST, TOP_SPEF, TILE_LIB, SDC,
# PLATFORM_DIR and THREADS in the environment.
set corner $::env(CORNER)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

set tag [dict get {ss SS ff FF tt TT} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group date} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date
  }
}
read_liberty $::env(TILE_LIB)
read_verilog $::env(TOP_NETLIST)
link_design ciu_top
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# arrivals, late at SS and early at FF, with the constraints' derates
set kind [expr {$corner eq "ff" ? "arrival_min_rise" : "arrival_max_rise"}]
set pins {}
foreach cell [lsort -dictionary [lmap cell [get_cells -regexp {clock_(entry|trunk_\d+|htree_\w+|tap_\d+)}] {get_full_name $cell}]] {
  lappend pins $cell/A
}
foreach cell [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ciu_tile" *] {get_full_name $cell}]] {
  lappend pins $cell/clk
}
foreach pin $pins {
  puts [format "trunk: %s %-32s %7.1f ps" $corner $pin [get_property [get_pins $pin] $kind]]
}
