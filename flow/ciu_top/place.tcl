source flow/common.tcl
source flow/checks.tcl
source flow/ciu_top/setup.tcl
source flow/scan.tcl
source flow/spares.tcl

read_db $build_dir/1_floorplan.odb
read_sdc $sdc
# scan_en stays free here, so that shift paths get hold repair too
free_scan_enable
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# logic of the west block
# synthesis names only the registers by module, so the regions hold registers alone; a gate whose
# inputs all come from one region's cells, or whose outputs all go to them, joins that region, so that
# the record input's beat multiplexer and the return unit's logic stay beside their registers
set block_db [ord::get_db_block]
set member [dict create]
foreach group [$block_db getGroups] {
  foreach inst [$group getInsts] {
    dict set member [$inst getName] $group
  }
}
set drivers [dict create]
foreach net [$block_db getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drivers [$net getName] [[$iterm getInst] getName]
    }
  }
}
proc region_of {name} {
  if {[dict exists $::member $name]} {
    return [dict get $::member $name]
  }
  return -
}
set candidates {}
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![$master isSequential] && ![$inst isFixed] && ![dict exists $member [$inst getName]]} {
    lappend candidates $inst
  }
}
set joined -1
while {$joined != 0} {
  set joined 0
  set remaining {}
  foreach inst $candidates {
    set sources {}
    set sinks {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal] && [dict exists $drivers [$net getName]]} {
        lappend sources [region_of [dict get $drivers [$net getName]]]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend sinks [region_of [[$load getInst] getName]]
          }
        }
      }
    }
    set group ""
    foreach side [list $sources $sinks] {
      set groups [lsort -unique $side]
      if {$group eq "" && [llength $groups] == 1 && $groups ne "-"} {
        set group $groups
      }
    }
    if {$group eq ""} {
      lappend remaining $inst
    } else {
      $group addInst $inst
      dict set member [$inst getName] $group
      incr joined
    }
  }
  set candidates $remaining
}
foreach group [$block_db getGroups] {
  puts "region [$group getName] holds [llength [$group getInsts]] cells"
}

# global placement of the top's own cells
# the spine's entrance between tiles 0 and 6 carries every wire between the west block and the
# tiles, so placement makes room for routes
global_placement -timing_driven -routability_driven -density 0.60

# placement regions
# the regions have placed the west block; the legalizer and the tree builder move cells that are not
# members tens of microns out of them, onto the spine's entrance, so they end here
foreach group [$block_db getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
}
foreach region [$block_db getRegions] {
  odb::dbRegion_destroy $region
}

# scan chains of the top's own registers
# the compute clock's flops are stitched along one path that passes the spine's entrance only twice:
# up the west block's south half in bands, east along the spine's south half and back along its north
# half, then up the west block's north half; the path is cut into chains 8 to 10
set tile_west [expr {$margin + $west_block}]
set spine_middle [expr {([[$block_db getDieArea] yMax] / [[ord::get_db_tech] getDbUnitsPerMicron]) / 2}]
set band 3.0
set keyed {}
foreach inst [$block_db getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [clock_port $inst] ne "clk"} {
    continue
  }
  lassign [inst_centre $inst] x y
  set x [expr {$x / 1000.0}]
  set y [expr {$y / 1000.0}]
  if {$x < $tile_west} {
    set part [expr {$y < $spine_middle ? 0 : 2}]
    set row [expr {int(floor($y / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
  } else {
    set part 1
    set row [expr {$y < $spine_middle ? int(floor($x / $band)) : 1000000 - int(floor($x / $band))}]
    set along [expr {$row % 2 ? -$y : $y}]
  }
  lappend keyed [list $inst $part $row $along]
}
set path [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 [lsort -real -index 3 $keyed]]] {lindex $entry 0}]
set chains {8 9 10}
set total [llength $path]
for {set part 0} {$part < [llength $chains]} {incr part} {
  set chain [lindex $chains $part]
  set order [lrange $path [expr {$part * $total / [llength $chains]}] [expr {($part + 1) * $total / [llength $chains] - 1}]]
  # a synchroniser's first stage never ends a chain
  if {[string match *stage1* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  set previous [[$block_db findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst QN]
  }
  set tail [lindex $order end]
  set latch [odb::dbInst_create $block_db [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] "scan_lockup_$chain"]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
  set out_net [[$block_db findBTerm "scan_out\[$chain\]"] getNet]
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
  puts "scan: chain $chain holds [llength $order] flops on clk"
}
global_connect
stitch_scan_chains {11} hclk DLLx1_ASAP7_75t_L

# spare islands, where the grade has a plan
if {$spare_plan ne ""} {
  place_spares $spare_plan
  hold_spares
}

# port buffers
# a port that meets a gate, a latch or a flop directly gets a buffer of its own, kept out of repair once
# it is legally placed
set port_buffers {}
foreach port [get_ports *] {
  set name [get_name $port]
  set net [[$block_db findBTerm $name] getNet]
  if {$name in {clk hclk} || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name port_buffer -net_name port_net]
    lappend port_buffers $buffer
    # the buffer goes beside its pin, not where the insertion leaves it
    set core [$block_db getCoreArea]
    set pin [[$block_db findBTerm $name] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$pin xMin] + [$pin xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 1000, ([$pin yMin] + [$pin yMax]) / 2))}]
    set inst [$block_db findInst [get_name $buffer]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
puts "place: [llength $port_buffers] port buffers"

# repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
set_dont_touch $port_buffers
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# checks
global_connect
estimate_parasitics -placement
check_queries
check_constraints 2_place
check_placed
check_supplies
check_macros {R0 MX}
report_stage 2_place
finish_checks

save_stage 2_place
