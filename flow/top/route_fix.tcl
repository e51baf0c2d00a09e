# ============================================================================
# route_fix.tcl : top detailed route again, on corrected guides
# ============================================================================
#
# Not a stage of the build. It was the stage 8_fix between 8_route and
# 8_eco from commit bd70861 until commit 72f2353 took it out. Its reroute
# ran at commit 0a8c70c (R18 A) and stopped with DRT-1231, and it copied
# the route otherwise. Since run R19 the global route keeps every guide below M7 out
# of the tiles' obstructions (router.tcl) and both routes end clean, so
# the stage was taken out. To run it, put it back into top.mk between
# 8_route and 8_eco, with 8_eco reading 8_fix.odb.
#
# The detailed route ends after 24 iterations with whatever it could not
# clear. Where its report names a net, that net's guides are replaced by
# the ones listed below for the revision and net, that net's wires are
# freed, and the detailed route runs again. It reads the routed database's
# other wires: on R18 A its first iteration left 560 violations against
# 23,242 in the first route's, but took 22 minutes and 26 GB, as a full
# iteration does. Where no net of the report has guides listed, the routed
# database is copied and its violations stand.

source [file dirname [info script]]/setup.tcl

set variant $::env(VARIANT)

# Guides by revision and net, as {layer via_layer x0 y0 x1 y1} in um, as
# the global route writes them (a via guide names the layer above)
#
# R18 A: _06476_ runs from u_corner.g_row[2] down to a buffer in the
# channel east of u_tile_1. Its global route dropped from M7 to M4 in the
# gcell column at x = 300.96 to 301.53 um, which the east edge of the
# tile's M6 obstruction cuts (at 301.384 um), and every iteration left an M6
# short there with the tile and its VSS. The column and the via stack move
# two gcells east, into the channel.
set fix_guides {
    reva {
        _06476_ {
            {M1 M2 287.28 145.92 287.85 146.49}
            {M2 M2 287.28 145.92 288.42 146.49}
            {M2 M3 287.85 145.92 288.42 146.49}
            {M3 M3 287.85 144.21 288.42 146.49}
            {M2 M3 287.85 144.21 288.42 144.78}
            {M2 M2 287.85 144.21 295.26 144.78}
            {M2 M3 294.69 144.21 295.26 144.78}
            {M3 M3 294.69 143.64 295.26 144.78}
            {M3 M4 294.69 143.64 295.26 144.21}
            {M4 M4 294.69 143.64 300.96 144.21}
            {M4 M5 300.39 143.64 300.96 144.21}
            {M5 M6 300.39 143.64 300.96 144.21}
            {M6 M6 300.39 143.64 302.67 144.21}
            {M6 M7 302.10 143.64 302.67 144.21}
            {M7 M7 302.10 121.98 302.67 144.21}
            {M6 M7 302.10 121.98 302.67 122.55}
            {M5 M6 302.10 121.98 302.67 122.55}
            {M4 M5 302.10 121.98 302.67 122.55}
            {M4 M4 302.10 121.98 303.24 122.55}
            {M3 M4 302.67 121.98 303.24 122.55}
            {M3 M3 302.67 120.84 303.24 122.55}
            {M2 M3 302.67 120.84 303.24 121.41}
            {M1 M2 302.67 120.84 303.24 121.41}
        }
    }
}

# ----------------------------------------------------------------------------
# Nets in violation
# ----------------------------------------------------------------------------
set nets {}
set handle [open $report_dir/8_route.drc.rpt]
foreach line [split [read $handle] \n] {
    foreach name [regexp -all -inline {net:[^ ]+} $line] {
        set name [string range $name 4 end]
        if {$name ni {VDD VSS} && $name ni $nets} {
            lappend nets $name
        }
    }
}
close $handle

utl::report "Route fix: [llength $nets] nets in violation: $nets"
set listed {}
foreach name $nets {
    if {[dict exists $fix_guides $variant $name]} {
        lappend listed $name
    } else {
        utl::warn FLW 93 "route fix: no guides listed for $name of $variant, its violations stand"
    }
}
# The reroute stopped in its third iteration on R18 A with DRT-1231 (no
# access point) on u_feeder.g_output[0].held_value[128]_reg/SE, a pin of a
# net whose wires it had not touched, so it stays off until the stage also
# frees such nets' wires and routes again.
set fix_reroute 0
if {![llength $listed] || !$fix_reroute} {
    utl::report "Route fix: database copied, violations of [llength $nets] nets stand"
    file copy -force $build_dir/8_route.odb $build_dir/8_fix.odb
    exit
}

# ----------------------------------------------------------------------------
# New guides
# ----------------------------------------------------------------------------
read_db $build_dir/8_route.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

foreach name $listed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 91 "route fix: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach box [dict get $fix_guides $variant $name] {
        lassign $box layer via_layer x0 y0 x1 y1
        set rect [odb::new_Rect [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                                [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $rect 0]
        if {$layer eq "M1"} {
            $guide setIsConnectedToTerm 1
        }
    }
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
detailed_route \
    -output_drc          $report_dir/8_fix.drc.rpt \
    -drc_report_iter_step 3 \
    -droute_end_iter     24 \
    -verbose             1

set handle [open $report_dir/8_fix.drc.rpt]
set left [regexp -all {violation type} [read $handle]]
close $handle
utl::report "Route fix: $left violations left"
write_db $build_dir/8_fix.odb
