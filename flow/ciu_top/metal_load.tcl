source flow/common.tcl
source flow/checks.tcl
source flow/ciu_top/setup.tcl

# the spliced DEF as the stage's database
read_def $build_dir/7_metal_eco.def
global_connect
set_routing_layers -signal $signal_layers -clock $clock_layers
write_db $build_dir/7_metal_eco.odb
