source flow/common.tcl
source flow/checks.tcl
source flow/ciu_tile/setup.tcl
source flow/scan.tcl
source flow/bitslice.tcl
source flow/spares.tcl

read_db $build_dir/1_floorplan.odb
read_sdc $sdc
# scan_en stays free here, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# split unit in bit-slice columns
place_bitslice

# global placement
global_placement -timing_driven -density 0.70

# scan chains
stitch_scan_chains {0 1 2 3 4 5 6 7} clk DLLx1_ASAP7_75t_L

# spare islands, where the grade has a plan
if {$spare_plan ne ""} {
  place_spares $spare_plan
  hold_spares
}

# port buffers
# a port that meets a gate, a latch or a flop directly gets a buffer of its own, kept out of repair once
# it is legally placed
set port_buffers {}
foreach port [get_ports *] {
  set name [get_name $port]
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$name eq "clk" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    lappend port_buffers [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name port_buffer -net_name port_net]
  }
}

# repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
set_dont_touch $port_buffers
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# checks
global_connect
estimate_parasitics -placement
check_queries
check_constraints 2_place
check_placed
check_supplies
check_macros {}
check_bitslice
report_stage 2_place
finish_checks

save_stage 2_place
