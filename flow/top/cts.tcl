# ============================================================================
# cts.tcl : top clock trees, tile trunk and repair
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/clock.tcl

stage_open 5_place.odb placement 0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Tiles off the tree
# ----------------------------------------------------------------------------
# Built together, the tree builder balanced the hub's registers against the
# tiles' internal insertion behind 14 delay buffers, so hub leaves came at
# 650 to 790 ps and clock gates 240 ps ahead of their leaves (run R1). The
# hub's tree is built alone instead, and the tiles get a trunk of their own.
set tile_terms {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "llrc_tile"} {
        set term [$inst findITerm clk]
        set clock_net [$term getNet]
        $term disconnect
        lappend tile_terms $term
    }
}

set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size     20
set clock_cluster_diameter 40

# Buffers every 60 um along the tree's long branches brought the registers on
# port paths from 46 to 8 outside 47 ps of the hub's mean arrival, on run
# R5's placement (runs X1 to X5)
set clock_buffer_distance  60

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
clock_tree_synthesis \
    -root_buf                     $clock_root_buffer \
    -buf_list                     $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers     $clock_buffer_distance \
    -repair_clock_nets

# ----------------------------------------------------------------------------
# Tile trunk
# ----------------------------------------------------------------------------
# A buffered H: the clock pin, one leg buffer on the way to each half,
# one buffer over each half, one over each column, then one beside each
# tile's clock pin. The south tile's buffer stands in the channel above it.
# The tree builder refused this net on its own (CTS-0065), so the trunk is
# placed here.
#
# The leg buffers stand on the trunk's row halfway between the clock pin
# and each half's buffer. Without them the root drove both halves over one
# net of about 380 um, and R18 A's extracted route read 0.390 ns of slew at
# clktile_half_0/A at the slow corner (0.293 ns on B), with the root
# already in SLVT; the west tiles' clock came 30 to 50 ps later than the
# east tiles', 38 ps later on B's extracted route than on its global route
# (run R18). No trunk net may now span more than trunk_span_limit.
proc trunk_buffer {name master x y input_net} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [clock_input_term $buffer] connect $input_net
    [clock_output_term $buffer] connect $net
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    return $net
}

set trunk_master BUFx16f_ASAP7_75t_L
set port_box     [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set trunk_y      [expr {$tiles_top + 2.0}]
set root_net     [trunk_buffer clktile_root $trunk_master [expr {double([$port_box xMin]) / $dbu}] \
                      [expr {double([$port_box yMin]) / $dbu - 3.0}] $clock_net]
set column_x {}
foreach term $tile_terms {
    set box [$term getBBox]
    dict set column_x [expr {[string range [[$term getInst] getName] 7 end] % 4}] \
        [expr {double([$box xMin]) / $dbu}]
}
set root_x [expr {double([$port_box xMin]) / $dbu}]
foreach half {0 1} {
    set west [dict get $column_x [expr {2 * $half}]]
    set east [dict get $column_x [expr {2 * $half + 1}]]
    set half_x [expr {($west + $east) / 2}]
    set leg_net [trunk_buffer clktile_leg_$half $trunk_master [expr {($root_x + $half_x) / 2}] $trunk_y $root_net]
    set half_net [trunk_buffer clktile_half_$half $trunk_master $half_x $trunk_y $leg_net]
    foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
        set x [dict get $column_x $column]
        set column_net [trunk_buffer clktile_column_$column $trunk_master $x $trunk_y $half_net]
        foreach term $tile_terms {
            set index [string range [[$term getInst] getName] 7 end]
            if {$index % 4 != $column} {
                continue
            }
            set pin_y [expr {double([[$term getBBox] yMin]) / $dbu}]
            set y     [expr {$index < 4 ? $trunk_y : $pin_y + 2.0}]
            $term connect [trunk_buffer clktile_pin_$index $clock_root_buffer [expr {$x + 2.0}] $y $column_net]
        }
    }
}

detailed_placement

# Span of each trunk net: the half perimeter of its pins' locations
set trunk_span_limit 240.0
proc trunk_spans {limit} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set over  0
    foreach inst [$block getInsts] {
        if {![string match clktile_* [$inst getName]]} {
            continue
        }
        set net [[clock_output_term $inst] getNet]
        set box [[clock_output_term $inst] getBBox]
        set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
        foreach term [$net getITerms] {
            set box [$term getBBox]
            set x0 [expr {min($x0, [$box xMin])}]; set x1 [expr {max($x1, [$box xMax])}]
            set y0 [expr {min($y0, [$box yMin])}]; set y1 [expr {max($y1, [$box yMax])}]
        }
        set span [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
        utl::report [format "Trunk net %s: span %.1f um" [$net getName] $span]
        if {$span > $limit} {
            incr over
        }
    }
    if {$over} {
        utl::error FLW 94 "$over tile trunk nets span more than $limit um"
    }
}
trunk_spans $trunk_span_limit

estimate_parasitics -placement
set ::clock_tree_built 1
stage_read_sdc

# ----------------------------------------------------------------------------
# Gate and leaf balance
# ----------------------------------------------------------------------------
# Slow leaf nets split, then every clock gate and free leaf brought up to
# the latest groups (balance.tcl). The bound on sink slew at the slow corner
# is 55 ps on placement parasitics: R10 A's routed leaves read up to 138 ps
# where their placement estimate read under 70.
source $flow_dir/top/balance.tcl
set clock_split_bound       55.0
set clock_split_gap         20.0
set clock_balance_quantile  0.95
set clock_balance_tolerance 6.0
set clock_balance_buffer    BUFx2_ASAP7_75t_L

# A half can still be slow: R11 A's halves of 10 sinks read up to 99 ps,
# so the split repeats until no leaf exceeds the bound
set split_leaves 0
for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set split [balance_split_leaves $clock_split_bound $clock_split_gap]
    incr split_leaves $split
    if {!$split} {
        break
    }
}
utl::report "Clock leaves split: $split_leaves"
estimate_parasitics -placement
balance_tree $clock_net $clock_balance_quantile $clock_balance_tolerance $clock_balance_buffer 8 \
    $report_dir/6_cts.balance_points.txt
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Hub delay against the tiles
# ----------------------------------------------------------------------------
# A tile's registers see its pin's arrival plus the mean of the view's
# clock tree paths. Buffers go in ahead of the hub's tree root until the
# hub's mean leaf arrival reaches that, so the hub's clock gates move with
# their leaves.
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

set hub_leaves {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend hub_leaves $pin
    }
}
if {[llength $hub_leaves] < 1000} {
    utl::error FLW 45 "only [llength $hub_leaves] hub registers found on clk"
}
set tile_pins [get_pins u_tile_*/clk]

set handle [open $tile_views/llrc_tile_slow.lib]
set text [read $handle]
close $handle
set paths [regexp -all -inline {timing_type : m(?:in|ax)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\)} $text]
if {[llength $paths] != 4} {
    utl::error FLW 44 "the slow tile view gives no clock tree paths"
}
set tile_internal [expr {([lindex $paths 1] + [lindex $paths 3]) / 2.0}]

set root_loads {}
foreach term [$clock_net getITerms] {
    if {[[$term getInst] getName] ne "clktile_root"} {
        lappend root_loads $term
    }
}
set delay_buffer BUFx12_ASAP7_75t_L
set source_net   $clock_net
for {set count 0} {$count < 16} {incr count} {
    set target [expr {[mean_arrival $tile_pins] + $tile_internal}]
    set hub    [mean_arrival $hub_leaves]
    utl::report [format "Hub delay buffers %d: hub leaves %.1f ps, tile registers %.1f ps" $count $hub $target]
    if {$hub >= $target - 12.0} {
        break
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] clkhub_delay_$count]
    set net    [odb::dbNet_create $block clkhub_delay_net_$count]
    $net setSigType CLOCK
    [clock_input_term $buffer] connect $source_net
    [clock_output_term $buffer] connect $net
    foreach term $root_loads {
        $term disconnect
        $term connect $net
    }
    $buffer setLocation [$port_box xMin] [expr {[$port_box yMin] - round((5.0 + 1.5 * $count) * $dbu)}]
    $buffer setPlacementStatus PLACED
    set source_net $net
    detailed_placement
    estimate_parasitics -placement
}

foreach corner {slow fast} {
    report_clock_skew -scenes $corner > $report_dir/6_cts.skew_$corner.rpt
    report_clock_latency -scenes $corner > $report_dir/6_cts.latency_$corner.rpt
}
set handle [open $report_dir/6_cts.balance.txt w]
puts $handle [format "tile pins %.1f ps, tile registers %.1f ps (view's mean tree path %.1f), hub leaves %.1f ps, slow corner" \
                  [mean_arrival $tile_pins] [expr {[mean_arrival $tile_pins] + $tile_internal}] $tile_internal \
                  [mean_arrival $hub_leaves]]
close $handle

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
kit_hold_slvt 0
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $hold_margin -verbose
kit_dont_use

# Leaves that the balance and the repair left slow are split once more
estimate_parasitics -placement
balance_split_leaves $clock_split_bound $clock_split_gap

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
stage_save 6_cts
stage_report 6_cts
