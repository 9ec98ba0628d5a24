# Hold slack of every register data pin of a level's final layout, with the parasitics that one repair
# step sees (SOURCE: placement, groute or extract, in the flow's own session with scan enable free) or
# with sign-off's at FF alone (signoff, scan enable at 0 as in the functional mode).
set source $::env(SOURCE)
set corners [expr {$source eq "signoff" ? {ff} : {ss ff}}]
source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl

read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $sdc
if {$source eq "signoff"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

switch $source {
  signoff {
    read_spef -corner ff $::env(SPEF)
  }
  placement {
    estimate_parasitics -placement
  }
  groute {
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
  }
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  }
  default {
    error "hold lack: no source $source"
  }
}

set out [open $::env(OUT) w]
set count 0
foreach pin [all_registers -data_pins] {
  puts $out "[get_full_name $pin] [get_property $pin slack_min]"
  incr count
}
close $out
if {$count == 0} {
  error "hold lack: no register data pin"
}
puts "reference: $source, $count pins"
