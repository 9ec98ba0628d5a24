set scan_flop_pattern {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$}

proc scan_twin {master_name} {
  global scan_flop_pattern
  if {![regexp $scan_flop_pattern $master_name -> drive vt]} {
    return ""
  }
  return SDFHx${drive}_ASAP7_75t_$vt
}

proc scan_swap_growth {} {
  set db [ord::get_db]
  set growth 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set growth [expr {$growth + ([[$db findMaster $twin] getWidth] - [$master getWidth]) * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double($growth) / $dbu / $dbu}]
}

# the scan flop has two more pins than the plain one, so the swap makes a new instance of the same name
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [$block findNet scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_en
    incr count
  }
  puts "scan: $count flops swapped for scan flops"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# removes a cell that drives nothing any more, and so on up its inputs
proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
      return
    }
  }
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [$other getInst]
        }
      }
    }
    $iterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach driver $drivers {
    remove_unloaded $driver
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# orders one chain as a U: up the west half of its stripe and down the east half, in bands that alternate direction
proc chain_order {flops band} {
  set sorted [lsort -integer -index 1 $flops]
  set middle [lindex $sorted [expr {[llength $sorted] / 2}] 1]
  set west {}
  set east {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend west [list $inst $row $key]
    } else {
      lappend east [list $inst [expr {-$row}] [expr {-$key}]]
    }
  }
  set order {}
  foreach half [list $west $east] {
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $half]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# the clock port behind a register, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

# stitches the scan flops of one clock by place into the given chains, each ended by a lockup latch
proc stitch_scan_chains {chains clock lockup_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_port $inst] eq $clock} {
      lappend flops [list $inst {*}[inst_centre $inst]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set chain_count [llength $chains]
  for {set part 0} {$part < $chain_count} {incr part} {
    set chain [lindex $chains $part]
    set first [expr {$part * $total / $chain_count}]
    set last [expr {($part + 1) * $total / $chain_count - 1}]
    set order [chain_order [lrange $flops $first $last] [expr {3 * $dbu}]]

    # a synchroniser's first stage never ends a chain
    if {[string match *stage1* [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $inst QN]
    }

    set tail [lindex $order end]
    set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$chain"]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        remove_unloaded $driver
      }
    }
    [$latch findITerm Q] connect $out_net
    lassign [inst_centre $tail] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    puts "scan: chain $chain holds [llength $order] flops on $clock"
  }
  global_connect
}
