# constraints are read with every object query recorded, so that a pattern that matches nothing fails
# the stage, also inside a list where others match
set unmatched_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [sdc_QUERY {*}$args]
    set options [lrange $args 0 end-1]
    set patterns [lindex $args end]
    if {[lsearch $options -of_objects] < 0 && ![string match -* $patterns]} {
      foreach pattern $patterns {
        if {[llength [sdc_QUERY -quiet {*}$options $pattern]] == 0} {
          lappend ::unmatched_queries "QUERY $pattern"
        }
      }
    } elseif {[llength $found] == 0} {
      lappend ::unmatched_queries [concat QUERY $args]
    }
    return $found
  }]
}

proc check_failed {what} {
  lappend ::failed_checks $what
  puts "check failed: $what"
}

proc check_queries {} {
  foreach query $::unmatched_queries {
    check_failed "constraint matches nothing: $query"
  }
}

proc check_constraints {stage} {
  global build_dir
  set report $build_dir/reports/$stage.check_setup
  check_setup -verbose > $report
  set in [open $report]
  set text [string trim [read $in]]
  close $in
  set text [drop_spare_clocks $text]
  if {$text ne ""} {
    check_failed "constraints leave gaps ($report):\n$text"
  }
}

# spare flops have their clock pins tied low, so they are the only unclocked registers that may stand
proc drop_spare_clocks {text} {
  set sections {}
  foreach line [split $text \n] {
    if {[string match " *" $line] && [llength $sections] > 0} {
      lset sections end 1 [concat [lindex $sections end 1] [list $line]]
    } else {
      lappend sections [list $line {}]
    }
  }
  set kept {}
  foreach section $sections {
    lassign $section header lines
    if {[string match "*unclocked register/latch pins*" $header]} {
      set lines [lsearch -all -inline -not -regexp $lines {^\s+spare_[^/]+/CLK$}]
      if {[llength $lines] == 0} {
        continue
      }
      set header [regsub {\d+ unclocked} $header "[llength $lines] unclocked"]
    }
    lappend kept $header {*}$lines
  }
  return [string trim [join $kept \n]]
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    check_failed "$open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      check_failed "supply net $net: $message"
    }
  }
}

# macros lie inside the core, on the manufacturing grid and the rows' pitch, in an allowed orientation,
# and apart
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      check_failed "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      check_failed "macro $name leaves the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
      check_failed "macro $name is off the grid"
    }
    if {[lsearch -exact $orientations [$inst getOrient]] < 0} {
      check_failed "macro $name has orientation [$inst getOrient]"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        check_failed "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}

proc check_placed {} {
  if {[catch {check_placement -verbose} message]} {
    check_failed "placement: $message"
  }
}

proc finish_checks {} {
  if {[info exists ::failed_checks] && [llength $::failed_checks] > 0} {
    error "[llength $::failed_checks] stage checks failed"
  }
  puts "stage checks passed"
}

# the router's own report holds no violation, every signal net with two pins or more has wire, and no
# antenna rule is broken
proc check_routed {stage} {
  global build_dir
  set report $build_dir/reports/$stage.drc
  if {![file exists $report]} {
    check_failed "no router report $report"
  } else {
    set in [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $in]]
    close $in
    if {$markers > 0} {
      check_failed "$markers routing violations ($report)"
    }
  }
  set open 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr open
      if {$open <= 10} {
        puts "unrouted net [$net getName]"
      }
    }
  }
  if {$open > 0} {
    check_failed "$open nets without wire"
  }
  set antennas [check_antennas -report_file $build_dir/reports/$stage.antenna]
  if {$antennas > 0} {
    check_failed "$antennas antenna violations"
  }
}
