# ============================================================================
# route_global.tcl : top global route and repair
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/router.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/top/balance.tcl

stage_open 6_cts.odb placement 1

# ----------------------------------------------------------------------------
# Tile output buffers
# ----------------------------------------------------------------------------
# Each tile output is driven by the tile's own cell, which the top's repair
# cannot size or buffer: on the global route of run X36, repaired on the
# setup estimate below, u_tile_4/rq_tile[5] still drove 26.8 fF over about
# 150 um to its first buffer, at 514.3 ps from the tile's clock pin against
# about 405 ps at 2 fF (the tile model's table, 3.2 ps a fF rising), and
# setup stayed at -78.7 ps on that estimate. 636 of the 1,440 connected
# tile outputs of that route of B reach a load over 50 um away. Each output whose
# farthest load lies over tile_output_distance from its pin therefore gets
# a buffer of the top's own beside the pin, which drives the net, so that
# the tile drives one short stub and the repair can size the rest.
set tile_output_distance 25.0
set tile_output_buffer   BUFx6f_ASAP7_75t_R

proc term_centre {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc buffer_tile_outputs {distance master_name} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 99 "no master $master_name for the tile output buffers"
    }
    set row    [expr {round($::row_height * $dbu)}]
    set count  0
    set tiles  0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "llrc_tile"} {
            continue
        }
        incr tiles
        set tile_box [$inst getBBox]
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal]} {
                continue
            }
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[llength [$net getBTerms]]} {
                utl::error FLW 100 "tile output net [$net getName] reaches a port"
            }
            lassign [term_centre $term] px py
            set loads {}
            set far   0
            foreach load [$net getITerms] {
                if {$load eq $term} {
                    continue
                }
                lassign [term_centre $load] lx ly
                set far [expr {max($far, abs($lx - $px) + abs($ly - $py))}]
                lappend loads $load
            }
            if {![llength $loads] || $far <= $distance * $dbu} {
                continue
            }
            set buffer [odb::dbInst_create $block $master tile_out_$count]
            set wire   [odb::dbNet_create $block tile_out_net_$count]
            $wire setSigType SIGNAL
            foreach load $loads {
                $load disconnect
                $load connect $wire
            }
            [clock_input_term $buffer] connect $net
            [clock_output_term $buffer] connect $wire
            # One row outside the tile edge nearest to the pin
            set bx [expr {$px - [$master getWidth] / 2}]
            if {$py - [$tile_box yMin] < [$tile_box yMax] - $py} {
                set by [expr {[$tile_box yMin] - 2 * $row}]
            } else {
                set by [expr {[$tile_box yMax] + $row}]
            }
            $buffer setLocation $bx $by
            $buffer setPlacementStatus PLACED
            incr count
        }
    }
    if {!$tiles} {
        utl::error FLW 101 "no tile instance found for the tile output buffers"
    }
    return $count
}

set tile_outputs [buffer_tile_outputs $tile_output_distance $tile_output_buffer]
utl::report "Tile outputs buffered at their pins: $tile_outputs"
detailed_placement
set moved 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
for {set i 0} {$i < $tile_outputs} {incr i} {
    set inst [[ord::get_db_block] findInst tile_out_$i]
    lassign [$inst getLocation] x y
    set net  [[clock_input_term $inst] getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lassign [term_centre $term] px py
        }
    }
    set moved [expr {max($moved, double(abs($x - $px) + abs($y - $py)) / $dbu)}]
}
utl::report [format "Tile output buffers: farthest %.1f um from their pins" $moved]
estimate_parasitics -placement
stage_read_sdc

# ----------------------------------------------------------------------------
# Slew and load ahead of the route
# ----------------------------------------------------------------------------
# Each buffer that repair adds after the route makes the router count its
# overflow over the whole grid again, about a second a buffer at the top
# (run R3). Slew and load are therefore repaired on placement parasitics
# first, with margin, and the routed repair below is left the few misses
# the route shows.
set slew_margin 20
set cap_margin  20
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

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

# M7 stays open over the tiles, but not along the top's straps there, and
# M6 stays shut at the tiles' edges (router.tcl)
router_open_m7
router_close_tile_edges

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
# With the router's parasitics in force, every repair move makes the router
# count the overflow of the whole grid again, a second or more a move at the
# top: repair took two hours a revision in run R2 and had not finished its
# slew pass after 20 minutes in run R4. The routed parasitics are therefore
# written once and read back over placement estimates, so that only the
# nets that repair changes are estimated from placement. The incremental
# router stopped with GRT-0229 after repair in run R1, where the repair ran
# on the router's own parasitics; with the SPEF read back it did not.
#
# That second route moved nets that repair had already buffered: run R4
# showed the same slew misses (849 ps at a corner register) after it as
# before repair. Each round now routes again incrementally, so that only the
# nets that repair changed move: on R7 B's tree that took the last route
# from -40.3 to +8.4 ps and from 103 to 81 slew lines (runs X6, X7).
#
# Hold repair on placement parasitics left -50 ps of hold and 86 ps more
# setup miss after the route (run R2), so it stays on the routed ones.
#
# global_route sets the router's resistance awareness from its own flags at
# every call, so both incremental calls repeat -resistance_aware. Without
# it the changed nets were routed plainly: R12 B went from -22.7 to -62.9 ps
# over the two rounds, with 37 slew lines, and with it to +6.0 ps and one
# slew line (run X16).
# The estimate reads long nets' capacitance low where the detailed route
# packs them between neighbours: on R12's routes, extraction put 1.26 times
# the estimated capacitance on the long nets at the 90th percentile, most of
# it coupling on M6 and M7, and the slew of R12 A's worst net, 108 um from an
# INVx1 in the hub into u_tile_7, at 353 ps against 216 ps estimated; at a
# 20% margin the estimate missed every net that extraction put over the
# limit (2 on A, 20 on B), while resistance and the layers taken matched
# within a few percent (run X20). Slew and load are therefore repaired on
# an estimate with each layer's capacitance near its 90th percentile on
# those routes (dense_rc).
#
# Setup repaired on the platform's values met at the route and missed once
# extracted: R19 B went from +12.7 ps to -77.0 ps, and A from +14.0 ps to
# -37.4 ps, with the long nets from the tiles to the hub carrying 22 to 36%
# more capacitance extracted. On the dense estimate the same routes read
# -111.4 ps (B) and -102.2 ps (A), too low. Over the nets above 20 fF on
# the platform's values, extraction put each net's capacitance a fraction
# of the way from the platform's figure to the dense one: at the 75th
# percentile 0.73 of the way on B and 0.67 on A (run X35). Setup is
# therefore repaired on each layer's capacitance three quarters of the way
# from the platform's value to the dense one (setup_rc), and hold on the
# platform's values, after the setup repair's nets are routed: less
# capacitance gives hold the earlier data.
set dense_layer_c {M2 0.190 M3 0.180 M4 0.240 M5 0.172 M6 0.250 M7 0.260}
set setup_dense_share 0.75

# The platform's layer resistance stays; set_layer_rc takes both values.
# Each layer's capacitance is the platform's value plus the given share of
# the way to its value in dense_layer_c. With signal_wire set, the signal
# wire value of placement estimates, which the nets that repair changes
# get, grows by the ratio of the layers' mean capacitance to the platform's.
proc layer_rc {share {signal_wire 0}} {
    kit_set_rc
    set handle [open $::kit_dir/setRC.tcl]
    set text [read $handle]
    close $handle
    set sum0 0.0
    set sum  0.0
    foreach {layer c} $::dense_layer_c {
        if {![regexp -line "^set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $text match r c0]} {
            utl::error FLW 81 "no resistance and capacitance of $layer in the platform's layer RC"
        }
        set c1 [expr {$c0 + $share * ($c - $c0)}]
        set_layer_rc -layer $layer -resistance $r -capacitance $c1
        set sum0 [expr {$sum0 + $c0}]
        set sum  [expr {$sum + $c1}]
    }
    if {$signal_wire} {
        if {![regexp -line "^set_wire_rc -signal -resistance (\\S+) -capacitance (\\S+)" $text match r c0]} {
            utl::error FLW 98 "no signal wire resistance and capacitance in the platform's layer RC"
        }
        set_wire_rc -signal -resistance $r -capacitance [expr {$c0 * $sum / $sum0}]
    }
}

proc dense_rc {} {
    layer_rc 1.0
}

proc setup_rc {} {
    layer_rc $::setup_dense_share 1
}

# The routed estimate of one RC set is written and read back over placement
# estimates on the values of placement_rc, which the nets that repair
# changes get
proc routed_parasitics {name {rc kit_set_rc} {placement_rc kit_set_rc}} {
    $rc
    estimate_parasitics -global_routing -spef_file $::build_dir/7_grt.$name.spef
    $placement_rc
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::build_dir/7_grt.${name}_$corner.spef
    }
    stage_read_sdc
}

# Clock leaves slow on the route are split as the clock-tree stage splits
# them (balance.tcl), on the route's estimate with the platform's values
# and at the clock-tree stage's bound. The placement estimate cannot see
# a detour: R15 B's leaf clknet_leaf_88_clk_regs (BUFx8, 21 sinks over
# 51 um) read 52.1 ps at its far sinks on placement, 63.8 ps on the global
# route, where it runs north to the hub's M6 at y = 163 um and back, and
# 71.4 ps extracted (60.3 ps at the typical corner, over sign-off's 60 ps).
# No other leaf of either top read over 55 ps on the route (largest: A
# 50.8 ps, B 53.4 ps), and over the leaves above 45 ps there, extraction
# read at most 1.22 times the route's figure (run X29).
set clock_split_bound 55.0
set clock_split_gap   20.0

proc routed_repair {name} {
    global_route -start_incremental -resistance_aware
    estimate_parasitics -global_routing
    stage_read_sdc
    stage_report 7_grt.$name

    routed_parasitics $name.dense dense_rc
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
    detailed_placement
    global_route -end_incremental -resistance_aware -congestion_report_file $::report_dir/7_grt.congestion_$name.slew.rpt -verbose

    global_route -start_incremental -resistance_aware
    routed_parasitics $name
    if {[balance_split_leaves $::clock_split_bound $::clock_split_gap]} {
        # The split's nets are routed and the estimate written again, since
        # the nets that it changed have no parasitics from the SPEF read
        detailed_placement
        global_route -end_incremental -resistance_aware
        global_route -start_incremental -resistance_aware
        routed_parasitics $name
    }
    routed_parasitics $name.setup setup_rc setup_rc
    repair_timing -setup -setup_margin $::setup_margin -repair_tns 100 -verbose
    detailed_placement
    global_route -end_incremental -resistance_aware -congestion_report_file $::report_dir/7_grt.congestion_$name.setup.rpt -verbose

    global_route -start_incremental -resistance_aware
    routed_parasitics $name
    unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
    repair_timing -hold -hold_margin $::hold_margin -verbose
    kit_dont_use
    detailed_placement

    global_route -end_incremental -resistance_aware -congestion_report_file $::report_dir/7_grt.congestion_$name.rpt -verbose
}

routed_repair routed
routed_repair rerouted

# ----------------------------------------------------------------------------
# Slew after the last route
# ----------------------------------------------------------------------------
# Each round's slew repair is followed by a route and by the setup and hold
# repair, and neither is checked for slew again. R16 B's last route put
# net28105, a scan-enable net that the second round's slew repair had made,
# on M2 and M3 alone: 580.7 ps on that route's own estimate, and 0.410 ns
# extracted, at u_corner.g_row[2].u_row_gate.u_cell/SE, 93 um from its
# BUFx16f (runs X30, X31). A third slew repair found it and left it over,
# since the repair judges the net on its own wire model, in which the
# BUFx16f drives it within the limit (run X31). So where the last route's
# estimate, on the platform's values, puts a load over the cells' 320 ps,
# the net's loads over 20 um from its driver move to a buffer halfway
# between the driver and their centre, and the changed nets are routed.
set far_load_limit    320.0
set far_load_distance  20.0
set far_load_buffer   BUFx4_ASAP7_75t_R

proc far_load_nets {limit} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver ""
        set slow   0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
                continue
            }
            set pin [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
            if {$pin ne "NULL" && $pin ne "" && [get_property $pin slew_max] > $limit} {
                set slow 1
            }
        }
        if {$slow && $driver ne ""} {
            lappend found $net
        }
    }
    return $found
}

kit_set_rc
estimate_parasitics -global_routing
stage_read_sdc
set far_nets [far_load_nets $far_load_limit]
utl::report "Nets with a load over $far_load_limit ps after the last route: [llength $far_nets]"
if {[llength $far_nets]} {
    global_route -start_incremental -resistance_aware
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $far_load_buffer]
    set count  0
    foreach net $far_nets {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        lassign [[$driver getInst] getLocation] dx dy
        set far {}
        set sx 0
        set sy 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            lassign [[$term getInst] getLocation] x y
            if {abs($x - $dx) + abs($y - $dy) > $far_load_distance * $dbu} {
                lappend far $term
                incr sx $x
                incr sy $y
            }
        }
        if {![llength $far]} {
            utl::report "Net [$net getName]: no load over $far_load_distance um from its driver"
            continue
        }
        # The buffer and its net are made in the database, as the clock
        # leaf split makes them: OpenROAD's insert_buffer stopped with a
        # segmentation fault in its naming of the new cell (run X32)
        set bx [expr {round(($dx + double($sx) / [llength $far]) / 2.0)}]
        set by [expr {round(($dy + double($sy) / [llength $far]) / 2.0)}]
        set buffer [odb::dbInst_create $block $master far_load_$count]
        set wire   [odb::dbNet_create $block far_load_net_$count]
        $wire setSigType SIGNAL
        [clock_input_term $buffer] connect $net
        [clock_output_term $buffer] connect $wire
        foreach term $far {
            $term disconnect
            $term connect $wire
        }
        $buffer setLocation $bx $by
        $buffer setPlacementStatus PLACED
        utl::report [format "Net %s: %d loads to far_load_%d at (%.1f, %.1f) um" [$net getName] [llength $far] \
                         $count [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]]
        incr count
    }
    detailed_placement
    global_route -end_incremental -resistance_aware -congestion_report_file $report_dir/7_grt.congestion_far.rpt -verbose
    kit_set_rc
    estimate_parasitics -global_routing
    stage_read_sdc
    utl::report "Nets with a load over $far_load_limit ps after the far-load buffers: [llength [far_load_nets $far_load_limit]]"
}
global_connect

write_guides $build_dir/7_grt.guide
set guides [open $build_dir/7_grt.guide]
set ceiling_guides [llength [regexp -all -inline -line " $router_ceiling_layer\$" [read $guides]]]
close $guides
if {$ceiling_guides} {
    utl::error FLW 43 "$ceiling_guides route guides on $router_ceiling_layer, which carries power only"
}

router_restore_vias

# No guide may lead a net below M7 under a tile's obstruction (router.tcl);
# a route that does is kept aside for reading, and the stage fails
set under_tiles [router_check_guides $build_dir/7_grt.guide $report_dir/7_grt.tile_guides.rpt]
utl::report "Guides below M7 under the tiles' obstructions: $under_tiles"
if {$under_tiles} {
    write_db $build_dir/7_grt.rejected.odb
    utl::error FLW 97 "$under_tiles guides below M7 under the tiles' obstructions ($report_dir/7_grt.tile_guides.rpt)"
}

estimate_parasitics -global_routing
stage_save 7_grt
stage_report 7_grt

# The same route on the setup estimate, for the record
setup_rc
estimate_parasitics -global_routing
stage_read_sdc
stage_report 7_grt.setup
kit_set_rc
