name,figure,value
ciu_tile,bench_cycles,10941
ciu_tile,bench_records_per_test,2.181
ciu_tile,bench_splits_per_test,20.24
ciu_tile,bench_tests_per_cycle,0.3762
ciu_tile,bench_tests_per_cycle_whole_run,0.3656
ciu_tile,bench_workload_end_ns,12273.1
ciu_tile,bench_workload_start_ns,1639.4
ciu_tile,cell_area_um2,6529.94
ciu_tile,core_area_um2,10919.3
ciu_tile,die_area_um2,11384.6
ciu_tile,excepted_endpoints,0
ciu_tile,exceptions,1
ciu_tile,hold_slack_ns,0.009941
ciu_tile,period_ns,1.25
ciu_tile,power_mw,5.6589
ciu_tile,setup_slack_ns,0.051925
ciu_tile,synth_cells,30043
ciu_tile,timed_endpoints,48057
ciu_tile,wire_length_um,186806
ciu_tile_900,bench_cycles,10941
ciu_tile_900,bench_records_per_test,2.181
ciu_tile_900,bench_splits_per_test,20.24
ciu_tile_900,bench_tests_per_cycle,0.3762
ciu_tile_900,bench_tests_per_cycle_whole_run,0.3656
ciu_tile_900,bench_workload_end_ns,10918.2
ciu_tile_900,bench_workload_start_ns,1458.4
ciu_tile_900,cell_area_um2,6303.36
ciu_tile_900,core_area_um2,10919.3
ciu_tile_900,die_area_um2,11384.6
ciu_tile_900,excepted_endpoints,0
ciu_tile_900,exceptions,1
ciu_tile_900,hold_slack_ns,0.005099
ciu_tile_900,period_ns,1.111
ciu_tile_900,power_mw,6.44831
ciu_tile_900,setup_slack_ns,0.047609
ciu_tile_900,synth_cells,30874
ciu_tile_900,timed_endpoints,48057
ciu_tile_900,wire_length_um,182756
ciu_tile_900c,bench_cycles,10941
ciu_tile_900c,bench_records_per_test,2.181
ciu_tile_900c,bench_splits_per_test,20.24
ciu_tile_900c,bench_tests_per_cycle,0.3762
ciu_tile_900c,bench_tests_per_cycle_whole_run,0.3656
ciu_tile_900c,bench_workload_end_ns,10918.2
ciu_tile_900c,bench_workload_start_ns,1458.4
ciu_tile_900c,cell_area_um2,6275.44
ciu_tile_900c,core_area_um2,10919.3
ciu_tile_900c,die_area_um2,11384.6
ciu_tile_900c,excepted_endpoints,0
ciu_tile_900c,exceptions,1
ciu_tile_900c,hold_slack_ns,0.005889
ciu_tile_900c,period_ns,1.111
ciu_tile_900c,power_mw,5.9042
ciu_tile_900c,setup_slack_ns,0.052432
ciu_tile_900c,synth_cells,30507
ciu_tile_900c,timed_endpoints,48081
ciu_tile_900c,wire_length_um,184147
ciu_top,bench_cycles,10941
ciu_top,bench_records_per_test,2.181
ciu_top,bench_splits_per_test,20.24
ciu_top,bench_tests_per_cycle,0.3762
ciu_top,bench_tests_per_cycle_whole_run,0.3656
ciu_top,bench_workload_end_ns,12273.1
ciu_top,bench_workload_start_ns,1639.4
ciu_top,cell_area_um2,6214.94
ciu_top,core_area_um2,174590
ciu_top,die_area_um2,176862
ciu_top,excepted_endpoints,619
ciu_top,exceptions,10
ciu_top,hold_slack_ns,0.001736
ciu_top,max_delays_ns,11.25
ciu_top,period_ns,1.25
ciu_top,power_mw,84.331
ciu_top,setup_slack_ns,0.062647
ciu_top,synth_cells,16287
ciu_top,timed_endpoints,45338
ciu_top,wire_length_um,692226
ciu_top_900,bench_cycles,10941
ciu_top_900,bench_records_per_test,2.181
ciu_top_900,bench_splits_per_test,20.24
ciu_top_900,bench_tests_per_cycle,0.3762
ciu_top_900,bench_tests_per_cycle_whole_run,0.3656
ciu_top_900,bench_workload_end_ns,10918.2
ciu_top_900,bench_workload_start_ns,1458.4
ciu_top_900,cell_area_um2,6457.42
ciu_top_900,core_area_um2,174590
ciu_top_900,die_area_um2,176862
ciu_top_900,excepted_endpoints,798
ciu_top_900,exceptions,10
ciu_top_900,hold_slack_ns,0.0051
ciu_top_900,max_delays_ns,11.111
ciu_top_900,period_ns,1.111
ciu_top_900,power_mw,96.064
ciu_top_900,setup_slack_ns,0.022861
ciu_top_900,synth_cells,17082
ciu_top_900,timed_endpoints,45983
ciu_top_900,wire_length_um,711964
ciu_top_900_eco,bench_cycles,10941
ciu_top_900_eco,bench_records_per_test,2.181
ciu_top_900_eco,bench_splits_per_test,20.24
ciu_top_900_eco,bench_tests_per_cycle,0.3762
ciu_top_900_eco,bench_tests_per_cycle_whole_run,0.3656
ciu_top_900_eco,bench_workload_end_ns,10918.2
ciu_top_900_eco,bench_workload_start_ns,1458.4
ciu_top_900_eco,cell_area_um2,6457.42
ciu_top_900_eco,core_area_um2,174590
ciu_top_900_eco,die_area_um2,176862
ciu_top_900_eco,excepted_endpoints,801
ciu_top_900_eco,exceptions,10
ciu_top_900_eco,hold_slack_ns,0.0051
ciu_top_900_eco,max_delays_ns,11.111
ciu_top_900_eco,period_ns,1.111
ciu_top_900_eco,power_mw,96.0646
ciu_top_900_eco,setup_slack_ns,0.022861
ciu_top_900_eco,synth_cells,17098
ciu_top_900_eco,timed_endpoints,45988
ciu_top_900_eco,wire_length_um,712329
ciu_top_900b,bench_cycles,10941
ciu_top_900b,bench_records_per_test,2.181
ciu_top_900b,bench_splits_per_test,20.24
ciu_top_900b,bench_tests_per_cycle,0.3762
ciu_top_900b,bench_tests_per_cycle_whole_run,0.3656
ciu_top_900b,bench_workload_end_ns,10918.2
ciu_top_900b,bench_workload_start_ns,1458.4
ciu_top_900b,cell_area_um2,6474.5
ciu_top_900b,core_area_um2,174590
ciu_top_900b,die_area_um2,176862
ciu_top_900b,excepted_endpoints,801
ciu_top_900b,exceptions,10
ciu_top_900b,hold_slack_ns,0.006064
ciu_top_900b,max_delays_ns,11.111
ciu_top_900b,period_ns,1.111
ciu_top_900b,power_mw,96.1854
ciu_top_900b,setup_slack_ns,0.003158
ciu_top_900b,synth_cells,17027
ciu_top_900b,timed_endpoints,45988
ciu_top_900b,wire_length_um,705567
ciu_top_900c,bench_cycles,10941
ciu_top_900c,bench_records_per_test,2.181
ciu_top_900c,bench_splits_per_test,20.24
ciu_top_900c,bench_tests_per_cycle,0.3762
ciu_top_900c,bench_tests_per_cycle_whole_run,0.3656
ciu_top_900c,bench_workload_end_ns,10918.2
ciu_top_900c,bench_workload_start_ns,1458.4
ciu_top_900c,cell_area_um2,6474.5
ciu_top_900c,core_area_um2,174590
ciu_top_900c,die_area_um2,176862
ciu_top_900c,excepted_endpoints,801
ciu_top_900c,exceptions,10
ciu_top_900c,hold_slack_ns,0.006064
ciu_top_900c,max_delays_ns,11.111
ciu_top_900c,period_ns,1.111
ciu_top_900c,power_mw,89.6458
ciu_top_900c,setup_slack_ns,0.012994
ciu_top_900c,synth_cells,17027
ciu_top_900c,timed_endpoints,45988
ciu_top_900c,wire_length_um,705567
ciu_top_eco,bench_cycles,10941
ciu_top_eco,bench_records_per_test,2.181
ciu_top_eco,bench_splits_per_test,20.24
ciu_top_eco,bench_tests_per_cycle,0.3762
ciu_top_eco,bench_tests_per_cycle_whole_run,0.3656
ciu_top_eco,bench_workload_end_ns,12273.1
ciu_top_eco,bench_workload_start_ns,1639.4
ciu_top_eco,cell_area_um2,6328.11
ciu_top_eco,core_area_um2,174590
ciu_top_eco,die_area_um2,176862
ciu_top_eco,excepted_endpoints,798
ciu_top_eco,exceptions,10
ciu_top_eco,hold_slack_ns,0.003981
ciu_top_eco,max_delays_ns,11.25
ciu_top_eco,period_ns,1.25
ciu_top_eco,power_mw,84.4102
ciu_top_eco,setup_slack_ns,0.06588
ciu_top_eco,synth_cells,17161
ciu_top_eco,timed_endpoints,45983
ciu_top_eco,wire_length_um,700016
