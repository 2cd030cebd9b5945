# Stage checks

# Read the constraints and fail on any warning, such as a name that matches nothing
proc read_constraints_strictly {sdc_file} {
    tee -variable messages -quiet [list read_sdc $sdc_file]
    puts -nonewline $messages
    set warnings [regexp -all -inline -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $messages]
    if {[llength $warnings]} {
        error "checks: the constraints gave [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
    puts "checks: constraints read without a warning"
}

# Fail on any timing endpoint that no constraint reaches
proc check_endpoints {} {
    tee -variable messages -quiet {check_setup -verbose -unconstrained_endpoints}
    puts -nonewline $messages
    if {[regexp {([0-9]+) unconstrained endpoint} $messages -> count] && $count > 0} {
        error "checks: $count unconstrained endpoints"
    }
    puts "checks: every endpoint is constrained"
}

# Fail on a macro that is unplaced, movable, off the manufacturing grid, outside the core or overlapping another
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "checks: macro $name is [$inst getPlacementStatus]"
        }
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            error "checks: macro $name lies off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "checks: macro $name reaches outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "checks: macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "checks: [expr {[llength $boxes] / 2}] macros placed legally"
}

# Fail on a supply pin that is on no net, or a supply net that is not one connected grid
proc check_supplies {nets} {
    set loose 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
                incr loose
                set example [$inst getName]/[[$term getMTerm] getName]
            }
        }
    }
    if {$loose} {
        error "checks: $loose supply pins are on no net, such as $example"
    }
    foreach net $nets {
        check_power_grid -net $net
    }
    puts "checks: every supply pin is on a connected grid"
}

# The output pin of a buffer (X) or an inverter (Y) with its one input A, else nothing
proc repeater_output {inst} {
    set inputs {}
    set outputs {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName]
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            lappend outputs [$mterm getName]
        }
    }
    expr {$inputs eq "A" && $outputs in {X Y} ? $outputs : ""}
}

# Fail unless the net of a port reaches its loads through a tree of buffers and inverters with a bounded fanout
proc check_buffer_tree {port max_fanout} {
    set waiting [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set repeaters 0
    set loads 0
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        set readers [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $readers] > $max_fanout} {
            error "checks: net [$net getName] of the $port tree drives [llength $readers] pins"
        }
        foreach term $readers {
            set inst [$term getInst]
            set output [repeater_output $inst]
            if {$output ne ""} {
                incr repeaters
                lappend waiting [[$inst findITerm $output] getNet]
            } else {
                incr loads
            }
        }
    }
    puts "checks: $port reaches $loads pins through $repeaters buffers and inverters, at most $max_fanout a net"
}

# How far a net's farthest input pin lies from its driver's pin, along x and y, in database units
proc net_extent {net} {
    set driver_xy {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver_xy [lrange [$term getAvgXY] 1 2]
        }
    }
    set extent 0
    if {![llength $driver_xy]} {
        return $extent
    }
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lassign [$term getAvgXY] found x y
            if {$found} {
                set extent [expr {max($extent, abs($x - [lindex $driver_xy 0]) + abs($y - [lindex $driver_xy 1]))}]
            }
        }
    }
    return $extent
}

# The clock nets whose pins switch slower than a limit, each with its driver and worst slew. A net
# that reaches farther than long_reach (um) from its driver is held to the limit less long_margin (ns).
proc slow_clock_nets {limit {long_margin 0.0} {long_reach 0.0}} {
    set reach [ord::microns_to_dbu $long_reach]
    set slow {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set worst 0.0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
                continue
            }
            set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
            if {$pin ne ""} {
                set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            }
        }
        if {$worst > ($long_margin > 0 && [net_extent $net] > $reach ? $limit - $long_margin : $limit)} {
            lappend slow [list $net $driver $worst]
        }
    }
    return $slow
}

# Check a routed design with the router's checker and the antenna rules, and stop on any violation
proc check_routed_rules {stage} {
    detailed_route -check_only -output_drc [report_path $stage drc_check.rpt]
    set report [open [report_path $stage drc_check.rpt] r]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
    set antennas [check_antennas -report_file [report_path $stage antenna.rpt]]
    puts "$stage: $violations router violations, $antennas antenna violations"
    if {$violations || $antennas} {
        error "$stage: the routed design breaks the rules"
    }
}

# Worst slack of the paths to a set of pins
proc pins_slack {kind pins corner} {
    set worst 1e9
    foreach pin $pins {
        foreach path [find_timing_paths -to $pin -path_delay $kind -corner $corner] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

# Worst slack of the paths from a set of registers
proc cells_slack_from {kind cells corner} {
    set worst 1e9
    foreach path [find_timing_paths -from $cells -path_delay $kind -corner $corner] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
