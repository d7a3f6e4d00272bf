name,figure,value
linkctl_drop,bench_cycles,5079
linkctl_drop,cell_area_um2,6796.93
linkctl_drop,core_area_um2,15600.5
linkctl_drop,die_area_um2,16674.8
linkctl_drop,excepted_endpoints,1392
linkctl_drop,exceptions,12
linkctl_drop,hold_slack_ns,0.003355
linkctl_drop,max_delays_ns,0.72
linkctl_drop,period_ns,0.8
linkctl_drop,power_mw,91.3797
linkctl_drop,setup_slack_ns,-0.017362
linkctl_drop,synth_cells,47037
linkctl_drop,timed_endpoints,17979
linkctl_drop,wire_length_um,221237
linkctl_drop_small,bench_cycles,3411
linkctl_drop_small,cell_area_um2,1095.32
linkctl_drop_small,core_area_um2,2538.32
linkctl_drop_small,die_area_um2,2984.33
linkctl_drop_small,excepted_endpoints,592
linkctl_drop_small,exceptions,12
linkctl_drop_small,hold_slack_ns,0.004052
linkctl_drop_small,max_delays_ns,0.55
linkctl_drop_small,period_ns,0.65
linkctl_drop_small,power_mw,17.0972
linkctl_drop_small,setup_slack_ns,0.006265
linkctl_drop_small,synth_cells,7035
linkctl_drop_small,timed_endpoints,3019
linkctl_drop_small,wire_length_um,26887
linkctl_small,bench_cycles,3954
linkctl_small,cell_area_um2,1069.28
linkctl_small,core_area_um2,2511.19
linkctl_small,die_area_um2,2954.68
linkctl_small,excepted_endpoints,592
linkctl_small,exceptions,12
linkctl_small,hold_slack_ns,0.008406
linkctl_small,max_delays_ns,0.55
linkctl_small,period_ns,0.65
linkctl_small,power_mw,16.6404
linkctl_small,setup_slack_ns,-0.008566
linkctl_small,synth_cells,6999
linkctl_small,timed_endpoints,2975
linkctl_small,wire_length_um,25466.2
