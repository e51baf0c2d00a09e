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
