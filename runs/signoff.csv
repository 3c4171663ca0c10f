name,figure,value
fdir_slice,cell_area_um2,1402.06
fdir_slice,core_area_um2,37605.9
fdir_slice,die_area_um2,39306
fdir_slice,excepted_endpoints,0
fdir_slice,exceptions,1
fdir_slice,hold_slack_ns,0.012725
fdir_slice,period_ns,0.8
fdir_slice,power_mw,54.6203
fdir_slice,setup_slack_ns,0.007122
fdir_slice,synth_cells,6000
fdir_slice,timed_endpoints,11371
fdir_slice,wire_length_um,228255
