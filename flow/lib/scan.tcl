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
