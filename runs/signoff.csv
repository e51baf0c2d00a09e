name,figure,value
llrc_tile,bench_llrs_per_100_cycles,4478
llrc_tile,bench_readout_cycles,6
llrc_tile,cell_area_um2,3592.42
llrc_tile,core_area_um2,8924.29
llrc_tile,die_area_um2,9151.49
llrc_tile,excepted_endpoints,0
llrc_tile,exceptions,4
llrc_tile,hold_slack_ns,0.006908
llrc_tile,period_ns,0.941
llrc_tile,power_mw,38.6009
llrc_tile,setup_slack_ns,0.017114
llrc_tile,synth_cells,17108
llrc_tile,timed_endpoints,17966
llrc_tile,wire_length_um,138914
llrc_top-reva,bench_llrs_per_100_cycles,4478
llrc_top-reva,bench_readout_cycles,6
llrc_top-reva,cell_area_um2,7831.24
llrc_top-reva,core_area_um2,128231
llrc_top-reva,die_area_um2,138143
llrc_top-reva,excepted_endpoints,2308
llrc_top-reva,exceptions,20
llrc_top-reva,hold_slack_ns,0.005092
llrc_top-reva,max_delays_ns,0.941
llrc_top-reva,period_ns,0.941
llrc_top-reva,power_mw,332.722
llrc_top-reva,setup_slack_ns,0.011812
llrc_top-reva,synth_cells,31815
llrc_top-reva,timed_endpoints,44045
llrc_top-reva,wire_length_um,1.01075e+06
llrc_top-revb,bench_llrs_per_100_cycles,4478
llrc_top-revb,bench_readout_cycles,6
llrc_top-revb,cell_area_um2,7825.6
llrc_top-revb,core_area_um2,117342
llrc_top-revb,die_area_um2,127091
llrc_top-revb,excepted_endpoints,2308
llrc_top-revb,exceptions,20
llrc_top-revb,hold_slack_ns,0.005114
llrc_top-revb,max_delays_ns,0.941
llrc_top-revb,period_ns,0.941
llrc_top-revb,power_mw,333.455
llrc_top-revb,setup_slack_ns,0.01071
llrc_top-revb,synth_cells,31815
llrc_top-revb,timed_endpoints,44045
llrc_top-revb,wire_length_um,1.02838e+06
