# ============================================================================
# place_global.tcl : tile global placement and electrical repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

stage_open 3_pdn.odb placement 0

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port has its own buffer, so the 10 fF outside stays off the registers
kit_hold_slvt 1
buffer_ports -buffer_cell $port_buffer

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# A partial blockage along every macro pin edge keeps room for the hold
# buffers that the macro inputs need after the tree. The legalizer takes
# any blockage as a hard one, so these are removed after global placement.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set strip      [expr {round(3.0 * $dbu)}]
set halo       [expr {round($macro_halo_x * $dbu)}]
set blockages  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x_low [expr {[$box xMax] + $halo}]
    } else {
        set x_low [expr {[$box xMin] - $halo - $strip}]
    }
    set blockage [odb::dbBlockage_create $block $x_low [$box yMin] [expr {$x_low + $strip}] [$box yMax]]
    $blockage setMaxDensity 40.0
    lappend blockages $blockage
}

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
global_placement -density 0.62 -timing_driven -routability_driven

foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
scan_stitch 2 $row_height $port_buffer

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
estimate_parasitics -placement
global_connect

stage_save 4_gpl
stage_report 4_gpl
report_design_area
