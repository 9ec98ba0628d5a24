# Power of every register of a level at TT with the workload's activity, as annotated and again with
# every register pin but the clock held still, which leaves what the clock pins cost. Run from the
# project root with DB, SPEF, PORTS, ACTIVITY, OUT, PLATFORM_DIR and THREADS in the environment, and
# MACRO_LIBS for a level that holds macros.
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

foreach vt {LVT RVT SLVT} {
  foreach {group date} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$date
  }
}
if {[info exists ::env(MACRO_LIBS)]} {
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(DB)
read_spef $::env(SPEF)

# the port loads and the activity file are written in ns and pF
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS)

# the activity file fills an array in the namespace ::so and applies it with two setters that take
# transitions per second, which this timer lacks. They are defined here on set_power_activity, whose
# density counts per ns after set_cmd_units.
namespace eval ::so {}
proc ::sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
source $::env(ACTIVITY)

set registers {}
foreach inst [get_cells *] {
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [get_property $inst ref_name]]} {
    lappend registers $inst
  }
}
if {[llength $registers] == 0} {
  error "power groups: no register in $::env(DB)"
}

proc register_power {registers} {
  set scene [sta::cmd_scene]
  set result {}
  set sum 0.0
  foreach inst $registers {
    set power [sta::instance_power $inst $scene]
    dict set result [get_full_name $inst] [lrange $power 0 2]
    set sum [expr {$sum + [lindex $power 3]}]
  }
  return [list $result $sum]
}

lassign [register_power $registers] annotated annotated_sum

# density 0 on data, scan and output pins, each keeping its duty so that leakage stays as it was. The
# duty comes from the activity file, because reading a pin's activity after a change propagates the
# activity again over the whole level.
set quieted 0
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[string match *.CLK $name] || ![info exists ::so::activity($name)]} {
      continue
    }
    set_power_activity -pins $pin -density 0 -duty [lindex $::so::activity($name) 1]
    incr quieted
  }
}

lassign [register_power $registers] quiet quiet_sum

set out [open $::env(OUT) w]
puts $out "instance\tinternal_w\tswitching_w\tleakage_w\tclock_internal_w\tclock_switching_w\tclock_leakage_w"
foreach name [lsort [dict keys $annotated]] {
  puts $out [join [list [string map {\\ {}} $name] {*}[dict get $annotated $name] {*}[dict get $quiet $name]] \t]
}
close $out

puts [format "registers: %d, %d pins held still" [llength $registers] $quieted]
puts [format "registers: %.4f mW as annotated" [expr {$annotated_sum * 1e3}]]
puts [format "registers: %.4f mW with only the clock pins toggling" [expr {$quiet_sum * 1e3}]]
