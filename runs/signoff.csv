name,figure,value
spgemm_engine,bench_lanes,8
spgemm_engine,bench_products_per_cycle,7.865
spgemm_engine,bench_rbus_latency_cycles,2
spgemm_engine,cell_area_um2,7451.08
spgemm_engine,core_area_um2,32560.3
spgemm_engine,die_area_um2,34152.2
spgemm_engine,excepted_endpoints,4315
spgemm_engine,exceptions,20
spgemm_engine,hold_slack_ns,0.008415
spgemm_engine,max_delays_ns,7.111
spgemm_engine,period_ns,1.111
spgemm_engine,power_mw,67.4653
spgemm_engine,setup_slack_ns,0.035801
spgemm_engine,sustained_fraction_of_peak,0.983125
spgemm_engine,synth_cells,40128
spgemm_engine,timed_endpoints,50199
spgemm_engine,wire_length_um,501053
spgemm_engine_13macro,bench_lanes,8
spgemm_engine_13macro,bench_products_per_cycle,7.865
spgemm_engine_13macro,bench_rbus_latency_cycles,2
spgemm_engine_13macro,cell_area_um2,7544.9
spgemm_engine_13macro,core_area_um2,26605.1
spgemm_engine_13macro,die_area_um2,28045.9
spgemm_engine_13macro,excepted_endpoints,4313
spgemm_engine_13macro,exceptions,20
spgemm_engine_13macro,hold_slack_ns,0.006862
spgemm_engine_13macro,max_delays_ns,6
spgemm_engine_13macro,period_ns,1
spgemm_engine_13macro,power_mw,61.2486
spgemm_engine_13macro,setup_slack_ns,0.089651
spgemm_engine_13macro,sustained_fraction_of_peak,0.983125
spgemm_engine_13macro,synth_cells,40772
spgemm_engine_13macro,timed_endpoints,50125
spgemm_engine_13macro,wire_length_um,484340
spgemm_engine_1ghz,bench_lanes,8
spgemm_engine_1ghz,bench_products_per_cycle,7.865
spgemm_engine_1ghz,bench_rbus_latency_cycles,2
spgemm_engine_1ghz,cell_area_um2,7488.7
spgemm_engine_1ghz,core_area_um2,32560.3
spgemm_engine_1ghz,die_area_um2,34152.2
spgemm_engine_1ghz,excepted_endpoints,4317
spgemm_engine_1ghz,exceptions,20
spgemm_engine_1ghz,hold_slack_ns,0.010746
spgemm_engine_1ghz,max_delays_ns,6
spgemm_engine_1ghz,period_ns,1
spgemm_engine_1ghz,power_mw,60.8442
spgemm_engine_1ghz,setup_slack_ns,0.049604
spgemm_engine_1ghz,sustained_fraction_of_peak,0.983125
spgemm_engine_1ghz,synth_cells,40966
spgemm_engine_1ghz,timed_endpoints,50203
spgemm_engine_1ghz,wire_length_um,500583
spgemm_engine_compact,bench_lanes,8
spgemm_engine_compact,bench_products_per_cycle,7.865
spgemm_engine_compact,bench_rbus_latency_cycles,2
spgemm_engine_compact,cell_area_um2,7524.53
spgemm_engine_compact,core_area_um2,26605.1
spgemm_engine_compact,die_area_um2,28045.9
spgemm_engine_compact,excepted_endpoints,4317
spgemm_engine_compact,exceptions,20
spgemm_engine_compact,hold_slack_ns,0.007143
spgemm_engine_compact,max_delays_ns,6
spgemm_engine_compact,period_ns,1
spgemm_engine_compact,power_mw,60.4963
spgemm_engine_compact,setup_slack_ns,0.052148
spgemm_engine_compact,sustained_fraction_of_peak,0.983125
spgemm_engine_compact,synth_cells,40966
spgemm_engine_compact,timed_endpoints,50203
spgemm_engine_compact,wire_length_um,482872
spgemm_engine_eco,bench_lanes,8
spgemm_engine_eco,bench_products_per_cycle,7.865
spgemm_engine_eco,bench_rbus_latency_cycles,2
spgemm_engine_eco,cell_area_um2,7451.08
spgemm_engine_eco,core_area_um2,32560.3
spgemm_engine_eco,die_area_um2,34152.2
spgemm_engine_eco,excepted_endpoints,4317
spgemm_engine_eco,exceptions,20
spgemm_engine_eco,hold_slack_ns,0.008415
spgemm_engine_eco,max_delays_ns,7.111
spgemm_engine_eco,period_ns,1.111
spgemm_engine_eco,power_mw,58.2461
spgemm_engine_eco,setup_slack_ns,0.03513
spgemm_engine_eco,sustained_fraction_of_peak,0.983125
spgemm_engine_eco,synth_cells,40605
spgemm_engine_eco,timed_endpoints,50203
spgemm_engine_eco,wire_length_um,502170
