# Hand-off view check

set flow_root [file normalize [file join [file dirname [info script]] ..]]
set flow_block $::env(FLOW_BLOCK)
source [file join $flow_root flow $flow_block setup.tcl]
set_thread_count $::env(THREADS)
cd $flow_root

proc stop {text} {
    puts "views: cannot run, $text"
    exit 2
}
foreach name {VIEW_STEP VIEW_WORK} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set step $::env(VIEW_STEP)
set work_dir [file normalize $::env(VIEW_WORK)]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
file mkdir $work_dir

set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "views: FAIL $text"
}
proc pass {text} {
    puts "views: pass $text"
}
proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Clock of each port, by the interface description
proc port_clock {name} {
    if {[string match reg_* $name]} {
        return reg_clk
    }
    return clk
}

# Planned edge of each port
proc port_edge {name} {
    if {[string match dil_* $name]} {
        return west
    } elseif {[string match ups_* $name]} {
        return east
    }
    return south
}

# Setup, hold and output figures of a port on the loaded design, counted like a timing view's arcs:
# from the arrival at the port (driver included) to the clock edge at the capture register's
# own clock pin, and for an output from the clock edge at the clock port
proc port_timing {pin_name is_input} {
    set figures {}
    foreach {kind delay} {max max min min} {
        if {$is_input} {
            set ends [find_timing_paths -from [get_ports $pin_name] -path_delay $delay -sort_by_slack]
        } else {
            set ends [find_timing_paths -to [get_ports $pin_name] -path_delay $delay -sort_by_slack]
        }
        if {![llength $ends]} {
            continue
        }
        set clock ""
        foreach end $ends {
            set clock [get_property $end [expr {$is_input ? "endpoint_clock" : "startpoint_clock"}]]
            if {$clock ne ""} {
                break
            }
        }
        if {$clock eq ""} {
            continue
        }
        set points [get_property $end points]
        set port_arrival [get_property [lindex $points 0] arrival]
        set end_arrival [get_property [lindex $points end] arrival]
        set slack [get_property $end slack]
        set edge [expr {[$end target_clk_time] * 1e9}]
        if {$is_input} {
            set value [expr {$kind eq "max" ? $edge - $slack - $port_arrival : $port_arrival - $slack - $edge}]
            set arc [expr {$kind eq "max" ? "setup" : "hold"}]
        } else {
            set value $end_arrival
            set arc [expr {$kind eq "max" ? "output_max" : "output_min"}]
        }
        dict set figures $arc [list [get_name $clock] $value]
    }
    return $figures
}

proc undriven_clocks {line} {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        if {![string match {*\[all_inputs\]*} $line]} {
            stop "cannot tell whether this driving cell is on a clock port: $line"
        }
        return [string map {{[all_inputs]} {[all_inputs -no_clocks]}} $line]
    }
    return $line
}

proc clock_ports {} {
    lsort -unique [concat {*}[lmap clock [all_clocks] {lmap source [get_property $clock sources] {get_full_name $source}}]]
}

if {$step eq "layout"} {
    # Time the final layout at one corner with the hand-off constraints, and keep its pins and figures
    foreach name {VIEW_CORNER VIEW_LAYOUT VIEW_SDC} {
        if {![info exists ::env($name)]} {
            stop "$name is not set"
        }
    }
    set corner $::env(VIEW_CORNER)
    set layout [file normalize $::env(VIEW_LAYOUT)]
    set sdc_file [file normalize $::env(VIEW_SDC)]
    set spef_file [file join [file dirname $layout] ${design_top}_$corner.spef]
    set cell_lib [file join $cell_lib_dir sky130_fd_sc_hd__$corner.lib]
    if {$corner ni $corners} {
        stop "corner $corner is not one of $corners"
    }
    set sram_lib [dict get $sram_libs $corner]
    foreach path [list $layout $sdc_file $spef_file $cell_lib $sram_lib] {
        if {![file readable $path]} {
            stop "$path is missing"
        }
    }
    puts "views: layout $layout at $corner, constraints $sdc_file"

    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_liberty $cell_lib
    read_liberty $sram_lib
    if {[file extension $layout] eq ".def"} {
        read_def $layout
    } else {
        read_db $layout
    }
    # Leave the clock ports undriven, as the timing views do, since the chip's tree drives them
    set ::clock_tree_built 1
    set undriven_sdc [file join $work_dir undriven_clocks_$corner.sdc]
    set channel [open $undriven_sdc w]
    foreach line [split [read_text $sdc_file] "\n"] {
        puts $channel [undriven_clocks $line]
    }
    close $channel
    read_sdc $undriven_sdc
    set_propagated_clock [all_clocks]
    read_spef $spef_file

    # Leave the clock uncertainty out, as a timing view does
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]

    set block [ord::get_db_block]
    set die [$block getDieArea]
    set reference [dict create corner $corner layout $layout \
        die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set reference mean_arrival [get_full_name $source] [mean_clock_arrival [get_name $clock]]
        }
    }
    foreach term [$block getBTerms] {
        set name [$term getName]
        set boxes {}
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] \
                    {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]]
            }
        }
        dict set reference pins $name $boxes
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        dict set reference timing $name [port_timing $name [expr {[$term getIoType] eq "INPUT"}]]
    }
    set path [file join $work_dir layout_$corner.dict]
    set channel [open $path w]
    puts $channel $reference
    close $channel
    set channel [open [file join $work_dir mean_arrival_$corner.txt] w]
    foreach clock [dict keys [dict get $reference mean_arrival]] {
        puts [format "views: %s mean arrival from %s at its registers %.3f ns" $corner $clock [dict get $reference mean_arrival $clock]]
        puts $channel [format "%s %.4f" $clock [dict get $reference mean_arrival $clock]]
    }
    close $channel
    puts "views: wrote $path"
    exit 0
}

if {$step ne "views"} {
    stop "VIEW_STEP is $step, not layout or views"
}

# Views: the abstract and the three timing views, against the RTL and the layout's figures
foreach name {VIEW_DIR VIEW_SDC VIEW_CORNER} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set view_corner $::env(VIEW_CORNER)
if {$view_corner ni $corners} {
    stop "corner $view_corner is not one of $corners"
}
set view_dir [file normalize $::env(VIEW_DIR)]
# The views may differ from the layout's own figures by the hold uncertainty of the block's constraints
set margin_ns [expr {[info exists ::env(VIEW_MARGIN_NS)] ? $::env(VIEW_MARGIN_NS) : 0.05}]
set view_lef [file join $view_dir $design_top.lef]
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $design_top}]
set view_libs [dict create]
foreach corner $corners {
    dict set view_libs $corner [file join $view_dir ${view_name}_$corner.lib]
}
set rtl_file [file join $flow_root rtl $design_top.sv]
set package_file [file join $flow_root rtl ${design_top}_pkg.sv]
set handoff_sdc_file [file normalize $::env(VIEW_SDC)]
foreach path [list $view_lef {*}[dict values $view_libs] $rtl_file $package_file $handoff_sdc_file] {
    if {![file readable $path]} {
        stop "$path is missing"
    }
}
set references [dict create]
foreach corner $corners {
    set path [file join $work_dir layout_$corner.dict]
    if {![file readable $path]} {
        stop "the layout figures $path are missing"
    }
    dict set references $corner [read_text $path]
}
puts "views: $view_dir at $view_corner"

# Read the ports of the RTL, with widths from the package's constants
set constants {}
foreach {all name value} [regexp -all -inline -line {^\s*localparam\s+int\s+(\w+)\s*=\s*([0-9]+)\s*;} [read_text $package_file]] {
    dict set constants $name $value
}
set rtl_ports {}
set rtl_bits {}
foreach line [split [read_text $rtl_file] "\n"] {
    if {![regexp {^\s*(input|output)\s+logic\s*(\[([^\]]+)\])?\s*(\w+)\s*,?\s*$} $line -> direction range bounds name]} {
        continue
    }
    if {$range eq ""} {
        lappend rtl_bits $name $direction
        lappend rtl_ports [list $name $direction ""]
        continue
    }
    set bounds [string map $constants $bounds]
    if {![regexp {^([0-9+\-* ]+):([0-9+\-* ]+)$} $bounds -> high low]} {
        stop "cannot read the range \[$bounds\] of port $name"
    }
    set high [expr $high]
    set low [expr $low]
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend rtl_bits "$name\[$bit\]" $direction
    }
    lappend rtl_ports [list $name $direction "\[$high:$low\]"]
}
if {![llength $rtl_ports]} {
    stop "no port found in $rtl_file"
}
puts "views: the RTL has [llength $rtl_ports] ports, [dict size $rtl_bits] bits"

# Write a top that holds the block once
set top_file [file join $work_dir view_top_$view_corner.v]
set channel [open $top_file w]
puts $channel "module view_top ("
puts $channel [join [lmap port $rtl_ports {lassign $port name direction range; string cat "  " $direction " " $range " " $name}] ",\n"]
puts $channel ");"
puts $channel "  $design_top u_block ("
puts $channel [join [lmap port $rtl_ports {string cat "    ." [lindex $port 0] " (" [lindex $port 0] ")"}] ",\n"]
puts $channel "  );"
puts $channel "endmodule"
close $channel
puts "views: wrote $top_file"

# Read the abstract and this corner's timing view into the router's database and the timer. Each
# corner has a session of its own, because with several views loaded an arc that one view lacks is
# timed with the tables of the view that the top was linked with.
read_lef $tech_lef
read_lef $cell_lef
read_lef $view_lef
read_liberty [file join $cell_lib_dir sky130_fd_sc_hd__$view_corner.lib]
read_liberty [dict get $view_libs $view_corner]
read_verilog $top_file
link_design view_top

# Time the top with the hand-off constraints' grade settings, clocks, loads and drivers, the clock
# ports undriven as in the views. The views' clock-to-output arcs carry no derate, so the top applies
# the block's own cell and net derates, as a chip that keeps the same on-chip variation will.
foreach line [split [read_text $handoff_sdc_file] "\n"] {
    if {[regexp {^\s*set\s+\w+\s+[0-9.]+\s*$} $line] || [regexp {^\s*(create_clock|set_load)\s} $line]
        || ([regexp {^\s*set_timing_derate\s} $line] && ![string match {*\[get_*} $line])} {
        eval $line
    } elseif {[regexp {^\s*set_driving_cell\s} $line]} {
        eval [undriven_clocks $line]
    }
}
set_propagated_clock [all_clocks]
set clock_ports [clock_ports]

proc grow {outline box} {
    if {![llength $outline]} {
        return $box
    }
    lassign $outline x0 y0 x1 y1
    lassign $box a0 b0 a1 b1
    list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]
}
proc um_box {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}
proc touching_edges {outline box} {
    lassign $outline x0 y0 x1 y1
    lassign $box layer a0 b0 a1 b1
    set edges {}
    foreach {edge touches} [list west [expr {$a0 == $x0}] east [expr {$a1 == $x1}] south [expr {$b0 == $y0}] north [expr {$b1 == $y1}]] {
        if {$touches} {
            lappend edges $edge
        }
    }
    return $edges
}

# Timing views: name, conditions and clock insertion of each corner
proc corner_conditions {corner} {
    regexp {^[a-z]+_(n?)([0-9]+)C_([0-9])v([0-9]+)$} $corner -> negative temperature volts hundredths
    list [expr {($negative eq "n" ? -1 : 1) * [scan $temperature %d]}] [expr {$volts + [scan $hundredths %d] / 100.0}]
}
# First value of every clock-tree-path table of a clock pin, from the lines of its pin group
proc insertion {text clock type} {
    set values {}
    set inside 0
    set timing_type ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            set inside [expr {$pin eq $clock}]
        } elseif {$inside && [regexp {^\s*timing\s*\(} $line]} {
            set timing_type ""
        } elseif {$inside && [regexp {timing_type\s*:\s*(\w+)} $line -> timing_type]} {
        } elseif {$inside && $timing_type eq $type && [regexp {values\s*\(\s*"([-0-9.eE+]+)} $line -> value]} {
            lappend values $value
        }
    }
    return $values
}

# Abstract and the text of the three timing views, once, in the session of the first corner
if {$view_corner eq [lindex $corners 0]} {
    # Abstract: every RTL bit is a pin on its planned edge and layer, where the layout has it
    set master [[ord::get_db] findMaster $design_top]
    if {$master eq "NULL"} {
        stop "the abstract holds no macro $design_top"
    }
    set shapes {}
    set outline {}
    foreach obstruction [$master getObstructions] {
        set outline [grow $outline [um_box $obstruction]]
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                dict lappend shapes [$mterm getName] [list $layer {*}[um_box $box]]
                set outline [grow $outline [um_box $box]]
            }
        }
    }
    set size [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
    set layout_die [dict get $references ss_100C_1v60 die]
    lassign $outline x0 y0 x1 y1
    puts [format "views: abstract size %.2f x %.2f um, shapes from (%.2f, %.2f) to (%.2f, %.2f)" {*}$size $x0 $y0 $x1 $y1]
    if {$outline ne $layout_die} {
        fail "the abstract's shapes span $outline um, the layout's die $layout_die um"
    } else {
        pass [format "the abstract's shapes span the layout's die, %.2f x %.2f um" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }


    set edge_layers [dict create west $horizontal_pin_layer east $horizontal_pin_layer south $vertical_pin_layer north $vertical_pin_layer]
    set layout_pins [dict get $references ss_100C_1v60 pins]
    set placed [dict create]
    set misplaced 0
    dict for {name direction} $rtl_bits {
        if {![dict exists $shapes $name]} {
            fail "RTL port $name is no pin of the abstract"
            continue
        }
        set edge [port_edge $name]
        set boxes [dict get $shapes $name]
        foreach box $boxes {
            set edges [touching_edges $outline $box]
            if {$edge ni $edges} {
                fail "pin $name lies on [expr {[llength $edges] ? [join $edges ,] : {no edge}}] at [lrange $box 1 end], planned $edge"
                incr misplaced
            } elseif {[lindex $box 0] ne [dict get $edge_layers $edge]} {
                fail "pin $name is on [lindex $box 0], planned [dict get $edge_layers $edge] on the $edge edge"
                incr misplaced
            }
        }
        if {![dict exists $layout_pins $name] || [lsort $boxes] ne [lsort [dict get $layout_pins $name]]} {
            fail "pin $name of the abstract differs from the layout's: $boxes against [expr {[dict exists $layout_pins $name] ? [dict get $layout_pins $name] : {none}}]"
            incr misplaced
        }
        dict incr placed $edge
    }
    foreach name [dict keys $shapes] {
        set mterm [$master findMTerm $name]
        if {[$mterm getSigType] in {POWER GROUND}} {
            set edges [lsort -unique [concat {*}[lmap box [dict get $shapes $name] {touching_edges $outline $box}]]]
            set layers [lsort -unique [lmap box [dict get $shapes $name] {lindex $box 0}]]
            if {$edges ne {east west} || $layers ne "met5"} {
                fail "supply pin $name lies on $edges on $layers, planned the west and east edges on met5"
            } else {
                pass "supply pin $name: [llength [dict get $shapes $name]] met5 feed points on the west and east edges"
            }
        } elseif {![dict exists $rtl_bits $name]} {
            fail "pin $name of the abstract is no port of the RTL"
        }
    }
    if {!$misplaced} {
        pass "[dict size $rtl_bits] RTL bits are pins of the abstract, as in the layout: [join [lmap {edge count} $placed {string cat $count " " $edge}] {, }]"
    }

    set latencies [dict create]
    foreach corner $corners {
        set text [read_text [dict get $view_libs $corner]]
        regexp {library\s*\(\s*"?(\w+)"?\s*\)} $text -> library
        regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature
        regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> voltage
        lassign [corner_conditions $corner] planned_temperature planned_voltage
        if {$library ne "${view_name}_$corner" || abs($temperature - $planned_temperature) > 0.01 || abs($voltage - $planned_voltage) > 0.001} {
            fail "the $corner view is library $library at $temperature C and $voltage V"
        } else {
            pass "the $corner view is library $library at $temperature C and $voltage V"
        }
        set lib_pins {}
        foreach {all pin} [regexp -all -inline {\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $text] {
            lappend lib_pins $pin
        }
        set missing [lmap bit [dict keys $rtl_bits] {expr {$bit in $lib_pins ? [continue] : $bit}}]
        set extra [lmap pin $lib_pins {expr {[dict exists $rtl_bits $pin] ? [continue] : $pin}}]
        if {[llength $missing] || [llength $extra]} {
            fail "the $corner view lacks the RTL bits [lrange $missing 0 9] and has the pins [lrange $extra 0 9] beyond them"
        }
        foreach clock $clock_ports {
            set early [insertion $text $clock min_clock_tree_path]
            set late [insertion $text $clock max_clock_tree_path]
            if {![llength $early] || ![llength $late]} {
                fail "the $corner view gives $clock no clock insertion"
                continue
            }
            set low [tcl::mathfunc::min {*}$early]
            set high [tcl::mathfunc::max {*}$late]
            set mean [dict get $references $corner mean_arrival $clock]
            dict set latencies $clock $corner [list $low $high]
            puts [format "views: %s %-7s insertion %.3f to %.3f ns, the layout's mean at its registers %.3f ns" $corner $clock $low $high $mean]
            if {$mean < $low - $margin_ns || $mean > $high + $margin_ns} {
                fail [format "the %s view's %s insertion %.3f to %.3f ns does not hold the layout's mean arrival %.3f ns" $corner $clock $low $high $mean]
            }
        }
    }
    dict for {clock by_corner} $latencies {
        if {[dict size $by_corner] != 3} {
            continue
        }
        lassign [lmap corner $corners {lindex [dict get $by_corner $corner] 1}] slow typical fast
        if {!($slow > $typical && $typical > $fast)} {
            fail [format "%s insertion is not slowest at ss and fastest at ff: %.3f, %.3f, %.3f ns" $clock $slow $typical $fast]
        } else {
            pass [format "%s insertion falls from ss to tt to ff: %.3f, %.3f, %.3f ns" $clock $slow $typical $fast]
        }
    }
}

# Time each data port at zero delay from its own clock, and compare each arc with the layout's own
# figure at that corner
dict for {name direction} $rtl_bits {
    if {$name in $clock_ports} {
        continue
    }
    if {$direction eq "input"} {
        set_input_delay 0 -clock [port_clock $name] [get_ports $name]
    } else {
        set_output_delay 0 -clock [port_clock $name] [get_ports $name]
    }
}

set compared 0
set worst {0 ""}
set largest {}
set corner $view_corner
set layout_timing [dict get $references $corner timing]
dict for {name direction} $rtl_bits {
    if {$name in $clock_ports} {
        continue
    }
    set view_figures [port_timing $name [expr {$direction eq "input"}]]
    set layout_figures [expr {[dict exists $layout_timing $name] ? [dict get $layout_timing $name] : {}}]
    set arcs [expr {$direction eq "input" ? {setup hold} : {output_max output_min}}]
    if {![dict size $layout_figures] && ![dict size $view_figures]} {
        puts "views: $name has no timed path in the layout, and none in the view"
        continue
    }
    foreach arc $arcs {
        if {![dict exists $layout_figures $arc] && ![dict exists $view_figures $arc]} {
            continue
        }
        if {![dict exists $layout_figures $arc]} {
            fail "$corner $name: the layout times no $arc path, but the view has one"
            continue
        }
        if {![dict exists $view_figures $arc]} {
            fail "$corner $name: the view has no $arc arc"
            continue
        }
        lassign [dict get $layout_figures $arc] layout_clock layout_value
        lassign [dict get $view_figures $arc] view_clock view_value
        if {$view_clock ne [port_clock $name] || $layout_clock ne [port_clock $name]} {
            fail "$corner $name: $arc arc on $view_clock in the view and $layout_clock in the layout, planned [port_clock $name]"
            continue
        }
        set difference [expr {$view_value - $layout_value}]
        incr compared
        if {abs($difference) > abs([lindex $worst 0])} {
            set worst [list $difference "$corner $name $arc"]
        }
        if {![dict exists $largest $arc] || abs($difference) > [dict get $largest $arc]} {
            dict set largest $arc [expr {abs($difference)}]
        }
        if {abs($difference) > $margin_ns} {
            fail [format "%s %s %s: view %.3f ns, layout %.3f ns, %+.3f ns apart, over %.3f ns" $corner $name $arc $view_value $layout_value $difference $margin_ns]
        }
    }
}

# Named ports, side by side
puts "views: port         corner        arc clock layout/view, ns"
foreach name {dil_valid dil_data[0] dil_data[63] dil_ready ups_ready ups_valid ups_data[31] reg_req reg_ack reg_rdata[0] rst_n reg_rst_n} {
    set view_figures [port_timing $name [expr {[dict get $rtl_bits $name] eq "input"}]]
    set layout_figures [dict get $references $corner timing $name]
    set row {}
    dict for {arc figure} $layout_figures {
        set view none
        if {[dict exists $view_figures $arc]} {
            set view [format %.3f [lindex [dict get $view_figures $arc] 1]]
        }
        lappend row [format "%s %s %.3f/%s" $arc [lindex $figure 0] [lindex $figure 1] $view]
    }
    puts [format "views: %-12s %-13s %s" $name $corner [join $row ", "]]
}
puts "views: $corner largest difference [join [lmap {arc value} $largest {format "%s %.3f ns" $arc $value}] {, }]"
puts [format "views: %d arcs compared with the layout, largest difference %+.3f ns (%s), allowed %.3f ns" $compared {*}$worst $margin_ns]
if {!$compared} {
    fail "no arc was compared"
}

if {$failures} {
    puts "views: FAIL, $failures failures"
    exit 1
}
puts "views: PASS"
