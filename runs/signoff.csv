name,figure,value
plane_slice,bench_cells_per_kcycle,4011
plane_slice,bench_cycles,3032
plane_slice,bench_steady_from_ns,2333
plane_slice,bench_steady_to_ns,3583
plane_slice,cell_area_um2,827.94
plane_slice,core_area_um2,2911.33
plane_slice,die_area_um2,3137.15
plane_slice,excepted_endpoints,0
plane_slice,exceptions,4
plane_slice,hold_slack_ns,0.017126
plane_slice,period_ns,1.25
plane_slice,power_mw,22.9865
plane_slice,setup_slack_ns,0.067728
plane_slice,synth_cells,4011
plane_slice,timed_endpoints,6200
plane_slice,wire_length_um,29903.8
plane_slice_900,bench_cells_per_kcycle,4011
plane_slice_900,bench_cycles,3042
plane_slice_900,bench_steady_from_ns,2075
plane_slice_900,bench_steady_to_ns,3187
plane_slice_900,cell_area_um2,831.352
plane_slice_900,core_area_um2,2911.33
plane_slice_900,die_area_um2,3137.15
plane_slice_900,excepted_endpoints,0
plane_slice_900,exceptions,4
plane_slice_900,hold_slack_ns,0.013998
plane_slice_900,period_ns,1.111
plane_slice_900,power_mw,25.8162
plane_slice_900,setup_slack_ns,0.081739
plane_slice_900,synth_cells,4028
plane_slice_900,timed_endpoints,6216
plane_slice_900,wire_length_um,31790
plane_slice_900_lp,bench_cells_per_kcycle,4011
plane_slice_900_lp,bench_cycles,3042
plane_slice_900_lp,bench_steady_from_ns,2075
plane_slice_900_lp,bench_steady_to_ns,3187
plane_slice_900_lp,cell_area_um2,927.871
plane_slice_900_lp,core_area_um2,2911.33
plane_slice_900_lp,die_area_um2,3137.15
plane_slice_900_lp,excepted_endpoints,0
plane_slice_900_lp,exceptions,4
plane_slice_900_lp,hold_slack_ns,0.015731
plane_slice_900_lp,period_ns,1.111
plane_slice_900_lp,power_mw,24.6355
plane_slice_900_lp,setup_slack_ns,0.063401
plane_slice_900_lp,synth_cells,3937
plane_slice_900_lp,timed_endpoints,6686
plane_slice_900_lp,wire_length_um,37142.3
plane_slice_900_lp_whole,bench_cells_per_kcycle,4011
plane_slice_900_lp_whole,bench_cycles,3042
plane_slice_900_lp_whole,bench_steady_from_ns,2075
plane_slice_900_lp_whole,bench_steady_to_ns,3187
plane_slice_900_lp_whole,cell_area_um2,927.871
plane_slice_900_lp_whole,core_area_um2,2911.33
plane_slice_900_lp_whole,die_area_um2,3137.15
plane_slice_900_lp_whole,excepted_endpoints,0
plane_slice_900_lp_whole,exceptions,4
plane_slice_900_lp_whole,hold_slack_ns,0.015731
plane_slice_900_lp_whole,period_ns,1.111
plane_slice_900_lp_whole,power_mw,20.6813
plane_slice_900_lp_whole,setup_slack_ns,0.063401
plane_slice_900_lp_whole,synth_cells,3937
plane_slice_900_lp_whole,timed_endpoints,6686
plane_slice_900_lp_whole,wire_length_um,37142.3
plane_slice_900_steady,bench_cells_per_kcycle,4011
plane_slice_900_steady,bench_cycles,3042
plane_slice_900_steady,bench_steady_from_ns,2075
plane_slice_900_steady,bench_steady_to_ns,3187
plane_slice_900_steady,cell_area_um2,831.352
plane_slice_900_steady,core_area_um2,2911.33
plane_slice_900_steady,die_area_um2,3137.15
plane_slice_900_steady,excepted_endpoints,0
plane_slice_900_steady,exceptions,4
plane_slice_900_steady,hold_slack_ns,0.013998
plane_slice_900_steady,period_ns,1.111
plane_slice_900_steady,power_mw,26.2415
plane_slice_900_steady,setup_slack_ns,0.081739
plane_slice_900_steady,synth_cells,4028
plane_slice_900_steady,timed_endpoints,6216
plane_slice_900_steady,wire_length_um,31790
voqd,bench_cells_per_kcycle,4011
voqd,bench_cycles,3032
voqd,bench_steady_from_ns,2333
voqd,bench_steady_to_ns,3583
voqd,cell_area_um2,1190.15
voqd,core_area_um2,25655
voqd,die_area_um2,26293.2
voqd,excepted_endpoints,101
voqd,exceptions,9
voqd,hold_slack_ns,0.012981
voqd,max_delays_ns,13.75
voqd,period_ns,1.25
voqd,power_mw,106.897
voqd,setup_slack_ns,0.06238
voqd,synth_cells,5103
voqd,timed_endpoints,7122
voqd,wire_length_um,80425.8
voqd_900,bench_cells_per_kcycle,4011
voqd_900,bench_cycles,3042
voqd_900,bench_steady_from_ns,2075
voqd_900,bench_steady_to_ns,3187
voqd_900,cell_area_um2,1286.85
voqd_900,core_area_um2,25655
voqd_900,die_area_um2,26293.2
voqd_900,excepted_endpoints,101
voqd_900,exceptions,9
voqd_900,hold_slack_ns,0.01608
voqd_900,max_delays_ns,13.333
voqd_900,period_ns,1.111
voqd_900,power_mw,120.14
voqd_900,setup_slack_ns,0.052021
voqd_900,synth_cells,5130
voqd_900,timed_endpoints,7162
voqd_900,wire_length_um,78023.7
voqd_900_eco3,bench_cells_per_kcycle,4011
voqd_900_eco3,bench_cycles,3042
voqd_900_eco3,bench_steady_from_ns,2075
voqd_900_eco3,bench_steady_to_ns,3187
voqd_900_eco3,cell_area_um2,1286.85
voqd_900_eco3,core_area_um2,25655
voqd_900_eco3,die_area_um2,26293.2
voqd_900_eco3,excepted_endpoints,101
voqd_900_eco3,exceptions,9
voqd_900_eco3,hold_slack_ns,0.016075
voqd_900_eco3,max_delays_ns,13.333
voqd_900_eco3,period_ns,1.111
voqd_900_eco3,power_mw,120.141
voqd_900_eco3,setup_slack_ns,0.05182
voqd_900_eco3,synth_cells,5086
voqd_900_eco3,timed_endpoints,7170
voqd_900_eco3,wire_length_um,78799.1
voqd_900_eco3_steady,bench_cells_per_kcycle,4011
voqd_900_eco3_steady,bench_cycles,3042
voqd_900_eco3_steady,bench_steady_from_ns,2075
voqd_900_eco3_steady,bench_steady_to_ns,3187
voqd_900_eco3_steady,cell_area_um2,1286.85
voqd_900_eco3_steady,core_area_um2,25655
voqd_900_eco3_steady,die_area_um2,26293.2
voqd_900_eco3_steady,excepted_endpoints,101
voqd_900_eco3_steady,exceptions,9
voqd_900_eco3_steady,hold_slack_ns,0.016075
voqd_900_eco3_steady,max_delays_ns,13.333
voqd_900_eco3_steady,period_ns,1.111
voqd_900_eco3_steady,power_mw,122.555
voqd_900_eco3_steady,setup_slack_ns,0.05182
voqd_900_eco3_steady,synth_cells,5086
voqd_900_eco3_steady,timed_endpoints,7170
voqd_900_eco3_steady,wire_length_um,78799.1
voqd_900_eco4,bench_cells_per_kcycle,4011
voqd_900_eco4,bench_cycles,3042
voqd_900_eco4,bench_steady_from_ns,2075
voqd_900_eco4,bench_steady_to_ns,3187
voqd_900_eco4,cell_area_um2,1286.85
voqd_900_eco4,core_area_um2,25655
voqd_900_eco4,die_area_um2,26293.2
voqd_900_eco4,excepted_endpoints,101
voqd_900_eco4,exceptions,9
voqd_900_eco4,hold_slack_ns,0.016018
voqd_900_eco4,max_delays_ns,13.333
voqd_900_eco4,period_ns,1.111
voqd_900_eco4,power_mw,99.6037
voqd_900_eco4,setup_slack_ns,0.052726
voqd_900_eco4,synth_cells,5112
voqd_900_eco4,timed_endpoints,7170
voqd_900_eco4,wire_length_um,78925.2
voqd_900_eco5,bench_cells_per_kcycle,4011
voqd_900_eco5,bench_cycles,3042
voqd_900_eco5,bench_steady_from_ns,2075
voqd_900_eco5,bench_steady_to_ns,3187
voqd_900_eco5,cell_area_um2,1286.85
voqd_900_eco5,core_area_um2,25655
voqd_900_eco5,die_area_um2,26293.2
voqd_900_eco5,excepted_endpoints,101
voqd_900_eco5,exceptions,9
voqd_900_eco5,hold_slack_ns,0.015977
voqd_900_eco5,max_delays_ns,13.333
voqd_900_eco5,period_ns,1.111
voqd_900_eco5,power_mw,99.6038
voqd_900_eco5,setup_slack_ns,0.052719
voqd_900_eco5,synth_cells,5154
voqd_900_eco5,timed_endpoints,7170
voqd_900_eco5,wire_length_um,78957.5
voqd_900_lp,bench_cells_per_kcycle,4011
voqd_900_lp,bench_cycles,3042
voqd_900_lp,bench_steady_from_ns,2075
voqd_900_lp,bench_steady_to_ns,3187
voqd_900_lp,cell_area_um2,1286.85
voqd_900_lp,core_area_um2,25655
voqd_900_lp,die_area_um2,26293.2
voqd_900_lp,excepted_endpoints,101
voqd_900_lp,exceptions,9
voqd_900_lp,hold_slack_ns,0.016075
voqd_900_lp,max_delays_ns,13.333
voqd_900_lp,period_ns,1.111
voqd_900_lp,power_mw,116.134
voqd_900_lp,setup_slack_ns,0.05182
voqd_900_lp,synth_cells,5086
voqd_900_lp,timed_endpoints,7170
voqd_900_lp,wire_length_um,78799.1
voqd_eco,bench_cells_per_kcycle,4011
voqd_eco,bench_cycles,3032
voqd_eco,bench_steady_from_ns,2333
voqd_eco,bench_steady_to_ns,3583
voqd_eco,cell_area_um2,1191.17
voqd_eco,core_area_um2,25655
voqd_eco,die_area_um2,26293.2
voqd_eco,excepted_endpoints,101
voqd_eco,exceptions,9
voqd_eco,hold_slack_ns,0.01298
voqd_eco,max_delays_ns,13.75
voqd_eco,period_ns,1.25
voqd_eco,power_mw,106.898
voqd_eco,setup_slack_ns,0.06238
voqd_eco,synth_cells,5103
voqd_eco,timed_endpoints,7122
voqd_eco,wire_length_um,80449.6
voqd_eco2,bench_cells_per_kcycle,4011
voqd_eco2,bench_cycles,3042
voqd_eco2,bench_steady_from_ns,2333
voqd_eco2,bench_steady_to_ns,3583
voqd_eco2,cell_area_um2,1192.98
voqd_eco2,core_area_um2,25655
voqd_eco2,die_area_um2,26293.2
voqd_eco2,excepted_endpoints,101
voqd_eco2,exceptions,9
voqd_eco2,hold_slack_ns,0.012999
voqd_eco2,max_delays_ns,13.75
voqd_eco2,period_ns,1.25
voqd_eco2,power_mw,106.901
voqd_eco2,setup_slack_ns,0.062486
voqd_eco2,synth_cells,5048
voqd_eco2,timed_endpoints,7138
voqd_eco2,wire_length_um,80685.8
voqd_eco4,bench_cells_per_kcycle,4011
voqd_eco4,bench_cycles,3042
voqd_eco4,bench_steady_from_ns,2333
voqd_eco4,bench_steady_to_ns,3583
voqd_eco4,cell_area_um2,1193.07
voqd_eco4,core_area_um2,25655
voqd_eco4,die_area_um2,26293.2
voqd_eco4,excepted_endpoints,101
voqd_eco4,exceptions,9
voqd_eco4,hold_slack_ns,0.013003
voqd_eco4,max_delays_ns,13.75
voqd_eco4,period_ns,1.25
voqd_eco4,power_mw,106.902
voqd_eco4,setup_slack_ns,0.062474
voqd_eco4,synth_cells,5102
voqd_eco4,timed_endpoints,7138
voqd_eco4,wire_length_um,80698.2
voqd_eco5,bench_cells_per_kcycle,4011
voqd_eco5,bench_cycles,3042
voqd_eco5,bench_steady_from_ns,2333
voqd_eco5,bench_steady_to_ns,3583
voqd_eco5,cell_area_um2,1193.15
voqd_eco5,core_area_um2,25655
voqd_eco5,die_area_um2,26293.2
voqd_eco5,excepted_endpoints,101
voqd_eco5,exceptions,9
voqd_eco5,hold_slack_ns,0.013017
voqd_eco5,max_delays_ns,13.75
voqd_eco5,period_ns,1.25
voqd_eco5,power_mw,106.902
voqd_eco5,setup_slack_ns,0.062474
voqd_eco5,synth_cells,5113
voqd_eco5,timed_endpoints,7138
voqd_eco5,wire_length_um,80717.2
