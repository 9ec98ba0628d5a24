# clock buffers, taps and register roots of the top's compute clock, shared by the clock stage and the
# clock ECO

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc box_centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# a free site for a clock buffer near a point: the nearest row, then the nearest run of sites clear
# of taps and other fixed cells
proc free_site {master x y} {
  global block_db dbu
  set width [$master getWidth]
  set height [$master getHeight]
  set fixed {}
  foreach inst [$block_db getInsts] {
    if {[$inst isFixed] && [[$inst getMaster] getType] ne "BLOCK"} {
      lappend fixed [$inst getBBox]
    }
  }
  set target_x [expr {round($x * $dbu - $width / 2)}]
  set target_y [expr {round($y * $dbu - $height / 2)}]
  set best ""
  foreach row [$block_db getRows] {
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set column [expr {max(0, min(([$box xMax] - $width - [$box xMin]) / $step, round(double($target_x - [$box xMin]) / $step)))}]
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 14 -14 20 -20} {
      set site_x [expr {[$box xMin] + ($column + $shift) * $step}]
      if {$site_x < [$box xMin] || $site_x + $width > [$box xMax]} {
        continue
      }
      set clear 1
      foreach other $fixed {
        if {$site_x < [$other xMax] && [$other xMin] < $site_x + $width && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMin] + $height} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set cost [expr {abs($site_x - $target_x) + abs([$box yMin] - $target_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $site_x [$box yMin] [$row getOrient]]
        }
        break
      }
    }
  }
  return [lrange $best 1 end]
}

# places a clock buffer at a free site near a point, fixed, driving a new net named after it; a net
# never takes an instance's own name, which netlist readers refuse
proc clock_buffer {name master_name x y} {
  global block_db db
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block_db $master $name]
  lassign [free_site $master $x $y] site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  [$inst findITerm Y] connect [odb::dbNet_create $block_db ${name}_out]
  [$inst findITerm VDD] connect [$block_db findNet VDD]
  [$inst findITerm VSS] connect [$block_db findNet VSS]
  return $inst
}

proc drive {driver load} {
  [$load findITerm A] connect [[$driver findITerm Y] getNet]
}

proc output_net_of {inst} {
  return [[$inst findITerm Y] getNet]
}

# the tiles by number, so that tiles t and t + columns form column t
proc column_tiles {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ciu_tile"} {
      lappend tiles [list [regsub {^u_tile} [$inst getName] ""] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
}

proc column_pins {column} {
  global tiles columns
  return [lmap tile [list [lindex $tiles $column] [lindex $tiles [expr {$column + $columns}]]] {get_pins [$tile getName]/clk}]
}

# the middle of the tile's insertion, from the shortest and longest clock tree paths of its slow view at
# the slew that its clk pin sees
proc tile_insertion {pin} {
  set cell [get_property [get_cells [get_property $pin instance]] liberty_cell]
  set lib_file [get_property [get_property $cell library] filename]
  set in [open $lib_file]
  set text [read $in]
  close $in
  set slew [expr {[get_property $pin slew_max_rise] * 1.0}]
  set sum 0.0
  foreach kind {min max} {
    set table [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)}]
    regexp $table $text -> template values
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
    regexp $pattern $text -> index
    set slews [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
    set s0 [lindex $slews [expr {$i - 1}]]
    set s1 [lindex $slews $i]
    set v0 [lindex $values [expr {$i - 1}]]
    set v1 [lindex $values $i]
    set sum [expr {$sum + $v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
  }
  return [expr {$sum / 2}]
}
proc tree_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [expr {[$inst findITerm GCLK] ne "NULL" ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend registers {*}[tree_registers [$output getNet]]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      lappend registers [get_pins [$inst getName]/CLK]
    }
  }
  return $registers
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# each tap takes the buffer that brings its tiles' clk pins closest to the latest tap, since the centre
# taps sit at their branch and the outer ones at the end of a long wire
proc balance_taps {tap_buffers} {
  global columns
  set choices {}
  foreach size {4f 6f 8 10 12f} {
    foreach vt {SL L R} {
      lappend choices BUFx${size}_ASAP7_75t_$vt
    }
  }
  set latest 0.0
  for {set column 0} {$column < $columns} {incr column} {
    set latest [expr {max($latest, [mean_arrival [column_pins $column]])}]
  }
  set lines {}
  for {set column 0} {$column < $columns} {incr column} {
    set tap [get_cells [[lindex $tap_buffers $column] getName]]
    set best [list [expr {abs($latest - [mean_arrival [column_pins $column]])}] [get_name [get_property $tap liberty_cell]]]
    foreach choice $choices {
      replace_cell $tap $choice
      set miss [expr {abs($latest - [mean_arrival [column_pins $column]])}]
      if {$miss < [lindex $best 0]} {
        set best [list $miss $choice]
      }
    }
    replace_cell $tap [lindex $best 1]
    lappend lines [format "tap %d: %s, tiles at %.1f ps" $column [lindex $best 1] [mean_arrival [column_pins $column]]]
    puts "clock: [lindex $lines end]"
  }
  return $lines
}

# the top's registers of each column are delayed to the tile registers' arrival, which is the tiles'
# clk pin plus the middle of the insertion that the tile's slow view states, late derate included;
# delay buffers go in front of each root, or come out again, until the mean arrival of its registers is
# within half a buffer of that
proc delay_roots {roots delay_master update} {
  set late_derate 1.05
  set lines {}
  dict for {key root} $roots {
    lassign $key column kind
    if {$column eq "west"} {
      set column 0
    }
    set pins [column_pins $column]
    set target [expr {[mean_arrival $pins] + $late_derate * [tile_insertion [lindex $pins 0]]}]
    set registers [tree_registers [output_net_of $root]]
    set step 0.0
    set changed 0
    while {$changed < 30} {
      set before [mean_arrival $registers]
      set short [expr {$target - $before}]
      set delays {}
      foreach iterm [[[$root findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match [$root getName]_delay_* [[$iterm getInst] getName]]} {
          lappend delays [$iterm getInst]
        }
      }
      if {$short > max(8.0, $step / 2)} {
        set input_net [[$root findITerm A] getNet]
        lassign [box_centre [$root getBBox]] x y
        set index 0
        while {[[ord::get_db_block] findInst [$root getName]_delay_$index] ne "NULL"} {
          incr index
        }
        set buffer [clock_buffer [$root getName]_delay_$index $delay_master $x [expr {$y + 0.27 * ($index % 4 + 1)}]]
        [$root findITerm A] disconnect
        [$buffer findITerm A] connect $input_net
        [$root findITerm A] connect [output_net_of $buffer]
      } elseif {$short < -max(8.0, $step / 2) && [llength $delays] > 0} {
        set buffer [lindex $delays 0]
        set input_net [[$buffer findITerm A] getNet]
        set output_net [output_net_of $buffer]
        [$root findITerm A] disconnect
        [$buffer findITerm A] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
        [$root findITerm A] connect $input_net
      } else {
        break
      }
      incr changed
      eval $update
      set step [expr {abs([mean_arrival $registers] - $before)}]
    }
    # the root's own size trims what a whole delay buffer cannot
    set cell [get_cells [$root getName]]
    set best [list [expr {abs($target - [mean_arrival $registers])}] [get_name [get_property $cell liberty_cell]]]
    foreach size {4f 6f 8 10 12f 16f} {
      foreach vt {SL L R} {
        replace_cell $cell BUFx${size}_ASAP7_75t_$vt
        set miss [expr {abs($target - [mean_arrival $registers])}]
        if {$miss < [lindex $best 0]} {
          set best [list $miss BUFx${size}_ASAP7_75t_$vt]
        }
      }
    }
    replace_cell $cell [lindex $best 1]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match [$root getName]_delay_* [$inst getName]]} {
        incr count
      }
    }
    lappend lines [format "%s: %s, %d registers, %d delay buffers, mean arrival %.1f ps, target %.1f ps" \
      [$root getName] [lindex $best 1] [llength $registers] $count [mean_arrival $registers] $target]
    puts "clock: [lindex $lines end]"
  }
  return $lines
}
