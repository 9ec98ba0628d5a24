# Spare islands for a metal-only change. Each island of the plan is placed in one row at its place, its
# cells held there, every input on one of the island's tie cells and every output left open, so that a
# later change needs metal and vias only.

proc read_spare_plan {file} {
  lappend ::auto_path /usr/share/tcltk
  package require json
  set channel [open $file]
  set plan [json::json2dict [read $channel]]
  close $channel
  return $plan
}

# the row nearest to y whose span from x_low to x_high holds no fixed cell, such as a tap or a
# scripted register
proc spare_row {rows fixed y x_low x_high} {
  set order [lsort -real -index 0 [lmap row $rows {
    list [expr {abs([[$row getBBox] yMin] - $y)}] $row
  }]]
  foreach entry $order {
    set row [lindex $entry 1]
    set box [$row getBBox]
    if {$x_low < [$box xMin] || $x_high > [$box xMax]} {
      continue
    }
    set clear 1
    foreach span [dict get $fixed [$box yMin]] {
      if {[lindex $span 0] < $x_high && $x_low < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $row
    }
  }
  error "spares: no clear row near y = $y"
}

proc place_spares {file} {
  set plan [read_spare_plan $file]
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set rows [$block getRows]
  set site_width [[[lindex $rows 0] getSite] getWidth]

  # cells of an island, in row order, each tie cell amid the cells that it serves
  set island [dict get $plan island]
  set tie_master [$db findMaster [dict get $island tie]]
  set tie_fanout [dict get $island tie_fanout]
  set masters {}
  foreach entry [dict get $island cells] {
    lassign $entry name count
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no cell $name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend masters $master
    }
  }
  set groups {}
  set group {}
  set loads 0
  foreach master $masters {
    set inputs [llength [spare_inputs $master]]
    if {$loads + $inputs > $tie_fanout} {
      lappend groups $group
      set group {}
      set loads 0
    }
    lappend group $master
    incr loads $inputs
  }
  lappend groups $group
  set width 0
  foreach master [concat $masters [lrepeat [llength $groups] $tie_master]] {
    incr width [$master getWidth]
  }

  # spans of fixed cells by row
  set fixed [dict create]
  foreach row $rows {
    dict set fixed [[$row getBBox] yMin] {}
  }
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      foreach row $rows {
        set row_box [$row getBBox]
        if {[$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
          dict lappend fixed [$row_box yMin] [list [$box xMin] [$box xMax]]
        }
      }
    }
  }

  set count 0
  foreach entry [dict get $plan islands] {
    set name [dict get $entry name]
    set x_centre [expr {round([dict get $entry x] * $dbu)}]
    set y_centre [expr {round([dict get $entry y] * $dbu)}]
    set row [spare_row $rows $fixed $y_centre [expr {$x_centre - $width / 2}] [expr {$x_centre + $width / 2}]]
    set row_box [$row getBBox]
    set x [expr {[$row_box xMin] + (($x_centre - $width / 2 - [$row_box xMin]) / $site_width) * $site_width}]
    set y [$row_box yMin]
    set index 0
    set tie_index 0
    foreach group $groups {
      set half [expr {[llength $group] / 2}]
      set tie_name spare_${name}_tie_$tie_index
      # the net takes a name of its own, since netlist readers refuse a cell and a net of one name
      set tie_net [odb::dbNet_create $block ${tie_name}_net]
      set members {}
      foreach master [lrange $group 0 [expr {$half - 1}]] {
        lappend members [list $master spare_${name}_$index]
        incr index
      }
      lappend members [list $tie_master $tie_name]
      foreach master [lrange $group $half end] {
        lappend members [list $master spare_${name}_$index]
        incr index
      }
      foreach member $members {
        lassign $member master inst_name
        set inst [odb::dbInst_create $block $master $inst_name]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
        if {$master eq $tie_master} {
          [$inst findITerm [spare_output $master]] connect $tie_net
        } else {
          foreach pin [spare_inputs $master] {
            [$inst findITerm $pin] connect $tie_net
          }
        }
        incr count
      }
      incr tie_index
    }
  }
  puts "spares: [llength [dict get $plan islands]] islands, $count cells"
}

proc spare_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc spare_output {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      return [$mterm getName]
    }
  }
  error "spares: [$master getName] has no output"
}

# spares and their tie nets stay out of every repair
proc hold_spares {} {
  set cells [get_cells -quiet spare_*]
  set nets [get_nets -quiet spare_*]
  if {[llength $cells] == 0} {
    error "spares: none to hold"
  }
  set_dont_touch $cells
  set_dont_touch $nets
}
