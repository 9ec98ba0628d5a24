source flow/common.tcl
source flow/checks.tcl
source flow/ciu_top/setup.tcl
source flow/ciu_top/balance.tcl

read_db $build_dir/2_place.odb
read_sdc $sdc
# scan_en stays free here, so that shift paths get hold repair too
free_scan_enable
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set db [ord::get_db]

# tiles and their columns
set tiles [column_tiles]
set columns [expr {[llength $tiles] / 2}]

# each column's tap sits in the spine between the clk pins of its two tiles
set taps {}
for {set column 0} {$column < $columns} {incr column} {
  lassign [box_centre [[[lindex $tiles $column] findITerm clk] getBBox]] south_x south_y
  lassign [box_centre [[[lindex $tiles [expr {$column + $columns}]] findITerm clk] getBBox]] north_x north_y
  lappend taps [list $south_x [expr {($south_y + $north_y) / 2}]]
}
set spine_y [lindex $taps 0 1]
set middle_x [expr {([lindex $taps 0 0] + [lindex $taps end 0]) / 2}]
set tile_pitch [expr {[lindex $taps 1 0] - [lindex $taps 0 0]}]
set tile_west [um [[[lindex $tiles 0] getBBox] xMin]]
puts [format "clock: taps at y %.2f, %s, array midpoint x %.2f" $spine_y [join [lmap tap $taps {format %.2f [lindex $tap 0]}] " "] $middle_x]

# sinks of the compute clock, before the tree
set clock_net [[$block_db findBTerm clk] getNet]
set sinks [$clock_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}

# trunk
# north through the west block from the corner entry, then east along the spine's centre line to the
# midpoint of the tile array, with repeaters no more than trunk_step apart
# the trunk takes SLVT buffers, a few dozen cells, to keep the wire's share of insertion low; the entry
# buffer is smaller so that the port's driver sees a light load
set entry_master BUFx6f_ASAP7_75t_SL
set trunk_master BUFx16f_ASAP7_75t_SL
set tap_master BUFx12f_ASAP7_75t_SL
set trunk_step 140.0
lassign [box_centre [[lindex [[$block_db findBTerm clk] getBPins] 0] getBBox]] entry_x entry_y
set trunk_x [expr {$tile_west / 2}]
set entry [clock_buffer clock_entry $entry_master [expr {$entry_x + 3.0}] [expr {$entry_y + 0.5}]]
[$entry findITerm A] connect $clock_net
set trunk_nets [list [output_net_of $entry]]
set previous [clock_buffer clock_trunk_0 $trunk_master $trunk_x $spine_y]
drive $entry $previous
set stops [expr {int(ceil(($middle_x - $trunk_x) / $trunk_step))}]
for {set stop 1} {$stop <= $stops} {incr stop} {
  set x [expr {$trunk_x + ($middle_x - $trunk_x) * $stop / $stops}]
  set buffer [clock_buffer clock_trunk_$stop $trunk_master $x $spine_y]
  drive $previous $buffer
  lappend trunk_nets [output_net_of $previous]
  set previous $buffer
}
set middle $previous

# H-tree
# the midpoint feeds the centres of the west and east halves through a repeater each, and each centre
# feeds the taps of its three columns; a buffer beside the west centre feeds the west block, so that
# its long wire stays off the taps' branch
set half_columns [expr {$columns / 2}]
set tap_buffers {}
set branches {}
foreach half {west east} first [list 0 $half_columns] {
  set centre_column [expr {$first + $half_columns / 2}]
  set centre_x [lindex $taps $centre_column 0]
  set repeater [clock_buffer clock_htree_${half}_repeater $trunk_master [expr {($middle_x + $centre_x) / 2}] $spine_y]
  drive $middle $repeater
  set branch [clock_buffer clock_htree_$half $trunk_master $centre_x $spine_y]
  drive $repeater $branch
  lappend trunk_nets [output_net_of $repeater] [output_net_of $branch]
  for {set column $first} {$column < $first + $half_columns} {incr column} {
    lassign [lindex $taps $column] x y
    set tap [clock_buffer clock_tap_$column $tap_master $x $y]
    drive $branch $tap
    lappend tap_buffers $tap
    lappend branches $branch
  }
  if {$half eq "west"} {
    set west_feed [clock_buffer clock_htree_west_block $trunk_master $centre_x [expr {$spine_y - 1.0}]]
    drive $repeater $west_feed
    lappend trunk_nets [output_net_of $west_feed]
  }
}
lappend trunk_nets [output_net_of $middle]

# taps
# each tap drives the clk pins of its two tiles straight
for {set column 0} {$column < $columns} {incr column} {
  set tap [lindex $tap_buffers $column]
  foreach tile [list [lindex $tiles $column] [lindex $tiles [expr {$column + $columns}]]] {
    [$tile findITerm clk] connect [output_net_of $tap]
  }
}

# clock gates
# each gate moves to the middle of its registers, so that the tree behind it starts where they are
proc gated_registers {gate} {
  set registers {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend registers [$iterm getInst]
    }
  }
  return $registers
}
set moved 0
foreach iterm $sinks {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set registers [gated_registers $gate]
  set sum_x 0.0
  set sum_y 0.0
  foreach register $registers {
    lassign [box_centre [$register getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $registers]
  $gate setLocation [expr {round($sum_x / $count * $dbu)}] [expr {round($sum_y / $count * $dbu)}]
  incr moved
}
puts "clock: $moved clock gates moved to their registers"

# register roots
# beside each tap, on the same branch, one root takes the top's registers of its column and another
# its clock gates; the west block has the same pair on its own feed. The trees behind gates are deeper,
# so each kind is delayed to the tiles on its own
set root_master BUFx12f_ASAP7_75t_L
set roots [dict create]
proc register_root {column kind} {
  global roots root_master taps tile_west spine_y west_feed branches
  set key "$column $kind"
  if {![dict exists $roots $key]} {
    if {$column eq "west"} {
      set offset [expr {$kind eq "registers" ? 0.0 : 2.0}]
      set root [clock_buffer clock_${kind}_west $root_master [expr {$tile_west - 4.0}] [expr {$spine_y + $offset}]]
      drive $west_feed $root
    } else {
      lassign [lindex $taps $column] x y
      set offset [expr {$kind eq "registers" ? 1.0 : -1.0}]
      set root [clock_buffer clock_${kind}_$column $root_master $x [expr {$y + $offset}]]
      drive [lindex $branches $column] $root
    }
    dict set roots $key $root
  }
  return [dict get $roots $key]
}
set channel [expr {$tile_pitch - [um [[[lindex $tiles 0] getBBox] dx]]}]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "ciu_tile"} {
    continue
  }
  lassign [box_centre [$inst getBBox]] x y
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gates" : "registers"}]
  if {$x < $tile_west} {
    set column west
  } else {
    set column [expr {max(0, min($columns - 1, int(floor(($x - $tile_west + $channel / 2) / $tile_pitch))))}]
  }
  $iterm connect [output_net_of [register_root $column $kind]]
}

# trunk wires
# the trunk and the H-tree run on M6 and M7 at double spacing and three times the width, since the
# kit's rules forbid a width that is an even multiple of the least (M6.W.3, M7.W.3)
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers M6-M7 [get_nets [$net getName]]
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tap balance
set tree_lines [balance_taps $tap_buffers]

# register trees
# the tree builder works below the register roots only; the nets behind clock gates get their trees
# first, so that the trees above them see the time behind each gate and balance it
proc gated_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      lappend nets $gated {*}[gated_nets $gated]
    }
  }
  return $nets
}
set root_nets [list [[$block_db findBTerm hclk] getNet]]
dict for {key root} $roots {
  lappend root_nets [output_net_of $root]
}
set gate_nets {}
foreach net $root_nets {
  lappend gate_nets {*}[gated_nets $net]
}
puts "clock: trees on [llength $root_nets] root nets and [llength $gate_nets] gated nets"
set tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets [lmap net $gate_nets {$net getName}] -root_buf BUFx12f_ASAP7_75t_L -buf_list $tree_cells
clock_tree_synthesis -clk_nets [lmap net $root_nets {$net getName}] -root_buf BUFx12f_ASAP7_75t_L -buf_list $tree_cells
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# root delays
lappend tree_lines {*}[delay_roots $roots BUFx4_ASAP7_75t_L {estimate_parasitics -placement}]
detailed_placement
set out [open $build_dir/reports/3_clock.tree w]
puts $out [join $tree_lines \n]
close $out

# the trunk, the taps, the roots and their delay buffers stay as built
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}
foreach inst [$block_db getInsts] {
  if {[regexp {^clock_(entry|trunk|htree|tap|registers|gates)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock figures
# arrivals carry the derates: late at SS, early at FF
proc report_clock_arrivals {stage} {
  global build_dir tiles tap_buffers
  set out [open $build_dir/reports/$stage.arrivals w]
  foreach tile $tiles {
    set pin [get_pins [$tile getName]/clk]
    set line [format "clock: %s clk at %.1f ps (SS) %.1f ps (FF)" [$tile getName] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    puts $line
    puts $out $line
  }
  close $out
}
report_clock_arrivals 3_clock_tree
report_clock_latency -clock clk -corner ss > $build_dir/reports/3_clock_tree.latency
report_clock_latency -clock clk -corner ff >> $build_dir/reports/3_clock_tree.latency
report_stage 3_clock_tree

# repair
repair_hold
repair_timing -setup
detailed_placement

# checks
global_connect
estimate_parasitics -placement
check_constraints 3_clock
check_placed
check_supplies
report_clock_arrivals 3_clock
report_clock_latency -clock clk -corner ss > $build_dir/reports/3_clock.latency
report_clock_skew -clock clk -corner ss >> $build_dir/reports/3_clock.latency
report_clock_latency -clock clk -corner ff >> $build_dir/reports/3_clock.latency
report_clock_skew -clock clk -corner ff >> $build_dir/reports/3_clock.latency
report_stage 3_clock
finish_checks

save_stage 3_clock

