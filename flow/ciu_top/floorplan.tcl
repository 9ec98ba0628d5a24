source flow/common.tcl
source flow/ciu_top/setup.tcl
source flow/scan.tcl

read_verilog $build_dir/synth/$block.v
link_design $block
read_sdc $sdc
set_parasitics

# outline
# two rows of six tiles face the spine; the west block holds the record, return and register logic
set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tiles {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq "ciu_tile"} {
    lappend tiles [list [regsub {^u_tile} [$inst getName] ""] $inst]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set row_height 0.27
set site_width 0.054
set columns [expr {[llength $tiles] / 2}]
set spine [expr {ceil($spine / $row_height / 2) * 2 * $row_height}]
set core_width [expr {ceil(($west_block + $columns * $tile_width + ($columns - 1) * $channel + $margin) / $site_width) * $site_width}]
set core_height [expr {2 * $tile_height + $spine}]
if {$core_width + 2 * $margin > $die_width + 0.001 || $core_height + 2 * $margin > $die_height + 0.001} {
  error [format "the tile rows need %.3f x %.3f um, over the fixed die" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
}
puts [format "top: tiles %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" $tile_width $tile_height $die_width $die_height [expr {$die_width / $die_height}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# tiles
# the south row is mirrored about x so that both rows face the spine with their pins
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$margin + $west_block + $column * ($tile_width + $channel)}]
  set x [expr {$margin + round(($x - $margin) / $site_width) * $site_width}]
  set south [lindex $tiles $column]
  set north [lindex $tiles [expr {$column + $columns}]]
  place_macro -macro_name [$south getName] -location [list $x $margin] -orientation MX
  place_macro -macro_name [$north getName] -location [list $x [expr {$margin + $tile_height + $spine}]] -orientation R0
}

# scan flops
swap_scan_flops

# west block
# the record input, dispatcher, return unit and splits counter keep to the west block, and the register block to its
# south end beside the AHB-Lite pins; the spine takes the rest
set register_height 40.0
proc west_region {name x1 y1 x2 y2 patterns} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "region $name holds $count cells"
}
west_region registers $margin $margin [expr {$margin + $west_block}] [expr {$margin + $register_height}] {u_regs.*}
west_region west_block $margin [expr {$margin + $register_height}] [expr {$margin + $west_block}] [expr {$die_height - $margin}] \
  {u_rec_in.* u_dispatch.* u_return.* u_split_count.*}
# the west beat register spreads along the spine's west end, clear of the entrance that the beat bus and
# the return lines pass, so that its 417 inputs and seven loads a bit do not meet in one corner
set beat_west [expr {$margin + $west_block + 6.0}]
set beat_east [expr {$margin + $west_block + $tile_width / 2}]
west_region beat $beat_west [expr {$margin + $tile_height + 0.5}] $beat_east [expr {$margin + $tile_height + $spine - 0.5}] {u_west_beat.*}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 0.54

# power grid
# rails and M5/M6 straps feed the top's own cells, M7 straps reach down to the tiles' M6 supply pins,
# and M8 and M9 carry the grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# vias between M6 and M7 need wider spacing than the grid generator gives them
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name tiles -macro -cells ciu_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

# pins
# record and root ports on the west edge with clk at its south end, AHB-Lite and scan on the south edge
# below the west block
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$margin + 1}]] -force_to_die_boundary
set south_pins [lmap port [get_ports {hclk ahb_* scan_*}] {get_name $port}]
set west_pins [lmap port [get_ports {rst_n rec_* root_*}] {get_name $port}]
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.3f-%.3f" 2 [expr {$margin + $west_block - 1}]]
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.3f-%.3f" 3 [expr {$die_height - 1}]]
place_pins -hor_layers {M4 M6} -ver_layers {M5}

# a grade that keeps a released top's pins takes each signal pin's shape from that top's abstract
if {$pin_reference ne ""} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set in [open $pin_reference]
  set abstract [read $in]
  close $in
  set moved 0
  foreach {match name body} [regexp -all -inline -line {^  PIN (\S+)\n((?:.*\n)*?)  END \1$} $abstract] {
    if {![regexp {USE SIGNAL} $body] && ![regexp {USE CLOCK} $body]} {
      continue
    }
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $pin_reference is not a port"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach {line layer} [regexp -all -inline {LAYER (\S+) ;} $body] {}
    foreach {line x1 y1 x2 y2} [regexp -all -inline {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body] {
      odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    }
    $bpin setPlacementStatus FIRM
    incr moved
  }
  puts "pins: $moved signal pins placed as in $pin_reference"
}

save_stage 1_floorplan
