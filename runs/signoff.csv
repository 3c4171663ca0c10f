name,figure,value
fdir_slice,cell_area_um2,1402.09
fdir_slice,core_area_um2,37605.9
fdir_slice,die_area_um2,39306
fdir_slice,excepted_endpoints,0
fdir_slice,exceptions,1
fdir_slice,hold_slack_ns,0.015866
fdir_slice,period_ns,0.8
fdir_slice,power_mw,54.6045
fdir_slice,setup_slack_ns,0.006467
fdir_slice,synth_cells,6000
fdir_slice,timed_endpoints,11371
fdir_slice,wire_length_um,228268
fdir_top,bench_fill_at_first_full,7567
fdir_top,bench_lookup_latency_cycles,14
fdir_top,bench_lookup_mpps,1190.48
fdir_top,cell_area_um2,5907.74
fdir_top,core_area_um2,405271
fdir_top,die_area_um2,408283
fdir_top,excepted_endpoints,1608
fdir_top,exceptions,16
fdir_top,hold_slack_ns,0.002175
fdir_top,max_delays_ns,0.8
fdir_top,period_ns,0.8
fdir_top,power_mw,480.618
fdir_top,setup_slack_ns,0.004875
fdir_top,synth_cells,15641
fdir_top,timed_endpoints,28385
fdir_top,wire_length_um,1.13929e+06
fdir_top_revb,bench_fill_at_first_full,7567
fdir_top_revb,bench_lookup_latency_cycles,14
fdir_top_revb,bench_lookup_mpps,1190.48
fdir_top_revb,cell_area_um2,5907.74
fdir_top_revb,core_area_um2,405271
fdir_top_revb,die_area_um2,408283
fdir_top_revb,excepted_endpoints,1612
fdir_top_revb,exceptions,16
fdir_top_revb,hold_slack_ns,0.002994
fdir_top_revb,max_delays_ns,0.8
fdir_top_revb,period_ns,0.8
fdir_top_revb,power_mw,480.609
fdir_top_revb,setup_slack_ns,0.003898
fdir_top_revb,synth_cells,15693
fdir_top_revb,timed_endpoints,28387
fdir_top_revb,wire_length_um,1.13999e+06
