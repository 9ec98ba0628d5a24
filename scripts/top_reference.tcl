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

# On sign-off's parasitics, take the registers that sign-off's timing of this layout counted from, from its
# constraints as read. Registers within 0.03 ps of the mean can differ by 1.7 ps in early arrival, and this
# timer's arrivals and register set differ slightly from sign-off's, so its own choice can move a port's hold.
set chosen {}
if {[file tail [file dirname $::env(TOP_SPEF)]] eq "parasitics"} {
  regexp {_([a-z]+)\.sdc$} $::env(SDC) -> mode
  set effective [file dirname [file dirname $::env(TOP_SPEF)]]/timing/$mode/$tag/effective.sdc
  set in [open $effective]
  foreach line [split [read $in] \n] {
    if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\w+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      if {[dict exists $chosen $clock] && [dict get $chosen $clock] ne $pin} {
        puts "reference: $corner two reference registers on $clock in $effective"
        exit 1
      }
      dict set chosen $clock $pin
    }
  }
  close $in
}

# otherwise the same choice that the constraints make, here over the top's own registers only
set out [open $::env(OUT) w]
foreach clock {clk hclk} {
  if {[dict exists $chosen $clock]} {
    set pin [dict get $chosen $clock]
  } elseif {[info exists effective]} {
    puts "reference: $corner no reference register on $clock in $effective"
    exit 1
  } else {
    set words [at_mean_arrival $clock]
    set index [lsearch $words -reference_pin]
    if {$index < 0} {
      puts "reference: $corner no reference register on $clock"
      exit 1
    }
    set pin [get_full_name [lindex $words $index+1]]
  }
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late [get_property [get_pins $pin] arrival_max_rise]
  puts $out "$clock $pin"
  puts [format "reference: %s %s at %s, arrival %.1f to %.1f ps" $corner $clock $pin $early $late]
}
close $out
