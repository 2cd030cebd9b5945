# Scan procedures

proc port_net {port} {
    set block [ord::get_db_block]
    set term [$block findBTerm $port]
    if {$term eq "NULL"} {
        error "scan: no port $port"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $term connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $term connect $net
    }
    return $net
}

# Replace every flip-flop by its scan twin under the same name, scan enable on the enable port
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || ![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} [$master getName] -> prefix kind]} {
            continue
        }
        set twin_name $prefix[expr {[string index $kind 0] eq "e" ? "se[string range $kind 1 end]" : "s$kind"}]
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            error "scan: [$master getName] of [$inst getName] has no scan twin $twin_name"
        }
        set name [$inst getName]
        set connections {}
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$term getMTerm] getName] [$term getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $enable
        incr swapped
    }
    puts "scan: swapped $swapped flops for their scan twins"
    return $swapped
}

# Order flops along a path that runs north up the west half of their box and back south
# along the east half, in bands of the given height, so that a chain starts and ends in the south
proc order_by_location {insts band} {
    set placed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend placed [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    set xs [lsort -real [lmap item $placed {lindex $item 1}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach item $placed {
        if {[lindex $item 1] < $middle} {
            lappend west $item
        } else {
            lappend east $item
        }
    }
    set order {}
    foreach {half direction} [list $west -increasing $east -decreasing] {
        set bands [dict create]
        foreach item $half {
            dict lappend bands [expr {int(floor([lindex $item 2] / $band))}] $item
        }
        set turn 0
        foreach key [lsort -integer $direction [dict keys $bands]] {
            set row [lsort -real -index 1 [expr {$turn % 2 ? "-decreasing" : "-increasing"}] [dict get $bands $key]]
            lappend order {*}[lmap item $row {lindex $item 0}]
            incr turn
        }
    }
    return $order
}

# Swap a flop that may not end a chain (a synchronizer's first stage, or one named by a pattern) with the
# nearest flop before it that may
proc keep_off_end {order patterns} {
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![matches_any [[lindex $order $index] getName] $patterns]} {
            break
        }
    }
    if {$index < 0} {
        error "scan: every flop of a chain is one that may not end it"
    }
    set end [lindex $order $last]
    lset order $last [lindex $order $index]
    lset order $index $end
    return $order
}

# The same at the chain's start
proc keep_off_start {order patterns} {
    lreverse [keep_off_end [lreverse $order] $patterns]
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Remove a net that nothing reads, with the tie or buffers that drive it
proc remove_unread {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set drivers {}
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {
                return
            }
            lappend drivers $term
        }
        set next "NULL"
        foreach term $drivers {
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match *__conb_* $master]} {
                set other [$inst findITerm [expr {[[$term getMTerm] getName] eq "HI" ? "LO" : "HI"}]]
                if {[$other getNet] ne "NULL"} {
                    return
                }
            } elseif {[string match *__buf_* $master]} {
                set next [[$inst findITerm A] getNet]
            } else {
                return
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# Stitch one chain: scan input, flops in order, and the scan output gated by the scan enable
proc stitch_chain {order in_port out_port enable_port gate_master} {
    set block [ord::get_db_block]
    set previous [port_net $in_port]
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
    }

    # Take the scan output off its tie and drive it from an AND of the last flop and the scan enable
    set out_term [$block findBTerm $out_port]
    set old [$out_term getNet]
    if {$old ne "NULL"} {
        $out_term disconnect
        remove_unread $old
    }
    set out_net [odb::dbNet_create $block [expr {[$block findNet $out_port] eq "NULL" ? $out_port : [$block makeNewNetName]}]]
    $out_term connect $out_net
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $gate_master] "scan_out_gate_[string map {[ _ ] {}} $out_port]"]
    set inputs [lmap mterm [[$gate getMaster] getMTerms] {expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}}]
    set output [lindex [lmap mterm [[$gate getMaster] getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}] 0]
    [$gate findITerm [lindex $inputs 0]] connect $previous
    [$gate findITerm [lindex $inputs 1]] connect [port_net $enable_port]
    [$gate findITerm $output] connect $out_net
    $gate setLocation {*}[[lindex $order end] getLocation]
    $gate setPlacementStatus PLACED
    puts "scan: chain $in_port to $out_port holds [llength $order] flops"
}

# Split the flops of each clock into its chains by location and stitch them
proc stitch_by_clock {plan enable_port gate_master first_stage_pattern band {skewed_patterns {}}} {
    set block [ord::get_db_block]
    set stitched 0
    foreach {clock chains} $plan {
        set flops {}
        foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {[$inst findITerm SCD] ne "NULL"} {
                lappend flops $inst
            }
        }
        set flops [lsort -real -command {apply {{a b} {
            expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
        }}} $flops]
        set count [llength $chains]
        for {set part 0} {$part < $count} {incr part} {
            set first [expr {$part * [llength $flops] / $count}]
            set last [expr {($part + 1) * [llength $flops] / $count - 1}]
            set order [order_by_location [lrange $flops $first $last] $band]
            set order [keep_off_start $order $skewed_patterns]
            set order [keep_off_end $order [concat [list $first_stage_pattern] $skewed_patterns]]
            set chain [lindex $chains $part]
            stitch_chain $order "scan_in\[$chain\]" "scan_out\[$chain\]" $enable_port $gate_master
            incr stitched [llength $order]
        }
    }

    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            incr scan_flops
        }
    }
    if {$stitched != $scan_flops} {
        error "scan: stitched $stitched of $scan_flops scan flops"
    }
    puts "scan: stitched $stitched flops into [expr {[llength $plan] ? [llength [concat {*}[dict values $plan]]] : 0}] chains"
}

# Scan chains on a routed design. A flop, or a scan output's gate, takes its scan data through a
# terminal on its feeding net: its own pin, or the input of the first of the single-load buffers that
# hold repair put before it. Moving that terminal moves the buffers with it.

proc is_plain_buffer {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "CORE" && [$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL" &&
        [llength [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]] == 1}
}

# The terminal by which the scan data reaches a pin, and the net that the terminal sits on
proc scan_feed {term} {
    while 1 {
        set net [$term getNet]
        if {$net eq "NULL"} {
            error "scan: [[$term getInst] getName]/[[$term getMTerm] getName] is not connected"
        }
        set driver [net_driver $net]
        set sinks [lmap sink [$net getITerms] {expr {[$sink isInputSignal] ? $sink : [continue]}}]
        if {$driver eq "NULL" || ![is_plain_buffer $driver] || [llength $sinks] != 1 || [llength [$net getBTerms]]
            || [llength [[[$driver findITerm A] getNet] getBTerms]]} {
            return [list $term $net]
        }
        set term [$driver findITerm A]
    }
}

# The flop, or the port's name, from which the scan data on a net comes through any buffers and
# inverters, and the number of inverters on the way
proc scan_origin {net} {
    set inverters 0
    while 1 {
        if {[llength [$net getBTerms]]} {
            return [list [[lindex [$net getBTerms] 0] getName] $inverters]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "scan: net [$net getName] has no driver"
        }
        if {[$driver findITerm SCD] ne "NULL"} {
            return [list $driver $inverters]
        }
        if {[is_plain_buffer $driver]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[$driver findITerm Y] ne "NULL" && [$driver findITerm A] ne "NULL" &&
                [regexp {__(clk)?inv_} [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
            incr inverters
        } else {
            error "scan: [$driver getName] ([[$driver getMaster] getName]) lies on a scan path"
        }
    }
}

# The scan output's gate of a chain, and its data input
proc scan_out_gate_input {out_port enable_port} {
    set gate [[ord::get_db_block] findInst "scan_out_gate_[string map {[ _ ] {}} $out_port]"]
    if {$gate eq "NULL"} {
        error "scan: no gate at $out_port"
    }
    set enable [[[ord::get_db_block] findBTerm $enable_port] getNet]
    foreach term [$gate getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne $enable} {
            return $term
        }
    }
    error "scan: the gate at $out_port has no data input"
}

# The flops of a chain in order, traced on the database from its scan input to its output's gate
proc trace_chain {in_port out_port enable_port} {
    set block [ord::get_db_block]
    set next [dict create]
    foreach inst [$block getInsts] {
        set scd [$inst findITerm SCD]
        if {$scd ne "NULL" && [$scd getNet] ne "NULL"} {
            dict set next [lindex [scan_origin [lindex [scan_feed $scd] 1]] 0] $inst
        }
    }
    set last [lindex [scan_origin [lindex [scan_feed [scan_out_gate_input $out_port $enable_port]] 1]] 0]
    set order {}
    set at $in_port
    while {$at ne $last} {
        if {![dict exists $next $at] || [llength $order] > [dict size $next]} {
            error "scan: the chain from $in_port breaks after [expr {$at eq $in_port ? $in_port : [$at getName]}]"
        }
        set at [dict get $next $at]
        lappend order $at
    }
    return $order
}

# A net whose data a move hands to another flop must carry it uninverted, or the chain's inversions change
proc even_scan_net {net} {
    if {[lindex [scan_origin $net] 1] % 2} {
        error "scan: net [$net getName] carries the scan data inverted"
    }
}

# A terminal that a move hands to a driver far from it gets a buffer beside the driver, which drives
# the long wire. Returns the new net.
proc buffer_far_term {term} {
    global scan_move_reach scan_move_buffer
    set net [$term getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return {}
    }
    lassign [$term getAvgXY] - x y
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance <= [ord::microns_to_dbu $scan_move_reach]} {
        return {}
    }
    set block [ord::get_db_block]
    set number 1
    while {[$block findInst scan_move_buffer$number] ne "NULL"} {
        incr number
    }
    set name scan_move_buffer$number
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_move_buffer] $name]
    set far [odb::dbNet_create $block [$block makeNewNetName]]
    $term disconnect
    $term connect $far
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $far
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "scan: [$buffer getName] beside [$driver getName] drives [[$term getInst] getName]/[[$term getMTerm] getName], [format %.0f [ord::dbu_to_microns $distance]] um away"
    return [list $far]
}

# The index, from first to last, of the chain's flop nearest a terminal that matches none of the
# patterns, or -1
proc nearest_in_chain {order term patterns first last} {
    lassign [$term getAvgXY] - x y
    set best -1
    for {set index $first} {$index <= $last} {incr index} {
        set inst [lindex $order $index]
        if {[matches_any [$inst getName] $patterns]} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    return $best
}

# Keep flops that match the patterns off a routed chain's ends: the nearest flop that may stand there
# moves to the end, and to the start, by moving three feeding terminals each. Returns the nets whose
# pins changed, for the router.
proc move_scan_ends {in_port out_port enable_port end_patterns start_patterns} {
    set order [trace_chain $in_port $out_port $enable_port]
    set count [llength $order]
    set gate_term [scan_out_gate_input $out_port $enable_port]
    set touched {}
    set moves 0

    # The feeding terminal and net of each place of the chain, with the gate's after the last flop
    set feeds [lmap inst $order {scan_feed [$inst findITerm SCD]}]
    lappend feeds [scan_feed $gate_term]

    # End: the flop nearest the gate's terminal of those that may end the chain leaves its place and
    # goes between the last flop and the gate
    if {[matches_any [[lindex $order end] getName] $end_patterns]} {
        set index [nearest_in_chain $order [lindex $feeds end 0] $end_patterns 0 [expr {$count - 2}]]
        if {$index < 0} {
            error "scan: every flop of the chain at $out_port is one that may not end it"
        }
        set moving [lindex $feeds $index]
        set after [lindex $feeds [expr {$index + 1}]]
        set gate [lindex $feeds end]
        set changes [list [lindex $after 0] [lindex $moving 1] [lindex $moving 0] [lindex $gate 1] \
            [lindex $gate 0] [lindex $after 1]]
        foreach {term net} $changes {
            even_scan_net $net
            lappend touched [$term getNet] $net
            $term disconnect
            $term connect $net
            lappend touched {*}[buffer_far_term $term]
        }
        puts "scan: [[lindex $order $index] getName] moved to the end of the chain at $out_port, after [[lindex $order end] getName]"
        incr moves
        set order [trace_chain $in_port $out_port $enable_port]
        set feeds [lmap inst $order {scan_feed [$inst findITerm SCD]}]
        lappend feeds [scan_feed $gate_term]
    }

    # Start: the flop nearest the first flop's terminal of those that may start the chain leaves its
    # place and goes before the first flop
    if {[matches_any [[lindex $order 0] getName] $start_patterns]} {
        set index [nearest_in_chain $order [lindex $feeds 0 0] $start_patterns 1 [expr {$count - 2}]]
        if {$index < 0} {
            error "scan: no flop that may start the chain at $in_port"
        }
        set moving [lindex $feeds $index]
        set after [lindex $feeds [expr {$index + 1}]]
        set first [lindex $feeds 0]
        set changes [list [lindex $moving 0] [lindex $first 1] [lindex $first 0] [lindex $after 1] \
            [lindex $after 0] [lindex $moving 1]]
        foreach {term net} $changes {
            even_scan_net $net
            lappend touched [$term getNet] $net
            $term disconnect
            $term connect $net
            lappend touched {*}[buffer_far_term $term]
        }
        puts "scan: [[lindex $order $index] getName] moved to the start of the chain at $in_port, before [[lindex $order 0] getName]"
        incr moves
        set order [trace_chain $in_port $out_port $enable_port]
    }

    if {[llength $order] != $count} {
        error "scan: the chain at $in_port holds [llength $order] flops after the moves, not $count"
    }
    foreach place {0 end} patterns [list $start_patterns $end_patterns] {
        if {[matches_any [[lindex $order $place] getName] $patterns]} {
            error "scan: [[lindex $order $place] getName] still stands at an end of the chain at $in_port"
        }
    }
    return [lsort -unique $touched]
}
