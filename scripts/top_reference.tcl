# Finds the registers whose clock arrival the top's port budgets count from, as the top's own timing sees
# them, with the tiles as timing models. Run from the project root with CORNER, TOP_NETLIST, TOP_SPEF,
# TILE_LIB, SDC, OUT, PLATFORM_DIR and THREADS in the environment.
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

# the same choice that the constraints make, here over the top's own registers only
set out [open $::env(OUT) w]
foreach clock {clk hclk} {
  set words [at_mean_arrival $clock]
  set index [lsearch $words -reference_pin]
  if {$index < 0} {
    puts "reference: $corner no reference register on $clock"
    exit 1
  }
  set pin [get_full_name [lindex $words $index+1]]
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late [get_property [get_pins $pin] arrival_max_rise]
  puts $out "$clock $pin"
  puts [format "reference: %s %s at %s, arrival %.1f to %.1f ps" $corner $clock $pin $early $late]
}
close $out
