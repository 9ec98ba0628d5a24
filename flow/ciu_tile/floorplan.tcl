source flow/common.tcl
source flow/ciu_tile/setup.tcl
source flow/scan.tcl

read_verilog $build_dir/synth/$block.v
link_design $block
read_sdc $sdc
set_parasitics

# outline
# the synthesized cells, with flops as their scan twins and grown by the share that clock tree and repair
# add, must still fit the fixed core at the target utilization
set area [expr {[cell_area] + [scan_swap_growth]}]
set row_height 0.27
set site_width 0.054
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set fill [expr {$area * $growth / ($core_width * $core_height)}]
puts [format "tile: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, %.1f%% after growth" $area $core_width \
  $core_height $die_width $die_height [expr {100 * $fill}]]
if {$fill > $utilization + 0.01} {
  error [format "the cells fill %.1f%% of the fixed core after growth, over the %.0f%% target" [expr {100 * $fill}] [expr {100 * $utilization}]]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# scan flops
swap_scan_flops

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# pins on the south edge
# beats on the west two thirds in bit order, root and control on the east third, clk at the centre
set pin_west [expr {$die_width * 2 / 3}]
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
set beat_pins [concat beat_valid beat_index [lmap bit [lsort -integer [lmap port [get_ports beat_data*] {regsub {.*\[(\d+)\]} [get_name $port] {\1}}]] {format "beat_data\[%d\]" $bit}]]
set_io_pin_constraint -pin_names $beat_pins -region [format "bottom:%.3f-%.3f" 1 [expr {$pin_west - 1}]] -group -order
set east_pins [lmap port [get_ports * -filter "direction != internal"] {get_name $port}]
set east_pins [lsearch -all -inline -not -regexp $east_pins {^(clk|beat_valid|beat_index|beat_data\[\d+\])$}]
set_io_pin_constraint -pin_names $east_pins -region [format "bottom:%.3f-%.3f" $pin_west [expr {$die_width - 1}]]
place_pins -hor_layers M4 -ver_layers $pin_layer

# a revision that keeps a released tile's abstract takes each signal pin's shape from it
if {[info exists ::env(TILE_PINS)] && $::env(TILE_PINS) ne ""} {
  set pin_reference $::env(TILE_PINS)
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
