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
llrc_top-reva,bench_release_last_take_edge,3
llrc_top-reva,cell_area_um2,7896.92
llrc_top-reva,core_area_um2,128231
llrc_top-reva,die_area_um2,138143
llrc_top-reva,excepted_endpoints,2310
llrc_top-reva,exceptions,20
llrc_top-reva,hold_slack_ns,0.005552
llrc_top-reva,max_delays_ns,0.941
llrc_top-reva,period_ns,0.941
llrc_top-reva,power_mw,333.19
llrc_top-reva,setup_slack_ns,0.013265
llrc_top-reva,synth_cells,31846
llrc_top-reva,timed_endpoints,44049
llrc_top-reva,wire_length_um,1.01156e+06
llrc_top-revb,bench_llrs_per_100_cycles,4478
llrc_top-revb,bench_readout_cycles,6
llrc_top-revb,bench_release_last_take_edge,3
llrc_top-revb,cell_area_um2,7874.45
llrc_top-revb,core_area_um2,117342
llrc_top-revb,die_area_um2,127091
llrc_top-revb,excepted_endpoints,2310
llrc_top-revb,exceptions,20
llrc_top-revb,hold_slack_ns,0.006478
llrc_top-revb,max_delays_ns,0.941
llrc_top-revb,period_ns,0.941
llrc_top-revb,power_mw,333.903
llrc_top-revb,setup_slack_ns,0.011988
llrc_top-revb,synth_cells,31846
llrc_top-revb,timed_endpoints,44047
llrc_top-revb,wire_length_um,1.0194e+06
