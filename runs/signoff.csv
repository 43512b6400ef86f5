name,figure,value
duckweed_rs,bench_dispatch_to_issue_cycles,3
duckweed_rs,bench_issue_rate,1
duckweed_rs,bench_wakeup_loop_cycles,2
duckweed_rs,bench_window_end_ns,1667.2
duckweed_rs,bench_window_start_ns,68.2
duckweed_rs,cell_area_um2,5216.46
duckweed_rs,core_area_um2,82887
duckweed_rs,die_area_um2,83512.4
duckweed_rs,excepted_endpoints,248
duckweed_rs,exceptions,12
duckweed_rs,hold_slack_ns,0.006103
duckweed_rs,max_delays_ns,1
duckweed_rs,period_ns,1.06666
duckweed_rs,power_mw,70.9659
duckweed_rs,setup_slack_ns,0.035286
duckweed_rs,synth_cells,24628
duckweed_rs,timed_endpoints,33062
duckweed_rs,wire_length_um,1.11871e+06
rs_tile,bench_dispatch_to_issue_cycles,3
rs_tile,bench_issue_rate,1
rs_tile,bench_wakeup_loop_cycles,2
rs_tile,bench_window_end_ns,1667.2
rs_tile,bench_window_start_ns,68.2
rs_tile,cell_area_um2,3713.66
rs_tile,core_area_um2,6318.16
rs_tile,die_area_um2,6695.6
rs_tile,excepted_endpoints,0
rs_tile,exceptions,3
rs_tile,hold_slack_ns,0.006704
rs_tile,period_ns,1.06666
rs_tile,power_mw,6.51264
rs_tile,setup_slack_ns,0.004926
rs_tile,synth_cells,22404
rs_tile,timed_endpoints,15388
rs_tile,wire_length_um,237178
