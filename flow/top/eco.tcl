# ============================================================================
# eco.tcl : top repair round on the routed database
# ============================================================================
#
# The detailed route leaves slew, setup and hold misses that only extracted
# parasitics show, and the few nets with route violations. This stage
# repairs them on the routed database and routes only what changed:
#
#   1. parasitics extracted from the detailed route, read for both corners;
#   2. slew and load, setup and hold repaired against them with small
#      margins; new and resized cells legalized with every other cell
#      locked;
#   3. every routed net whose cells did not change is held: its wires are
#      copied to special wires and the net made special, so that the global
#      and detailed routers treat it as fixed metal. The nets on changed
#      cells and the nets that the detailed route left violations on lose
#      their wires;
#   4. a global route and a detailed route of the nets that are not held,
#      which are the only nets those routers see;
#   5. the held nets are released (the special copies deleted), with their
#      own wires as the detailed route left them, and the result extracted
#      and reported.
#
# A detailed route of the whole top takes 90 minutes and 25 GB (run R9),
# and given the old wires it routes every net again (run X8). Holding the
# unchanged nets keeps their metal as it was.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/router.tcl

kit_read_liberty {slow fast}
read_db $build_dir/8_route.odb
kit_set_rc
kit_dont_use
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set eco_setup_margin 10
set eco_hold_margin  10
set eco_slew_margin  15
set eco_cap_margin   15

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 rcx
proc eco_extract {name} {
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $::build_dir/8_eco.$name.spef
    # Nets that the repair adds or changes fall back to placement estimates
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::build_dir/8_eco.$name.spef
    }
    set ::clock_tree_built 1
    stage_read_sdc
}

eco_extract before
stage_report 8_eco.before

# ----------------------------------------------------------------------------
# Clock leaf nets with slow sink slew
# ----------------------------------------------------------------------------
# R9 A's clock pins reached 114 ps of slew at the typical corner against
# 60 ps (132.6 ps at the slow corner), at the far sinks of a few leaf nets
# of about 20 registers each behind clock gates (sign-off run S4).
# Each leaf net whose worst sink slew at the slow corner exceeds the bound
# is split in two: its sinks are ordered along the longer side of their
# spread, and the far half moves to a copy of the leaf buffer, placed at
# that half's centre and fed from the leaf buffer's own input.
proc eco_split_clock_leaves {bound_ps} {
    set block [ord::get_db_block]
    set split {}
    set clock_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
            lappend clock_nets $net
        }
    }
    foreach net $clock_nets {
        set driver ""
        set sinks  {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            } elseif {[$term isInputSignal]} {
                lappend sinks $term
            }
        }
        if {$driver eq "" || [llength $sinks] < 4} {
            continue
        }
        # Leaf nets only: every load a register's or a clock gate's clock pin
        set leaf 1
        foreach term $sinks {
            if {[[$term getMTerm] getName] ne "CLK"} {
                set leaf 0
                break
            }
        }
        if {!$leaf} {
            continue
        }
        set buffer [$driver getInst]
        set master [$buffer getMaster]
        if {![string match BUF* [$master getName]]} {
            continue
        }
        set worst 0.0
        foreach term $sinks {
            set pin [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
            }
        }
        if {$worst <= $bound_ps} {
            continue
        }
        # Order the sinks along the longer side of their spread
        set points {}
        foreach term $sinks {
            set box [[$term getInst] getBBox]
            lappend points [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set xs [lmap p $points {lindex $p 1}]
        set ys [lmap p $points {lindex $p 2}]
        set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$dx >= $dy ? 1 : 2}]
        set points [lsort -integer -index $axis $points]
        # The half farther from the leaf buffer moves
        set half [expr {[llength $points] / 2}]
        set low  [lrange $points 0 [expr {$half - 1}]]
        set high [lrange $points $half end]
        set location [$buffer getLocation]
        set bpos [lindex $location [expr {$axis - 1}]]
        set low_centre  [expr {[tcl::mathop::+ {*}[lmap p $low {lindex $p $axis}]] / [llength $low]}]
        set high_centre [expr {[tcl::mathop::+ {*}[lmap p $high {lindex $p $axis}]] / [llength $high]}]
        set moving [expr {abs($high_centre - $bpos) > abs($low_centre - $bpos) ? $high : $low}]
        set cx [expr {[tcl::mathop::+ {*}[lmap p $moving {lindex $p 1}]] / [llength $moving]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap p $moving {lindex $p 2}]] / [llength $moving]}]

        set input_net ""
        foreach term [$buffer getITerms] {
            if {[$term isInputSignal]} {
                set input_net [$term getNet]
            }
        }
        set name  [$buffer getName]_split
        set copy  [odb::dbInst_create $block $master $name]
        set wire  [odb::dbNet_create $block [$net getName]_split]
        $wire setSigType CLOCK
        foreach term [$copy getITerms] {
            if {[$term isInputSignal]} {
                $term connect $input_net
            } elseif {[$term isOutputSignal]} {
                $term connect $wire
            }
        }
        foreach point $moving {
            set term [lindex $point 0]
            $term disconnect
            $term connect $wire
        }
        $copy setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
        $copy setPlacementStatus PLACED
        utl::report [format "ECO: clock leaf %s (%d sinks, worst %.1f ps) split, %d sinks to %s" \
                         [$net getName] [llength $sinks] $worst [llength $moving] $name]
        lappend split [$net getName]
    }
    return $split
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The bound, 62 ps at the slow corner, is about 53 ps at the typical one:
# the slow corner's clock slew was 1.16 times the typical one's on R9 A.
set split_clock_nets [eco_split_clock_leaves 62.0]
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/8_eco.before.spef
}

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $eco_hold_margin -verbose
kit_dont_use

# Only new and resized cells move: the others are locked around legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# Nets on new, resized or moved cells, and the nets in the detailed route's
# violation report
set changed {}
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    if {![dict exists $before $name]} {
        incr added
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
set removed 0
dict for {name value} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
foreach name $split_clock_nets {
    set net [$block findNet $name]
    dict set changed [$net getName] $net
}
set violating 0
set report [open $report_dir/8_route.drc.rpt]
foreach line [split [read $report] \n] {
    if {[regexp {^\s*srcs:} $line]} {
        foreach source [regexp -all -inline {net:\S+} $line] {
            set net [$block findNet [string range $source 4 end]]
            if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $changed [$net getName]]} {
                dict set changed [$net getName] $net
                incr violating
            }
        }
    }
}
close $report
# Nets that lost a driver or a load to a removed cell need no entry: their
# remaining pins are on changed cells or the net itself is gone
utl::report "ECO: $added cells added, $removed removed, [dict size $changed] nets to route again\
 ($violating from the route's violations)"

# Wires that cross a new or moved cell stay in the way of its pins, and a
# held net cannot give way: on R9 A the first pass of such a route left
# 2,358 violations, most of them shorts and end-of-line faults on M2 to M4
# at the new cells (run X10). Nets with a wire on M1 to M4 within a cell's
# outline, widened by a margin, are routed again as well.
set clear_margin [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set bin_size     [expr {5 * [$block getDbUnitsPerMicron]}]
set cell_bins {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $clear_margin}]
    set y0 [expr {[$box yMin] - $clear_margin}]
    set x1 [expr {[$box xMax] + $clear_margin}]
    set y1 [expr {[$box yMax] + $clear_margin}]
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
        for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
            dict lappend cell_bins $bx,$by [list $x0 $y0 $x1 $y1]
        }
    }
}
proc eco_crosses_cells {net} {
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set piece    [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [$via getBottomLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {$layer eq "NULL" || [$layer getRoutingLevel] > 4} {
                continue
            }
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            for {set bx [expr {$x0 / $::bin_size}]} {$bx <= $x1 / $::bin_size} {incr bx} {
                for {set by [expr {$y0 / $::bin_size}]} {$by <= $y1 / $::bin_size} {incr by} {
                    if {![dict exists $::cell_bins $bx,$by]} {
                        continue
                    }
                    foreach box [dict get $::cell_bins $bx,$by] {
                        lassign $box cx0 cy0 cx1 cy1
                        if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
                            return 1
                        }
                    }
                }
            }
        }
    }
    return 0
}
set crossing 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" ||
        [dict exists $changed [$net getName]]} {
        continue
    }
    if {[eco_crosses_cells $net]} {
        dict set changed [$net getName] $net
        incr crossing
    }
}
utl::report "ECO: $crossing more nets with wires across changed cells, [dict size $changed] in all"

# ----------------------------------------------------------------------------
# Hold the unchanged nets
# ----------------------------------------------------------------------------
proc eco_hold_net {net} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set piece    [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    set shapes 0
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                lassign [$shape getViaXY] x y
                if {$via ne "NULL"} {
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getVia] $x $y NONE
                }
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
    }
    $net setSpecial
    # The detailed router reads a special net's guides too, and finds the
    # global route's old guides unconnected (DRT-0218)
    $net clearGuides
    return $shapes
}

set held {}
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[dict exists $changed [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        continue
    }
    if {[$net getWire] eq "NULL"} {
        continue
    }
    incr held_shapes [eco_hold_net $net]
    lappend held $net
}
utl::report "ECO: [llength $held] nets held with $held_shapes shapes"

# ----------------------------------------------------------------------------
# Route the rest
# ----------------------------------------------------------------------------
# The held wires block their tracks themselves, so the layers keep their
# whole capacity here; with the global route's 0.25 adjustment on top of
# them, R10 A's round overflowed, and the router's maze stage stopped with
# GRT-0183 (heap underflow) on a signal net. Should the router stop so
# again, the nets are routed once more with unbounded capacity, and the
# detailed router resolves what crowds.
set router_ceiling_layer M8
set_routing_layers -signal $min_signal_layer-$router_ceiling_layer -clock $min_clock_layer-$router_ceiling_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.0
set_global_routing_layer_adjustment $router_ceiling_layer 1.0
router_open_m7
if {[catch {global_route -resistance_aware -allow_congestion \
                -congestion_report_file $report_dir/8_eco.congestion.rpt -verbose} message]} {
    utl::warn FLW 62 "global route of the repair round stopped ($message); routed again with unbounded capacity"
    global_route -resistance_aware -infinite_cap -verbose
}
router_restore_vias

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
# The route ends after iteration 7, before the stubborn-tile iterations,
# whose first grew the router from 16 to 21 GB in ten minutes on R9 A
# (run X10), as in the full route (route_detail.tcl).
detailed_route \
    -output_drc          $report_dir/8_eco.drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter     7 \
    -verbose             1

# ----------------------------------------------------------------------------
# Release the held nets
# ----------------------------------------------------------------------------
foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
        [$net getWire] eq "NULL"} {
        incr unrouted
        utl::warn FLW 60 "net [$net getName] has no wires after the repair round"
    }
}
utl::report "ECO: $unrouted nets without wires"
global_connect

stage_save 8_eco

eco_extract after
stage_report 8_eco
