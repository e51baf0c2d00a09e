# ============================================================================
# setup.tcl : top outline, tile views and pin settings
# ============================================================================

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/scan.tcl

set variant    $::env(VARIANT)
set tile_views $::env(TILE_VIEWS)
set tile_lef   $tile_views/llrc_tile.lef

if {$variant ni {reva revb}} {
    utl::error FLW 30 "VARIANT is reva or revb, not $variant"
}

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------
# The tile's timing views join every corner that the library reads. Until
# the tile flow has written them, paths into and out of the tiles end at
# untimed pins, and every report says so.
set tile_timed 1
rename kit_read_liberty kit_read_cell_liberty
proc kit_read_liberty {corners} {
    kit_read_cell_liberty $corners
    foreach corner $corners {
        set lib $::tile_views/llrc_tile_$corner.lib
        if {[file exists $lib]} {
            read_liberty -corner $corner $lib
        } else {
            utl::warn FLW 31 "$lib is missing: paths into the tiles are not timed"
            set ::tile_timed 0
        }
    }
}

if {![file exists $tile_lef]} {
    utl::error FLW 32 "the tile abstract $tile_lef is missing"
}
set lef_handle [open $tile_lef]
set lef_text   [read $lef_handle]
close $lef_handle
if {![regexp {MACRO\s+llrc_tile\M.*?\mSIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $lef_text -> tile_width tile_height]} {
    utl::error FLW 33 "$tile_lef gives no SIZE for llrc_tile"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# core_margin      core inside the die on every side
# channel          between tiles of a row and between the rows
# channel_limit    the specification's limit on the channels
# hub_height_a     hub rows of revision A
# revision_share   outline height that revision B keeps
# column_grid      tile columns on M5 tracks, so the tiles' pins meet the top's
set core_margin      6.000
set channel         10.000
set channel_limit   12.000
set hub_height_a    75.000
set revision_share   0.920
set row_height       0.270
set site_width       0.054
set column_grid      0.048

set column_pitch   [expr {floor(($tile_width + $channel) / $column_grid + 1e-9) * $column_grid}]
set column_channel [expr {$column_pitch - $tile_width}]
set die_width      [expr {2 * $core_margin + 4 * $tile_width + 3 * $channel}]
set south_row_y    $core_margin
set north_row_y    [expr {$south_row_y + $tile_height + $channel}]
set tiles_top      [expr {$north_row_y + $tile_height}]
set height_a       [expr {$tiles_top + $hub_height_a + $core_margin}]
set strip_b        [expr {round((1.0 - $revision_share) * $height_a * 1000) / 1000.0}]
set height_b       [expr {$height_a - $strip_b}]
set hub_height_b   [expr {$height_b - $tiles_top - $core_margin}]

# Revision B sits in the chip with its north edge on revision A's, so its
# origin is strip_b above revision A's
if {$variant eq "reva"} {
    set die_height  $height_a
    set chip_origin 0.0
} else {
    set die_height  $height_b
    set chip_origin $strip_b
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# North and south pins on M5, west pins on M4, at whole track multiples.
# West pins lie beside the hub of revision B, so that both revisions keep them.
set edge_layer       M5
set edge_track       0.048
set edge_offset      0.012
set side_layer       M4
set side_track       0.048
set side_offset      0.012
set pin_length       0.240
set port_buffer      BUFx2_ASAP7_75t_R
set north_tracks    12
set south_tracks   100
set west_tracks     10

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# A 50 um grid of 16 um pads, centred on the outline, VDD where the column
# and row indices add up to an even number
set bump_pitch      50.0
set bump_pad        16.0

# ----------------------------------------------------------------------------
# Taps and routing
# ----------------------------------------------------------------------------
set tap_distance     30
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer  M4

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------
# Run R4 lost 34 ps of setup slack (-33.5 to -67.9 ps) and 21.6 ps of fast-
# corner hold slack (+0.2 to -21.4 ps) from the global route to the
# detailed route, so repair aims that far above zero.
set setup_margin     25
set hold_margin      20
