set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

proc read_libraries {corners} {
  global platform_dir lib_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get {ss SS ff FF tt TT} $corner]
    foreach vt {LVT RVT SLVT} {
      foreach {group date} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date
      }
    }
  }
}

proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # clock nets run on M5 and above, not at the platform's averaged 51 ohm/um
  set_wire_rc -clock -layer M5
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  write_verilog $build_dir/$stage.v
}

proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

# share of cells in each threshold flavour, taps and fill left out
proc vt_mix {} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      continue
    }
    dict incr counts $vt
    incr total
  }
  set mix {}
  dict for {vt count} $counts {
    lappend mix [format "%s %.1f%%" ${vt}VT [expr {100.0 * $count / max($total, 1)}]]
  }
  return [join $mix ", "]
}

proc report_stage {stage} {
  global build_dir
  set report $build_dir/reports/$stage.rpt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
  report_tns >> $report
  report_wns >> $report
  set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set line [format "%s wns %.1f tns %.1f hold %.1f area %.1f (%s)" $stage $wns $tns $hold [cell_area] [vt_mix]]
  puts $line
  set out [open $build_dir/reports/$stage.summary w]
  puts $out $line
  close $out
}
