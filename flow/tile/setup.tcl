# ============================================================================
# setup.tcl : tile outline, macro and pin settings
# ============================================================================

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/pins.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/clock.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The height is held so that the hub keeps its tracks in both revisions; the
# width follows from the netlist's area at the utilization target. Cell area
# grows from the scan netlist to the final database by port buffers, the
# clock tree, hold buffers on the macro inputs and timing repair, so the core
# is sized for the grown area.
set die_height         64.000
set core_margin        0.540
set row_height         0.270
set site_width         0.054
set target_utilization 0.53
set cell_growth        0.20

# ----------------------------------------------------------------------------
# Bank macros
# ----------------------------------------------------------------------------
# Two facing pairs, back to back in the middle of the south band. Each pair
# shares one logic column, sized for its half of the bank slice at 60% local
# density beside the keep-outs.
set column_width       16.000
set pair_gap           0.000
set macro_halo_x       2.000
set macro_halo_y       2.000

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer          M5
set pin_track_pitch    0.048
set pin_track_offset   0.012
set pin_width          0.024
set pin_length         0.240
set supply_pin_layer   M6
set port_buffer        BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Taps and routing
# ----------------------------------------------------------------------------
set tap_distance       25
set min_signal_layer   M2
set max_signal_layer   M6
set min_clock_layer    M4

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------
# Run T5 met setup by 3 ps and hold by 4 ps at sign-off, and its extraction
# read slews up to 5% above the flow's limit on 8 pins, so the tile is
# repaired with margin on all three.
set setup_margin       10
set hold_margin        15
set slew_margin        10
set cap_margin         10
