# Clock gate split

# Halve a list of {term x y} along its longer side until each part holds at most max_sinks pins
# within max_extent on either side
proc split_by_location {sinks max_sinks max_extent} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $max_sinks && $width <= $max_extent && $height <= $max_extent} {
        return [list $sinks]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_location [lrange $sorted 0 $half-1] $max_sinks $max_extent] \
        [split_by_location [lrange $sorted $half end] $max_sinks $max_extent]
}

# Give every clock gate on a clock net one copy for each group of registers that stand together,
# each copy at its group's centre with the same clock, enable and test enable. The tree then
# reaches every group through its own gate, and no gated net spans the band.
proc split_clock_gates {clock_net_name gate_pattern keep_pattern max_sinks max_extent} {
    set block [ord::get_db_block]
    set clock_net [$block findNet $clock_net_name]
    set gates [lmap term [$clock_net getITerms] {
        set inst [$term getInst]
        expr {[$term isInputSignal] && [string match $gate_pattern [[$inst getMaster] getName]]
            && ![string match $keep_pattern [$inst getName]] ? $inst : [continue]}
    }]
    set copies 0
    foreach gate $gates {
        set output [$gate findITerm GCLK]
        set gated_net [$output getNet]
        set sinks [lmap term [$gated_net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            lassign [$term getAvgXY] - x y
            list $term $x $y
        }]
        if {![llength $sinks]} {
            continue
        }
        set groups [split_by_location $sinks $max_sinks [ord::microns_to_dbu $max_extent]]
        set master [$gate getMaster]
        set number 0
        foreach group $groups {
            set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
            if {$number == 0} {
                set copy $gate
            } else {
                set copy [odb::dbInst_create $block $master "[$gate getName]_split$number"]
                set net [odb::dbNet_create $block "[$gated_net getName]_split$number"]
                $net setSigType CLOCK
                foreach pin {CLK GATE SCE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                [$copy findITerm GCLK] connect $net
                foreach sink $group {
                    [lindex $sink 0] disconnect
                    [lindex $sink 0] connect $net
                }
                incr copies
            }
            $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $copy setPlacementStatus PLACED
            incr number
        }
    }
    puts "gates: [llength $gates] clock gates on $clock_net_name, $copies copies added for groups of at most $max_sinks registers within $max_extent um"
    return $copies
}

# Worst setup and hold slack at the data pin that each buffer drives, over both corners
proc buffer_load_slacks {buffers} {
    lmap buffer $buffers {
        set pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $buffer]/X]] -filter "direction == input"]
        list [expr {min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall])}] \
            [expr {min([get_property $pin slack_min_rise], [get_property $pin slack_min_fall])}]
    }
}

# Give each SRAM read buffer the master, of those listed, with the most setup slack among those that
# keep the hold margin, or the most hold slack where none does. Every master is timed on every buffer
# at once, since each buffer drives only its own flop. A buffer keeps its master unless another gains
# more than 10 ps, so that rounds on unchanged wires do not swap it to and fro.
proc size_read_buffers {masters hold_margin} {
    set buffers [get_cells -quiet *_read_buffer*]
    if {![llength $buffers]} {
        error "size_read_buffers: no SRAM read buffer"
    }
    foreach buffer $buffers {
        unset_dont_touch $buffer
    }
    set current [lmap buffer $buffers {get_property [get_lib_cells -of_objects $buffer] name}]
    foreach master $masters {
        foreach buffer $buffers {
            replace_cell $buffer $master
        }
        set slacks($master) [buffer_load_slacks $buffers]
    }
    set index 0
    set counts [dict create]
    foreach buffer $buffers now $current {
        set best ""
        foreach master $masters {
            lassign [lindex $slacks($master) $index] setup hold
            set score [expr {$hold >= $hold_margin ? [list 1 $setup] : [list 0 $hold]}]
            if {$best eq "" || [lindex $score 0] > [lindex $best_score 0] ||
                ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] > [lindex $best_score 1])} {
                set best $master
                set best_score $score
            }
        }
        if {$now in $masters && $now ne $best} {
            lassign [lindex $slacks($now) $index] setup hold
            set score [expr {$hold >= $hold_margin ? [list 1 $setup] : [list 0 $hold]}]
            if {[lindex $score 0] == [lindex $best_score 0] && [lindex $best_score 1] - [lindex $score 1] <= 0.010} {
                set best $now
            }
        }
        replace_cell $buffer $best
        set_dont_touch $buffer
        dict incr counts $best
        incr index
    }
    puts "size_read_buffers: [join [lmap {master count} $counts {string cat "$count $master"}] {, }]"
}
