# Writes the parasitics that the flow estimates from a placed or clock-tree database, for flat timing
# before routing. Run from the project root with BLOCK, DATABASE, SPEF, BUILD_DIR, PLATFORM_DIR and
# THREADS in the environment.
set corners {ss}
source flow/common.tcl
source flow/$::env(BLOCK)/setup.tcl
read_db $::env(DATABASE)

# every net is estimated, the scan enable tree and clock nets too
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_parasitics
estimate_parasitics -placement -spef_file $::env(SPEF)
