source flow/common.tcl
source flow/checks.tcl
source flow/ciu_top/setup.tcl
source flow/scan.tcl

read_db $build_dir/1_floorplan.odb
read_sdc $sdc
# scan_en stays free here, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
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
global_placement -timing_driven -density 0.60

# scan chains of the top's own registers
stitch_scan_chains {8 9 10} clk DLLx1_ASAP7_75t_L
stitch_scan_chains {11} hclk DLLx1_ASAP7_75t_L

# repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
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
