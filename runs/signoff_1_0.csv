name,figure,value
mds,bench_sb_cycles,2831
mds,bench_sb_interval,352
mds,cell_area_um2,9638.12
mds,core_area_um2,40005.7
mds,die_area_um2,41752.5
mds,excepted_endpoints,4
mds,exceptions,6
mds,hold_slack_ns,0.003062
mds,max_delays_ns,1.25
mds,period_ns,1.25
mds,power_mw,77.4557
mds,setup_slack_ns,0.013141
mds,synth_cells,55014
mds,timed_endpoints,44986
mds,wire_length_um,645385
