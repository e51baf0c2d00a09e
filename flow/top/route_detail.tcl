# ============================================================================
# route_detail.tcl : top detailed route
# ============================================================================

source [file dirname [info script]]/setup.tcl

kit_read_liberty {slow fast}
read_db $build_dir/7_grt.odb
kit_set_rc

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
# The route may run 24 iterations; it ends early once no violation is
# left. Up to iteration 8 it is the same as before: on R13 A it was down to
# one violation by iteration 5 (an M3 spacing fault at u_tile_1's north
# edge) and kept it, and on R13 B to 14 by iteration 6 and 6 after the
# first stubborn-tile iteration (the 9th). Those late iterations work only
# around the violations left: R13's took 10 s on A and 5 min on B. The
# router peaked at 27.4 GB on R18 A and 26.5 GB on R18 B, each run to
# iteration 24 in 68 and 72 minutes. The old end at iteration 8 came from
# R7 A and R8 A, where 50 violations were left and the first stubborn-tile
# iteration grew the router from 20 to 47 GB. What the route leaves stands
# in its report, written every three iterations as well. The two
# revisions' routes take turns on a lock (top.mk), each on
# top_ROUTE_THREADS.
detailed_route \
    -output_drc          $report_dir/8_route.drc.rpt \
    -drc_report_iter_step 3 \
    -droute_end_iter     24 \
    -verbose             1

stage_save 8_route
