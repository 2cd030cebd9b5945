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

# Stand a copy of a clock driver beside it, fed from the driver's input net, with a new clock net on
# its output pin that takes the given loads ({term x y} each). The copy and its net take the driver's
# and its net's names with a suffix. Returns the new net.
proc copy_clock_driver {inst input_pin output_pin loads suffix} {
    set block [ord::get_db_block]
    set master [$inst getMaster]
    set net [[$inst findITerm $output_pin] getNet]
    set copy [odb::dbInst_create $block $master [$inst getName]$suffix]
    set copy_net [odb::dbNet_create $block [$net getName]$suffix]
    $copy_net setSigType CLOCK
    set input_net [[$inst findITerm $input_pin] getNet]
    set held [$input_net isDoNotTouch]
    $input_net setDoNotTouch 0
    [$copy findITerm $input_pin] connect $input_net
    $input_net setDoNotTouch $held
    [$copy findITerm $output_pin] connect $copy_net
    foreach load $loads {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $copy_net
    }
    lassign [$inst getLocation] x y
    $copy setLocation [expr {$x + [$master getWidth]}] $y
    $copy setPlacementStatus PLACED
    return $copy_net
}

# The worst slew of a net's input pins
proc net_worst_slew {net} {
    set worst 0.0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
            if {$pin ne ""} {
                set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            }
        }
    }
    return $worst
}

# Bring the clock buffers' nets that reach farther than a reach (um) under a limit less a margin
# (ns): a buffer takes the next stronger cell of its kind, and the strongest is copied beside it, fed
# from the same net, the copy taking the loads beyond the widest gap between them along the longer
# side of their box, so that each drives the wire to one group and no branch gets deeper. Each copy
# adds a load to the net above, which must keep room for it under its own aim (aim, less the margin
# where that net reaches far too): a copy costs it cost (ns) of slew, a stronger cell half as much,
# and a net without the room is left as it is. Antenna cells are no loads, and the placed trunk is
# left as it is. Returns the nets whose pins changed.
proc split_long_clock_nets {limit aim margin reach steps cost} {
    set block [ord::get_db_block]
    set reach_dbu [ord::microns_to_dbu $reach]
    set touched {}
    set stronger 0
    set copied 0
    set no_room 0
    set number 0
    set spent [dict create]
    foreach entry [slow_clock_nets $limit $margin $reach] {
        lassign $entry net driver worst
        set extent [net_extent $net]
        if {$driver eq "" || [$net isDoNotTouch] || $extent <= $reach_dbu
                || ![string match *clkbuf* [[$driver getMaster] getName]] || [$driver getPlacementStatus] ne "PLACED"} {
            continue
        }
        set input_net [[$driver findITerm A] getNet]
        if {$input_net eq "NULL" || [$input_net isDoNotTouch]} {
            continue
        }
        set master [$driver getMaster]
        set step_cost [expr {[dict exists $steps [$master getName]] ? $cost / 2.0 : $cost}]
        set input_aim [expr {[net_extent $input_net] > $reach_dbu ? $aim - $margin : $aim}]
        set input_slew [expr {[net_worst_slew $input_net] + ([dict exists $spent $input_net] ? [dict get $spent $input_net] : 0.0)}]
        if {$input_slew + $step_cost > $input_aim} {
            puts [format "clock: %s reaches %.0f um at %.0f ps, left as it is: its input net %s has no room (%.0f ps of %.0f)" \
                [$net getName] [ord::dbu_to_microns $extent] [expr {$worst * 1000}] [$input_net getName] \
                [expr {$input_slew * 1000}] [expr {$input_aim * 1000}]]
            incr no_room
            continue
        }
        dict incr spent $input_net 0
        dict set spent $input_net [expr {[dict get $spent $input_net] + $step_cost}]
        if {[dict exists $steps [$master getName]]} {
            $driver swapMaster [[ord::get_db] findMaster [dict get $steps [$master getName]]]
            lappend touched $net $input_net
            incr stronger
            continue
        }
        set loads [lmap place [load_places $net] {
            expr {[string match -nocase ant* [[[lindex $place 0] getInst] getName]] ? [continue] : $place}
        }]
        if {[llength $loads] < 2} {
            continue
        }
        # Cut the loads, in order along the longer side of their box, at the widest gap
        set xs [lmap place $loads {lindex $place 1}]
        set ys [lmap place $loads {lindex $place 2}]
        set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -integer -index $index $loads]
        set cut 1
        set widest -1
        for {set i 1} {$i < [llength $sorted]} {incr i} {
            set gap [expr {[lindex $sorted $i $index] - [lindex $sorted $i-1 $index]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $i
            }
        }
        set moved [lrange $sorted $cut end]
        while {[$block findInst "[$driver getName]_long[incr number]"] ne "NULL"} {}
        set copy_net [copy_clock_driver $driver A X $moved _long$number]
        lappend touched $net $input_net $copy_net
        incr copied
        puts [format "clock: %s reaches %.0f um at %.0f ps; %s takes %d of its %d loads" [$net getName] \
            [ord::dbu_to_microns $extent] [expr {$worst * 1000}] "[$driver getName]_long$number" [llength $moved] [llength $loads]]
    }
    puts "clock: far-reaching clock nets over [expr {round(($limit - $margin) * 1000)}] ps: $stronger buffers made stronger, $copied copied, $no_room left without room above"
    return [lsort -unique $touched]
}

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
        set net [[$inst findITerm Y] getNet]
        set loads [load_places $net]
        lassign [halve_by_location $loads 1] kept moved
        set number [incr ::clock_copies]
        copy_clock_driver $inst A Y $moved _copy$number
        set input_net [[$inst findITerm A] getNet]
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

# The registers that a leaf buffer clocks, as timing cells, or none if it clocks anything else
proc leaf_registers {buffer} {
    set names {}
    set output [$buffer findITerm [expr {[string match *dlclkp* [[$buffer getMaster] getName]] ? "GCLK" : "X"}]]
    foreach term [[$output getNet] getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        if {[[$term getMTerm] getName] ne "CLK" || ![string match *df* [[[$term getInst] getMaster] getName]]} {
            return {}
        }
        lappend names [[$term getInst] getName]
    }
    return [get_cells $names]
}

# Room of a leaf: how much later its registers' clock must move for setup into them (data and
# enables), and how far it may move by setup out of them at the slow corner and by hold and removal
# into them at each hold corner (every input but the clock and the scan data, which the hold repair
# after it restores). A clock gate that drives the leaf adds its enable.
proc leaf_room {registers setup_margin hold_margins {enable {}}} {
    set data [concat [get_pins -of_objects $registers -filter "lib_pin_name == D || lib_pin_name == DE"] $enable]
    set inputs [concat [get_pins -of_objects $registers -filter "direction == input && lib_pin_name != CLK && lib_pin_name != SCD"] $enable]
    set room [dict create need [expr {$setup_margin - [pins_slack max $data slow]}] \
        setup_out [expr {[cells_slack_from max $registers slow] - $setup_margin}]]
    dict for {corner margin} $hold_margins {
        dict set room hold_$corner [expr {[pins_slack min $inputs $corner] - $margin}]
    }
    return $room
}

# Whether a clock cell stands behind a delay cell within a few levels, as the read clocks do on
# purpose
proc behind_delay_cell {cell} {
    for {set level 0} {$level < 6 && $cell ne "NULL"} {incr level} {
        if {[string match *clkdlybuf* [[$cell getMaster] getName]]} {
            return 1
        }
        set input [$cell findITerm [leaf_input $cell]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set cell [net_driver [$input getNet]]
    }
    return 0
}

# Whether a path starts and ends at registers of the same clock, the only kind that a leaf's delay
# serves
proc same_clock_path {path} {
    set clocks {}
    foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
        set cell [get_property $point instance]
        if {$cell eq ""} {
            return 0
        }
        set clock_pin [get_pins -quiet "[get_full_name $cell]/CLK"]
        if {![llength $clock_pin]} {
            return 0
        }
        lappend clocks [lsort [lmap clock [get_property $clock_pin clocks] {get_name $clock}]]
    }
    return [expr {[llength [lindex $clocks 0]] && [lindex $clocks 0] eq [lindex $clocks 1]}]
}

# Whether a leaf's registers time against a port, where a clock moved later shifts the port's window
proc on_port_path {registers} {
    if {[llength [find_timing_paths -from $registers -to [all_outputs] -path_delay max]]} {
        return 1
    }
    set data [get_pins -of_objects $registers -filter "lib_pin_name == D || lib_pin_name == DE"]
    return [expr {[llength [find_timing_paths -from [all_inputs] -to $data -path_delay max]] > 0}]
}

# Whether a leaf keeps its hold room into it and its clock's slew
proc room_kept {room} {
    dict for {key value} $room {
        if {$key ni {need setup_out} && $value < 0} {
            return 0
        }
    }
    return 1
}

# The worse of a leaf's setup slack into it and out of it, against the margin
proc leaf_balance {room} {
    return [expr {min(-[dict get $room need], [dict get $room setup_out])}]
}

# The clock input of a leaf's driver: a buffer's A or a clock gate's CLK
proc leaf_input {buffer} {
    return [expr {[string match *dlclkp* [[$buffer getMaster] getName]] ? "CLK" : "A"}]
}

# Put a cell of this master in front of a leaf's driver, beside it; returns the cell
proc insert_leaf_delay {buffer master} {
    set block [ord::get_db_block]
    set pin [leaf_input $buffer]
    set input [[$buffer findITerm $pin] getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "[$buffer getName]_late"]
    set net [odb::dbNet_create $block "[$buffer getName]_late_net"]
    $net setSigType CLOCK
    [$buffer findITerm $pin] disconnect
    [$buffer findITerm $pin] connect $net
    [$cell findITerm A] connect $input
    [$cell findITerm X] connect $net
    lassign [$buffer getLocation] x y
    $cell setLocation [expr {$x - [[$cell getMaster] getWidth]}] $y
    $cell setPlacementStatus PLACED
    return $cell
}

# Take a delay cell out from in front of a leaf's driver
proc remove_leaf_delay {buffer cell} {
    set pin [leaf_input $buffer]
    set input [[$cell findITerm A] getNet]
    set net [[$cell findITerm X] getNet]
    [$buffer findITerm $pin] disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    [$buffer findITerm $pin] connect $input
}

# Try one way of moving a leaf later, measure the leaf's room, and take it back; a way is a weaker
# master for the leaf buffer itself or a delay cell in front of it. The room holds the slew of the
# leaf's clock pins and of the buffer's input under the clock slew limit too.
proc try_leaf_delay {buffer way registers setup_margin hold_margins slew_limit enable} {
    lassign $way kind master
    if {$kind eq "size"} {
        set own [$buffer getMaster]
        $buffer swapMaster [[ord::get_db] findMaster $master]
    } else {
        set cell [insert_leaf_delay $buffer $master]
    }
    set room [leaf_room $registers $setup_margin $hold_margins $enable]
    set slew [get_property [get_pins "[$buffer getName]/[leaf_input $buffer]"] slew_max]
    foreach pin [get_pins -of_objects $registers -filter "lib_pin_name == CLK"] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    dict set room slew [expr {$slew_limit - $slew}]
    if {$kind eq "size"} {
        $buffer swapMaster $own
    } else {
        remove_leaf_delay $buffer $cell
    }
    return $room
}

# Clock the leaves whose registers still miss setup later, where the registers have the room. A
# leaf is a buffer or a clock gate (leaf_patterns) that clocks registers alone. Its driver first
# takes a weaker master of its kind (each of ladders lists one kind, strongest first), then a delay
# cell goes in front of it (masters, fastest first). Of the ways that keep functional hold into the
# leaf and the clock's slew, it takes the first that brings setup into and out of it to the margin,
# else the one that leaves the better of the two slacks worst off, if that beats the leaf as it is.
# The scan data inputs are left to the hold repair after it. At most max_leaves leaves change.
# Returns the nets touched.
proc delay_late_leaves {setup_margin hold_margins slew_limit masters ladders leaf_patterns max_leaves} {
    set block [ord::get_db_block]
    set touched {}
    set tried {}
    set count 0
    while {$count < $max_leaves} {
        # The worst endpoint under the margin whose register sits on a leaf not yet tried
        set buffer ""
        foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1] {
            set instance [get_property [get_property $path endpoint] instance]
            if {$instance eq "" || ![same_clock_path $path]} {
                continue
            }
            set inst [$block findInst [get_full_name $instance]]
            if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
                continue
            }
            set driver [net_driver [[$inst findITerm CLK] getNet]]
            if {$driver eq "NULL" || [$driver getName] in $tried} {
                continue
            }
            set master [[$driver getMaster] getName]
            if {![llength [lmap pattern $leaf_patterns {expr {[string match $pattern $master] ? 1 : [continue]}}]]} {
                continue
            }
            set buffer $driver
            break
        }
        if {$buffer eq ""} {
            break
        }
        lappend tried [$buffer getName]
        set registers [leaf_registers $buffer]
        if {![llength $registers]} {
            puts "clock: [$buffer getName] clocks more than registers, left as it is"
            continue
        }
        if {[behind_delay_cell $buffer] || [on_port_path $registers]} {
            puts "clock: [$buffer getName] is a read clock or clocks port registers, left as it is"
            continue
        }
        set enable {}
        if {[leaf_input $buffer] eq "CLK"} {
            set enable [get_pins "[$buffer getName]/GATE"]
        }
        set before [leaf_room $registers $setup_margin $hold_margins $enable]

        # Weaker masters of the driver, then delay cells
        set own [[$buffer getMaster] getName]
        set ways {}
        foreach ladder $ladders {
            set weaker 0
            foreach size $ladder {
                if {$weaker} {
                    lappend ways [list size $size]
                }
                if {$size eq $own} {
                    set weaker 1
                }
            }
        }
        foreach master $masters {
            lappend ways [list cell $master]
        }
        set chosen ""
        foreach way $ways {
            set room [try_leaf_delay $buffer $way $registers $setup_margin $hold_margins $slew_limit $enable]
            if {![room_kept $room]} {
                continue
            }
            if {$chosen eq "" || [leaf_balance $room] > [leaf_balance [lindex $chosen 1]]} {
                set chosen [list $way $room]
            }
            if {[leaf_balance $room] >= 0} {
                break
            }
        }
        if {$chosen eq "" || [leaf_balance [lindex $chosen 1]] <= [leaf_balance $before]} {
            puts "clock: [$buffer getName] has no room to move later ([format {need %.3f ns} [dict get $before need]])"
            continue
        }
        lassign $chosen way room
        lassign $way kind master
        if {$kind eq "size"} {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            foreach term [$buffer getITerms] {
                if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
                    lappend touched [$term getNet]
                }
            }
            set name [$buffer getName]
        } else {
            set cell [insert_leaf_delay $buffer $master]
            lappend touched [[$cell findITerm A] getNet] [[$cell findITerm X] getNet]
            set name [$cell getName]
        }
        incr count
        puts [format "clock: %s takes %s, %d registers: setup need %.3f to %.3f ns, room out %.3f, hold room %s" \
            $name $master [llength $registers] [dict get $before need] [dict get $room need] \
            [dict get $room setup_out] [join [lmap corner [dict keys $hold_margins] {format %.3f [dict get $room hold_$corner]}] /]]
    }
    return $touched
}
