# ============================================================================
# pdn.tcl : tile power grid
# ============================================================================

source [file dirname [info script]]/setup.tcl

kit_read_liberty {slow fast}
read_db $build_dir/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Pitches
# ----------------------------------------------------------------------------
# Rails follow the rows, so VDD and VSS repeat every two rows. M6 straps
# repeat every twenty rows. M5 straps repeat every eight rows, because the
# 18 nm rails are about 28 ohm/um on M1 and M2 together: at twenty rows the
# macro clock buffers at the row ends beside the macros dropped 0.93% (run S1).
# Every macro then has three or four M5 pairs landing on its M4 supply pins.
# The M5 pattern starts over the centre of the westmost macro.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set core        [$block getCoreArea]
set rail_pitch  [expr {2 * $row_height}]
set strap_pitch [expr {20 * $row_height}]
set m5_pitch    [expr {8 * $row_height}]

set m5_width    0.120
set m5_spacing  0.072
set m6_width    0.288
set m6_spacing  0.096

set macro_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    }
}
set west_macro  [lindex [lsort -real $macro_x] 0]
set pair_width  [expr {2 * $m5_width + $m5_spacing}]
set core_x      [expr {double([$core xMin]) / $dbu}]
set m5_offset   [expr {fmod($west_macro - $pair_width / 2 - $core_x, $m5_pitch)}]
set m6_offset   [expr {$strap_pitch / 2}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $strap_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The M5 straps cross the macros; only the vias down to their M4 pins are added
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $kit_macro \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid bank -layers {M4 M5}

pdngen

stage_save 3_pdn
