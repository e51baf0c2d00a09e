# ============================================================================
# place_global.tcl : hub global placement and electrical repair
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
# The hub's height is set by its wires, not its cells, so the cells are
# spread over the strip to leave room for the tracks between them.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
global_placement -density 0.35 -timing_driven -routability_driven

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chain k < 16 enters tile k/2 at its scan_in[k%2], as the RTL wires it,
# leaves at the tile's scan_out and runs through one segment of the hub's
# core-clock flops to scan_out[k]. The tile comes first so that every tile
# input stays as the RTL has it. Chain 16 holds the fabric-clock flops.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row   [expr {round($row_height * $dbu)}]

# Clock port of a flop, through clock gates and buffers
proc scan_clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        set input [$source findITerm CLK]
        if {$input eq "NULL"} {
            set input [scan_input_term $source]
        }
        set net [$input getNet]
    }
    return ""
}

# Rows north to south, each row in alternate directions
proc scan_serpentine {insts row} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set line [expr {$y / $row}]
        lappend keyed [list [expr {-$line}] [expr {$line % 2 ? -$x : $x}] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# A synchronizer's first stage never ends a chain, so it is moved ahead
proc scan_safe_end {run} {
    set last [lindex $run end]
    if {![string match *stage1* [$last getName]]} {
        return $run
    }
    for {set index [expr {[llength $run] - 2}]} {$index >= 0} {incr index -1} {
        if {![string match *stage1* [[lindex $run $index] getName]]} {
            set other [lindex $run $index]
            return [lreplace [lreplace $run $index $index $last] end end $other]
        }
    }
    utl::error FLW 41 "a scan segment holds only synchronizer first stages"
}

# Net that a scan input port drives into the core
proc scan_input_net {port_name buffer_master row} {
    set block [ord::get_db_block]
    set port  [$block findBTerm $port_name]
    set net   [$port getNet]
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[[$term getInst] getMaster] getType] ne "BLOCK"} {
            return [[scan_output_term [$term getInst]] getNet]
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] scan_in_buffer_[string map {[ _ ] {}} $port_name]]
    set output [odb::dbNet_create $block scan_in_net_[string map {[ _ ] {}} $port_name]]
    [scan_input_term $buffer] connect $net
    [scan_output_term $buffer] connect $output
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    $buffer setLocation [$box xMin] [expr {[$box yMin] + 2 * $row}]
    $buffer setPlacementStatus PLACED
    return $output
}

# Flops from the chain's input net to the scan output port
proc scan_link {first_net run port_name} {
    set block    [ord::get_db_block]
    set previous $first_net
    foreach inst $run {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "scan_net_[$inst getId]"]
            $output connect $net
        }
        set previous [$output getNet]
    }
    set out_net    [[$block findBTerm $port_name] getNet]
    set out_buffer [[$out_net getFirstOutput] getInst]
    set input      [scan_input_term $out_buffer]
    set tied       [$input getNet]
    $input disconnect
    $input connect $previous
    scan_remove_tie $tied
}

set core_flops   {}
set fabric_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    switch -- [scan_clock_port $inst] {
        clk     { lappend core_flops $inst }
        hclk    { lappend fabric_flops $inst }
        default { utl::error FLW 42 "scan flop [$inst getName] is on no clock port" }
    }
}

# The core-clock flops are cut west to east into sixteen groups of equal
# size, and each group serves a chain of a tile in the column below it
set by_x {}
foreach inst $core_flops {
    lappend by_x [list [lindex [$inst getLocation] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set group_chains {0 1 8 9 2 3 10 11 4 5 12 13 6 7 14 15}
set group_size   [expr {int(ceil([llength $by_x] / 16.0))}]
for {set group 0} {$group < 16} {incr group} {
    set chain [lindex $group_chains $group]
    set insts {}
    foreach item [lrange $by_x [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]] {
        lappend insts [lindex $item 1]
    }
    set run [scan_safe_end [scan_serpentine $insts $row]]

    set tile     [$block findInst u_tile_[expr {$chain / 2}]]
    set tile_out [$tile findITerm "scan_out\[[expr {$chain % 2}]\]"]
    set tile_net [odb::dbNet_create $block scan_tile_net_$chain]
    $tile_out connect $tile_net
    scan_link $tile_net $run "scan_out\[$chain\]"
    utl::report "Scan chain $chain: tile [$tile getName] then [llength $run] hub flops"
}

set run [scan_safe_end [scan_serpentine $fabric_flops $row]]
scan_link [scan_input_net "scan_in\[16\]" $port_buffer $row] $run "scan_out\[16\]"
utl::report "Scan chain 16: [llength $run] fabric-clock flops"

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
global_connect

stage_save 4_gpl
stage_report 4_gpl
report_design_area
