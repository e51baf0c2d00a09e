# ============================================================================
# eco.tcl : top threshold-flavour repair on the routed database
# ============================================================================
#
# The cell libraries draw each cell of the L, R and SL flavours with the
# same outline and pins, and differ only in the threshold implant. A cell
# swapped for another flavour of itself therefore keeps every wire of the
# detailed route, and this stage repairs slew, setup and hold on extracted
# parasitics with such swaps alone: no cell is added, moved or resized, and
# no net is routed again. A route of the changed nets among the fixed ones
# did not converge on R10 A (run X12).

source [file dirname [info script]]/setup.tcl

kit_read_liberty {slow fast}
read_db $build_dir/8_route.odb
kit_set_rc
kit_dont_use
set block [ord::get_db_block]
set db    [ord::get_db]

set eco_setup_margin 10.0
set eco_hold_margin   5.0
set eco_hold_room    25.0
set eco_rounds       20
set eco_paths       400

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/8_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/8_eco.spef
}
set ::clock_tree_built 1
stage_read_sdc
stage_report 8_eco.before

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Flavours
# ----------------------------------------------------------------------------
# SL is the fastest flavour and R the slowest
set eco_faster {R L L SL}
set eco_slower {SL L L R}

proc eco_flavour {master step} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base tag] || ![dict exists $step $tag]} {
        return ""
    }
    set candidate ${base}_ASAP7_75t_[dict get $step $tag]
    foreach pattern $::kit_dont_use {
        if {[string match $pattern $candidate]} {
            return ""
        }
    }
    if {[$::db findMaster $candidate] eq "NULL"} {
        return ""
    }
    return $candidate
}

# Clock buffers and clock gates keep their flavour in the timing rounds
proc eco_on_clock {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc eco_swap {moves} {
    dict for {name master} $moves {
        [$::block findInst $name] swapMaster [$::db findMaster $master]
    }
}

proc eco_state {label} {
    utl::report [format "ECO: %-22s setup %7.1f ps (TNS %9.1f)  hold %6.1f ps (TNS %7.1f)" $label \
        [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
        [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
}

# The cells of each path, read before any swap: a swap invalidates the
# path objects
proc eco_path_cells {paths} {
    set cells {}
    foreach end $paths {
        set path_cells {}
        foreach pin [[$end path] pins] {
            set term [sta::sta_to_db_pin $pin]
            if {$term eq "NULL" || $term eq ""} {
                continue
            }
            set inst [$term getInst]
            if {[[$inst getMaster] getType] ne "CORE" || [eco_on_clock $inst]} {
                continue
            }
            lappend path_cells [list $inst $pin [$term isOutputSignal]]
        }
        lappend cells $path_cells
    }
    return $cells
}

eco_state before

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# Drivers of the nets whose worst load slew at the slow corner exceeds a
# bound go one flavour faster. Clock leaf nets are held to 70 ps, which is
# about 58 ps at the typical corner where the 60 ps clock-pin limit
# applies (the slow corner's clock slew was 1.21 times the typical one's
# at tile_filler[94]_reg on R11 A), and data nets to 300 ps against the
# cells' 320 ps. A leaf net may also drive the tree builder's dummy loads
# (clkload*): R15 B's clknet_leaf_88_clk_regs, with one, was passed over at
# 78 ps, and sign-off read 63.4 ps at the typical corner at
# tile_rst_n[6]_reg/CLK (run S11).
set eco_clock_slew 70.0
set eco_data_slew 300.0

proc eco_slow_nets {} {
    set moves {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set clock [expr {[$net getSigType] eq "CLOCK"}]
        set driver ""
        set worst  0.0
        set leaf   1
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
                continue
            }
            if {[[$term getMTerm] getName] ni {CLK clk} && ![string match clkload* [[$term getInst] getName]]} {
                set leaf 0
            }
            set pin [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
            }
        }
        if {$driver eq "" || [[$driver getMaster] getType] ne "CORE"} {
            continue
        }
        # A clock net above the leaves is held to the data bound: R18 A's
        # trunk net into clktile_half_0 read 0.390 ns (run R18)
        if {$clock && ($leaf ? $worst <= $::eco_clock_slew : $worst <= $::eco_data_slew)} {
            continue
        }
        if {!$clock && ($worst <= $::eco_data_slew || [eco_on_clock $driver])} {
            continue
        }
        set candidate [eco_flavour [[$driver getMaster] getName] $::eco_faster]
        if {$candidate ne ""} {
            dict set moves [$driver getName] $candidate
        }
    }
    return $moves
}

for {set round 1} {$round <= 2} {incr round} {
    set moves [eco_slow_nets]
    if {![dict size $moves]} {
        break
    }
    eco_swap $moves
    eco_state "slew round $round ([dict size $moves])"
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# Each round takes every cell on the worst path of each endpoint under the
# margin one flavour faster
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count $eco_paths \
                   -endpoint_path_count 1 -slack_max $eco_setup_margin]
    if {![llength $paths]} {
        break
    }
    set moves {}
    foreach path_cells [eco_path_cells $paths] {
        foreach cell $path_cells {
            set inst [lindex $cell 0]
            set name [$inst getName]
            set candidate [eco_flavour [[$inst getMaster] getName] $eco_faster]
            if {$candidate ne "" && ![dict exists $moves $name]} {
                dict set moves $name $candidate
            }
        }
    }
    if {![dict size $moves]} {
        break
    }
    eco_swap $moves
    eco_state "setup round $round ([dict size $moves])"
}

# ----------------------------------------------------------------------------
# Setup into the tiles
# ----------------------------------------------------------------------------
# The tile's model gives each input one setup constraint an edge, a single
# value, and the first cell behind most inputs is a hold buffer whose delay
# grows with its input's slew. R14 A's rising path into u_tile_3/re_valid
# read -0.4 ps flat at the slow corner, at 129.7 ps of slew, where this
# stage read it at +60.5 ps (run S10); the tile's own constraint there is
# 64.9 ps over the model's, 14.2 ps of it at any slew (run X24). The tile
# lists the model's constraint less its own for each input and edge at a
# range of slews (edge_arcs.tcl). A path into a tile counts its setup slack
# with that difference at its pin's edge and slew, at both corners, and each
# round takes every cell on the paths still under the margin one flavour
# faster, which also steepens the edge at the pin.
proc eco_read_inslew {file} {
    set slews {}
    set table {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        if {[lindex $line 0] eq "slews"} {
            set slews [lrange $line 2 end]
            continue
        }
        if {[llength $slews] < 2 || [llength $line] != [llength $slews] + 2
            || [lindex $line 1] ni {rise fall}} {
            utl::error FLW 86 "unreadable line in $file: $line"
        }
        dict set table [lindex $line 0] [lindex $line 1] [lrange $line 2 end]
    }
    close $handle
    if {![dict size $table]} {
        utl::error FLW 87 "$file lists no tile input"
    }
    return [list $slews $table]
}

# The loss at one slew: linear between the listed slews and along the last
# step beyond them, and never a gain
proc eco_slew_loss {slews losses slew} {
    set last [expr {[llength $slews] - 1}]
    for {set i 1} {$i <= $last} {incr i} {
        if {$slew <= [lindex $slews $i] || $i == $last} {
            set s0 [lindex $slews [expr {$i - 1}]]
            set s1 [lindex $slews $i]
            set d0 [lindex $losses [expr {$i - 1}]]
            set d1 [lindex $losses $i]
            return [expr {min(0.0, $d0 + ($d1 - $d0) * ($slew - $s0) / double($s1 - $s0))}]
        }
    }
}

set eco_inslew {}
set eco_worst_loss 0.0
foreach corner {slow fast} {
    dict set eco_inslew $corner [eco_read_inslew $::env(TILE_VIEWS)/llrc_tile_$corner.inslew]
    dict for {pin edges} [lindex [dict get $eco_inslew $corner] 1] {
        dict for {edge losses} $edges {
            foreach loss $losses {
                set eco_worst_loss [expr {max($eco_worst_loss, -$loss)}]
            }
        }
    }
}
set eco_input_pins {}
foreach tile [get_cells u_tile_*] {
    foreach pin [dict keys [lindex [dict get $eco_inslew slow] 1]] {
        lappend eco_input_pins [get_pins [get_full_name $tile]/$pin]
    }
}

# Paths into the tiles whose setup slack with the loss is under the margin,
# as {slacks cells}: the worst counted slack of each tile pin over both
# corners and edges, and the cells of the path that gave it, read at once,
# since the next search frees the path objects (a path end kept past it
# stopped the stage with signal 11 in run X24). Paths are looked for down
# to half as much again as the worst listed loss, for pins driven beyond the
# listed slews.
proc eco_edge_setup {} {
    set slacks {}
    set cells {}
    foreach corner {slow fast} {
        lassign [dict get $::eco_inslew $corner] slews table
        foreach edge {rise fall} {
            foreach end [find_timing_paths -path_delay max -corner $corner -${edge}_to $::eco_input_pins \
                             -group_path_count 5000 -endpoint_path_count 1 \
                             -slack_max [expr {$::eco_setup_margin + 1.5 * $::eco_worst_loss}]] {
                set pin  [[$end vertex] pin]
                set name [get_full_name $pin]
                if {![regexp {^u_tile_\d+/(.*)$} $name -> port] || ![dict exists $table $port $edge]} {
                    continue
                }
                set loss  [eco_slew_loss $slews [dict get $table $port $edge] [get_property $pin slew_max_$edge]]
                set slack [expr {[get_property $end slack] + $loss}]
                if {$slack < $::eco_setup_margin && (![dict exists $slacks $name] || $slack < [dict get $slacks $name])} {
                    dict set slacks $name $slack
                    dict set cells $name [lindex [eco_path_cells [list $end]] 0]
                }
            }
        }
    }
    return [list $slacks $cells]
}

proc eco_edge_setup_state {slacks} {
    if {![dict size $slacks]} {
        utl::report [format "ECO: tile edge setup, no input under %.1f ps" $::eco_setup_margin]
        return
    }
    set worst 1e9
    dict for {name slack} $slacks {
        set worst [expr {min($worst, $slack)}]
    }
    utl::report [format "ECO: tile edge setup, %d inputs under %.1f ps, worst %.1f ps" \
                     [dict size $slacks] $::eco_setup_margin $worst]
}

proc eco_edge_setup_repair {label} {
    lassign [eco_edge_setup] slacks cells
    eco_edge_setup_state $slacks
    for {set round 1} {$round <= $::eco_rounds && [dict size $slacks]} {incr round} {
        set moves {}
        foreach path_cells [dict values $cells] {
            foreach cell $path_cells {
                set inst [lindex $cell 0]
                set name [$inst getName]
                set candidate [eco_flavour [[$inst getMaster] getName] $::eco_faster]
                if {$candidate ne "" && ![dict exists $moves $name]} {
                    dict set moves $name $candidate
                }
            }
        }
        if {![dict size $moves]} {
            break
        }
        eco_swap $moves
        eco_state "$label round $round ([dict size $moves])"
        lassign [eco_edge_setup] slacks cells
        eco_edge_setup_state $slacks
    }
}

eco_edge_setup_repair "edge setup"

# ----------------------------------------------------------------------------
# Capture clock
# ----------------------------------------------------------------------------
# An endpoint still under the margin whose path has no faster flavour left
# gets its register's clock later: its leaf buffer, or the buffer ahead of
# that, one flavour slower. A trial is kept only if the worst setup slack
# rises and hold stays within the margin, and is undone otherwise.
proc eco_clock_driver {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] in {CLK clk A}} {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                continue
            }
            foreach source [$net getITerms] {
                if {[$source isOutputSignal]} {
                    return [$source getInst]
                }
            }
        }
    }
    return ""
}

set tried {}
for {set trial 1} {$trial <= 12} {incr trial} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 20 \
                   -endpoint_path_count 1 -slack_max 0.0]
    set endpoints {}
    foreach end $paths {
        set term [sta::sta_to_db_pin [[$end vertex] pin]]
        if {$term ne "NULL" && $term ne ""} {
            lappend endpoints [$term getInst]
        }
    }
    set candidate_move {}
    foreach register $endpoints {
        set buffer [eco_clock_driver $register]
        for {set level 0} {$level < 2 && $buffer ne ""} {incr level} {
            set name [$buffer getName]
            set master [eco_flavour [[$buffer getMaster] getName] $eco_slower]
            if {$master ne "" && ![dict exists $tried $name]} {
                set candidate_move [list $name $master]
                break
            }
            set buffer [eco_clock_driver $buffer]
        }
        if {[llength $candidate_move]} {
            break
        }
    }
    if {![llength $candidate_move]} {
        break
    }
    lassign $candidate_move name master
    dict set tried $name 1
    set old_master [[[$block findInst $name] getMaster] getName]
    set setup_before [sta::worst_slack -max -corner slow]
    set hold_before  [sta::worst_slack -min -corner fast]
    eco_swap [dict create $name $master]
    set setup_after [sta::worst_slack -max -corner slow]
    set hold_after  [sta::worst_slack -min -corner fast]
    if {$setup_after > $setup_before && $hold_after >= min($hold_before, $eco_hold_margin)} {
        eco_state "capture clock $name"
    } else {
        eco_swap [dict create $name $old_master]
        utl::report [format "ECO: capture clock %s undone (setup %.1f, hold %.1f ps)" $name $setup_after $hold_after]
    }
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# Each round takes one cell of each path under the margin one flavour
# slower: the cell with the most setup slack, and only with more than the
# room given
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -corner fast -group_path_count $eco_paths \
                   -endpoint_path_count 1 -slack_max $eco_hold_margin]
    if {![llength $paths]} {
        break
    }
    set moves {}
    foreach path_cells [eco_path_cells $paths] {
        set best      ""
        set best_room $eco_hold_room
        foreach cell $path_cells {
            lassign $cell inst pin output
            if {!$output} {
                continue
            }
            set candidate [eco_flavour [[$inst getMaster] getName] $eco_slower]
            set room [get_property $pin slack_max]
            if {$candidate ne "" && $room > $best_room} {
                set best_room $room
                set best [list [$inst getName] $candidate]
            }
        }
        if {$best ne ""} {
            dict set moves {*}$best
        }
    }
    if {![dict size $moves]} {
        break
    }
    eco_swap $moves
    eco_state "hold round $round ([dict size $moves])"
}

# ----------------------------------------------------------------------------
# Hold by the capture clock
# ----------------------------------------------------------------------------
# A path whose cells have no slower flavour left, or no setup room, stays
# under the margin after the rounds: R16 B's scan path from
# u_corner.g_row[3].row_llr[44]_reg through one hold buffer, both in R, to
# tile_filler[110]_reg/SI read -2.1 ps at the fast corner, with the capture
# clock 91 ps later than the launch clock. Its capture clock is then taken
# earlier: the register's clock buffers, one at a time, one flavour faster,
# up to eight levels up, which reaches the delay buffers that balance.tcl
# put ahead of a clock gate. Where none of those is left, the register
# itself goes one flavour slower, which lowers its hold constraint at a
# steep clock edge (SDFHx1 at the slow corner: -13.6 ps in R against
# -10.8 ps in L at the first index) and delays only its own launches. A
# trial is kept only if that endpoint gains, and the worst setup and hold
# stay within their margins or no worse. The same trials serve the hold
# from the tiles below, with their own count of the slack.

proc eco_ends_worst {ends} {
    set value 1e9
    dict for {name slack} $ends {
        set value [expr {min($value, $slack)}]
    }
    return $value
}

proc eco_ends_state {label ends} {
    if {![dict size $ends]} {
        utl::report [format "ECO: %s, no endpoint under %.1f ps" $label $::eco_hold_margin]
        return
    }
    utl::report [format "ECO: %s, %d endpoints under %.1f ps, worst %.1f ps" \
                     $label [dict size $ends] $::eco_hold_margin [eco_ends_worst $ends]]
}

# Registers of the hub whose hold slack is under the margin at either
# corner, as {register slack} with the worst of both
proc eco_hub_hold {} {
    set worst {}
    foreach corner {slow fast} {
        foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 200 \
                         -endpoint_path_count 1 -slack_max $::eco_hold_margin] {
            set term [sta::sta_to_db_pin [[$end vertex] pin]]
            if {$term eq "NULL" || $term eq ""} {
                continue
            }
            set inst [$term getInst]
            if {[[$inst getMaster] getType] ne "CORE"} {
                continue
            }
            set name  [$inst getName]
            set slack [get_property $end slack]
            if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
                dict set worst $name $slack
            }
        }
    }
    return $worst
}

# The trials for the endpoints that MEASURE returns, up to 48
proc eco_clock_hold {measure label} {
    global block eco_faster eco_slower eco_setup_margin eco_hold_margin
    set ends [$measure]
    eco_ends_state $label $ends
    set tried {}
    for {set trial 1} {$trial <= 48 && [dict size $ends]} {incr trial} {
        set candidate_move {}
        set order {}
        dict for {register slack} $ends {
            lappend order [list $slack $register]
        }
        foreach entry [lsort -real -index 0 $order] {
            set register [lindex $entry 1]
            set buffer [eco_clock_driver [$block findInst $register]]
            for {set level 0} {$level < 8 && $buffer ne ""} {incr level} {
                set name [$buffer getName]
                set master [eco_flavour [[$buffer getMaster] getName] $eco_faster]
                if {$master ne "" && ![dict exists $tried $name]} {
                    set candidate_move [list $name $master $register]
                    break
                }
                set buffer [eco_clock_driver $buffer]
            }
            if {![llength $candidate_move] && ![dict exists $tried $register]} {
                set master [eco_flavour [[[$block findInst $register] getMaster] getName] $eco_slower]
                if {$master ne ""} {
                    set candidate_move [list $register $master $register]
                }
            }
            if {[llength $candidate_move]} {
                break
            }
        }
        if {![llength $candidate_move]} {
            break
        }
        lassign $candidate_move name master register
        dict set tried $name 1
        set old_master   [[[$block findInst $name] getMaster] getName]
        set setup_before [sta::worst_slack -max -corner slow]
        set hold_before  [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner slow])}]
        set end_before  [dict get $ends $register]
        eco_swap [dict create $name $master]
        set setup_after [sta::worst_slack -max -corner slow]
        set hold_after  [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner slow])}]
        set ends_after  [$measure]
        set gained [expr {![dict exists $ends_after $register] || [dict get $ends_after $register] > $end_before}]
        if {$gained && $setup_after >= min($setup_before, $eco_setup_margin)
            && $hold_after >= min($hold_before, $eco_hold_margin)
            && [eco_ends_worst $ends_after] >= min([eco_ends_worst $ends], $eco_hold_margin)} {
            set ends $ends_after
            eco_state "$label $name"
            eco_ends_state $label $ends
        } else {
            eco_swap [dict create $name $old_master]
            utl::report [format "ECO: %s %s undone (setup %.1f, hold %.1f, endpoints %.1f ps)" $label $name \
                             $setup_after $hold_after [eco_ends_worst $ends_after]]
        }
    }
}

eco_clock_hold eco_hub_hold "hub hold"

# ----------------------------------------------------------------------------
# Hold into the tiles
# ----------------------------------------------------------------------------
# The model's hold constraint at a tile input is about 94 ps at the fast
# corner. On R18 A's route, paths from the hub's st_llr registers into
# u_tile_4 and u_tile_5 read down to -16.6 ps extracted, against +19.2 ps
# on the global route, with every cell of the path already in R. The
# tile's clock is then taken earlier: the buffers ahead of its clk pin,
# one at a time, one flavour faster, up to eight levels up. A trial is kept
# only if that tile's inputs gain and the worst setup, the hub's hold and
# the hold from the tiles stay within their margins or no worse.
proc eco_tile_hold {} {
    set worst {}
    foreach corner {slow fast} {
        foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 400 \
                         -endpoint_path_count 1 -slack_max $::eco_hold_margin] {
            set term [sta::sta_to_db_pin [[$end vertex] pin]]
            if {$term eq "NULL" || $term eq ""} {
                continue
            }
            set inst [$term getInst]
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set name  [$inst getName]
            set slack [get_property $end slack]
            if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
                dict set worst $name $slack
            }
        }
    }
    return $worst
}

proc eco_tile_clock_hold {label} {
    global block eco_faster eco_setup_margin eco_hold_margin
    set ends [eco_tile_hold]
    eco_ends_state $label $ends
    set tried {}
    for {set trial 1} {$trial <= 32 && [dict size $ends]} {incr trial} {
        set candidate_move {}
        set order {}
        dict for {tile slack} $ends {
            lappend order [list $slack $tile]
        }
        foreach entry [lsort -real -index 0 $order] {
            set tile [lindex $entry 1]
            set buffer [eco_clock_driver [$block findInst $tile]]
            for {set level 0} {$level < 8 && $buffer ne ""} {incr level} {
                set name [$buffer getName]
                set master [eco_flavour [[$buffer getMaster] getName] $eco_faster]
                if {$master ne "" && ![dict exists $tried $name]} {
                    set candidate_move [list $name $master $tile]
                    break
                }
                set buffer [eco_clock_driver $buffer]
            }
            if {[llength $candidate_move]} {
                break
            }
        }
        if {![llength $candidate_move]} {
            break
        }
        lassign $candidate_move name master tile
        dict set tried $name 1
        set old_master   [[[$block findInst $name] getMaster] getName]
        set setup_before [sta::worst_slack -max -corner slow]
        set hub_before   [eco_ends_worst [eco_hub_hold]]
        set edge_before  [eco_ends_worst [eco_edge_hold]]
        set end_before   [dict get $ends $tile]
        eco_swap [dict create $name $master]
        set setup_after [sta::worst_slack -max -corner slow]
        set hub_after   [eco_ends_worst [eco_hub_hold]]
        set edge_after  [eco_ends_worst [eco_edge_hold]]
        set ends_after  [eco_tile_hold]
        set gained [expr {![dict exists $ends_after $tile] || [dict get $ends_after $tile] > $end_before}]
        if {$gained && $setup_after >= min($setup_before, $eco_setup_margin)
            && $hub_after >= min($hub_before, $eco_hold_margin)
            && $edge_after >= min($edge_before, $eco_hold_margin)} {
            set ends $ends_after
            eco_state "$label $name"
            eco_ends_state $label $ends
        } else {
            eco_swap [dict create $name $old_master]
            utl::report [format "ECO: %s %s undone (setup %.1f, hub hold %.1f, edge hold %.1f ps)" $label $name \
                             $setup_after $hub_after $edge_after]
        }
    }
}

# ----------------------------------------------------------------------------
# Hold across the tile edge
# ----------------------------------------------------------------------------
# The tile's model gives each output one clock-to-output arc, the late one,
# and the early analysis here derates that arc, so hold from a tile reads
# better than flat timing does: by 37.5 ps at u_tile_2/rq_data[44] on R12 A
# (run S8). The tile's own early and late delays (edge_arcs.tcl) give the
# difference for each output, and a path from a tile output counts its hold
# slack less that difference, at both corners. Such a path often has no hub
# cell but the register, so its capture clock is taken earlier by the
# trials above, counted with that slack. Eight levels reach the delay
# buffers ahead of u_xbar.g_source[2]'s gate (four, in L); on R15 A's route
# the clock swaps alone, without the register's own swap, left five
# endpoints from u_tile_2 at up to -6.4 ps flat (run R15).
set eco_early_derate 0.95

proc eco_read_arcs {file} {
    set gaps {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 5} {
            utl::error FLW 78 "unreadable line in $file: $line"
        }
        lassign $line pin early_rise early_fall late_rise late_fall
        set gap_rise [expr {$::eco_early_derate * $late_rise - $early_rise}]
        set gap_fall [expr {$::eco_early_derate * $late_fall - $early_fall}]
        dict set gaps $pin [expr {max($gap_rise, $gap_fall)}]
    }
    close $handle
    if {![dict size $gaps]} {
        utl::error FLW 79 "$file lists no tile output"
    }
    return $gaps
}

set eco_gaps {}
set eco_edge_pins {}
set eco_worst_gap 0.0
foreach corner {slow fast} {
    dict set eco_gaps $corner [eco_read_arcs $::env(TILE_VIEWS)/llrc_tile_$corner.arcs]
    dict for {pin gap} [dict get $eco_gaps $corner] {
        set eco_worst_gap [expr {max($eco_worst_gap, $gap)}]
    }
}
foreach tile [get_cells u_tile_*] {
    foreach pin [dict keys [dict get $eco_gaps slow]] {
        lappend eco_edge_pins [get_pins [get_full_name $tile]/$pin]
    }
}

# Endpoints whose hold from a tile output, less the model's difference,
# is under the margin, as {register corrected_slack} with the worst of
# both corners
proc eco_edge_hold {} {
    set worst {}
    foreach corner {slow fast} {
        set gaps [dict get $::eco_gaps $corner]
        foreach end [find_timing_paths -path_delay min -corner $corner -through $::eco_edge_pins \
                         -group_path_count 2000 -endpoint_path_count 1 \
                         -slack_max [expr {$::eco_hold_margin + $::eco_worst_gap}]] {
            set gap ""
            foreach pin [[$end path] pins] {
                if {[regexp {^u_tile_\d+/(.*)$} [get_full_name $pin] -> port] && [dict exists $gaps $port]} {
                    set gap [dict get $gaps $port]
                    break
                }
            }
            if {$gap eq ""} {
                continue
            }
            set slack [expr {[get_property $end slack] - $gap}]
            set term [sta::sta_to_db_pin [[$end vertex] pin]]
            if {$slack >= $::eco_hold_margin || $term eq "NULL" || $term eq ""} {
                continue
            }
            set name [[$term getInst] getName]
            if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
                dict set worst $name $slack
            }
        }
    }
    return $worst
}

eco_clock_hold eco_edge_hold "edge hold"
eco_tile_clock_hold "tile input hold"

# ----------------------------------------------------------------------------
# Setup from the tiles
# ----------------------------------------------------------------------------
# R18 B's worst setup, -43.5 ps after the rounds above, ran from
# u_tile_4's request view into the arbiters and rq_pop; that tile's clock
# came 38 ps later on the extracted route than on the global route, and
# the capture clock trials had nothing left to try (run R18). Where paths
# from a tile stay under the setup margin, the tile's clock is taken
# earlier: the buffers ahead of its clk pin, one at a time, one flavour
# faster, up to eight levels up. A trial is kept only if that tile's
# launches gain and the worst setup, the setup into the tiles with its
# slew loss, the hub's hold, the hold from the tiles and the hold into
# them stay within their margins or no worse.
proc eco_tile_launch {} {
    set worst {}
    foreach end [find_timing_paths -path_delay max -corner slow -through $::eco_edge_pins \
                     -group_path_count 400 -endpoint_path_count 1 -slack_max $::eco_setup_margin] {
        set tile ""
        foreach pin [[$end path] pins] {
            if {[regexp {^(u_tile_\d+)/} [get_full_name $pin] -> tile]} {
                break
            }
        }
        if {$tile eq ""} {
            continue
        }
        set slack [get_property $end slack]
        if {![dict exists $worst $tile] || $slack < [dict get $worst $tile]} {
            dict set worst $tile $slack
        }
    }
    return $worst
}

proc eco_edge_setup_worst {} {
    set worst 1e9
    dict for {name slack} [lindex [eco_edge_setup] 0] {
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

proc eco_tile_clock_setup {label} {
    global block eco_faster eco_setup_margin eco_hold_margin
    set ends [eco_tile_launch]
    if {![dict size $ends]} {
        utl::report [format "ECO: %s, no tile launches under %.1f ps" $label $eco_setup_margin]
        return
    }
    utl::report [format "ECO: %s, %d tiles launch under %.1f ps, worst %.1f ps" \
                     $label [dict size $ends] $eco_setup_margin [eco_ends_worst $ends]]
    set tried {}
    for {set trial 1} {$trial <= 32 && [dict size $ends]} {incr trial} {
        set candidate_move {}
        set order {}
        dict for {tile slack} $ends {
            lappend order [list $slack $tile]
        }
        foreach entry [lsort -real -index 0 $order] {
            set tile [lindex $entry 1]
            set buffer [eco_clock_driver [$block findInst $tile]]
            for {set level 0} {$level < 8 && $buffer ne ""} {incr level} {
                set name [$buffer getName]
                set master [eco_flavour [[$buffer getMaster] getName] $eco_faster]
                if {$master ne "" && ![dict exists $tried $name]} {
                    set candidate_move [list $name $master $tile]
                    break
                }
                set buffer [eco_clock_driver $buffer]
            }
            if {[llength $candidate_move]} {
                break
            }
        }
        if {![llength $candidate_move]} {
            break
        }
        lassign $candidate_move name master tile
        dict set tried $name 1
        set old_master   [[[$block findInst $name] getMaster] getName]
        set setup_before [sta::worst_slack -max -corner slow]
        set into_before  [eco_edge_setup_worst]
        set hub_before   [eco_ends_worst [eco_hub_hold]]
        set edge_before  [eco_ends_worst [eco_edge_hold]]
        set tile_before  [eco_ends_worst [eco_tile_hold]]
        set end_before   [dict get $ends $tile]
        eco_swap [dict create $name $master]
        set setup_after [sta::worst_slack -max -corner slow]
        set into_after  [eco_edge_setup_worst]
        set hub_after   [eco_ends_worst [eco_hub_hold]]
        set edge_after  [eco_ends_worst [eco_edge_hold]]
        set tile_after  [eco_ends_worst [eco_tile_hold]]
        set ends_after  [eco_tile_launch]
        set gained [expr {![dict exists $ends_after $tile] || [dict get $ends_after $tile] > $end_before}]
        if {$gained && $setup_after >= min($setup_before, $eco_setup_margin)
            && $into_after >= min($into_before, $eco_setup_margin)
            && $hub_after >= min($hub_before, $eco_hold_margin)
            && $edge_after >= min($edge_before, $eco_hold_margin)
            && $tile_after >= min($tile_before, $eco_hold_margin)} {
            set ends $ends_after
            eco_state "$label $name"
            if {[dict size $ends]} {
                utl::report [format "ECO: %s, %d tiles launch under %.1f ps, worst %.1f ps" \
                                 $label [dict size $ends] $eco_setup_margin [eco_ends_worst $ends]]
            } else {
                utl::report [format "ECO: %s, no tile launches under %.1f ps" $label $eco_setup_margin]
            }
        } else {
            eco_swap [dict create $name $old_master]
            utl::report [format "ECO: %s %s undone (setup %.1f, into tiles %.1f, hub hold %.1f,\
                                 edge hold %.1f, tile hold %.1f ps)" $label $name $setup_after $into_after \
                             $hub_after $edge_after $tile_after]
        }
    }
}

eco_tile_clock_setup "tile launch setup"

# The hold rounds above judge a cell's room on the model's setup slack, so
# setup into the tiles is counted again after them, and repaired again
eco_edge_setup_repair "edge setup after hold"

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
set swapped 0
set slvt    0
set cells   0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        utl::error FLW 70 "ECO: $name is a new cell"
    }
    set old [dict get $before $name]
    if {$old ne $master} {
        regsub {_ASAP7_75t_(L|R|SL)$} $old {} old_base
        regsub {_ASAP7_75t_(L|R|SL)$} $master {} new_base
        if {$old_base ne $new_base} {
            utl::error FLW 71 "ECO: $name changed from $old to $master"
        }
        incr swapped
    }
    if {[[$inst getMaster] getType] eq "CORE"} {
        incr cells
        if {[string match *_SL $master]} {
            incr slvt
        }
    }
}
if {[llength [$block getInsts]] != [dict size $before]} {
    utl::error FLW 72 "ECO: [expr {[dict size $before] - [llength [$block getInsts]]}] cells removed"
}
utl::report [format "ECO: %d cells swapped, SLVT %d of %d cells (%.2f%%)" $swapped $slvt $cells \
                 [expr {100.0 * $slvt / $cells}]]
stage_report 8_eco

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
# Extraction dropped the detailed route's patch wires from this session's
# database, and a database saved from it failed sign-off's route check on
# M2 to M7 (run S7). The swaps are therefore made again on a fresh copy of
# the routed database, which is written instead.
set copy [odb::dbDatabase_create]
odb::read_db $copy $build_dir/8_route.odb
set copy_block [[$copy getChip] getBlock]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $before [$inst getName]] ne $master} {
        [$copy_block findInst [$inst getName]] swapMaster [$copy findMaster $master]
    }
}
odb::write_db $copy $build_dir/8_eco.odb
