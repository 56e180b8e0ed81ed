name,figure,value
wfm_tile,bench_tile_gsps,8
wfm_tile,bench_underflows,0
wfm_tile,bench_workload_end_ns,33894.5
wfm_tile,bench_workload_start_ns,17510.5
wfm_tile,cell_area_um2,9020.91
wfm_tile,core_area_um2,37256.7
wfm_tile,die_area_um2,37375.8
wfm_tile,excepted_endpoints,594
wfm_tile,exceptions,13
wfm_tile,hold_slack_ns,0.001454
wfm_tile,max_delays_ns,1
wfm_tile,period_ns,1
wfm_tile,power_mw,80.3588
wfm_tile,setup_slack_ns,0.011989
wfm_tile,synth_cells,45175
wfm_tile,timed_endpoints,56229
wfm_tile,wire_length_um,682935
