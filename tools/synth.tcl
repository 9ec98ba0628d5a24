# gatesyn script: synthesis of one level
# words: top, output folder, constraints, then the RTL files; macros' Liberty in $env(SYNTH_MACRO_LIBS)
set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set rtl_files [lrange $argv 3 end]

set_thread_count $::env(THREADS)

# slow corner, LVT first
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group date} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date
  }
}
# hardened blocks
foreach lib [string trim $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}
read_lef -tech $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# cells
# flops are LVT DFFHQN, whose scan twin SDFH the layout swaps in; DFFHQx4 has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers keep their names, polarity and count
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

foreach module [string trim $::env(SYNTH_BLACKBOX)] {
  read_rtl -blackbox $module
}
read_rtl -top $top $rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
report_results
write_netlist $out/$top.v
write_register_record $out/registers.txt
