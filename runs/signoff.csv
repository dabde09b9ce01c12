name,figure,value
lre_head,bench_cycles,10662
lre_head,bench_head_major_stall_cycles,1013
lre_head,bench_save_token_cycles,1023.2
lre_head,bench_steady_end_ns,10455
lre_head,bench_steady_start_ns,4311
lre_head,bench_token_cycles,1024
lre_head,cell_area_um2,6169.6
lre_head,core_area_um2,21304.8
lre_head,die_area_um2,21955.4
lre_head,excepted_endpoints,0
lre_head,exceptions,1
lre_head,hold_slack_ns,0.003509
lre_head,period_ns,1
lre_head,power_mw,24.4334
lre_head,setup_slack_ns,0.053216
lre_head,synth_cells,32417
lre_head,timed_endpoints,44439
lre_head,wire_length_um,340494
lre_head-revb,bench_cycles,10662
lre_head-revb,bench_head_major_stall_cycles,1013
lre_head-revb,bench_save_token_cycles,1023.2
lre_head-revb,bench_steady_end_ns,10455
lre_head-revb,bench_steady_start_ns,4311
lre_head-revb,bench_token_cycles,1024
lre_head-revb,cell_area_um2,6169.6
lre_head-revb,core_area_um2,21304.8
lre_head-revb,die_area_um2,21955.4
lre_head-revb,excepted_endpoints,0
lre_head-revb,exceptions,1
lre_head-revb,hold_slack_ns,0.003509
lre_head-revb,period_ns,1
lre_head-revb,power_mw,24.4361
lre_head-revb,setup_slack_ns,0.053216
lre_head-revb,synth_cells,32750
lre_head-revb,timed_endpoints,44439
lre_head-revb,wire_length_um,340560
lre_top,bench_cycles,10662
lre_top,bench_head_major_stall_cycles,1013
lre_top,bench_save_token_cycles,1023.2
lre_top,bench_steady_end_ns,10455
lre_top,bench_steady_start_ns,4311
lre_top,bench_token_cycles,1024
lre_top,cell_area_um2,4074.34
lre_top,core_area_um2,280683
lre_top,die_area_um2,283079
lre_top,excepted_endpoints,1602
lre_top,exceptions,18
lre_top,hold_slack_ns,0.009957
lre_top,max_delays_ns,11.1
lre_top,period_ns,1
lre_top,power_mw,201.24
lre_top,setup_slack_ns,0.013331
lre_top,synth_cells,14901
lre_top,timed_endpoints,32799
lre_top,wire_length_um,445738
lre_top-revb,bench_cycles,10662
lre_top-revb,bench_head_major_stall_cycles,1013
lre_top-revb,bench_save_token_cycles,1023.2
lre_top-revb,bench_steady_end_ns,10455
lre_top-revb,bench_steady_start_ns,4311
lre_top-revb,bench_token_cycles,1024
lre_top-revb,cell_area_um2,4074.34
lre_top-revb,core_area_um2,280683
lre_top-revb,die_area_um2,283079
lre_top-revb,excepted_endpoints,1606
lre_top-revb,exceptions,18
lre_top-revb,hold_slack_ns,0.009991
lre_top-revb,max_delays_ns,11.1
lre_top-revb,period_ns,1
lre_top-revb,power_mw,201.263
lre_top-revb,setup_slack_ns,0.013334
lre_top-revb,synth_cells,14932
lre_top-revb,timed_endpoints,32805
lre_top-revb,wire_length_um,446422
