# Holds a placed block and its flow settings to the floorplan and scan targets of the specification.
# Run from the project root with BUILD_DIR, PLATFORM_DIR, THREADS, BLOCK and STAGE in the environment.
source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
read_db $build_dir/$::env(STAGE).odb

set failures 0
proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "floorplan check failed: [uplevel 1 [list subst $message]]"
    incr ::failures
  }
}

set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$db_block getDieArea]
set core [$db_block getCoreArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# targets
set targets [dict create \
  ciu_tile {die {130.14 87.48} aspect 1.5 aspect_tolerance 0.02 utilization 0.60 top_layer M6 chains {0 1 2 3 4 5 6 7} chain_clock clk} \
  ciu_top {die {844.128 209.52} aspect 4.0 aspect_tolerance 0.25 top_layer M7 chains {8 9 10 11} channel 10.0}]
set target [dict get $targets $block]

# routing layers
expect {[lindex [split $signal_layers -] end] eq [dict get $target top_layer]} {signal layers $signal_layers end below or above [dict get $target top_layer]}
set layer_limit [[[ord::get_db_tech] findLayer [dict get $target top_layer]] getRoutingLevel]
expect {[$db_block getMaxRoutingLayer] == $layer_limit} {the design routes up to level [$db_block getMaxRoutingLayer], not [dict get $target top_layer]}
foreach bterm [$db_block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      expect {[[$box getTechLayer] getRoutingLevel] <= $layer_limit} {pin [$bterm getName] on [[$box getTechLayer] getName]}
    }
  }
}

# outline
lassign [dict get $target die] width height
expect {abs($die_width - $width) < 0.001 && abs($die_height - $height) < 0.001} {die [format "%.3f x %.3f" $die_width $die_height] um, fixed at $width x $height um}
set aspect [expr {$die_width / $die_height}]
expect {abs($aspect - [dict get $target aspect]) <= [dict get $target aspect_tolerance]} {aspect [format %.3f $aspect], target [dict get $target aspect]}

# utilization: the core is sized for the target after the growth of clock tree and repair
# A faster grade keeps the outline and takes the utilization that its closure gives, which is reported only.
if {[dict exists $target utilization]} {
  set placed [expr {[cell_area] / ([um [$core dx]] * [um [$core dy]])}]
  if {$grade == 800} {
    expect {$utilization == [dict get $target utilization]} {utilization setting $utilization, target [dict get $target utilization]}
    set low [expr {[dict get $target utilization] / $growth - 0.03}]
    set high [expr {[dict get $target utilization] + 0.01}]
    expect {$placed >= $low && $placed <= $high} {placed utilization [format %.3f $placed] outside [format %.3f $low] to [format %.3f $high]}
    puts [format "utilization %.1f%% placed, sized for %.0f%% after %.0f%% growth" [expr {100 * $placed}] [expr {100 * $utilization}] [expr {100 * ($growth - 1)}]]
  } else {
    puts [format "utilization %.1f%% placed in the %d MHz grade, not held" [expr {100 * $placed}] $grade]
  }
}

# pin sides
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
foreach bterm [$db_block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set side [pin_side $bterm]
  if {$block eq "ciu_tile"} {
    expect {$side eq "south"} {pin $name on the $side edge}
  } elseif {[regexp {^(clk|rst_n|rec_|root_)} $name]} {
    expect {$side eq "west"} {pin $name on the $side edge, not the west}
  } else {
    expect {$side eq "south"} {pin $name on the $side edge, not the south}
  }
}
if {$block eq "ciu_top"} {
  set clock_box [[lindex [[$db_block findBTerm clk] getBPins] 0] getBBox]
  expect {[um [expr {[$clock_box yMin] - [$die yMin]}]] <= 5.0} {clk is [um [expr {[$clock_box yMin] - [$die yMin]}]] um from the southwest corner}
}

# macros: orientation by row, and the channels between them
set macros {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst $macros {
  set box [$inst getBBox]
  set row [expr {[$box yMax] <= $middle ? "south" : "north"}]
  set wanted [expr {$row eq "south" ? "MX" : "R0"}]
  expect {[$inst getOrient] eq $wanted} {[$inst getName] in the $row row is [$inst getOrient], not $wanted}
  set gap ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMin]} {
      set distance [um [expr {[$other_box xMin] - [$box xMax]}]]
      if {$gap eq "" || $distance < $gap} {
        set gap $distance
      }
    }
  }
  if {$gap ne ""} {
    expect {$gap <= [dict get $target channel]} {channel east of [$inst getName] is $gap um}
  }
}
foreach blockage [$db_block getBlockages] {
  set box [$blockage getBBox]
  expect {[um [$box dx]] <= 10.0 || [um [$box dy]] <= 10.0} {keep-out of [um [$box dx]] x [um [$box dy]] um}
}

# scan chains: from each scan_in through scan inputs to the lockup latch before scan_out, across the
# buffers and inverters that repair puts on the way
proc chain_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[chain_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc chain_length {chain} {
  global db_block
  set net [[$db_block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set next ""
    set latch ""
    foreach iterm [chain_sinks $net] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SI"} {
        set next [$iterm getInst]
      } elseif {$pin eq "D" && [string match DLL* $master]} {
        set latch [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    incr length
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      return -1
    }
  }
  if {$latch eq ""} {
    return -1
  }
  if {[drives_port [[$latch findITerm Q] getNet]] eq "scan_out\[$chain\]"} {
    return $length
  }
  return -1
}

proc drives_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          return [drives_port [$output getNet]]
        }
      }
    }
  }
  return ""
}
# unused spare flops stand outside the chains, with their scan pins on their island's tie net
set scan_flops 0
set spare_flops 0
foreach inst [$db_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set enable [[$inst findITerm SE] getNet]
    if {[string match spare_* [$inst getName]] && $enable ne "NULL" && [string match *_tie_* [$enable getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
set stitched 0
foreach chain [dict get $target chains] {
  set length [chain_length $chain]
  expect {$length > 0} {chain $chain is not stitched from scan_in to a lockup latch at scan_out}
  if {$length > 0} {
    incr stitched $length
  }
}
expect {$stitched == $scan_flops} {chains hold $stitched of $scan_flops scan flops}
puts "scan: [llength [dict get $target chains]] chains hold $stitched of $scan_flops scan flops, $spare_flops unused spare flops outside them"

puts [format "floorplan: die %.3f x %.3f um, aspect %.2f, %d macros" $die_width $die_height $aspect [llength $macros]]
if {$failures > 0} {
  error "$failures floorplan checks failed"
}
puts "floorplan checks passed"
