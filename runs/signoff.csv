name,figure,value
dss,bench_columns,32
dss,bench_shot_cycles,256
dss,cell_area_um2,5404.88
dss,core_area_um2,70850.6
dss,die_area_um2,72076.2
dss,excepted_endpoints,456
dss,exceptions,26
dss,hold_slack_ns,0.010341
dss,max_delays_ns,15.7407
dss,period_ns,0.7407
dss,power_mw,112.897
dss,setup_slack_ns,0.060731
dss,shot_rate_product,8192
dss,synth_cells,28995
dss,timed_endpoints,26410
dss,wire_length_um,397550
dss_eco,bench_columns,32
dss_eco,bench_shot_cycles,256
dss_eco,cell_area_um2,5375.75
dss_eco,core_area_um2,70850.6
dss_eco,die_area_um2,72076.2
dss_eco,excepted_endpoints,456
dss_eco,exceptions,26
dss_eco,hold_slack_ns,0.011303
dss_eco,max_delays_ns,15.7407
dss_eco,period_ns,0.7407
dss_eco,power_mw,113.21
dss_eco,setup_slack_ns,0.069655
dss_eco,shot_rate_product,8192
dss_eco,synth_cells,28780
dss_eco,timed_endpoints,26282
dss_eco,wire_length_um,404122
dss_lane,bench_columns,32
dss_lane,bench_shot_cycles,256
dss_lane,cell_area_um2,2236.81
dss_lane,core_area_um2,5186.34
dss_lane,die_area_um2,5503.13
dss_lane,excepted_endpoints,0
dss_lane,exceptions,4
dss_lane,hold_slack_ns,0.002963
dss_lane,period_ns,0.7407
dss_lane,power_mw,15.1529
dss_lane,setup_slack_ns,0.02004
dss_lane,synth_cells,13668
dss_lane,timed_endpoints,9824
dss_lane,wire_length_um,79933.3
dss_lane_eco,bench_columns,32
dss_lane_eco,bench_shot_cycles,256
dss_lane_eco,cell_area_um2,2241.56
dss_lane_eco,core_area_um2,5186.34
dss_lane_eco,die_area_um2,5503.13
dss_lane_eco,excepted_endpoints,0
dss_lane_eco,exceptions,4
dss_lane_eco,hold_slack_ns,0.000808
dss_lane_eco,period_ns,0.7407
dss_lane_eco,power_mw,15.1614
dss_lane_eco,setup_slack_ns,0.02651
dss_lane_eco,synth_cells,13722
dss_lane_eco,timed_endpoints,9824
dss_lane_eco,wire_length_um,79628.9
dss_per_lane,bench_columns,32
dss_per_lane,bench_shot_cycles,256
dss_per_lane,cell_area_um2,5148.99
dss_per_lane,core_area_um2,70850.6
dss_per_lane,die_area_um2,72076.2
dss_per_lane,excepted_endpoints,456
dss_per_lane,exceptions,26
dss_per_lane,hold_slack_ns,0.005798
dss_per_lane,max_delays_ns,15.7407
dss_per_lane,period_ns,0.7407
dss_per_lane,power_mw,113.074
dss_per_lane,setup_slack_ns,0.074237
dss_per_lane,shot_rate_product,8192
dss_per_lane,synth_cells,28772
dss_per_lane,timed_endpoints,26266
dss_per_lane,wire_length_um,388287
