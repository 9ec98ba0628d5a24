source flow/common.tcl
source flow/checks.tcl
source flow/ciu_top/setup.tcl
source flow/scan.tcl
source flow/eco_patch.tcl

# the routed top of release 1.0, after its clock ECO
read_db $::env(RELEASED_DB)
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
keep_trunk_layers

# released cells stay where they are: they are locked through the whole stage
remove_fillers
set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set released [dict create]
foreach inst [$block_db getInsts] {
  dict set released [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set released_nets [dict create]
foreach net [$block_db getNets] {
  dict set released_nets [$net getName] 1
}

# patch
global_route -start_incremental
apply_patch $::env(PATCH) 1

# an input port that reaches the logic through no buffer gets one for its new loads
foreach source [dict keys $::patch_sources] {
  if {[llength [$source getBTerms]] == 0} {
    continue
  }
  set has_buffer 0
  set new_loads {}
  foreach iterm [$source getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set has_buffer 1
    } elseif {![dict exists $released [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    }
  }
  if {$has_buffer || [llength $new_loads] == 0} {
    continue
  }
  set name "eco_port_buffer_[llength $::patch_added]"
  set buffer [odb::dbInst_create $block_db [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set buffered [odb::dbNet_create $block_db "${name}_out"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $buffered
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  lappend ::patch_added $buffer
}

# first places
# each new cell goes to the mean of the placed cells that it shares a net with, a few rounds over, so
# that a cone settles between its registers and their sources
proc connected_places {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lappend places [inst_centre $neighbour]
      }
    }
  }
  return $places
}
foreach round {1 2 3 4 5 6} {
  foreach inst $::patch_added {
    set places [connected_places $inst]
    if {[llength $places] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach place $places {
      incr x [lindex $place 0]
      incr y [lindex $place 1]
    }
    $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $::patch_added {
  if {![$inst isPlaced]} {
    error "patch: no place found for [$inst getName]"
  }
}

# legal places for the new cells
detailed_placement

# each new load takes its source from the nearest net of the source's buffer tree
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF|^HB} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && [lsearch -exact $nets $out] < 0} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}
proc net_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    if {[dict exists $::released [[$iterm getInst] getName]]} {
      lappend places [inst_centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $places
}
proc nearest_net {nets x y} {
  set best ""
  set best_distance 0
  foreach net $nets {
    foreach place [net_places $net] {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}
set moved 0
foreach source [dict keys $::patch_sources] {
  set tree [buffer_tree $source]
  if {[llength $tree] == 1} {
    continue
  }
  # an input port reaches logic only through its port buffer
  if {[llength [$source getBTerms]] > 0} {
    set tree [lrange $tree 1 end]
  }
  foreach iterm [$source getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $released [$inst getName]] || [string match eco_port_buffer_* [$inst getName]]} {
      continue
    }
    set net [nearest_net $tree {*}[inst_centre $inst]]
    if {$net ne "" && $net ne $source} {
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
  }
}
puts "patch: $moved new loads moved onto their sources' buffer trees"

# each new register takes its clock from the nearest leaf of its clock gate's tree
proc clock_leaves {net} {
  set leaves {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    set has_register 0
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        set has_register 1
      } elseif {[regexp {^BUF|^CLK|^INV} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    if {$has_register} {
      lappend leaves $current
    }
  }
  return $leaves
}
proc clock_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF|^CLK} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
foreach inst $::patch_registers {
  set clock_pin [$inst findITerm CLK]
  set leaves [clock_leaves [clock_root [$clock_pin getNet]]]
  set net [nearest_net $leaves {*}[inst_centre $inst]]
  $clock_pin disconnect
  $clock_pin connect $net
}

# scan: each new register joins the chain of the nearest released scan register of its clock, behind it
proc scan_successor {inst} {
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {SI D} && [$iterm getInst] ne $inst} {
      set next [$iterm getInst]
      if {[string match SDFH* [[$next getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[string match scan_lockup_* [$next getName]]} {
        return $iterm
      }
    }
  }
  return NULL
}
set scan_flops {}
foreach inst [$block_db getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $released [$inst getName]]} {
    set successor [scan_successor $inst]
    if {$successor ne "NULL" && ![string match scan_lockup_* [[$successor getInst] getName]]} {
      lappend scan_flops [list $inst [clock_port $inst] {*}[inst_centre $inst] [clock_root [[$inst findITerm CLK] getNet]]]
    }
  }
}
# a register behind a neighbour of its own clock gate keeps the hold of the hop that it splits
foreach inst $::patch_registers {
  lassign [inst_centre $inst] x y
  set port [clock_port $inst]
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set best ""
  foreach item $scan_flops {
    lassign $item flop flop_port flop_x flop_y flop_root
    if {$flop_port ne $port} {
      continue
    }
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$flop_root ne $root} {
      set distance [expr {$distance + 1000000000}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set successor [scan_successor $best]
  set net [[$best findITerm QN] getNet]
  [$inst findITerm SI] connect $net
  $successor disconnect
  $successor connect [output_net $inst QN]
}
puts "scan: [llength $::patch_registers] registers stitched behind their nearest chain neighbours"

# repair of the new nets on estimated wires
estimate_parasitics -placement
repair_design
# the margin, in the library's picoseconds, is the one of the first hold repair at global route
repair_hold -hold_margin 10
detailed_placement
check_placed

# routing: the router takes every net whose pins changed
global_route -end_incremental
set fill_cells {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -top_routing_layer $top_layer -output_drc $build_dir/reports/7_counter_eco.drc -verbose 1

dict for {name status} $released {
  set inst [$block_db findInst $name]
  if {$inst ne "NULL" && $status eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

# checks
write_db $build_dir/7_counter_eco.unchecked.odb
global_connect
check_placed
check_supplies
check_routed 7_counter_eco
finish_checks

save_stage 7_counter_eco
file delete $build_dir/7_counter_eco.unchecked.odb

# the change as counted against the released database
set added 0
set moved 0
foreach inst [$block_db getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_SPACER} || [string match DECAP* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $released [$inst getName]]} {
    incr added
  }
}
set out [open $build_dir/reports/7_counter_eco.change w]
puts $out "cells added $added"
puts $out "gates removed [llength $::patch_removed]"
puts $out "removed: [join $::patch_removed { }]"
close $out
puts "eco: $added cells added, [llength $::patch_removed] gates removed"

define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 7_counter_eco
