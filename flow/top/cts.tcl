# ============================================================================
# cts.tcl : top clock trees and repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

stage_open 5_place.odb placement 0

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The tiles' clock pins carry their own insertion delay in the timing views
# (min and max clock tree path, about 200 to 320 ps at the slow corner), and
# the tree builder starts each tile's branch that much earlier than the hub's
# registers.
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size     20
set clock_cluster_diameter 40

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
clock_tree_synthesis \
    -root_buf                     $clock_root_buffer \
    -buf_list                     $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
stage_read_sdc
foreach corner {slow fast} {
    report_clock_skew -scenes $corner > $report_dir/6_cts.skew_$corner.rpt
    report_clock_latency -scenes $corner > $report_dir/6_cts.latency_$corner.rpt
}

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
kit_hold_slvt 0
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $hold_margin -verbose
kit_dont_use

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
stage_save 6_cts
stage_report 6_cts
