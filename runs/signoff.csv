name,figure,value
mds,bench_sb_cycles,2987
mds,bench_sb_interval,693
mds,cell_area_um2,9403.18
mds,core_area_um2,40005.7
mds,die_area_um2,41752.5
mds,excepted_endpoints,4
mds,exceptions,6
mds,hold_slack_ns,0.004991
mds,max_delays_ns,1.25
mds,period_ns,1.25
mds,power_mw,79.5183
mds,setup_slack_ns,0.011956
mds,synth_cells,55212
mds,timed_endpoints,45002
mds,wire_length_um,659655
mds_eco,bench_sb_cycles,2831
mds_eco,bench_sb_interval,352
mds_eco,cell_area_um2,9365.89
mds_eco,core_area_um2,40005.7
mds_eco,die_area_um2,41752.5
mds_eco,excepted_endpoints,4
mds_eco,exceptions,6
mds_eco,hold_slack_ns,0.009861
mds_eco,max_delays_ns,1.25
mds_eco,period_ns,1.25
mds_eco,power_mw,77.8027
mds_eco,setup_slack_ns,0.023135
mds_eco,synth_cells,55014
mds_eco,timed_endpoints,44986
mds_eco,wire_length_um,652048
