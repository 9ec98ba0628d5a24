set corners {ss tt ff}
source flow/common.tcl
source flow/ciu_tile/setup.tcl

set mode $::env(MODE)
set stage $::env(STAGE)_$mode
read_db $build_dir/final/$block.odb
set ::clock_tree_built 1
read_sdc constraints/${block}_$mode.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build_dir/final/$block.spef
}

# paths and limits
set report $build_dir/reports/$stage.rpt
file delete $report
set lines {}
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded >> $report
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
  set scene [sta::find_corner $corner]
  lappend lines [format "%s_%s wns %.1f tns %.1f hold %.1f" $stage $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# slew at the registers' clock pins, worst corner
set clock_slew 0
foreach pin [all_registers -clock_pins] {
  set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}
lappend lines [format "%s: clock pin slew %.1f, area %.1f (%s)" $stage $clock_slew [cell_area] [vt_mix]]

set out [open $build_dir/reports/$stage.summary w]
foreach line $lines {
  puts $line
  puts $out $line
}
close $out
