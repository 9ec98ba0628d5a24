# speed grade, 800 MHz unless the flow or sign-off sets GRADE to 900
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 800}]

# compute clock, scan shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port groups
set beat_inputs [get_ports {beat_valid beat_index beat_data[*]}]
set root_inputs [get_ports root_pull]
set root_outputs [get_ports {beat_credit root_done root_count[*] root_valid root_data[*] split_event}]
set control_inputs [get_ports {rst_n enable}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# drivers and loads
# the timing view of the tile is written without drivers, since the top's own cells drive its pins
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# port budgets, from the mean clock arrival at the registers
# the 900 MHz grade leaves the tile 423 ps inside
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [dict get {800 700 900 650} $grade]
foreach inputs [list $beat_inputs $root_inputs $control_inputs $scan_inputs] {
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
}
set_output_delay {*}$outside -max $budget $root_outputs
set_output_delay {*}$outside -min 0 $root_outputs
# the chains end on lockup latches that open at the falling edge, so scan_out keeps half a period less outside
set_output_delay {*}$outside -max 300 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# mode
# scan_en is left free, so that its tree is timed at the shift period from the pin to every scan enable
# and clock gate test enable; the shift paths are the scan inputs of the same registers
