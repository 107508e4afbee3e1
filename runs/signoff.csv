name,figure,value
fsc_core,bench_cycles,3672
fsc_core,bench_issue_permille,1000
fsc_core,cell_area_um2,4947.37
fsc_core,core_area_um2,16172.2
fsc_core,die_area_um2,16726.2
fsc_core,excepted_endpoints,0
fsc_core,exceptions,1
fsc_core,hold_slack_ns,0.007911
fsc_core,period_ns,1
fsc_core,power_mw,54.2322
fsc_core,setup_slack_ns,0.028659
fsc_core,synth_cells,25958
fsc_core,timed_endpoints,30512
fsc_core,wire_length_um,218771
