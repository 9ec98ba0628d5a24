set corner $::env(VIEW_CORNER)
set mode $::env(MODE)
set corners [list $corner]
source flow/common.tcl
source flow/checks.tcl
source flow/$::env(BLOCK)/setup.tcl
set name ${block}_${mode}_[string toupper $corner]

# SPEF: sign-off's parasitics at this corner, which the writing session read; SDC_DIR: the written files
set sdc_dir $::env(SDC_DIR)
read_db $build_dir/final/$block.odb
read_spef $::env(SPEF)
read_sdc $sdc_dir/$name.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
check_queries
if {[llength [info commands at_mean_arrival]] > 0} {
  check_failed "$name.sdc loads the sign-off command's procedures"
}

# port slack against the source constraints
# the worst slack through each port, in ps, as the writing session recorded it from the source constraints
set in [open $sdc_dir/$name.slack]
set expected [split [string trim [read $in]] \n]
close $in
set limit 0.01
set worst 0.0
set worst_port ""
foreach line $expected {
  lassign $line port max min
  set found [get_ports -quiet $port]
  if {$found eq ""} {
    check_failed "port $port of the source constraints' session is missing"
    continue
  }
  foreach {side value} [list max $max min $min] {
    set slack [get_property $found slack_$side]
    if {$slack eq $value} {
      continue
    }
    if {![string is double -strict $slack] || ![string is double -strict $value] || [string match -nocase *inf* "$slack $value"]} {
      check_failed "port $port $side slack $slack, with the source constraints $value"
      continue
    }
    set difference [expr {abs($slack - $value)}]
    if {$difference > $worst} {
      set worst $difference
      set worst_port "$port $side"
    }
  }
}
puts [format "sdc: %s %d ports, largest slack difference to the source constraints %.3f ps%s" $name \
  [llength $expected] $worst [expr {$worst > 0.0005 ? " at $worst_port" : ""}]]
if {[llength $expected] == 0} {
  check_failed "no port slack recorded for $name"
}
if {$worst > $limit} {
  check_failed [format "port slack differs by %.3f ps at %s, more than %.2f ps" $worst $worst_port $limit]
}
finish_checks
