set corner $::env(VIEW_CORNER)
set mode $::env(MODE)
set corners [list $corner]
source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
set source_sdc constraints/${block}_$mode.sdc
set tag [string toupper $corner]
# SPEF: the parasitics that sign-off extracted at this corner; SIGNOFF_SDC: its constraints as it read them
# in this mode and corner, whose reference registers the budgets count from; SDC_DIR: where to write
set spef $::env(SPEF)
set sdc_dir $::env(SDC_DIR)

read_db $build_dir/final/$block.odb
read_spef $spef

# sign-off's reference register of each clock, which the source constraints' procedure would choose in
# sign-off's timer; this timer's arrivals differ from its in the last digits, which can move the choice
set references {}
set in [open $::env(SIGNOFF_SDC)]
foreach line [split [read $in] \n] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> - clock pin]} {
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
      error "standalone_sdc: two reference registers on $clock in $::env(SIGNOFF_SDC)"
    }
    dict set references $clock $pin
  }
}
close $in
proc signoff_reference {clock} {
  if {![dict exists $::references $clock]} {
    error "standalone_sdc: no reference register on $clock in $::env(SIGNOFF_SDC)"
  }
  return [list -clock $clock -reference_pin [get_pins [dict get $::references $clock]]]
}

# the budgets count from the routed tree, as at sign-off
set in [open $source_sdc]
set source [read $in]
close $in
file mkdir $sdc_dir
set name ${block}_${mode}_$tag
set out [open $sdc_dir/$name.source.sdc w]
puts -nonewline $out [regsub -all {\[at_mean_arrival (\w+)\]} $source {[signoff_reference \1]}]
close $out
set ::clock_tree_built 1
read_sdc $sdc_dir/$name.source.sdc
set_propagated_clock [all_clocks]
# a load set after the parasitics is timed only once they are read again
read_spef $spef

# port slack with the source constraints
# the worst slack through each port, in ps, for the check of the written file
set out [open $sdc_dir/$name.slack w]
foreach port [lsort [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {get_full_name $port}]] {
  set found [get_ports $port]
  puts $out "$port [get_property $found slack_max] [get_property $found slack_min]"
}
close $out

# clock arrivals
# Budgets on the late side count from the late arrival at the register nearest the mean, and those on
# the early side from its early arrival, which is what the source's reference pin gives.
set arrivals {}
foreach {line variable clock} [regexp -all -inline {set (\w+) \[at_mean_arrival (\w+)\]} $source] {
  set reference [lindex [signoff_reference $clock] 3]
  set early [get_property $reference arrival_min_rise]
  set late [get_property $reference arrival_max_rise]
  set mean [mean_clock_arrival $clock]
  dict set arrivals $variable [dict create clock $clock early $early late $late mean $mean reference [get_full_name $reference]]
  puts [format "sdc: %s %s %s %s mean arrival %.1f ps, reference %s early %.1f late %.1f" \
    $block $mode $tag $clock $mean [get_full_name $reference] $early $late]
}

# The reference register shares part of its clock path with the registers that launch the outputs, and
# the timer credits the pessimism of that common path to each output check. A plain number loses that
# credit, so each output's delay takes back what the credit gave its worst path, over every register
# that launches it.
proc common_path_credit {port side} {
  set worst ""
  set bare ""
  foreach start [get_fanin -to $port -startpoints_only] {
    set end [lindex [find_timing_paths -from $start -to $port -path_delay $side] 0]
    if {$end eq ""} {
      continue
    }
    set slack [get_property $end slack]
    set without [expr {$slack - abs([$end check_crpr]) * 1e12}]
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    set bare [expr {$bare eq "" ? $without : min($bare, $without)}]
  }
  if {$worst eq ""} {
    return 0.0
  }
  return [expr {$worst - $bare}]
}

# standalone constraints
set out [open $sdc_dir/$name.sdc w]
set credit_noted 0
puts $out "# written by flow/standalone_sdc.tcl from $source_sdc on the routed layout at $tag, with the parasitics"
puts $out "# and reference registers of its sign-off"
foreach line [split [string trimright $source] \n] {
  if {[regexp {^\s*source\s+\S*/sdc\.tcl} $line]} {
    continue
  }
  if {[regexp {^(\s*)set (\w+) \[at_mean_arrival (\w+)\]} $line -> indent variable clock]} {
    set arrival [dict get $arrivals $variable]
    puts $out [format "%s# %s arrives at %.1f ps on average, at %s %.1f ps early and %.1f ps late" $indent \
      $clock [dict get $arrival mean] [dict get $arrival reference] [dict get $arrival early] [dict get $arrival late]]
    continue
  }
  if {[regexp {^(\s*)set_input_delay \{\*\}\$(\w+) -(max|min) (\S+) (.*)$} $line -> indent variable side value ports]} {
    set value [uplevel #0 [list subst $value]]
    set arrival [dict get $arrivals $variable]
    set delay [expr {$value + [dict get $arrival [dict get {max late min early} $side]]}]
    puts $out [format "%sset_input_delay -clock %s -%s %.3f %s" $indent [dict get $arrival clock] $side $delay $ports]
    continue
  }
  if {[regexp {^(\s*)set_output_delay \{\*\}\$(\w+) -(max|min) (\S+) (.*)$} $line -> indent variable side value ports]} {
    set value [uplevel #0 [list subst $value]]
    set arrival [dict get $arrivals $variable]
    set clock [dict get $arrival clock]
    set base [expr {$value - [dict get $arrival [dict get {max early min late} $side]]}]
    set groups {}
    foreach port [uplevel #0 [list subst $ports]] {
      set credit [common_path_credit $port $side]
      dict lappend groups [format %.3f [expr {$side eq "max" ? $base - $credit : $base + $credit}]] [get_full_name $port]
    }
    if {[dict size $groups] == 1} {
      puts $out [format "%sset_output_delay -clock %s -%s %s %s" $indent $clock $side [lindex $groups 0] $ports]
      continue
    }
    if {$indent ne ""} {
      error "standalone_sdc: outputs need delays of their own inside a block: $line"
    }
    if {!$credit_noted} {
      puts $out "# each output carries the common clock path credit of its own registers against the reference"
      set credit_noted 1
    }
    dict for {delay names} $groups {
      puts $out "set_output_delay -clock $clock -$side $delay \[get_ports {[join [lsort -dictionary $names]]}\]"
    }
    continue
  }
  if {[string match {*at_mean_arrival*} $line] || [regexp {\{\*\}\$} $line]} {
    error "standalone_sdc: no numeric form for: $line"
  }
  # the grade is written as a number, so that the file stands without the flow's environment
  if {[regexp {^# speed grade} $line]} {
    puts $out "# speed grade"
    continue
  }
  if {[regexp {^set grade } $line]} {
    puts $out "set grade $grade"
    continue
  }
  # a timing view is written without the port drivers, since the chip's own cells drive the pins
  if {[regexp {^set_driving_cell } $line]} {
    puts $out "if {!\[info exists ::timing_view\]} {\n  $line\n}"
    continue
  }
  puts $out $line
}
close $out
