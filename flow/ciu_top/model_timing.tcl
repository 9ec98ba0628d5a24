set corner $::env(VIEW_CORNER)
set tag [string toupper $corner]
source flow/common.tcl
source flow/checks.tcl
set block $::env(BLOCK)
set name ${block}_$tag
# SDC_DIR: the standalone constraints and the port slack of the routed block on sign-off's parasitics;
# VIEWS_DIR: the model
set sdc_dir $::env(SDC_DIR)
set views_dir $::env(VIEWS_DIR)

# chip netlist
# the model is the one cell of a netlist whose ports carry the block's own names, so that the block's
# standalone constraints apply unchanged
set in [open $build_dir/final/$block.v]
set declarations {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range port]} {
    lappend declarations [list $direction [string trim $range] $port]
  } elseif {[llength $declarations] > 0 && [string trim $line] ne ""} {
    break
  }
}
close $in
set ports [lmap declaration $declarations {lindex $declaration 2}]
file mkdir $views_dir/model_timing
set netlist $views_dir/model_timing/chip_$tag.v
set out [open $netlist w]
puts $out "module chip ([join $ports {, }]);"
foreach declaration $declarations {
  lassign $declaration direction range port
  puts $out "  $direction [expr {$range eq "" ? "" : "$range "}]$port;"
}
puts $out "  $block u_block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $out "endmodule"
close $out

foreach vt {LVT RVT SLVT} {
  foreach {group date} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date
  }
}
read_liberty $views_dir/$name.lib
read_verilog $netlist
link_design chip
read_sdc $sdc_dir/${block}_func_$tag.sdc
set_propagated_clock [all_clocks]
check_queries

# port slack against the routed block
# the worst slack through each port with the same constraints, as the block's own session recorded it
set in [open $sdc_dir/${block}_func_$tag.slack]
set expected [split [string trim [read $in]] \n]
close $in
set report [open $views_dir/model_timing/$name.slack w]
set worst {}
set generous {}
set unmatched {}
foreach line $expected {
  lassign $line port block_max block_min
  set model_max [get_property [get_ports $port] slack_max]
  set model_min [get_property [get_ports $port] slack_min]
  puts $report "$port $block_max $model_max $block_min $model_min"
  foreach {side block_slack model_slack} [list max $block_max $model_max min $block_min $model_min] {
    set kind [expr {[get_property [get_ports $port] direction] eq "input" ? "input" : "output"}],$side
    if {[string match -nocase *inf* "$block_slack $model_slack"]} {
      if {$block_slack ne $model_slack} {
        dict lappend unmatched $kind $port
      }
      continue
    }
    set difference [expr {$model_slack - $block_slack}]
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $difference $port]
    }
    if {![dict exists $generous $kind] || $difference > [lindex [dict get $generous $kind] 0]} {
      dict set generous $kind [list $difference $port]
    }
  }
}
close $report

# The model may be pessimistic, but it may not hide a miss: it fails where it gives any port more slack
# than sign-off's timing of the routed block, on either side. With MEASURE set, the session only records
# the model's slack for the margins that flow/handoff/margin_lib.py adds.
set limit 0.0
set judge [expr {![info exists ::env(MEASURE)]}]
foreach kind {input,max input,min output,max output,min} {
  lassign [expr {[dict exists $worst $kind] ? [dict get $worst $kind] : {0 none}}] difference port
  set lonely [expr {[dict exists $unmatched $kind] ? [dict get $unmatched $kind] : {}}]
  lassign [expr {[dict exists $generous $kind] ? [dict get $generous $kind] : {0 none}}] most most_port
  puts [format "model: %s %s slack %+.2f ps against the routed block at %s, at most %+.2f ps at %s, %d ports timed on one side only" \
    $name [string map {, " "} $kind] $difference $port $most $most_port [llength $lonely]]
  if {[llength $lonely] > 0} {
    check_failed "$name [string map {, " "} $kind]: ports timed on one side only: [lrange $lonely 0 4]"
  }
}
foreach line $expected {
  lassign $line port block_max block_min
  foreach {side block_slack} [list max $block_max min $block_min] {
    set model_slack [get_property [get_ports $port] slack_$side]
    if {$judge && ![string match -nocase *inf* "$block_slack $model_slack"] && $model_slack - $block_slack > $limit} {
      check_failed [format "%s %s %s: the model gives %.3f ps more slack than sign-off's timing of the routed block" $name $port $side \
        [expr {$model_slack - $block_slack}]]
    }
  }
}
finish_checks
