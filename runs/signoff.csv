name,figure,value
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
