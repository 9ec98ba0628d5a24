source flow/common.tcl
source flow/checks.tcl
source flow/ciu_top/setup.tcl

# a scratch session from the base's final DEF: its database is written only as DEF, whose changed nets
# are spliced into the base DEF afterwards
read_def $::env(BASE_DEF)
set block_db [ord::get_db_block]
set metal_dir $build_dir/metal
file mkdir $metal_dir

# connections
# each spare pin leaves its tie net for the record's net, and each moved pin leaves the net it had in
# the base; any other state stops the stage
set changed [dict create]
proc mark_changed {net} {
  dict set ::changed [$net getName] 1
}
proc find_or_create_net {name} {
  set net [$::block_db findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block_db $name]
  }
  return $net
}
set gates 0
set moves 0
set spares {}
set record [open $::env(CHANGE_LINES)]
while {[gets $record line] >= 0} {
  lassign $line kind inst_name second pin net_name
  set inst [$block_db findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal ECO: no instance $inst_name"
  }
  if {$kind eq "gate"} {
    if {[[$inst getMaster] getName] ne $second} {
      error "metal ECO: $inst_name is [[$inst getMaster] getName], not $second"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {![string match spare_*_tie_*_net [$old getName]]} {
        error "metal ECO: $inst_name/$pin is on [$old getName], not on a tie net"
      }
      mark_changed $old
      $iterm disconnect
    } elseif {![$iterm isOutputSignal]} {
      error "metal ECO: spare input $inst_name/$pin is open"
    }
    set net [find_or_create_net $net_name]
    $iterm connect $net
    mark_changed $net
    if {[lsearch -exact $spares $inst_name] < 0} {
      lappend spares $inst_name
      incr gates
    }
  } else {
    set iterm [$inst findITerm $second]
    set old [$iterm getNet]
    if {$old eq "NULL" || [$old getName] ne $pin} {
      error "metal ECO: $inst_name/$second is not on $pin"
    }
    mark_changed $old
    $iterm disconnect
    set net [find_or_create_net $net_name]
    $iterm connect $net
    mark_changed $net
    incr moves
  }
}
close $record

# every pin of a used spare must be named by the record
foreach inst_name $spares {
  foreach iterm [[$block_db findInst $inst_name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL" || [string match spare_*_tie_*_net [[$iterm getNet] getName]]} {
      error "metal ECO: $inst_name/[[$iterm getMTerm] getName] is not named by the change record"
    }
  }
}
puts "metal ECO: $gates spares used, $moves pins moved, [dict size $changed] nets changed"
set changed_file [open $metal_dir/changed_nets.txt w]
puts $changed_file [join [lsort [dict keys $changed]] \n]
close $changed_file

# the netlist as changed, for the proof against the RTL before routing
set physical {}
foreach master [lsort -unique [lmap inst [$block_db getInsts] {[$inst getMaster] getName}]] {
  if {[[[ord::get_db] findMaster $master] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $metal_dir/changed.v

# held wires
# The router also moves wires of nets that it was not asked to route. Every unchanged net is therefore
# made special, with its shapes as special wires. The changed nets lose their wires, which must lie on
# the layers that the change may touch: M2 to M5 and the vias below them.
set change_layers {M2 M3 M4 M5}
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block_db getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]]} {
    if {$wire ne "NULL"} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set layer [[expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $change_layers} {
          error "metal ECO: [$net getName] has base wiring on $layer, which the change may not touch"
        }
      }
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal ECO: $held nets held as special wires"

# route
# the changed nets keep to M2 to M4 and reach the cells' M1 pins by V1, but for the unread HWDATA[31] input,
# whose pin lies on M5
set_routing_layers -signal M2-M5 -clock M2-M5
foreach name [dict keys $changed] {
  if {$name ne "ahb_hwdata\[31\]"} {
    set_net_routing -layers M2-M4 [get_nets [string map {\[ \\\[ \] \\\]} $name]]
  }
}
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $build_dir/reports/7_metal_eco.drc -verbose 1
if {[string trim [exec cat $build_dir/reports/7_metal_eco.drc]] ne ""} {
  error "metal ECO: detailed route left violations, see reports/7_metal_eco.drc"
}
write_def $metal_dir/routed.def
