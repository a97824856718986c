name,figure,value
islay_wfc,bench_busy_end_ns,4.2893e+06
islay_wfc,bench_busy_start_ns,3.72013e+06
islay_wfc,bench_frame_interval_cycles,58629
islay_wfc,bench_latency_cycles,58629
islay_wfc,cell_area_um2,842168
islay_wfc,core_area_um2,7.17541e+06
islay_wfc,die_area_um2,7.2958e+06
islay_wfc,excepted_endpoints,5046
islay_wfc,exceptions,29
islay_wfc,hold_slack_ns,0.049243
islay_wfc,max_delays_ns,9.708
islay_wfc,multicycles,5
islay_wfc,period_ns,9.708
islay_wfc,power_mw,37.1829
islay_wfc,setup_slack_ns,0.324611
islay_wfc,synth_cells,37543
islay_wfc,timed_endpoints,48596
islay_wfc,wire_length_um,4.03992e+06
islay_wfc-cmd_limit,bench_busy_end_ns,4.2893e+06
islay_wfc-cmd_limit,bench_busy_start_ns,3.72013e+06
islay_wfc-cmd_limit,bench_frame_interval_cycles,58629
islay_wfc-cmd_limit,bench_latency_cycles,58629
islay_wfc-cmd_limit,cell_area_um2,807544
islay_wfc-cmd_limit,core_area_um2,7.17541e+06
islay_wfc-cmd_limit,die_area_um2,7.2958e+06
islay_wfc-cmd_limit,excepted_endpoints,5046
islay_wfc-cmd_limit,exceptions,29
islay_wfc-cmd_limit,hold_slack_ns,0.043721
islay_wfc-cmd_limit,max_delays_ns,9.708
islay_wfc-cmd_limit,multicycles,5
islay_wfc-cmd_limit,period_ns,9.708
islay_wfc-cmd_limit,power_mw,36.9881
islay_wfc-cmd_limit,setup_slack_ns,-3.28886
islay_wfc-cmd_limit,synth_cells,37970
islay_wfc-cmd_limit,timed_endpoints,48626
islay_wfc-cmd_limit,wire_length_um,4.01219e+06
