# functional patch from a list of new registers, gates, pins and endpoints, applied to a linked netlist or
# to the routed database

# a released cell's output net, made if the pin is open
proc patch_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "eco_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# names from a netlist keep their brackets escaped in the database, as the reader stores them
proc db_name {name} {
  return [string map {[ {\[} ] {\]}} $name]
}

proc patch_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  return $inst
}

proc is_combinational {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$master isSequential]
                && ![string match ICG* [$master getName]] && ![string match DLL* [$master getName]]}]
}

# removes a gate that drives nothing any more, and so on up its inputs; registers, clock gates, latches
# and blocks stay
proc remove_dead_gate {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![is_combinational $inst]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 0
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
          lappend drivers [[$other getInst] getName]
        }
      }
    }
    $iterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  lappend ::patch_removed $name
  odb::dbInst_destroy $inst
  set count 1
  foreach driver [lsort -unique $drivers] {
    incr count [remove_dead_gate $driver]
  }
  return $count
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# reads the patch and builds it: new registers (as their scan twins where scan_twin says so), gates and
# nets, then the changed endpoints moved to the new logic and the dead gates of the old removed
proc apply_patch {file scan} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set ::patch_added {}
  set ::patch_removed {}
  set ::patch_registers {}
  set ::patch_siblings [dict create]
  set ::patch_sources [dict create]
  set names [dict create]
  set nets [dict create]
  set lines [split [string trim [read [set in [open $file]]]] \n]
  close $in

  # cells
  foreach line $lines {
    switch [lindex $line 0] {
      register {
        lassign $line - name master sibling
        if {$scan} {
          set master [scan_twin $master]
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
        dict set names $name $inst
        dict set ::patch_siblings [$inst getName] [patch_inst $sibling]
        lappend ::patch_registers $inst
        lappend ::patch_added $inst
      }
      gate {
        lassign $line - name master new_name
        set inst [odb::dbInst_create $block [$db findMaster $master] $new_name]
        dict set names $name $inst
        lappend ::patch_added $inst
      }
    }
  }

  # nets that the released design drives
  set constants [dict create]
  foreach line $lines {
    if {[lindex $line 0] ne "source"} {
      continue
    }
    lassign $line - net kind what pin
    switch $kind {
      port {
        set bterm [$block findBTerm $what]
        if {$bterm eq "NULL"} {
          error "patch: no port $what"
        }
        dict set nets $net [$bterm getNet]
      }
      pin {
        dict set nets $net [patch_output_net [patch_inst $what] $pin]
      }
      constant {
        set tie [odb::dbInst_create $block [$db findMaster [expr {$what ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]] "eco_tie_$what"]
        lappend ::patch_added $tie
        dict set nets $net [patch_output_net $tie [expr {$what ? "H" : "L"}]]
      }
    }
    dict set ::patch_sources [dict get $nets $net] 1
  }

  # endpoints: a port keeps its net, which the new logic then drives
  set old_nets {}
  set endpoint_pins {}
  foreach line $lines {
    if {[lindex $line 0] ne "endpoint"} {
      continue
    }
    lassign $line - name pin net
    if {$name eq "port"} {
      set port_net [[$block findBTerm $pin] getNet]
      if {$net ne $pin} {
        error "patch: port $pin would take the net $net"
      }
      set driver [net_driver $port_net]
      if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        # a port buffer stays, and the new logic drives its input
        set buffer [$driver getInst]
        set iterm [$buffer findITerm A]
        lappend old_nets [[$iterm getNet] getName]
        set kept [$buffer isDoNotTouch]
        $buffer setDoNotTouch 0
        $iterm disconnect
        lappend endpoint_pins [list $iterm $net $kept]
        continue
      }
      if {$driver ne "NULL"} {
        $driver disconnect
        set orphan [odb::dbNet_create $block "eco_orphan_[llength $old_nets]"]
        $driver connect $orphan
        lappend old_nets [$orphan getName]
      }
      dict set nets $net $port_net
    } else {
      set iterm [[patch_inst $name] findITerm $pin]
      lappend old_nets [[$iterm getNet] getName]
      $iterm disconnect
      lappend endpoint_pins [list $iterm $net]
    }
  }

  # nets inside the patch
  foreach line $lines {
    if {[lindex $line 0] ne "pin"} {
      continue
    }
    lassign $line - name pin net
    if {![dict exists $nets $net]} {
      dict set nets $net [odb::dbNet_create $block "eco_net_[dict size $nets]"]
    }
    [[dict get $names $name] findITerm $pin] connect [dict get $nets $net]
  }
  foreach item $endpoint_pins {
    lassign $item iterm net kept
    $iterm connect [dict get $nets $net]
    if {$kept eq "1"} {
      [$iterm getInst] setDoNotTouch 1
    }
  }

  # clocks and scan pins of the new registers
  foreach inst $::patch_registers {
    [$inst findITerm CLK] connect [[[dict get $::patch_siblings [$inst getName]] findITerm CLK] getNet]
    if {$scan} {
      [$inst findITerm SE] connect [$block findNet scan_en]
    }
  }

  # gates that drive nothing now
  set removed 0
  foreach name $old_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      incr removed [remove_dead_gate [[$driver getInst] getName]]
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "patch: [llength $::patch_registers] registers and [expr {[llength $::patch_added] - [llength $::patch_registers]}] gates added, $removed gates removed"
}
