# Times the top with its tiles flat at one corner, and measures the compute clock at every register.
# Run from the project root with CORNER, TOP_NETLIST, TILE_NETLIST, TOP_SPEF, TILE_SPEF, SDC, PARASITICS,
# REPORT, PLATFORM_DIR and THREADS in the environment.
set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
set misses {}
proc miss {message} {
  lappend ::misses $message
  puts "flat: $::corner $::mode FAILS: $message"
}
proc ps {value} {
  return [format %.1f [expr {$value * 1e12}]]
}

# design
set tag [dict get {ss SS ff FF tt TT} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group date} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date
  }
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ciu_top

# cells without a timing model are only allowed for taps and fill
set empty {}
foreach cell [get_cells -hierarchical *] {
  set name [get_property $cell ref_name]
  if {![info exists known($name)]} {
    set known($name) [expr {[llength [get_lib_cells -quiet */$name]] > 0 || $name eq "ciu_tile"}]
  }
  if {!$known($name) && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    lappend empty "[get_full_name $cell] ($name)"
  }
}
if {[llength $empty] > 0} {
  miss "[llength $empty] cells have no timing model, first [lindex $empty 0]"
}
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ciu_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 12} {
  miss "the top holds [llength $tiles] tiles, not 12"
}

# parasitics
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}
report_parasitic_annotation -report_unannotated > $report.annotation
set in [open $report.annotation]
set unannotated {}
foreach line [split [read $in] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  # a net that reaches nothing, and a tie cell's constant, need no parasitics
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  } elseif {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_fanout -from $net -pin_levels 1]] > 0} {
    lappend unannotated $name
  }
}
close $in
if {[llength $unannotated] > 0} {
  miss "[llength $unannotated] nets have no parasitics, first [lindex $unannotated 0]"
}

# constraints
# The port budgets count from the clock arrival of the top's own registers, as in the top's timing with its
# tiles as models, so the register that the constraints would choose over the tiles' registers too is
# replaced by the top's reference register at this corner.
set in [open $::env(REFERENCE)]
set references [dict create]
foreach line [split [read $in] \n] {
  if {[llength $line] == 2} {
    dict set references {*}$line
  }
}
close $in
proc top_reference {clock} {
  if {![dict exists $::references $clock]} {
    miss "no reference register on $clock"
    return [list -clock $clock]
  }
  return [list -clock $clock -reference_pin [get_pins [dict get $::references $clock]]]
}
set in [open $::env(SDC)]
set text [read $in]
close $in
set budgets [regsub -all {\[at_mean_arrival (\w+)\]} $text {[top_reference \1]} text]
if {$budgets == 0} {
  miss "the constraints place no port budget at the mean clock arrival"
}
set out [open $report.sdc w]
puts -nonewline $out $text
close $out
set ::clock_tree_built 1
read_sdc $report.sdc
set_propagated_clock [all_clocks]

# slack
set out [open $report w]
puts $out "flat timing of ciu_top with [llength $tiles] tiles at $corner in the $mode mode, parasitics $::env(PARASITICS)"
puts $out "top netlist $::env(TOP_NETLIST), spef $::env(TOP_SPEF)"
puts $out "tile netlist $::env(TILE_NETLIST), spef $::env(TILE_SPEF)"
puts $out "constraints $::env(SDC), port budgets from [dict values $references]"
close $out
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $report
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]

# worst path of a kind: its slack in ps, startpoint and endpoint
proc worst_path {delay args} {
  set worst {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] {
    set slack [get_property $end slack]
    if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}
proc path_text {path} {
  if {[llength $path] == 0} {
    return "none"
  }
  return [format "%.1f ps from %s to %s" {*}$path]
}
proc judge {kind delay args} {
  set name [dict get {max setup min hold} $delay]
  set path [worst_path $delay {*}$args]
  puts "flat: $::corner $::mode $name $kind [path_text $path]"
  set out [open $::report a]
  puts $out "\nworst $name path $kind"
  close $out
  report_checks -path_delay $delay {*}$args -format full_clock_expanded -fields {slew cap fanout} >> $::report
  if {[llength $path] == 0} {
    miss "no $name path $kind"
  } elseif {[lindex $path 0] < 0} {
    miss [format "%s slack %.1f ps %s, from %s to %s" $name [lindex $path 0] $kind {*}[lrange $path 1 2]]
  }
}
puts "flat: $corner $mode parasitics $::env(PARASITICS)"
puts "flat: $corner $mode setup wns [ps $setup] tns [ps $setup_tns] ps"
puts "flat: $corner $mode hold wns [ps $hold] tns [ps $hold_tns] ps"
foreach clock [dict keys $references] {
  set pin [get_pins [dict get $references $clock]]
  puts [format "flat: %s %s port budgets on %s count from %s, arrival %.1f to %.1f ps" $corner $mode $clock \
    [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# every path between registers, clock gate enables included, every path that crosses a tile's edge, in
# each direction, and every path from and to the ports
# In the functional mode a scan input is used only for its hold, since it shifts at the 10 ns period.
set registers [all_registers -clock_pins]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set enables [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
set data_pins [all_registers -data_pins]
if {$mode eq "func"} {
  set captures(max) [concat [get_pins -quiet -filter "lib_pin_name != SI" $data_pins] $enables]
} else {
  set captures(max) [concat $data_pins $enables]
}
set captures(min) [concat $data_pins $enables]
foreach pin $registers {
  if {[regexp {^(u_tile\d+)/} [get_full_name $pin] -> tile]} {
    lappend launches($tile) $pin
    lappend launches(tiles) $pin
  } else {
    lappend launches(top) $pin
  }
}
foreach delay {max min} {
  foreach pin $captures($delay) {
    if {[regexp {^(u_tile\d+)/} [get_full_name $pin] -> tile]} {
      lappend ends($delay,$tile) $pin
      lappend ends($delay,tiles) $pin
    } else {
      lappend ends($delay,top) $pin
    }
  }
}
foreach delay {max min} {
  judge "between registers" $delay -from $registers -to $captures($delay)
  judge "from the top into the tiles" $delay -from $launches(top) -to $ends($delay,tiles)
  judge "from the tiles to the top" $delay -from $launches(tiles) -to $ends($delay,top)
  # the tiles meet only where the scan chains hop from one to the next
  if {$mode eq "func" && $delay eq "max"} {
    judge "from the inputs" $delay -from [all_inputs -no_clocks]
    judge "to the outputs" $delay -to [all_outputs]
    continue
  }
  set worst {}
  foreach tile $tiles {
    set others {}
    foreach other $tiles {
      if {$other ne $tile} {
        lappend others {*}$ends($delay,$other)
      }
    }
    set path [worst_path $delay -from $launches($tile) -to $others]
    if {[llength $path] > 0 && ([llength $worst] == 0 || [lindex $path 0] < [lindex $worst 0])} {
      set worst $path
    }
  }
  set name [dict get {max setup min hold} $delay]
  puts "flat: $corner $mode $name from tile to tile [path_text $worst]"
  if {[llength $worst] == 0} {
    miss "no $name path from tile to tile"
  } elseif {[lindex $worst 0] < 0} {
    miss [format "%s slack %.1f ps from tile to tile, from %s to %s" $name {*}$worst]
  }
  judge "from the inputs" $delay -from [all_inputs -no_clocks]
  judge "to the outputs" $delay -to [all_outputs]
}
if {$mode eq "func"} {
  puts "flat: $corner $mode setup to scan inputs [path_text [worst_path max -from $registers -to [get_pins -quiet -filter "lib_pin_name == SI" $data_pins]]], not judged in this mode"
}

# scan enable
# In the shift mode scan_en is free, and its tree is timed at the shift period from the pin to the scan
# enable of every scan flip-flop and the test enable of every clock gate, the tiles' included. Every such
# pin but those of the unused spare cells, whose inputs are tied, must be timed; the scan shift check
# shows that scan_en drives them. The tester's window follows from the worst slacks.
if {$mode eq "shift"} {
  set scan_cells [concat [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*" *] $gates]
  set scan_enables [get_pins -quiet -of_objects $scan_cells -filter "lib_pin_name == SE"]
  set timed 0
  set spares 0
  set untimed {}
  foreach pin $scan_enables {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ![string match -nocase *inf* $slack]} {
      incr timed
    } elseif {[regexp {^(u_tile\d+/)?spare_} [get_full_name $pin]]} {
      incr spares
    } else {
      lappend untimed [get_full_name $pin]
    }
  }
  puts [format "flat: %s %s scan_en times %d of %d scan and test enables, %d of unused spare cells untimed, %d others untimed" \
    $corner $mode $timed [llength $scan_enables] $spares [llength $untimed]]
  if {$timed == 0} {
    miss "no scan or test enable is timed"
  }
  if {[llength $untimed] > 0} {
    miss "[llength $untimed] scan or test enables are not timed, first [lindex $untimed 0]"
  }
  judge "from scan_en" max -from [get_ports scan_en]
  judge "from scan_en" min -from [get_ports scan_en]
  # the window in which the tester may change scan_en, against a clk edge at the pin: no later than the
  # worst setup path's start plus its slack, and no earlier than the worst hold path's start less its slack
  set window {}
  foreach delay {max min} {
    set end [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$end eq ""} {
      miss "no [dict get {max setup min hold} $delay] path from scan_en"
      continue
    }
    set start [get_property [lindex [get_property $end points] 0] arrival]
    dict set window $delay [expr {$delay eq "max" ? $start + [get_property $end slack] : $start - [get_property $end slack]}]
  }
  if {[dict size $window] == 2} {
    set period [get_property [get_clocks clk] period]
    puts [format "flat: %s %s scan_en may change from %.1f ps to %.1f ps after a clk edge at its pin, %.1f ps before the next" \
      $corner $mode [dict get $window min] [dict get $window max] [expr {$period - [dict get $window max]}]]
  }
}

# compute clock
# insertion and skew are the tree's own at this corner, so the derates come off first
unset_timing_derate
set insertion_limit 595.0
set skew_limit 100.0
# skew takes the early arrival of the earliest register against the late arrival of the latest, since
# early and late arrivals differ by their slews even without derates
foreach pin [all_registers -clock_pins -clock clk] {
  set name [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set instance [file dirname $name]
  set arrival($instance) [list $early $late]
  set group [expr {[regexp {^(u_tile\d+)/} $name -> tile] ? $tile : "top"}]
  foreach key [list $group all] {
    lappend earlies($key) $early
    lappend lates($key) $late
    if {![info exists first_name($key)] || $early < $first_arrival($key)} {
      set first_arrival($key) $early
      set first_name($key) $name
    }
    if {![info exists last_name($key)] || $late > $last_arrival($key)} {
      set last_arrival($key) $late
      set last_name($key) $name
    }
  }
}
if {![info exists earlies(all)]} {
  miss "no register on clk"
  set earlies(all) 0
  set lates(all) 0
}
set out [open $report a]
puts $out "\ncompute clock arrival at register clock pins, without derates (ps)"
puts $out [format "%-8s %9s %9s %9s %9s" group registers earliest latest skew]
foreach group [concat top $tiles all] {
  if {![info exists earlies($group)]} {
    miss "no register on clk in $group"
    continue
  }
  set earliest($group) [tcl::mathfunc::min {*}$earlies($group)]
  set latest($group) [tcl::mathfunc::max {*}$lates($group)]
  puts $out [format "%-8s %9d %9.1f %9.1f %9.1f" $group [llength $earlies($group)] $earliest($group) \
    $latest($group) [expr {$latest($group) - $earliest($group)}]]
}
foreach group [concat top $tiles] {
  if {[info exists first_name($group)]} {
    puts $out "$group earliest at $first_name($group), latest at $last_name($group)"
  }
}
set skew [expr {$latest(all) - $earliest(all)}]
puts [format "flat: %s %s clk insertion %.1f ps (limit %.0f), skew %.1f ps over %d registers (limit %.0f)" \
  $corner $mode $latest(all) $insertion_limit $skew [llength $earlies(all)] $skew_limit]
puts "flat: $corner $mode clk earliest at $first_name(all), latest at $last_name(all)"
if {$latest(all) > $insertion_limit} {
  miss [format "insertion delay %.1f ps" $latest(all)]
}
if {$skew > $skew_limit} {
  miss [format "skew %.1f ps" $skew]
}

# skew between the top's registers and the tile registers that they talk to, port by port
puts $out "\nskew between the top's registers and the tile registers on each tile port (ps)"
set worst_interface 0
set worst_port ""
foreach tile $tiles {
  set tile_worst 0
  set tile_port ""
  foreach pin [get_pins $tile/*] {
    set port [get_property $pin lib_pin_name]
    if {[regexp {^(clk|scan_)} $port]} {
      continue
    }
    set top_side {}
    set tile_side {}
    foreach end [concat [get_fanin -to $pin -startpoints_only] [get_fanout -from $pin -endpoints_only]] {
      set instance [file dirname [get_full_name $end]]
      if {![info exists arrival($instance)]} {
        continue
      }
      if {[string match $tile/* $instance]} {
        lappend tile_side $arrival($instance)
      } elseif {![string match u_tile* $instance]} {
        lappend top_side $arrival($instance)
      }
    }
    if {[llength $top_side] == 0 || [llength $tile_side] == 0} {
      continue
    }
    set top_early [tcl::mathfunc::min {*}[lmap item $top_side {lindex $item 0}]]
    set top_late [tcl::mathfunc::max {*}[lmap item $top_side {lindex $item 1}]]
    set tile_early [tcl::mathfunc::min {*}[lmap item $tile_side {lindex $item 0}]]
    set tile_late [tcl::mathfunc::max {*}[lmap item $tile_side {lindex $item 1}]]
    set spread [expr {max($top_late - $tile_early, $tile_late - $top_early)}]
    if {$spread > $tile_worst} {
      set tile_worst $spread
      set tile_port [get_full_name $pin]
    }
  }
  puts $out [format "%-8s %8.1f at %s" $tile $tile_worst $tile_port]
  if {$tile_worst > $worst_interface} {
    set worst_interface $tile_worst
    set worst_port $tile_port
  }
}
close $out
puts [format "flat: %s %s top-to-tile skew %.1f ps at %s, a figure that the slack above judges" $corner $mode \
  $worst_interface $worst_port]

if {[llength $misses] > 0} {
  puts "flat: $corner $mode FAIL, [llength $misses] misses, report $report"
  exit 1
}
puts "flat: $corner $mode pass, report $report"
