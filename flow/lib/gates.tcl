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

# Fixed cells' and the macro's keep-out boxes near a macro, in database units, for pin_spot
proc keepouts_near {macro halo reach} {
    set block [ord::get_db_block]
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} {
            continue
        }
        set b [$inst getBBox]
        if {[$b xMax] <= $x0 || [$b xMin] >= $x1 || [$b yMax] <= $y0 || [$b yMin] >= $y1} {
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [list [expr {[$b xMin] - $halo}] [expr {[$b yMin] - $halo}] [expr {[$b xMax] + $halo}] [expr {[$b yMax] + $halo}]]
        } else {
            lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
        }
    }
    return $boxes
}

# The legal spot nearest a pin for a cell of the given width, on a row and its site grid, clear of the
# keep-out boxes; the box it takes is added to them. Returns x, y and the row's orientation.
proc pin_spot {pin_x pin_y width keepouts_name reach} {
    upvar 1 $keepouts_name keepouts
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set rb [$row getBBox]
        if {[$rb yMax] < $pin_y - $reach || [$rb yMin] > $pin_y + $reach} {
            continue
        }
        set site [[$row getSite] getWidth]
        lassign [$row getOrigin] row_x row_y
        set blocked [lmap b $keepouts {expr {[lindex $b 1] < [$rb yMax] && [lindex $b 3] > [$rb yMin] ? $b : [continue]}}]
        set dy [expr {abs(($row_y + [$rb yMax]) / 2 - $pin_y)}]
        set centre [expr {$row_x + round(($pin_x - $width / 2 - $row_x) / double($site)) * $site}]
        for {set step 0} {$step * $site <= $reach} {incr step} {
            foreach x [list [expr {$centre + $step * $site}] [expr {$centre - $step * $site}]] {
                if {$x < [$rb xMin] || $x + $width > [$rb xMax]} {
                    continue
                }
                set cost [expr {abs($x + $width / 2 - $pin_x) + $dy}]
                if {$best ne "" && $cost >= [lindex $best 0]} {
                    continue
                }
                set clear 1
                foreach b $blocked {
                    if {[lindex $b 0] < $x + $width && [lindex $b 2] > $x} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    set best [list $cost $x $row_y [$row getOrient] [$rb yMax]]
                }
            }
        }
    }
    if {$best eq ""} {
        error "pin_spot: no free spot within [expr {$reach / 1000.0}] um of ($pin_x, $pin_y)"
    }
    lassign $best - x y orient top
    lappend keepouts [list $x $y [expr {$x + $width}] $top]
    list $x $y $orient
}

# The flop pin behind each SRAM read buffer, through the buffer's pad where it has one
proc read_load_pin {buffer} {
    set net [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
    set pin [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $pin] != 1} {
        error "read_load_pin: [get_full_name $buffer] drives [llength $pin] pins"
    }
    set cell [get_cells -of_objects $pin]
    if {[string match *_read_pad* [get_full_name $cell]]} {
        return [read_load_pin $cell]
    }
    return $pin
}

# Worst setup slack at one corner and worst hold slack at each of the others, for each pin, as lists
# in the pins' order
proc corner_slacks {pins setup_corner hold_corners} {
    set count [expr {2 * [llength $pins]}]
    set slacks [dict create]
    foreach corner [concat [list $setup_corner] $hold_corners] kind [concat max [lrepeat [llength $hold_corners] min]] {
        foreach path [find_timing_paths -to $pins -corner $corner -path_delay $kind -group_path_count $count -endpoint_path_count 1] {
            dict set slacks [get_full_name [get_property $path endpoint]] $corner [get_property $path slack]
        }
    }
    lmap pin $pins {
        set name [get_full_name $pin]
        lmap corner [concat [list $setup_corner] $hold_corners] {
            if {![dict exists $slacks $name $corner]} {
                error "corner_slacks: no path to $name at $corner"
            }
            dict get $slacks $name $corner
        }
    }
}

# A read's standing: the worst hold slack less its corner's margin, and whether every hold keeps its
# margin; then setup, which counts only where hold does
proc window_score {slacks hold_corners hold_margins} {
    set setup [lindex $slacks 0]
    set short 1e9
    foreach corner $hold_corners hold [lrange $slacks 1 end] {
        set short [expr {min($short, $hold - [dict get $hold_margins $corner])}]
    }
    expr {$short >= 0 ? [list 1 $setup] : [list 0 $short]}
}

proc better_score {a b} {
    expr {[lindex $a 0] > [lindex $b 0] || ([lindex $a 0] == [lindex $b 0] && [lindex $a 1] > [lindex $b 1])}
}

# Size each SRAM read to its window with the corners' hold margins, timing setup at one corner and hold
# at the others at once. Each buffer gets the master with the most setup slack among those that keep
# every hold margin. Where none does, the slowest buffer gets a pad cell before its flop, and the
# buffer and pad masters are chosen as one pair. A buffer keeps its master unless another gains more
# than 10 ps. Returns the nets whose pins changed.
proc size_read_windows {masters pad_masters setup_corner hold_margins} {
    set hold_corners [dict keys $hold_margins]
    set block [ord::get_db_block]
    set buffers [get_cells -quiet *_read_buffer*]
    if {![llength $buffers]} {
        error "size_read_windows: no SRAM read buffer"
    }
    foreach buffer $buffers {
        unset_dont_touch $buffer
    }
    set pins [lmap buffer $buffers {read_load_pin $buffer}]
    set current [lmap buffer $buffers {get_property [get_lib_cells -of_objects $buffer] name}]
    foreach master $masters {
        foreach buffer $buffers {
            replace_cell $buffer $master
        }
        set slacks($master) [corner_slacks $pins $setup_corner $hold_corners]
    }

    # Each buffer's best master alone
    set choice {}
    set short {}
    set index -1
    foreach buffer $buffers now $current {
        incr index
        set best ""
        foreach master $masters {
            set score [window_score [lindex $slacks($master) $index] $hold_corners $hold_margins]
            if {$best eq "" || [better_score $score $best_score]} {
                set best $master
                set best_score $score
            }
        }
        if {$now in $masters && $now ne $best} {
            set score [window_score [lindex $slacks($now) $index] $hold_corners $hold_margins]
            if {[lindex $score 0] == [lindex $best_score 0] && [lindex $best_score 1] - [lindex $score 1] <= 0.010} {
                set best $now
            }
        }
        lappend choice $best
        if {![lindex $best_score 0]} {
            lappend short $index
        }
    }
    foreach buffer $buffers master $choice {
        replace_cell $buffer $master
    }

    # A pad before the flop of each read that no master alone can hold, then the best pair
    set touched {}
    set pads {}
    foreach index $short {
        set buffer [lindex $buffers $index]
        set pin [lindex $pins $index]
        set name [string map {_read_buffer _read_pad} [get_full_name $buffer]]
        if {[$block findInst $name] ne "NULL"} {
            unset_dont_touch [get_cells $name]
            lappend pads [get_cells $name]
            continue
        }
        set flop [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set term [$flop findITerm [get_property $pin lib_pin_name]]
        set net [$term getNet]
        $net setDoNotTouch 0
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $pad_masters 0]] $name]
        set padded [odb::dbNet_create $block "[$net getName]_padded"]
        $term disconnect
        $term connect $padded
        [$pad findITerm A] connect $net
        [$pad findITerm X] connect $padded
        $pad setLocation {*}[$flop getLocation]
        $pad setPlacementStatus PLACED
        $net setDoNotTouch 1
        $padded setDoNotTouch 1
        lappend pads [get_cells $name]
        lappend touched $net $padded
    }
    if {[llength $pads]} {
        set padded_buffers [lmap index $short {lindex $buffers $index}]
        set padded_pins [lmap index $short {lindex $pins $index}]
        set pairs {}
        foreach master $masters {
            foreach pad_master $pad_masters {
                foreach buffer $padded_buffers pad $pads {
                    replace_cell $buffer $master
                    replace_cell $pad $pad_master
                }
                lappend pairs [list $master $pad_master]
                set pair_slacks([list $master $pad_master]) [corner_slacks $padded_pins $setup_corner $hold_corners]
            }
        }
        set index -1
        foreach buffer $padded_buffers pad $pads {
            incr index
            set best ""
            foreach pair $pairs {
                set score [window_score [lindex $pair_slacks($pair) $index] $hold_corners $hold_margins]
                if {$best eq "" || [better_score $score $best_score]} {
                    set best $pair
                    set best_score $score
                }
            }
            replace_cell $buffer [lindex $best 0]
            replace_cell $pad [lindex $best 1]
            puts "size_read_windows: [get_full_name $buffer] [lindex $best 0] with pad [lindex $best 1], score $best_score"
        }
    }

    # Report the windows as left
    set counts [dict create]
    set worst [dict create]
    foreach buffer $buffers {
        set_dont_touch $buffer
        dict incr counts [get_property [get_lib_cells -of_objects $buffer] name]
    }
    foreach pad $pads {
        set_dont_touch $pad
    }
    set final [corner_slacks $pins $setup_corner $hold_corners]
    set position 0
    foreach corner [concat [list $setup_corner] $hold_corners] {
        dict set worst $corner [tcl::mathfunc::min {*}[lmap read $final {lindex $read $position}]]
        incr position
    }
    puts "size_read_windows: [join [lmap {master count} $counts {string cat "$count $master"}] {, }]; [llength [get_cells -quiet *_read_pad*]] pads"
    puts "size_read_windows: worst read setup at $setup_corner [format %.3f [dict get $worst $setup_corner]] ns, hold [join [lmap corner $hold_corners {format "%s %.3f" $corner [dict get $worst $corner]}] {, }] ns"
    return $touched
}
