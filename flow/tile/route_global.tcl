# ============================================================================
# route_global.tcl : tile global route and repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

stage_open 6_cts.odb placement 1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
global_route \
    -congestion_report_file $report_dir/7_grt.congestion.rpt \
    -verbose

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
stage_read_sdc
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $hold_margin -verbose
kit_dont_use
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_grt.congestion_final.rpt
global_connect

estimate_parasitics -global_routing
stage_save 7_grt
stage_report 7_grt
