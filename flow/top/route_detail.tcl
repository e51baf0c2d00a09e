# ============================================================================
# route_detail.tcl : top detailed route
# ============================================================================

source [file dirname [info script]]/setup.tcl

kit_read_liberty {slow fast}
read_db $build_dir/7_grt.odb
kit_set_rc

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
detailed_route \
    -output_drc          $report_dir/8_route.drc.rpt \
    -droute_end_iter     64 \
    -verbose             1

stage_save 8_route
