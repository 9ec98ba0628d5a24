# speed grade, 800 MHz unless the flow or sign-off sets GRADE to 900
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 800}]

# compute clock, scan shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock, scan shift at 100 MHz
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# crossings
# clk and hclk are asynchronous and meet only at synchronisers and the counter handshake, whose data
# is held until the acknowledge returns: each crossing is bounded to one compute period, without hold
set crossing [dict get {800 1250 900 1111} $grade]
set_max_delay $crossing -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $crossing -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port groups
set record_inputs [get_ports {rst_n rec_valid rec_data[*] root_ready}]
set record_outputs [get_ports {rec_ready root_valid root_data[*]}]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_haddr[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set scan_enable [get_ports scan_en]
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set fabric_scan_input [get_ports {scan_in[11]}]
set fabric_scan_output [get_ports {scan_out[11]}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# the traversal unit keeps its share of the cycle in the 900 MHz grade
set record_input_budget [dict get {800 560 900 500} $grade]
set record_output_budget [dict get {800 500 900 450} $grade]
set_input_delay {*}$compute -max $record_input_budget $record_inputs
set_input_delay {*}$compute -min 0 $record_inputs
set_output_delay {*}$compute -max $record_output_budget $record_outputs
set_output_delay {*}$compute -min 0 $record_outputs

set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# the tester changes scan_en between 1 ns and 2 ns after a compute clock edge, apart from the edges, and it
# must reach every scan enable and clock gate test enable, in the tiles too, before the next edge. The
# register block's are on hclk, and the tester changes scan_en a whole shift period before their next edge
# too, so those paths are bound by the shift period, not by the crossings' bound above.
set_input_delay {*}$compute -max 2000 $scan_enable
set_input_delay {*}$compute -min 1000 $scan_enable
set_max_delay 10000 -ignore_clock_latency -from $scan_enable -to [get_clocks hclk]
set_input_delay {*}$compute -max $record_input_budget $scan_inputs
set_input_delay {*}$compute -min 0 $scan_inputs
# the chains end on lockup latches that open at the falling edge, and only the tester reads scan_out,
# so the scan outputs keep all but 100 ps of the period
set_output_delay {*}$compute -max 100 $scan_outputs
set_output_delay {*}$compute -min 0 $scan_outputs
set_input_delay {*}$fabric -max 1100 $fabric_scan_input
set_input_delay {*}$fabric -min 0 $fabric_scan_input
set_output_delay {*}$fabric -max 100 $fabric_scan_output
set_output_delay {*}$fabric -min 0 $fabric_scan_output

# mode
# scan_en is left free, so that its tree is timed at the shift period; the shift paths are the scan
# inputs of the same registers
