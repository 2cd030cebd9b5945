# Clock-tree repair

# The input pins of a net, each with its place
proc load_places {net} {
    lmap term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        lassign [$term getAvgXY] - x y
        list $term $x $y
    }
}

# Take the routed wire off the nets of an instance whose pins moved or changed nets, so that the
# router routes them again
proc unroute_instance_nets {inst} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Bring every clock net under a slew limit on the parasitics at hand. A driver with a stronger cell
# of its kind takes it. The strongest driver is copied instead, beside it and fed from the same net,
# and each takes the half of the loads on its side, so that no branch of the tree gets deeper and no
# wire above it grows. Returns the number of drivers changed.
proc repair_slow_clock_nets {limit steps} {
    set block [ord::get_db_block]
    set slow [slow_clock_nets $limit]
    set stronger 0
    set copied 0
    set moved_loads 0
    foreach entry $slow {
        lassign $entry net driver worst
        if {$driver eq "" || [$net isDoNotTouch]} {
            continue
        }

        # Leave the placed trunk and H-tree as they are, so that their branches stay alike
        if {[llength [lmap term [$driver getITerms] {expr {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] isDoNotTouch] ? $term : [continue]}}]]} {
            continue
        }
        set master [$driver getMaster]
        if {[dict exists $steps [$master getName]]} {
            $driver swapMaster [[ord::get_db] findMaster [dict get $steps [$master getName]]]
            incr stronger
            continue
        }
        set loads [load_places $net]
        # Stand a lone buffer load beside its driver, so that the buffer drives the long wire, and a
        # driver of a lone register beside the register
        if {[llength $loads] == 1} {
            set load [[lindex $loads 0 0] getInst]
            if {[string match *clkbuf* [[$load getMaster] getName]] && [$load getPlacementStatus] eq "PLACED"} {
                lassign [$driver getLocation] x y
                $load setLocation [expr {$x + [$master getWidth]}] $y
                unroute_instance_nets $load
                incr moved_loads
            } elseif {[$driver getPlacementStatus] eq "PLACED"} {
                lassign [$load getLocation] x y
                $driver setLocation [expr {$x + [[$load getMaster] getWidth]}] $y
                unroute_instance_nets $driver
                incr moved_loads
            }
            continue
        }

        # Copy the driver onto the second half of its loads
        lassign [split_by_location $loads [expr {([llength $loads] + 1) / 2}] [ord::microns_to_dbu 1e6]] kept moved
        set number [incr ::clock_copies]
        set copy [odb::dbInst_create $block $master "[$driver getName]_copy$number"]
        set copy_net [odb::dbNet_create $block "[$net getName]_copy$number"]
        $copy_net setSigType CLOCK
        foreach term [$driver getITerms] {
            set pin [$term getMTerm]
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                [$copy findITerm [$pin getName]] connect [$term getNet]
            } elseif {[$term isOutputSignal]} {
                [$copy findITerm [$pin getName]] connect $copy_net
            }
        }
        foreach load $moved {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $copy_net
        }
        unroute_instance_nets $driver
        incr copied

        # Stand the copy beside the driver, so that the net above keeps its wire
        lassign [$driver getLocation] x y
        $copy setLocation [expr {$x + [$master getWidth]}] $y
        $copy setPlacementStatus PLACED
    }
    puts "clock: [llength $slow] nets over [expr {round($limit * 1000)}] ps, $stronger drivers made stronger, $copied copied, $moved_loads lone loads and drivers brought together"
    expr {$stronger + $copied + $moved_loads}
}
set ::clock_copies 0

# Put a level of buffers under every tap: each tap's loads are halved by place a given number of
# times, and each part gets a buffer halfway from the tap to its centre, so that no tap drives a wire
# across its region. Every tap gets the same number of buffers, so the taps stay balanced.
proc halve_by_location {sinks levels} {
    if {$levels == 0 || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [halve_by_location [lrange $sorted 0 $half-1] [expr {$levels - 1}]] \
        [halve_by_location [lrange $sorted $half end] [expr {$levels - 1}]]
}

proc split_tap_nets {tap_pattern buffer_name levels} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $buffer_name]
    set added 0
    foreach inst [$block getInsts] {
        if {![string match $tap_pattern [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        set loads [load_places $net]
        lassign [$inst getLocation] tap_x tap_y
        foreach group [halve_by_location $loads $levels] {
            set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
            set buffer [odb::dbInst_create $block $buffer_master clock_split_$added]
            set buffer_net [odb::dbNet_create $block clknet_clock_split_$added]
            $buffer_net setSigType CLOCK
            foreach load $group {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $buffer_net
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $buffer_net
            $buffer setLocation [expr {($x + $tap_x) / 2}] [expr {($y + $tap_y) / 2}]
            $buffer setPlacementStatus PLACED
            incr added
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "clock: $added buffers split the tap nets"
    detailed_placement
}

# Give every tap a copy beside it that takes the half of its loads on its side, on all taps alike so
# that the H-tree's branches stay equal
proc copy_every_tap {tap_pattern} {
    set block [ord::get_db_block]
    set copies 0
    foreach inst [$block getInsts] {
        if {![string match $tap_pattern [$inst getName]]} {
            continue
        }
        set master [$inst getMaster]
        set net [[$inst findITerm Y] getNet]
        set loads [load_places $net]
        lassign [halve_by_location $loads 1] kept moved
        set number [incr ::clock_copies]
        set copy [odb::dbInst_create $block $master [$inst getName]_copy$number]
        set copy_net [odb::dbNet_create $block [$net getName]_copy$number]
        $copy_net setSigType CLOCK
        set input_net [[$inst findITerm A] getNet]
        $input_net setDoNotTouch 0
        [$copy findITerm A] connect $input_net
        $input_net setDoNotTouch 1
        [$copy findITerm Y] connect $copy_net
        foreach load $moved {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $copy_net
        }
        lassign [$inst getLocation] x y
        $copy setLocation [expr {$x + [$master getWidth]}] $y
        $copy setPlacementStatus PLACED
        foreach wired [list $net $input_net] {
            if {[$wired getWire] ne "NULL"} {
                odb::dbWire_destroy [$wired getWire]
            }
        }
        incr copies
    }
    puts "clock: $copies taps copied"
    detailed_placement
}

# A clock gate that drives a macro pin at the far side of the macro: its copies, left by the clock
# repair, are merged back into it, it stands beside the driver of its clock, and a buffer beside it
# drives the long wire to the pin, so that the weak gate drives no long wire on either side. Returns
# the nets whose pins changed.
proc drive_far_clock_pin {pin_term buffer_master} {
    set block [ord::get_db_block]
    set net [$pin_term getNet]
    set gate [net_driver $net]
    if {$gate eq "NULL" || ![string match *dlclkp* [[$gate getMaster] getName]]} {
        error "clock: [[$pin_term getInst] getName]/[[$pin_term getMTerm] getName] is not driven by a clock gate"
    }
    set original [$block findInst [regsub {(_copy[0-9]+)+$} [$gate getName] {}]]
    if {$original eq "NULL"} {
        error "clock: no gate [regsub {(_copy[0-9]+)+$} [$gate getName] {}]"
    }
    set gate_net [[$original findITerm GCLK] getNet]
    set touched [list $gate_net]
    foreach term [$original getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend touched [$term getNet]
        }
    }

    # Merge the copies: their loads go back to the gate
    set merged 0
    foreach inst [$block getInsts] {
        if {$inst eq $original || ![string match "[$original getName]_copy*" [$inst getName]]} {
            continue
        }
        set copy_net [[$inst findITerm GCLK] getNet]
        foreach term [$copy_net getITerms] {
            if {[$term isInputSignal]} {
                $term disconnect
                $term connect $gate_net
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $copy_net
        incr merged
    }

    # Stand the gate beside its clock's driver
    set clock_driver [net_driver [[$original findITerm CLK] getNet]]
    if {$clock_driver eq "NULL"} {
        error "clock: the clock of [$original getName] has no driving cell"
    }
    lassign [$clock_driver getLocation] x y
    $original setLocation [expr {$x + [[$clock_driver getMaster] getWidth]}] $y
    $original setPlacementStatus PLACED

    # A buffer beside the gate takes the wire to the pin
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "[$original getName]_drive"]
    set short_net [odb::dbNet_create $block "[$gate_net getName]_gate"]
    $short_net setSigType CLOCK
    [$original findITerm GCLK] disconnect
    [$original findITerm GCLK] connect $short_net
    [$buffer findITerm A] connect $short_net
    [$buffer findITerm X] connect $gate_net
    $buffer setLocation [expr {$x + [[$clock_driver getMaster] getWidth] + [[$original getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
    puts "clock: [$original getName] drives [[$pin_term getInst] getName]/[[$pin_term getMTerm] getName] through [$buffer getName], $merged copies merged"
    return [lsort -unique $touched]
}

# Give the delay cells that drive a clock net over the limit the stronger drive of their kind
proc strengthen_clock_delay_cells {limit steps} {
    set changed 0
    foreach entry [slow_clock_nets $limit] {
        lassign $entry net driver worst
        if {$driver eq "" || ![dict exists $steps [[$driver getMaster] getName]]} {
            continue
        }
        $driver swapMaster [[ord::get_db] findMaster [dict get $steps [[$driver getMaster] getName]]]
        incr changed
    }
    puts "clock: $changed delay cells on clock nets over [expr {round($limit * 1000)}] ps made stronger"
    return $changed
}
