# Bit-slice placement of the split unit. Every coefficient bit of the stack entries, of the next test and
# of the loop's operand and sum registers is placed in the column of its bit position in the sums, so that
# the carries of the seven sums run between neighbouring columns. The stack entries' other fields and the
# loop's control registers stand in two columns west of bit 0.

set bitslice_bits 26
set bitslice_control_columns 2
# the columns start this far (um) above the core's south edge, leaving the corner below to the result FIFOs
set bitslice_south 18.0

# register groups, south to north in each column: name pattern, then the kind of field, its width and the
# shift from a field's bit to its bit position in the sums
set bitslice_groups {
  {{^u_split\.g_context\[(0)\]\.u_stack\.g_entry\[(\d)\]\.value\[(\d+)\]} stack 20 0}
  {{^u_split\.next_coef\[(\d+)\]} coefficient 20 0}
  {{^u_split\.op_first\[(\d+)\]} coefficient 20 0}
  {{^u_split\.op_half_pair\[(\d+)\]} coefficient 20 1}
  {{^u_split\.op_triple\[(\d+)\]} coefficient 22 0}
  {{^u_split\.sum_coef\[(\d+)\]} coefficient 20 field}
  {{^u_split\.g_context\[(1)\]\.u_stack\.g_entry\[(\d)\]\.value\[(\d+)\]} stack 20 0}
  {{^u_split\.(op|sum)_(context|right|depth|start|valid)(\[(\d+)\])?} control 0 0}
}

# column and place in the column of one register of a group
proc bitslice_slot {group_index kind width shift indexes} {
  set base [expr {$group_index * 1000}]
  switch $kind {
    stack {
      # an entry holds depth, start and side in its low 10 bits, then the seven coefficients
      lassign $indexes context entry bit
      if {$bit < 10} {
        return [list control [expr {$context * 60 + $entry * 10 + $bit}]]
      }
      set field [expr {($bit - 10) / $width}]
      return [list [expr {($bit - 10) % $width}] [expr {$base + $entry * 7 + $field}]]
    }
    coefficient {
      set index [lindex $indexes 0]
      set field [expr {$index / $width}]
      set offset [expr {$shift eq "field" ? $field : $shift}]
      return [list [expr {$index % $width + $offset}] [expr {$base + $field}]]
    }
    control {
      lassign $indexes stage name _ bit
      set bit [expr {$bit eq "" ? 0 : $bit}]
      return [list control [expr {200 + [lsearch {op sum} $stage] * 100 + [lsearch {context right depth start valid} $name] * 10 + $bit}]]
    }
  }
}

# the registers of each column, in their order from south to north
proc bitslice_columns {} {
  global bitslice_groups
  set columns [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    # the database keeps the netlist's escapes before brackets
    set name [string map {\\ ""} [$inst getName]]
    set group_index 0
    foreach group $bitslice_groups {
      lassign $group pattern kind width shift
      incr group_index
      set match [regexp -inline $pattern $name]
      if {[llength $match] == 0 || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [bitslice_slot $group_index $kind $width $shift [lrange $match 1 end]] column order
      dict lappend columns $column [list $order $inst]
      break
    }
  }
  return $columns
}

# sites from the floorplan: columns across the east half, one register every other row
proc bitslice_sites {} {
  global bitslice_bits bitslice_control_columns bitslice_south
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows [$block getRows]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set row_orients {}
  foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows] {
    lappend row_orients [$row getOrient]
  }

  set west [expr {([$core xMin] + [$core xMax]) / 2}]
  set east [expr {[$core xMax] - 2 * $row_height}]
  set column_count [expr {$bitslice_bits + $bitslice_control_columns}]
  set pitch [expr {($east - $west) / $column_count}]

  set taps {}
  foreach inst [$block getInsts] {
    if {[string match *WELLTAP* [[$inst getMaster] getType]] || [string match *ENDCAP* [[$inst getMaster] getType]]} {
      set box [$inst getBBox]
      dict lappend taps [expr {([$box yMin] - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax]]
    }
  }

  set sites {}
  set columns [bitslice_columns]
  dict for {column members} $columns {
    if {$column eq "control"} {
      set members [lsort -integer -index 0 $members]
      set half [expr {([llength $members] + 1) / 2}]
      set parts [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]]
    } else {
      set parts [list [lsort -integer -index 0 $members]]
    }
    for {set part 0} {$part < [llength $parts]} {incr part} {
      set slot [expr {$column eq "control" ? $part : $column + $bitslice_control_columns}]
      set x_column [expr {$west + $slot * $pitch}]
      set row [expr {int(ceil($bitslice_south * [[ord::get_db_tech] getDbUnitsPerMicron] / $row_height))}]
      foreach member [lindex $parts $part] {
        set inst [lindex $member 1]
        set width [[$inst getMaster] getWidth]
        set x [expr {[$core xMin] + (($x_column - [$core xMin]) / $site_width) * $site_width}]
        if {[dict exists $taps $row]} {
          foreach tap [dict get $taps $row] {
            lassign $tap tap_left tap_right
            if {$x < $tap_right && $tap_left < $x + $width} {
              set x $tap_right
            }
          }
        }
        set y [expr {[$core yMin] + $row * $row_height}]
        lappend sites [list $inst $x $y [lindex $row_orients $row] $column]
        incr row 2
      }
    }
  }
  return $sites
}

proc place_bitslice {} {
  set count 0
  foreach site [bitslice_sites] {
    lassign $site inst x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr count
  }
  puts "bitslice: $count registers placed and held"
  if {$count == 0} {
    error "bitslice: no register matched"
  }
}

# every scripted register must stand at its scripted site
proc check_bitslice {} {
  set sites [bitslice_sites]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set off 0
  foreach site $sites {
    lassign $site inst x y orient
    lassign [$inst getLocation] at_x at_y
    if {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orient || ![$inst isPlaced]} {
      incr off
      puts [format "bitslice: %s at (%.3f %.3f) %s, scripted (%.3f %.3f) %s" [$inst getName] \
        [expr {double($at_x) / $dbu}] [expr {double($at_y) / $dbu}] [$inst getOrient] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
    }
  }
  puts "bitslice: [llength $sites] scripted registers, $off off their sites"
  if {[llength $sites] == 0 || $off > 0} {
    error "bitslice check failed"
  }
}
