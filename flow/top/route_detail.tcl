# ============================================================================
# route_detail.tcl : top detailed route
# ============================================================================

source [file dirname [info script]]/setup.tcl

kit_read_liberty {slow fast}
read_db $build_dir/7_grt.odb
kit_set_rc

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
# The route ends after iteration 8, before the router's stubborn-tile
# iterations. On R7 A and R8 A the route reached 50 violations (47 on M3)
# by iteration 7 and kept them, and the first stubborn-tile iteration (the
# 9th here) grew the router from 20 to 47 GB within six minutes: R8 A's
# was killed twice for want of memory on a machine of 47 GB, the second
# time with -droute_end_iter 9, which runs iteration 9 too. What the route leaves stands in its
# report, written every three iterations as well. The two revisions' routes
# take turns on a lock (top.mk), each on top_ROUTE_THREADS.
detailed_route \
    -output_drc          $report_dir/8_route.drc.rpt \
    -drc_report_iter_step 3 \
    -droute_end_iter     8 \
    -verbose             1

stage_save 8_route
