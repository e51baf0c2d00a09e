# ============================================================================
# route_global.tcl : top global route and repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

stage_open 6_cts.odb placement 1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The router copies a macro's obstructions on the layer below its top layer
# onto the top layer, which would close M7 over the tiles' M6. M8 is given
# as its top layer instead, with no capacity, so M7 stays open over the
# tiles and no guide reaches M8 (run P2).
set router_ceiling_layer M8
set_routing_layers -signal $min_signal_layer-$router_ceiling_layer -clock $min_clock_layer-$router_ceiling_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
set_global_routing_layer_adjustment $router_ceiling_layer 1.0

# The nets between the tiles and the hub run up to 600 um. Routed by
# resistance, R2's tree gave -39 ps before repair, against -316 ps routed
# plainly, for 3% less wire.
global_route \
    -resistance_aware \
    -congestion_report_file $report_dir/7_grt.congestion.rpt \
    -verbose

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------
# The incremental router stopped with GRT-0229 (an edge use of 65,535 on the
# ceiling layer) after repair in run R1, so the repaired design is routed
# again from the start instead.
estimate_parasitics -global_routing
stage_read_sdc
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# Every repair move updates the router's dirty nets. After a plain route,
# repair took about two hours a revision (run R2). Hold repair on placement
# parasitics left -50 ps of hold and 86 ps more setup miss after the route,
# so it stays on the routed parasitics.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $hold_margin -verbose
kit_dont_use
detailed_placement
global_route -resistance_aware -congestion_report_file $report_dir/7_grt.congestion_final.rpt -verbose
global_connect

write_guides $build_dir/7_grt.guide
set guides [open $build_dir/7_grt.guide]
set ceiling_guides [llength [regexp -all -inline -line " $router_ceiling_layer\$" [read $guides]]]
close $guides
if {$ceiling_guides} {
    utl::error FLW 43 "$ceiling_guides route guides on $router_ceiling_layer, which carries power only"
}

estimate_parasitics -global_routing
stage_save 7_grt
stage_report 7_grt
