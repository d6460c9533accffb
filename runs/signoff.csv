name,figure,value
nse_engine,bench_cycles_per_800_tests,205.2
nse_engine,bench_cycles_per_query,211.5
nse_engine,bench_issue_efficiency,0.975
nse_engine,bench_radius_clustered_minus20_cycles_per_query,571.6
nse_engine,bench_radius_clustered_minus20_restarts_per_query,3
nse_engine,bench_radius_clustered_minus3_cycles_per_query,1007.2
nse_engine,bench_radius_clustered_minus3_restarts_per_query,5.19
nse_engine,bench_radius_clustered_plus20_cycles_per_query,705.4
nse_engine,bench_radius_clustered_plus20_restarts_per_query,5.12
nse_engine,bench_radius_clustered_plus3_cycles_per_query,604.7
nse_engine,bench_radius_clustered_plus3_restarts_per_query,3.75
nse_engine,bench_radius_clustered_times2_cycles_per_query,437.9
nse_engine,bench_radius_clustered_times2_restarts_per_query,1
nse_engine,bench_radius_uniform_minus20_cycles_per_query,515.9
nse_engine,bench_radius_uniform_minus20_restarts_per_query,3
nse_engine,bench_radius_uniform_minus3_cycles_per_query,939.4
nse_engine,bench_radius_uniform_minus3_restarts_per_query,3.12
nse_engine,bench_radius_uniform_plus20_cycles_per_query,692.9
nse_engine,bench_radius_uniform_plus20_restarts_per_query,4.44
nse_engine,bench_radius_uniform_plus3_cycles_per_query,499.4
nse_engine,bench_radius_uniform_plus3_restarts_per_query,3.56
nse_engine,bench_radius_uniform_times2_cycles_per_query,458.9
nse_engine,bench_radius_uniform_times2_restarts_per_query,1
nse_engine,bench_tests_per_query,824.6
nse_engine,bench_window_end_ns,22252.4
nse_engine,bench_window_start_ns,7198.4
nse_engine,bench_workload_tests_per_query,812
nse_engine,cell_area_um2,11454.9
nse_engine,core_area_um2,43110
nse_engine,cycles_per_query_at_800_tests,205.19
nse_engine,die_area_um2,44945.3
nse_engine,excepted_endpoints,656
nse_engine,exceptions,20
nse_engine,hold_slack_ns,0.010101
nse_engine,max_delays_ns,1.1111
nse_engine,period_ns,1.1111
nse_engine,power_mw,99.8457
nse_engine,setup_slack_ns,0.045332
nse_engine,synth_cells,66117
nse_engine,timed_endpoints,62868
nse_engine,wire_length_um,542938
nse_engine_1066,bench_cycles_per_800_tests,205.7
nse_engine_1066,bench_cycles_per_query,212.1
nse_engine_1066,bench_issue_efficiency,0.972
nse_engine_1066,bench_radius_clustered_minus20_cycles_per_query,571.6
nse_engine_1066,bench_radius_clustered_minus20_restarts_per_query,3
nse_engine_1066,bench_radius_clustered_minus3_cycles_per_query,1007.2
nse_engine_1066,bench_radius_clustered_minus3_restarts_per_query,5.19
nse_engine_1066,bench_radius_clustered_plus20_cycles_per_query,705.4
nse_engine_1066,bench_radius_clustered_plus20_restarts_per_query,5.12
nse_engine_1066,bench_radius_clustered_plus3_cycles_per_query,604.7
nse_engine_1066,bench_radius_clustered_plus3_restarts_per_query,3.75
nse_engine_1066,bench_radius_clustered_times2_cycles_per_query,437.9
nse_engine_1066,bench_radius_clustered_times2_restarts_per_query,1
nse_engine_1066,bench_radius_uniform_minus20_cycles_per_query,515.9
nse_engine_1066,bench_radius_uniform_minus20_restarts_per_query,3
nse_engine_1066,bench_radius_uniform_minus3_cycles_per_query,939.4
nse_engine_1066,bench_radius_uniform_minus3_restarts_per_query,3.12
nse_engine_1066,bench_radius_uniform_plus20_cycles_per_query,692.9
nse_engine_1066,bench_radius_uniform_plus20_restarts_per_query,4.44
nse_engine_1066,bench_radius_uniform_plus3_cycles_per_query,499.4
nse_engine_1066,bench_radius_uniform_plus3_restarts_per_query,3.56
nse_engine_1066,bench_radius_uniform_times2_cycles_per_query,458.9
nse_engine_1066,bench_radius_uniform_times2_restarts_per_query,1
nse_engine_1066,bench_tests_per_query,824.7
nse_engine_1066,bench_window_end_ns,18748.4
nse_engine_1066,bench_window_start_ns,6016.4
nse_engine_1066,bench_workload_tests_per_query,812
nse_engine_1066,cell_area_um2,11558.9
nse_engine_1066,core_area_um2,43110
nse_engine_1066,cycles_per_query_at_800_tests,205.748
nse_engine_1066,die_area_um2,44945.3
nse_engine_1066,excepted_endpoints,658
nse_engine_1066,exceptions,16
nse_engine_1066,hold_slack_ns,0.009918
nse_engine_1066,max_delays_ns,0.9375
nse_engine_1066,period_ns,0.9375
nse_engine_1066,power_mw,118.378
nse_engine_1066,setup_slack_ns,0.023782
nse_engine_1066,synth_cells,66593
nse_engine_1066,timed_endpoints,62890
nse_engine_1066,wire_length_um,556102
nse_engine_b0,bench_cycles_per_800_tests,205.7
nse_engine_b0,bench_cycles_per_query,212.1
nse_engine_b0,bench_issue_efficiency,0.972
nse_engine_b0,bench_radius_clustered_minus20_cycles_per_query,571.6
nse_engine_b0,bench_radius_clustered_minus20_restarts_per_query,3
nse_engine_b0,bench_radius_clustered_minus3_cycles_per_query,1007.2
nse_engine_b0,bench_radius_clustered_minus3_restarts_per_query,5.19
nse_engine_b0,bench_radius_clustered_plus20_cycles_per_query,705.4
nse_engine_b0,bench_radius_clustered_plus20_restarts_per_query,5.12
nse_engine_b0,bench_radius_clustered_plus3_cycles_per_query,604.7
nse_engine_b0,bench_radius_clustered_plus3_restarts_per_query,3.75
nse_engine_b0,bench_radius_clustered_times2_cycles_per_query,437.9
nse_engine_b0,bench_radius_clustered_times2_restarts_per_query,1
nse_engine_b0,bench_radius_uniform_minus20_cycles_per_query,515.9
nse_engine_b0,bench_radius_uniform_minus20_restarts_per_query,3
nse_engine_b0,bench_radius_uniform_minus3_cycles_per_query,939.4
nse_engine_b0,bench_radius_uniform_minus3_restarts_per_query,3.12
nse_engine_b0,bench_radius_uniform_plus20_cycles_per_query,692.9
nse_engine_b0,bench_radius_uniform_plus20_restarts_per_query,4.44
nse_engine_b0,bench_radius_uniform_plus3_cycles_per_query,499.4
nse_engine_b0,bench_radius_uniform_plus3_restarts_per_query,3.56
nse_engine_b0,bench_radius_uniform_times2_cycles_per_query,458.9
nse_engine_b0,bench_radius_uniform_times2_restarts_per_query,1
nse_engine_b0,bench_tests_per_query,824.7
nse_engine_b0,bench_window_end_ns,22224.4
nse_engine_b0,bench_window_start_ns,7130.4
nse_engine_b0,bench_workload_tests_per_query,812
nse_engine_b0,cell_area_um2,11454.9
nse_engine_b0,core_area_um2,43110
nse_engine_b0,cycles_per_query_at_800_tests,205.748
nse_engine_b0,die_area_um2,44945.3
nse_engine_b0,excepted_endpoints,658
nse_engine_b0,exceptions,22
nse_engine_b0,hold_slack_ns,0.00968
nse_engine_b0,max_delays_ns,1.1111
nse_engine_b0,period_ns,1.1111
nse_engine_b0,power_mw,99.8368
nse_engine_b0,setup_slack_ns,0.040012
nse_engine_b0,synth_cells,66106
nse_engine_b0,timed_endpoints,62880
nse_engine_b0,wire_length_um,543533
nse_engine_c0,bench_cycles_per_800_tests,205.7
nse_engine_c0,bench_cycles_per_query,212.1
nse_engine_c0,bench_issue_efficiency,0.972
nse_engine_c0,bench_radius_clustered_minus20_cycles_per_query,571.6
nse_engine_c0,bench_radius_clustered_minus20_restarts_per_query,3
nse_engine_c0,bench_radius_clustered_minus3_cycles_per_query,1007.2
nse_engine_c0,bench_radius_clustered_minus3_restarts_per_query,5.19
nse_engine_c0,bench_radius_clustered_plus20_cycles_per_query,705.4
nse_engine_c0,bench_radius_clustered_plus20_restarts_per_query,5.12
nse_engine_c0,bench_radius_clustered_plus3_cycles_per_query,604.7
nse_engine_c0,bench_radius_clustered_plus3_restarts_per_query,3.75
nse_engine_c0,bench_radius_clustered_times2_cycles_per_query,437.9
nse_engine_c0,bench_radius_clustered_times2_restarts_per_query,1
nse_engine_c0,bench_radius_uniform_minus20_cycles_per_query,515.9
nse_engine_c0,bench_radius_uniform_minus20_restarts_per_query,3
nse_engine_c0,bench_radius_uniform_minus3_cycles_per_query,939.4
nse_engine_c0,bench_radius_uniform_minus3_restarts_per_query,3.12
nse_engine_c0,bench_radius_uniform_plus20_cycles_per_query,692.9
nse_engine_c0,bench_radius_uniform_plus20_restarts_per_query,4.44
nse_engine_c0,bench_radius_uniform_plus3_cycles_per_query,499.4
nse_engine_c0,bench_radius_uniform_plus3_restarts_per_query,3.56
nse_engine_c0,bench_radius_uniform_times2_cycles_per_query,458.9
nse_engine_c0,bench_radius_uniform_times2_restarts_per_query,1
nse_engine_c0,bench_tests_per_query,824.7
nse_engine_c0,bench_window_end_ns,22224.4
nse_engine_c0,bench_window_start_ns,7130.4
nse_engine_c0,bench_workload_tests_per_query,812
nse_engine_c0,cell_area_um2,11563.8
nse_engine_c0,core_area_um2,43110
nse_engine_c0,cycles_per_query_at_800_tests,205.748
nse_engine_c0,die_area_um2,44945.3
nse_engine_c0,excepted_endpoints,658
nse_engine_c0,exceptions,22
nse_engine_c0,hold_slack_ns,0.009594
nse_engine_c0,max_delays_ns,1.1111
nse_engine_c0,period_ns,1.1111
nse_engine_c0,power_less_macro_fixed_mw,16.5958
nse_engine_c0,power_mw,96.8468
nse_engine_c0,setup_slack_ns,0.03973
nse_engine_c0,synth_cells,66410
nse_engine_c0,timed_endpoints,63276
nse_engine_c0,wire_length_um,573293
nse_engine_c1,bench_cycles_per_800_tests,205.7
nse_engine_c1,bench_cycles_per_query,212.1
nse_engine_c1,bench_issue_efficiency,0.972
nse_engine_c1,bench_radius_clustered_minus20_cycles_per_query,571.6
nse_engine_c1,bench_radius_clustered_minus20_restarts_per_query,3
nse_engine_c1,bench_radius_clustered_minus3_cycles_per_query,1007.2
nse_engine_c1,bench_radius_clustered_minus3_restarts_per_query,5.19
nse_engine_c1,bench_radius_clustered_plus20_cycles_per_query,705.4
nse_engine_c1,bench_radius_clustered_plus20_restarts_per_query,5.12
nse_engine_c1,bench_radius_clustered_plus3_cycles_per_query,604.7
nse_engine_c1,bench_radius_clustered_plus3_restarts_per_query,3.75
nse_engine_c1,bench_radius_clustered_times2_cycles_per_query,437.9
nse_engine_c1,bench_radius_clustered_times2_restarts_per_query,1
nse_engine_c1,bench_radius_uniform_minus20_cycles_per_query,515.9
nse_engine_c1,bench_radius_uniform_minus20_restarts_per_query,3
nse_engine_c1,bench_radius_uniform_minus3_cycles_per_query,939.4
nse_engine_c1,bench_radius_uniform_minus3_restarts_per_query,3.12
nse_engine_c1,bench_radius_uniform_plus20_cycles_per_query,692.9
nse_engine_c1,bench_radius_uniform_plus20_restarts_per_query,4.44
nse_engine_c1,bench_radius_uniform_plus3_cycles_per_query,499.4
nse_engine_c1,bench_radius_uniform_plus3_restarts_per_query,3.56
nse_engine_c1,bench_radius_uniform_times2_cycles_per_query,458.9
nse_engine_c1,bench_radius_uniform_times2_restarts_per_query,1
nse_engine_c1,bench_tests_per_query,824.7
nse_engine_c1,bench_window_end_ns,22224.4
nse_engine_c1,bench_window_start_ns,7130.4
nse_engine_c1,bench_workload_tests_per_query,812
nse_engine_c1,cell_area_um2,11563.8
nse_engine_c1,core_area_um2,43110
nse_engine_c1,cycles_per_query_at_800_tests,205.748
nse_engine_c1,die_area_um2,44945.3
nse_engine_c1,excepted_endpoints,658
nse_engine_c1,exceptions,22
nse_engine_c1,hold_slack_ns,0.009594
nse_engine_c1,max_delays_ns,1.1111
nse_engine_c1,period_ns,1.1111
nse_engine_c1,power_less_macro_fixed_mw,16.5959
nse_engine_c1,power_mw,96.8469
nse_engine_c1,setup_slack_ns,0.03367
nse_engine_c1,synth_cells,66005
nse_engine_c1,timed_endpoints,63280
nse_engine_c1,wire_length_um,573575
