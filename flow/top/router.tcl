# ============================================================================
# router.tcl : global router settings of the top's routing stages
# ============================================================================

# The router halves the capacity of a "transition layer", one whose default
# via is wide against its pitch, over every macro obstruction on the layer
# below, to leave the detailed router room for fat vias. VIA78 makes M7 one,
# so M7 over the tiles' M6 obstruction kept 3 of its 9 tracks a cell against
# 6 elsewhere (the router's capacity and blockage read back from R9 A's
# global route), and the nets from the south row crossed the north row in
# the 10 um channels on M2 and M3 instead (run R9). No via reaches the
# tiles' M6 from M7 but at their own supply straps, so the halving has no
# cause there. The router takes its default vias from those with the
# OR_DEFAULT property where any has one: naming the default vias up to VIA67
# leaves M7 without a default via and out of the transition layers, and
# every layer below as it was. router_restore_vias removes the property
# before the database is written.
proc router_open_m7 {} {
    set ::router_via_properties {}
    foreach via_name {VIA12 VIA23 VIA34 VIA45 VIA56 VIA67} {
        set via [[ord::get_db_tech] findVia $via_name]
        if {$via eq "NULL"} {
            utl::error FLW 61 "the technology has no via $via_name"
        }
        lappend ::router_via_properties [odb::dbStringProperty_create $via OR_DEFAULT 1]
    }
}
proc router_restore_vias {} {
    foreach property $::router_via_properties {
        odb::dbProperty_destroy $property
    }
    set ::router_via_properties {}
}

# Over a tile the detailed router has M7 alone: the tile's abstract closes
# M1 to M6, and M8 carries power only. A net there can keep to its M7 track
# but cannot jog, and each of the faults that R14 B's detailed route left
# after 24 iterations was such a jog on M6 inside a tile's obstruction
# (run R14). Two kinds of guide led there:
# - an M7 guide along a gcell column that one of the top's M7 supply straps
#   covers: bk_data[213] had its guide at x 111.150-111.720 over u_tile_0,
#   on the VDD strap at 111.104-111.648, and net17613 its guide at
#   513.570-514.140 on the one at 513.664-514.208; the gcells are 0.57 um
#   wide and the straps 0.544 um, and the router still counted capacity
#   in the column;
# - an M6 guide from a channel into the gcell column that a tile's east or
#   west obstruction edge cuts: net26800 jogged on M6 at x 148.341-148.408,
#   inside u_tile_0's edge at 148.408, where its guide ran M6 from 148.200.
# router_close_tile_edges takes M7's capacity off each strap's column over
# each tile, and M6's off the gcell edge that crosses each tile's east and
# west obstruction edge, so that no guide leads a net there.
#
# R18's detailed routes left M6 shorts with u_tile_1 on three nets, all of
# one kind: the global route brought the net down an M7 column over the
# tile and dropped it to M4 in the gcell column that the east edge of the
# tile's obstruction cuts (x 300.96-301.53 um, the edge at 301.384 um),
# to reach a buffer in the channel; _06476_ of A did so at y 121.98 um
# (run R18). The router counts via stacks against no capacity, and the
# edges of that column still held M4 capacity. M2 to M6 are therefore
# closed in the two gcell columns at each east and west edge of a tile's
# obstruction, the one that the edge cuts and the one inside it, and in
# the same two rows at its south edge. Closed so, the route still dropped
# M7 to M5 in the row that the south edge cuts, 177 guides on A and 127
# on B, all out of u_tile_0 to u_tile_3 into the channel below, since the
# M5 edge south out of that row belongs to the row below it (run R19). The
# column west of the west edge and the row south of the south edge are
# therefore closed too. The north edge holds the tile's M5 pins and stays
# as it was. router_check_guides then finds any guide below M7 in a gcell
# under a tile's obstruction, but in its north row.
#
# The router's region adjustment takes a fraction off the edges of the
# gcells inside the region, but at its first and last gcell column and row
# only that fraction of the region's own tracks there, never less than one
# track but at 1.0, which leaves those gcells as they were (run X25). Each
# region therefore reaches one gcell beyond the gcells to be closed on every
# side, so that those lie inside it, and takes 1.0.
proc router_close_tile_edges {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    # One gcell is 0.57 um; a reach of 0.6 um from a point takes in the
    # gcell beyond the one that holds it
    set reach 0.6
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
                    lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
                }
            }
        }
    }
    set closed_m7 0
    set closed_m6 0
    set closed_inside 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {[$inst getOrient] ne "R0"} {
            utl::error FLW 82 "[$inst getName] is placed [$inst getOrient]; router_close_tile_edges reads R0 only"
        }
        lassign [$inst getLocation] origin_x origin_y
        set obstruction ""
        foreach box [[$inst getMaster] getObstructions] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
                set obstruction [list [expr {($origin_x + [$box xMin]) / double($dbu)}] \
                                      [expr {($origin_y + [$box yMin]) / double($dbu)}] \
                                      [expr {($origin_x + [$box xMax]) / double($dbu)}] \
                                      [expr {($origin_y + [$box yMax]) / double($dbu)}]]
            }
        }
        if {$obstruction eq ""} {
            utl::error FLW 83 "[$inst getName] has no M6 obstruction"
        }
        lassign $obstruction x0 y0 x1 y1
        set low  [expr {$y0 - $reach}]
        set high [expr {$y1 + $reach}]
        # M7: the gcell column that holds the strap's middle
        foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1
            set middle [expr {($sx0 + $sx1) / 2}]
            if {$middle <= $x0 || $middle >= $x1 || $sy0 > $y0 || $sy1 < $y1} {
                continue
            }
            set_global_routing_region_adjustment \
                [list [expr {$middle - $reach}] $low [expr {$middle + $reach}] $high] -layer M7 -adjustment 1.0
            incr closed_m7
        }
        # M6: an edge belongs to the gcell on its west; at the east edge that
        # gcell holds the obstruction's edge, at the west edge it is the one
        # west of that
        set_global_routing_region_adjustment \
            [list [expr {$x0 - 2 * $reach}] $low [expr {$x0 + 0.01}] $high] -layer M6 -adjustment 1.0
        set_global_routing_region_adjustment \
            [list [expr {$x1 - $reach}] $low [expr {$x1 + $reach}] $high] -layer M6 -adjustment 1.0
        incr closed_m6 2
        # M2 to M6: the gcells that the edge cuts and those inside them, and
        # at the west and south edges those outside them too, since the
        # router gives the edge between two gcells to the gcell west or
        # south of it; each region reaches to the middle of the gcell
        # beyond on each side
        set gcell $::router_gcell
        set east  [expr {floor($x1 / $gcell)}]
        set west  [expr {floor($x0 / $gcell)}]
        set south [expr {floor($y0 / $gcell)}]
        set north [expr {floor($y1 / $gcell)}]
        set boxes [list \
            [list [expr {($east - 1.5) * $gcell}] [expr {($south - 1.5) * $gcell}] \
                  [expr {($east + 1.5) * $gcell}] [expr {($north + 1.5) * $gcell}]] \
            [list [expr {($west - 1.5) * $gcell}] [expr {($south - 1.5) * $gcell}] \
                  [expr {($west + 2.5) * $gcell}] [expr {($north + 1.5) * $gcell}]] \
            [list [expr {($west - 1.5) * $gcell}] [expr {($south - 1.5) * $gcell}] \
                  [expr {($east + 1.5) * $gcell}] [expr {($south + 2.5) * $gcell}]]]
        foreach box $boxes {
            foreach layer {M2 M3 M4 M5 M6} {
                set_global_routing_region_adjustment $box -layer $layer -adjustment 1.0
            }
            incr closed_inside
        }
    }
    utl::report "Router: M7 closed on $closed_m7 strap columns over the tiles, M6 at $closed_m6 tile edges,\
        M2 to M6 along $closed_inside tile edges"
}

# The router's gcell, in um: R18's guides lie on a grid of 0.57 um from
# the die's origin
set router_gcell 0.57

# Guides on M1 to M6 in a gcell that a tile's M6 obstruction covers in part
# or whole, but for the row that its north edge cuts, written to a report;
# the obstruction closes M1 to M6. Returns their number.
proc router_check_guides {guide_file report} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set gcell [expr {round($::router_gcell * $dbu)}]
    set obstructions {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] origin_x origin_y
        foreach box [[$inst getMaster] getObstructions] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
                lappend obstructions [list [$inst getName] [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                                          [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
            }
        }
    }
    if {![llength $obstructions]} {
        utl::error FLW 95 "router_check_guides: no tile obstruction found"
    }
    set handle [open $guide_file]
    set found {}
    set net ""
    set guides 0
    while {[gets $handle line] >= 0} {
        set fields [split [string trim $line]]
        if {[llength $fields] == 1 && $fields ni {( )}} {
            set net [lindex $fields 0]
            continue
        }
        if {[llength $fields] != 5} {
            continue
        }
        lassign $fields gx0 gy0 gx1 gy1 layer
        incr guides
        if {$layer ni {M1 M2 M3 M4 M5 M6}} {
            continue
        }
        foreach obstruction $obstructions {
            lassign $obstruction tile ox0 oy0 ox1 oy1
            # gcells of the guide that the obstruction covers in part or
            # whole, but for the row that its north edge cuts, where the
            # tile's pins lie and the rest of the row is open
            set cx0 [expr {max($gx0, $gcell * int(floor(double($ox0) / $gcell)))}]
            set cy0 [expr {max($gy0, $gcell * int(floor(double($oy0) / $gcell)))}]
            set cx1 [expr {min($gx1, $gcell * int(ceil(double($ox1) / $gcell)))}]
            set cy1 [expr {min($gy1, $gcell * int(floor(double($oy1) / $gcell)))}]
            if {$cx1 > $cx0 && $cy1 > $cy0} {
                lappend found [format "%s %s (%.3f %.3f) (%.3f %.3f) inside %s" $net $layer \
                                   [expr {double($cx0) / $dbu}] [expr {double($cy0) / $dbu}] \
                                   [expr {double($cx1) / $dbu}] [expr {double($cy1) / $dbu}] $tile]
            }
        }
    }
    close $handle
    set out [open $report w]
    puts $out "Guides below M7 in gcells under a tile's obstruction: [llength $found] of $guides guides read"
    foreach line $found {
        puts $out $line
    }
    close $out
    if {!$guides} {
        utl::error FLW 96 "router_check_guides: no guide read from $guide_file"
    }
    return [llength $found]
}
