# Floorplan and scan check

# Holds a placed layout (CHECK_LAYOUT, a .odb or .def; by default the placed database) and the
# flow's settings to the floorplan and scan targets. Any miss fails the run.
set flow_root [file normalize [file join [file dirname [info script]] ..]]
set flow_block $::env(FLOW_BLOCK)
source [file join $flow_root flow $flow_block setup.tcl]

set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : [file join $build_dir place place.odb]}]
if {[file extension $layout] eq ".def"} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_def $layout
} else {
    read_db $layout
}
puts "check: $layout"

set block [ord::get_db_block]
set misses 0
proc miss {text} {
    global misses
    incr misses
    puts "check: MISS $text"
}
proc pass {text} {
    puts "check: pass $text"
}
proc um {value} {
    ord::dbu_to_microns $value
}

# Macros by name
set macros [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_(field|strip)([0-9])\.u_macro$} [$inst getName] -> kind index]} {
        dict set macros [string toupper [string index $kind 0]]$index $inst
    }
}
if {[dict size $macros] != 10} {
    miss "found [dict size $macros] of the ten macros"
}

# Core margin: each side within half a row of the planned margin, since the core lies on the
# site and row grid
set die [$block getDieArea]
set core [$block getCoreArea]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
    [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
if {[tcl::mathfunc::max {*}[lmap margin $margins {expr {abs($margin - $core_margin)}}]] > $row_height / 2} {
    miss "core margins $margins um (west, south, east, north), not about $core_margin um on every side"
} else {
    pass "core margins $margins um (west, south, east, north)"
}
if {[$die xMin] != 0 || [$die yMin] != 0} {
    miss "die starts at ([um [$die xMin]], [um [$die yMin]]) um, not at the origin"
} else {
    pass "die at the origin"
}

# Outline: a 3:2 die, long sides north and south, at the planned utilization of the frozen cell area
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set macro_area 0.0
foreach inst [dict values $macros] {
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set free_area [expr {$core_width * $core_height - $macro_area}]
set outline_utilization [expr {$frozen_cell_area / $free_area}]
if {abs($outline_utilization - $utilization) > $utilization_tolerance} {
    miss [format "outline utilization %.4f of the frozen %.0f um2, goal %.2f" $outline_utilization $frozen_cell_area $utilization]
} else {
    pass [format "outline utilization %.4f of the frozen %.0f um2" $outline_utilization $frozen_cell_area]
}
if {abs($die_width / $die_height - $aspect_ratio) > 0.005} {
    miss [format "die %.2f x %.2f um is %.4f to 1, not %.1f to 1" $die_width $die_height [expr {$die_width / $die_height}] $aspect_ratio]
} else {
    pass [format "die %.2f x %.2f um (%.4f to 1), long sides north and south" $die_width $die_height [expr {$die_width / $die_height}]]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP" && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
puts [format "check: placed utilization %.4f (%.0f um2 of cells)" [expr {$cell_area / $free_area}] $cell_area]

# Macro orientation, rows flush with the core edges, and the control-pin side
set planned {F0 MY F1 R0 F2 MY F3 R0 F4 R180 F5 MX F6 R180 F7 MX S0 R90 S1 R270}
set control_side {F0 east F1 west F2 east F3 west F4 east F5 west F6 east F7 west S0 south S1 north}
set pin_side {F0 south F1 south F2 south F3 south F4 north F5 north F6 north F7 north S0 east S1 west}
proc pin_centre {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc side_of {inst x y} {
    set box [$inst getBBox]
    set distances [dict create west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    lindex [lsort -stride 2 -index 1 -integer $distances] 0
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set before $misses
dict for {name inst} $macros {
    set orientation [$inst getOrient]
    if {$orientation ne [dict get $planned $name]} {
        miss "$name is $orientation, planned [dict get $planned $name]"
    }
    set control [side_of $inst {*}[pin_centre $inst csb0]]
    set data [side_of $inst {*}[pin_centre $inst clk0]]
    if {$control ne [dict get $control_side $name] || $data ne [dict get $pin_side $name]} {
        miss "$name has its control pins $control and its data pins $data, planned [dict get $control_side $name] and [dict get $pin_side $name]"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        miss "$name lies off the manufacturing grid"
    }
    if {[string index $name 0] eq "F"} {
        set box [$inst getBBox]
        if {[$box yMin] != [$core yMin] && [$box yMax] != [$core yMax]} {
            miss "$name is not flush with the north or south core edge"
        }
    }
}
if {$misses == $before} {
    pass "macro orientation, control-pin side, grid and core-edge rows"
}

# Keep-outs: no cell within the halo of a macro, and soft blockages over the channels and gaps
set halo [ord::microns_to_dbu $macro_halo]
set crowded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro [dict values $macros] {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo
            && [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
            incr crowded
            set example [$inst getName]
        }
    }
}
if {$crowded} {
    miss "$crowded cells lie within the $macro_halo um halo of a macro, such as $example"
} else {
    pass "no cell within the $macro_halo um macro halo"
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
set expected [expr {6 + ($keep_gaps_free ? 4 : 0)}]
if {$soft != $expected} {
    miss "$soft soft blockages, expected $expected at the channel mouths and gaps"
} else {
    pass "$soft soft blockages over the channel mouths and gaps"
}

# Pin sides
set s0 [[dict get $macros S0] getBBox]
set s1 [[dict get $macros S1] getBBox]
set band_bottom [[[dict get $macros F4] getBBox] yMax]
set band_top [[[dict get $macros F0] getBBox] yMin]
set south_left [expr {[[[dict get $macros F5] getBBox] xMax] - [ord::microns_to_dbu $core_margin]}]
set south_right [expr {[[[dict get $macros F6] getBBox] xMin] + [ord::microns_to_dbu $core_margin]}]
set sides [dict create]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match dil_* $name]} {
        set low_gap [expr {$y > $band_bottom && $y < [$s0 yMin]}]
        set high_gap [expr {$y > [$s0 yMax] && $y < $band_top}]
        set place [expr {[$box xMin] == [$die xMin] && ($low_gap || $high_gap) ? ($low_gap ? "west low gap" : "west high gap") : "elsewhere"}]
    } elseif {[string match ups_* $name]} {
        set beside [expr {$y > $band_bottom && $y < $band_top && ($y < [$s1 yMin] || $y > [$s1 yMax])}]
        set place [expr {[$box xMax] == [$die xMax] && $beside ? "east beside S1" : "elsewhere"}]
    } else {
        set place [expr {[$box yMin] == [$die yMin] && $x > $south_left && $x < $south_right ? "south middle channel" : "elsewhere"}]
    }
    dict lappend sides $place $name
}
if {[dict exists $sides elsewhere]} {
    miss "pins off their planned edge: [lrange [dict get $sides elsewhere] 0 9]"
} elseif {![dict exists $sides "west low gap"] || ![dict exists $sides "west high gap"]} {
    miss "the dilation bus is not split across both gaps beside S0"
} else {
    pass "pins: [join [lmap {place names} $sides {string cat [llength $names] " " $place}] {, }]"
}

# Pin positions: each signal pin's shape where the pin plan puts it
set plan_file [file join $flow_root flow $flow_block pins.tcl]
set planned [dict create]
set channel [open $plan_file r]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^frozen_pin \{(\S+)\} (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x0 y0 x1 y1]} {
        dict set planned $name [list $layer $x0 $y0 $x1 $y1]
    }
}
close $channel
set moved {}
set signal_pins 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set name [$term getName]
    if {![dict exists $planned $name]} {
        lappend moved "$name (not in the plan)"
        continue
    }
    lassign [dict get $planned $name] layer x0 y0 x1 y1
    set shapes [concat {*}[lmap pin [$term getBPins] {$pin getBoxes}]]
    if {[llength $shapes] != 1} {
        lappend moved "$name has [llength $shapes] shapes, planned one"
        continue
    }
    set box [lindex $shapes 0]
    if {[[$box getTechLayer] getName] ne $layer} {
        lappend moved "$name on [[$box getTechLayer] getName], planned $layer"
        continue
    }
    set found [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $value}]
    foreach value $found want [list $x0 $y0 $x1 $y1] {
        if {abs($value - $want) > 0.0005} {
            lappend moved "$name at [join $found { }], planned $x0 $y0 $x1 $y1"
            break
        }
    }
}
if {[llength $moved] || $signal_pins != [dict size $planned]} {
    miss "pins off the pin plan ($signal_pins signal pins, [dict size $planned] planned): [lrange $moved 0 4]"
} else {
    pass "pins: all $signal_pins signal pins where the pin plan puts them"
}

# Routing layers: signals on met1 to met4, supply pins only on met5 strap ends
set before $misses
if {$signal_layers ne "met1-met4"} {
    miss "the flow routes signals on $signal_layers"
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$term getSigType] in {POWER GROUND} ? $layer ne "met5" : $layer ni {met2 met3}} {
                miss "pin [$term getName] on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] eq "met5"} {
            miss "net [$net getName] is routed on met5"
            break
        }
    }
}
if {$misses == $before} {
    pass "routing layers: signals $signal_layers, supply pins on met5"
}

# Scan chains: each runs from its scan input through scan flops, by their scan data pins, to its scan output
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

# The pins that a net reaches through buffers and inverters, each with the count of inversions
proc next_loads {net {inversions 0}} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set output [repeater_output $inst]
        if {$output ne ""} {
            lappend loads {*}[next_loads [[$inst findITerm $output] getNet] [expr {$inversions + ($output eq "Y")}]]
        } else {
            lappend loads [list $term $inversions]
        }
    }
    foreach term [$net getBTerms] {
        lappend loads [list $term $inversions]
    }
    return $loads
}

set chained 0
for {set chain 0} {$chain < [llength [concat {*}[dict values $scan_plan]]]} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while 1 {
        set scan_loads [lmap load [next_loads $net] {
            lassign $load term inversions
            expr {[$term getTypeName] eq "dbITerm" && [[$term getMTerm] getName] eq "SCD" ? $term : [continue]}
        }]
        if {[llength $scan_loads] != 1} {
            if {[info exists ::env(CHECK_DEBUG)] && $last ne ""} {
                puts "debug: after [$last getName] net [$net getName]: [lmap t [$net getITerms] {string cat [[$t getInst] getName] / [[[$t getInst] getMaster] getName] / [[$t getMTerm] getName]}]"
            }
            break
        }
        set last [[lindex $scan_loads 0] getInst]
        incr length
        set net [[$last findITerm Q] getNet]
    }
    # The last flop reaches the scan output through the gate that the scan enable opens
    set reaches 0
    foreach load [next_loads $net] {
        set term [lindex $load 0]
        if {[$term getTypeName] ne "dbITerm"} {
            continue
        }
        set inst [$term getInst]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                foreach end [lmap load [next_loads [$output getNet]] {lindex $load 0}] {
                    if {[$end getTypeName] eq "dbBTerm" && [$end getName] eq "scan_out\[$chain\]"} {
                        set reaches 1
                    }
                }
            }
        }
    }
    if {!$length || !$reaches} {
        miss "chain $chain from scan_in\[$chain\] holds $length flops and does not reach scan_out\[$chain\]"
    } elseif {[string match $synchronizer_first_stage [$last getName]]} {
        miss "chain $chain ends on the first synchronizer stage [$last getName]"
    } else {
        puts "check: chain $chain holds $length flops, last [$last getName]"
    }
    incr chained $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
if {$chained != $scan_flops} {
    miss "the chains hold $chained of $scan_flops scan flops"
} else {
    pass "[llength [concat {*}[dict values $scan_plan]]] chains hold all $scan_flops scan flops"
}

if {$misses} {
    puts "check: FAIL, $misses misses"
    exit 1
}
puts "check: PASS"
