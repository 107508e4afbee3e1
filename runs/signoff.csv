name,figure,value
fsc_core,bench_cycles,3672
fsc_core,bench_issue_permille,1000
fsc_core,cell_area_um2,4938.46
fsc_core,core_area_um2,16213.4
fsc_core,die_area_um2,16768.2
fsc_core,excepted_endpoints,0
fsc_core,exceptions,1
fsc_core,hold_slack_ns,0.008788
fsc_core,period_ns,1
fsc_core,power_mw,54.1414
fsc_core,setup_slack_ns,0.05612
fsc_core,synth_cells,26035
fsc_core,timed_endpoints,30548
fsc_core,wire_length_um,223041
fsc_core-b0,bench_cycles,3672
fsc_core-b0,bench_issue_permille,1000
fsc_core-b0,cell_area_um2,4951.18
fsc_core-b0,core_area_um2,16213.4
fsc_core-b0,die_area_um2,16768.2
fsc_core-b0,eco_cells,134
fsc_core-b0,excepted_endpoints,0
fsc_core-b0,exceptions,1
fsc_core-b0,hold_slack_ns,0.008577
fsc_core-b0,period_ns,1
fsc_core-b0,power_mw,54.179
fsc_core-b0,setup_slack_ns,0.056115
fsc_core-b0,synth_cells,26153
fsc_core-b0,timed_endpoints,30554
fsc_core-b0,wire_length_um,224507
fsc_core-c0,bench_cycles,3672
fsc_core-c0,bench_issue_permille,1000
fsc_core-c0,cell_area_um2,4979.33
fsc_core-c0,core_area_um2,16213.4
fsc_core-c0,die_area_um2,16768.2
fsc_core-c0,excepted_endpoints,0
fsc_core-c0,exceptions,1
fsc_core-c0,hold_slack_ns,0.008234
fsc_core-c0,period_ns,0.909
fsc_core-c0,power_mw,59.452
fsc_core-c0,setup_slack_ns,0.033329
fsc_core-c0,synth_cells,26176
fsc_core-c0,timed_endpoints,30554
fsc_core-c0,wire_length_um,223713
fsc_core-d0,bench_cycles,3672
fsc_core-d0,bench_issue_permille,1000
fsc_core-d0,cell_area_um2,5065.28
fsc_core-d0,cell_power_mw,12.9473
fsc_core-d0,core_area_um2,16213.4
fsc_core-d0,die_area_um2,16768.2
fsc_core-d0,excepted_endpoints,0
fsc_core-d0,exceptions,1
fsc_core-d0,hold_slack_ns,0.007289
fsc_core-d0,period_ns,1
fsc_core-d0,power_mw,37.4506
fsc_core-d0,setup_slack_ns,0.02612
fsc_core-d0,synth_cells,26092
fsc_core-d0,timed_endpoints,30706
fsc_core-d0,wire_length_um,231808
fsc_core-d1,bench_cycles,3672
fsc_core-d1,bench_issue_permille,1000
fsc_core-d1,cell_area_um2,5065.28
fsc_core-d1,cell_power_mw,12.9491
fsc_core-d1,core_area_um2,16213.4
fsc_core-d1,die_area_um2,16768.2
fsc_core-d1,excepted_endpoints,0
fsc_core-d1,exceptions,1
fsc_core-d1,hold_slack_ns,0.007174
fsc_core-d1,period_ns,1
fsc_core-d1,power_mw,37.4525
fsc_core-d1,setup_slack_ns,0.026817
fsc_core-d1,synth_cells,26076
fsc_core-d1,timed_endpoints,30706
fsc_core-d1,wire_length_um,231896
fsc_core-p0,bench_cycles,3672
fsc_core-p0,bench_issue_permille,1000
fsc_core-p0,cell_area_um2,4970.38
fsc_core-p0,cell_power_mw,12.9665
fsc_core-p0,core_area_um2,16213.4
fsc_core-p0,die_area_um2,16768.2
fsc_core-p0,excepted_endpoints,0
fsc_core-p0,exceptions,1
fsc_core-p0,hold_slack_ns,0.010003
fsc_core-p0,period_ns,1
fsc_core-p0,power_mw,37.47
fsc_core-p0,setup_slack_ns,0.049123
fsc_core-p0,synth_cells,26164
fsc_core-p0,timed_endpoints,30618
fsc_core-p0,wire_length_um,224049
fsc_top,bench_cycles,4973
fsc_top,bench_issue_permille,1000
fsc_top,bench_window_end_ns,2413
fsc_top,bench_window_start_ns,1423
fsc_top,cell_area_um2,5937.03
fsc_top,core_area_um2,165503
fsc_top,die_area_um2,165582
fsc_top,excepted_endpoints,574
fsc_top,exceptions,9
fsc_top,hold_slack_ns,0.008152
fsc_top,max_delays_ns,11
fsc_top,period_ns,1
fsc_top,power_mw,440.475
fsc_top,setup_slack_ns,0.028558
fsc_top,synth_cells,24849
fsc_top,timed_endpoints,45694
fsc_top,wire_length_um,501447
fsc_top-b0,bench_cycles,6253
fsc_top-b0,bench_issue_permille,1000
fsc_top-b0,bench_window_end_ns,2413
fsc_top-b0,bench_window_start_ns,1423
fsc_top-b0,cell_area_um2,5937.03
fsc_top-b0,core_area_um2,165503
fsc_top-b0,die_area_um2,165582
fsc_top-b0,excepted_endpoints,574
fsc_top-b0,exceptions,9
fsc_top-b0,hold_slack_ns,0.008152
fsc_top-b0,max_delays_ns,11
fsc_top-b0,period_ns,1
fsc_top-b0,power_mw,440.346
fsc_top-b0,setup_slack_ns,0.028558
fsc_top-b0,synth_cells,24849
fsc_top-b0,timed_endpoints,45694
fsc_top-b0,wire_length_um,501447
fsc_top-c0,bench_cycles,6565
fsc_top-c0,bench_issue_permille,1000
fsc_top-c0,bench_window_end_ns,2280
fsc_top-c0,bench_window_start_ns,1299
fsc_top-c0,cell_area_um2,5931.98
fsc_top-c0,core_area_um2,165503
fsc_top-c0,die_area_um2,165582
fsc_top-c0,excepted_endpoints,574
fsc_top-c0,exceptions,9
fsc_top-c0,hold_slack_ns,0.008019
fsc_top-c0,max_delays_ns,10.909
fsc_top-c0,period_ns,0.909
fsc_top-c0,power_mw,483.106
fsc_top-c0,setup_slack_ns,0.017259
fsc_top-c0,synth_cells,24526
fsc_top-c0,timed_endpoints,45690
fsc_top-c0,wire_length_um,498714
fsc_top-d0,bench_cycles,6253
fsc_top-d0,bench_issue_permille,1000
fsc_top-d0,bench_window_end_ns,2413
fsc_top-d0,bench_window_start_ns,1423
fsc_top-d0,cell_area_um2,6057.14
fsc_top-d0,core_area_um2,165503
fsc_top-d0,die_area_um2,165582
fsc_top-d0,excepted_endpoints,574
fsc_top-d0,exceptions,9
fsc_top-d0,hold_slack_ns,0.006513
fsc_top-d0,max_delays_ns,11
fsc_top-d0,own_cell_power_mw,6.7975
fsc_top-d0,period_ns,1
fsc_top-d0,power_mw,306.402
fsc_top-d0,setup_slack_ns,0.025759
fsc_top-d0,synth_cells,24909
fsc_top-d0,timed_endpoints,45724
fsc_top-d0,wire_length_um,507963
fsc_top-d1,bench_cycles,6253
fsc_top-d1,bench_issue_permille,1000
fsc_top-d1,bench_window_end_ns,2413
fsc_top-d1,bench_window_start_ns,1423
fsc_top-d1,cell_area_um2,6057.14
fsc_top-d1,core_area_um2,165503
fsc_top-d1,die_area_um2,165582
fsc_top-d1,excepted_endpoints,578
fsc_top-d1,exceptions,9
fsc_top-d1,hold_slack_ns,0.006504
fsc_top-d1,max_delays_ns,11
fsc_top-d1,own_cell_power_mw,6.798
fsc_top-d1,period_ns,1
fsc_top-d1,power_mw,306.418
fsc_top-d1,setup_slack_ns,0.025952
fsc_top-d1,synth_cells,25121
fsc_top-d1,timed_endpoints,45726
fsc_top-d1,wire_length_um,508454
fsc_top-p0,bench_cycles,6253
fsc_top-p0,bench_issue_permille,1000
fsc_top-p0,bench_window_end_ns,2413
fsc_top-p0,bench_window_start_ns,1423
fsc_top-p0,cell_area_um2,5938.05
fsc_top-p0,core_area_um2,165503
fsc_top-p0,die_area_um2,165582
fsc_top-p0,excepted_endpoints,574
fsc_top-p0,exceptions,9
fsc_top-p0,hold_slack_ns,0.010225
fsc_top-p0,max_delays_ns,11
fsc_top-p0,own_cell_power_mw,6.99723
fsc_top-p0,period_ns,1
fsc_top-p0,power_mw,306.757
fsc_top-p0,setup_slack_ns,0.01092
fsc_top-p0,synth_cells,24747
fsc_top-p0,timed_endpoints,45694
fsc_top-p0,wire_length_um,504553
