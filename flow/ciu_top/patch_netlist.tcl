source flow/common.tcl
source flow/ciu_top/setup.tcl
source flow/scan.tcl
source flow/eco_patch.tcl

# the released synthesized netlist with the counter patch: the netlist that the ECO'd layout must equal
read_verilog $::env(RELEASED_NETLIST)
link_design $block
apply_patch $::env(PATCH) 0
file mkdir [file dirname $::env(PATCHED_NETLIST)]
write_verilog $::env(PATCHED_NETLIST)
