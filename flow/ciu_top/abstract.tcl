set corners {ss}
source flow/common.tcl
source flow/ciu_top/setup.tcl

read_db $build_dir/final/$block.odb
file mkdir $build_dir/views
set lef $build_dir/views/$block.lef
write_abstract_lef -bloat_occupied_layers $lef

# grid layers
# The writer blocks M8 and M9 over the whole block like the layers below. The top's own wires end on M7,
# so M8 keeps only the grid's straps as obstructions and M9 only the supply pins, which the writer takes
# from the grid's M9 straps; the chip's grid joins them there.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set straps {}
foreach name {VDD VSS} {
  foreach wire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend straps [format "     RECT  %g %g %g %g ;" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
          {expr {double($value) / $dbu}}]]
      }
    }
  }
}
set in [open $lef]
set lines [split [read $in] \n]
close $in
set kept {}
set obstruction 0
set skip 0
foreach line $lines {
  if {[regexp {^  OBS$} $line]} {
    set obstruction 1
  } elseif {$obstruction && [regexp {^  END$} $line]} {
    lappend kept "    LAYER M8 ;" {*}$straps
    set obstruction 0
    set skip 0
  } elseif {$obstruction && [regexp {^    LAYER (\S+) ;} $line -> layer]} {
    set skip [expr {$layer in {M8 M9}}]
  }
  if {!$skip} {
    lappend kept $line
  }
}
set out [open $lef w]
puts -nonewline $out [join $kept \n]
close $out
puts "abstract: $block.lef with [llength $straps] grid straps on M8"
