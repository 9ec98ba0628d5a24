# Wires of the clock trunk and the H-tree at the trunk rule. The router keeps wide rules on M6 and M7 at
# the least width, so these wires are drawn here: each pin climbs a stack of the least width to M5, a bar
# via lands it on the wide M6 track of its net, and the entry's run north is wide M7. The wires are held
# as special wiring while the router works, and become the nets' own wiring, at the rule, before any
# extraction or DEF that timing and sign-off read.

# least distance kept from other nets' shapes: more than the spacing of wide wires on each layer
set trunk_clearance {M4 80 M5 80 M6 100 M7 100}
set trunk_far 5000

proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clock_(entry|trunk|htree)} [$net getName]]} {
      lappend nets [list [$net getName] $net]
    }
  }
  return [lmap entry [lsort -index 0 $nets] {lindex $entry 1}]
}

proc trunk_layer {name} {
  return [[ord::get_db_tech] findLayer $name]
}

proc trunk_rule_width {layer} {
  set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
  return [[$rule getLayerRule [trunk_layer $layer]] getWidth]
}

# bar vias under and between the wide wires, as wide as the metal across them
proc trunk_via {name bottom cut top half_x half_y} {
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    foreach layer [list $bottom $cut $top] {
      odb::dbBox_create $via [trunk_layer $layer] [expr {-$half_x}] [expr {-$half_y}] $half_x $half_y
    }
  }
  return $via
}

# tracks
proc trunk_tracks {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [trunk_layer $layer]]
  return [lsort -integer -unique [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]]
}

# tracks ordered by distance from a value, those on the preferred side first at equal distance
proc trunk_tracks_near {tracks value direction count} {
  set index [lsearch -sorted -integer -bisect $tracks $value]
  set picked {}
  for {set step 0} {[llength $picked] < $count && $step <= $count} {incr step} {
    foreach candidate [list [expr {$index + 1 + $step}] [expr {$index - $step}]] {
      if {$candidate >= 0 && $candidate < [llength $tracks]} {
        lappend picked [lindex $tracks $candidate]
      }
    }
  }
  return [lsort -command [list apply {{value direction a b} {
    set da [expr {abs($a - $value) - ($direction * ($a - $value) > 0 ? 0.5 : 0)}]
    set db [expr {abs($b - $value) - ($direction * ($b - $value) > 0 ? 0.5 : 0)}]
    expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}
  }} $value $direction] [lsort -unique -integer $picked]]
}

# obstacles: the supply grid on M4 to M7, and every trunk shape drawn so far, in bins of 5 um along x
proc trunk_bin {x} {
  return [expr {$x / 5000}]
}

proc trunk_add_obstacle {layer x1 y1 x2 y2 owner} {
  for {set bin [trunk_bin $x1]} {$bin <= [trunk_bin $x2]} {incr bin} {
    lappend ::trunk_obstacles($layer,$bin) [list $x1 $y1 $x2 $y2 $owner]
  }
}

proc trunk_load_obstacles {} {
  array unset ::trunk_obstacles
  set layers {M4 M5 M6 M7}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set box_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set box_layers [list [[$box getTechLayer] getName]]
        }
        foreach layer $box_layers {
          if {$layer in $layers} {
            trunk_add_obstacle $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
          }
        }
      }
    }
  }
}

proc trunk_clear {layer x1 y1 x2 y2 owner} {
  set gap [dict get $::trunk_clearance $layer]
  for {set bin [trunk_bin [expr {$x1 - $gap}]]} {$bin <= [trunk_bin [expr {$x2 + $gap}]]} {incr bin} {
    if {![info exists ::trunk_obstacles($layer,$bin)]} {
      continue
    }
    foreach obstacle $::trunk_obstacles($layer,$bin) {
      lassign $obstacle ox1 oy1 ox2 oy2 other
      if {$other eq $owner} {
        continue
      }
      if {$x1 - $gap < $ox2 && $ox1 < $x2 + $gap && $y1 - $gap < $oy2 && $oy1 < $y2 + $gap} {
        return 0
      }
    }
  }
  return 1
}

# the pin's upright M1 strip, in the layout's coordinates
proc trunk_pin_strip {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set best ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "M1"} {
        continue
      }
      set x1 [$shape xMin]
      set x2 [$shape xMax]
      set y1 [$shape yMin]
      set y2 [$shape yMax]
      if {$y2 - $y1 < 100 || $x2 - $x1 > 30} {
        continue
      }
      switch [$inst getOrient] {
        R0 {}
        MX { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
        MY { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
        R180 {
          lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
          lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        default { error "trunk: [$inst getName] has orientation [$inst getOrient]" }
      }
      if {$best eq "" || $y2 - $y1 > [lindex $best 3] - [lindex $best 2]} {
        set best [list [expr {$left + ($x1 + $x2) / 2}] [expr {$left + ($x1 + $x2) / 2}] [expr {$bottom + $y1}] [expr {$bottom + $y2}]]
      }
    }
  }
  if {$best eq ""} {
    error "trunk: no upright M1 strip on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list [lindex $best 0] [lindex $best 2] [lindex $best 3] [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Shapes are kept as wires through points, where every via and every end lies on a point, patches of
# metal beside a point, and vias: {wire LAYER RULE x1 y1 x2 y2 ...}, {patch LAYER x y dx1 dy1 dx2 dy2},
# {via NAME x y}. A wire extends half its width beyond its end points.
proc trunk_width {layer rule} {
  return [expr {$rule ? [trunk_rule_width $layer] : [[trunk_layer $layer] getWidth]}]
}

proc trunk_rects {shape} {
  set rects {}
  switch [lindex $shape 0] {
    wire {
      set layer [lindex $shape 1]
      set half [expr {[trunk_width $layer [lindex $shape 2]] / 2}]
      set points [lrange $shape 3 end]
      foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
        lappend rects [list $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
          [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
      }
    }
    patch {
      lassign $shape kind layer x y dx1 dy1 dx2 dy2
      lappend rects [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  return $rects
}

# a stack of least-width wires and library vias from the pin to M5, which reaches the net's track on M6
# through a bar via; returns the shapes and the stack's M5 track
proc trunk_stack {iterm track_y owner} {
  lassign [trunk_pin_strip $iterm] x_pin y_low y_high x_cell
  set toward [expr {$x_cell > $x_pin ? 1 : -1}]
  set middle [expr {($y_low + $y_high) / 2}]
  set up [expr {$track_y > $middle ? 1 : -1}]

  # V1 and V2 on an M2 track inside the strip, M2 over to an M3 track where the strip is off them
  set y_pin ""
  foreach track [trunk_tracks_near $::trunk_m2 $middle $up 8] {
    if {$track - 11 >= $y_low && $track + 11 <= $y_high} {
      set y_pin $track
      break
    }
  }
  if {$y_pin eq ""} {
    error "trunk: no M2 track inside the pin of [[$iterm getInst] getName]"
  }
  if {[lsearch -sorted -integer $::trunk_m3 $x_pin] >= 0} {
    set x3 $x_pin
  } else {
    set x3 [lindex [trunk_tracks_near $::trunk_m3 $x_pin $toward 1] 0]
  }
  set shapes [list [list via VIA12 $x_pin $y_pin] [list via VIA23 $x3 $y_pin]]
  if {$x3 == $x_pin} {
    # the two vias' M2 alone is under the layer's least area
    lappend shapes [list patch M2 $x3 $y_pin [expr {min(-14, 24 * $toward)}] -9 [expr {max(14, 24 * $toward)}] 9]
  } else {
    lappend shapes [list wire M2 0 $x_pin $y_pin $x3 $y_pin]
  }

  # M3 to an M4 track toward the trunk, then M4 to a free M5 track, which runs to the track on M6 and
  # holds the bar via with 11 nm to spare at both ends
  set found ""
  set m4_tracks [trunk_tracks_near $::trunk_m4 $y_pin $up 8]
  set m4_tracks [concat [lmap track $m4_tracks {expr {($track - $y_pin) * $up >= 12 ? $track : [continue]}}] \
    [lmap track $m4_tracks {expr {($track - $y_pin) * $up <= -12 ? $track : [continue]}}]]
  foreach y4 [lrange $m4_tracks 0 5] {
    foreach x5 [trunk_tracks_near $::trunk_m5 $x3 $toward 24] {
      set low [expr {min($x3 - 20, $x5 - 23)}]
      set high [expr {max($x3 + 20, $x5 + 23)}]
      if {$high - $low < 84} {
        if {$toward > 0} {
          set high [expr {$low + 84}]
        } else {
          set low [expr {$high - 84}]
        }
      }
      set candidate [list \
        [list wire M3 0 $x3 $y_pin $x3 $y4] [list via VIA34 $x3 $y4] \
        [list wire M4 0 $x3 $y4 $x5 $y4] [list patch M4 $x5 $y4 [expr {$low - $x5}] -12 [expr {$high - $x5}] 12] \
        [list via VIA45 $x5 $y4] [list wire M5 0 $x5 $y4 $x5 $track_y] [list patch M5 $x5 $track_y -12 -91 12 91] \
        [list patch M5 $x5 $y4 -12 -23 12 23] [list via trunk_via56 $x5 $track_y]]
      set clear 1
      foreach shape $candidate {
        foreach rect [trunk_rects $shape] {
          if {[lindex $rect 0] in {M4 M5} && ![trunk_clear {*}$rect $owner]} {
            set clear 0
          }
        }
      }
      if {$clear} {
        set found $x5
        lappend shapes {*}$candidate
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    error "trunk: no free M5 track near [[$iterm getInst] getName]"
  }
  return [list $shapes $found]
}

proc trunk_keep {net shapes owner} {
  dict lappend ::trunk_shapes [$net getName] {*}$shapes
  foreach shape $shapes {
    foreach rect [trunk_rects $shape] {
      trunk_add_obstacle {*}$rect $owner
    }
  }
}

# an M6 track for a run along the spine, clear of the grid and of runs already placed
proc trunk_spine_track {x1 x2 preferred owner} {
  foreach track [trunk_tracks_near $::trunk_m6 $preferred 1 40] {
    if {[trunk_clear M6 $x1 [expr {$track - 80}] $x2 [expr {$track + 80}] $owner]} {
      return $track
    }
  }
  error "trunk: no free M6 track for $owner"
}

# draws every trunk and H-tree net as special wiring and returns the wire length on M6 and M7
proc draw_trunk {} {
  set ::trunk_m2 [trunk_tracks M2 y]
  set ::trunk_m3 [trunk_tracks M3 x]
  set ::trunk_m4 [trunk_tracks M4 y]
  set ::trunk_m5 [trunk_tracks M5 x]
  set ::trunk_m6 [trunk_tracks M6 y]
  set ::trunk_m7 [trunk_tracks M7 x]
  if {[trunk_rule_width M6] != 160 || [trunk_rule_width M7] != 160} {
    error "trunk: the bar vias are 160 nm wide, the rule asks [trunk_rule_width M6] nm"
  }
  trunk_via trunk_via56 M5 V5 M6 12 80
  trunk_via trunk_via67 M6 V6 M7 80 16
  trunk_load_obstacles
  set ::trunk_shapes [dict create]
  set nets [trunk_nets]

  # the spine's height is where most trunk pins lie; pins farther than trunk_far take an M7 run north
  set heights [lsort -integer [lmap net $nets {
    set box [[[lindex [$net getITerms] 0] getInst] getBBox]
    expr {[$box yMin]}
  }]]
  set spine [lindex $heights [expr {[llength $heights] / 2}]]
  set preferred [expr {$spine + 700}]

  # runs along the spine, longest first
  set runs {}
  foreach net $nets {
    set near {}
    set far {}
    foreach iterm [$net getITerms] {
      lassign [trunk_pin_strip $iterm] x y_low y_high
      if {abs($y_low - $spine) > $::trunk_far} {
        lappend far $iterm
      } else {
        lappend near [list $x $iterm]
      }
    }
    set xs [lmap entry $near {lindex $entry 0}]
    set x1 [expr {[tcl::mathfunc::min {*}$xs] - 2000 - ([llength $far] > 0 ? 2000 : 0)}]
    set x2 [expr {[tcl::mathfunc::max {*}$xs] + 2000}]
    lappend runs [list [expr {$x2 - $x1}] $net $near $far $x1 $x2]
  }

  set length 0
  foreach run [lsort -integer -decreasing -index 0 $runs] {
    lassign $run span net near far x1 x2
    set name [$net getName]
    set track [trunk_spine_track $x1 $x2 $preferred $name]
    set ends {}
    foreach entry $near {
      set iterm [lindex $entry 1]
      set owner "$name/[[$iterm getInst] getName]"
      lassign [trunk_stack $iterm $track $owner] shapes x5
      trunk_keep $net $shapes $owner
      lappend ends $x5
    }
    set shapes {}
    foreach iterm $far {
      # up on M6 beside the far pin, north on M7 beside the nearest spine pin, then on along the spine
      lassign [trunk_pin_strip $iterm] x_far y_low y_high
      set column ""
      set target [expr {[tcl::mathfunc::min {*}$ends] - 600}]
      foreach x7 [trunk_tracks_near $::trunk_m7 $target -1 40] {
        if {[trunk_clear M7 [expr {$x7 - 80}] [expr {$y_high - 2000}] [expr {$x7 + 80}] [expr {$track + 80}] $name]} {
          set column $x7
          break
        }
      }
      set low_track ""
      foreach y6 [trunk_tracks_near $::trunk_m6 [expr {($y_low + $y_high) / 2}] 1 40] {
        if {[trunk_clear M6 [expr {$x_far - 2000}] [expr {$y6 - 80}] [expr {$column + 80}] [expr {$y6 + 80}] $name]} {
          set low_track $y6
          break
        }
      }
      if {$column eq "" || $low_track eq ""} {
        error "trunk: no free run north for $name"
      }
      set owner "$name/[[$iterm getInst] getName]"
      lassign [trunk_stack $iterm $low_track $owner] stack x5
      trunk_keep $net $stack $owner
      lappend shapes [list wire M6 1 $x5 $low_track $column $low_track] [list wire M7 1 $column $low_track $column $track] \
        [list via trunk_via67 $column $low_track] [list via trunk_via67 $column $track]
      lappend ends $column
      incr length [expr {abs($column - $x5) + abs($track - $low_track)}]
    }
    set ends [lsort -integer -unique $ends]
    set points {}
    foreach x $ends {
      lappend points $x $track
    }
    lappend shapes [concat wire M6 1 $points]
    incr length [expr {[lindex $ends end] - [lindex $ends 0]}]
    trunk_keep $net $shapes $name
  }
  set out [open $::build_dir/reports/trunk.shapes w]
  puts $out $::trunk_shapes
  close $out
  hold_trunk
  puts [format "trunk: %d nets drawn at the rule, %.1f um on M6 and M7" [llength $nets] [expr {$length / 1000.0}]]
  return $length
}

proc trunk_find_via {name} {
  set via [[ord::get_db_tech] findVia $name]
  if {$via eq "NULL"} {
    set via [[ord::get_db_block] findVia $name]
  }
  return $via
}

# the drawn shapes as special wiring, which the routers leave alone
proc hold_trunk {} {
  foreach net [trunk_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape [dict get $::trunk_shapes [$net getName]] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind name x y
        odb::dbSBox_create $special [trunk_find_via $name] $x $y NONE
      } else {
        foreach rect [trunk_rects $shape] {
          lassign $rect layer x1 y1 x2 y2
          odb::dbSBox_create $special [trunk_layer $layer] $x1 $y1 $x2 $y2 NONE
        }
      }
    }
    $net setSpecial
  }
}

# the drawn shapes as the nets' own wiring: M6 and M7 at the rule, the rest at the least width
proc release_trunk {} {
  if {![info exists ::trunk_shapes]} {
    set in [open $::build_dir/reports/trunk.shapes]
    set ::trunk_shapes [read $in]
    close $in
  }
  set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
  foreach net [trunk_nets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach shape [dict get $::trunk_shapes [$net getName]] {
      switch [lindex $shape 0] {
        via {
          lassign $shape kind name x y
          set via [trunk_find_via $name]
          $encoder newPath [$via getBottomLayer] ROUTED
          $encoder addPoint $x $y
          if {[[ord::get_db_tech] findVia $name] ne "NULL"} {
            $encoder addTechVia $via
          } else {
            $encoder addVia $via
          }
        }
        wire {
          set layer [trunk_layer [lindex $shape 1]]
          if {[lindex $shape 2]} {
            $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
          } else {
            $encoder newPath $layer ROUTED
          }
          foreach {x y} [lrange $shape 3 end] {
            $encoder addPoint $x $y
          }
        }
        patch {
          lassign $shape kind layer x y dx1 dy1 dx2 dy2
          $encoder newPath [trunk_layer $layer] ROUTED
          $encoder addPoint $x $y
          $encoder addRect $dx1 $dy1 $dx2 $dy2
        }
      }
    }
    $encoder end
    $net clearSpecial
  }
}
