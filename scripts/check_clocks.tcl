# Clock arrival and slew check

set flow_root [file normalize [file join [file dirname [info script]] ..]]
set flow_block $::env(FLOW_BLOCK)
source [file join $flow_root flow $flow_block setup.tcl]
set_thread_count $::env(THREADS)
cd $flow_root

proc stop {text} {
    puts "clocks: cannot run, $text"
    exit 2
}
foreach name {CLOCK_MODE CLOCK_CORNER CLOCK_LAYOUT} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set layout [file normalize $::env(CLOCK_LAYOUT)]
puts "clocks: mode $mode, corner $corner, layout $layout"

set failures 0
proc fail {text {count 1}} {
    global failures
    incr failures $count
    puts "clocks: FAIL $text"
}
proc ps {seconds} {
    expr {round($seconds * 1000.0)}
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc clock_names {} {
    lsort [lmap clock [all_clocks] {get_name $clock}]
}

if {$corner ni $corners} {
    stop "corner $corner is not one of $corners"
}
set sdc_file [file join $flow_root constraints $mode.sdc]
set cell_lib [file join $cell_lib_dir sky130_fd_sc_hd__$corner.lib]
set sram_lib [dict get $sram_libs $corner]
foreach path [list $layout $sdc_file $cell_lib $sram_lib] {
    if {![file readable $path]} {
        stop "$path is missing"
    }
}

# Read the layout and the corner's libraries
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

# Read the mode's constraints with the tree built, keeping every slew limit they set on clock paths.
# A limit on clocks without -clock_path or -data_path holds for both paths.
rename set_max_transition constraints_set_max_transition
set clock_slew_limits {}
proc set_max_transition {args} {
    global clock_slew_limits
    set objects [lindex $args end]
    set on_clocks [expr {[llength $objects] && [llength [lsearch -all -not $objects *_p_Clock]] == 0}]
    if {$on_clocks && ("-clock_path" in $args || "-data_path" ni $args)} {
        set edges {}
        foreach edge {rise fall} {
            if {"-$edge" in $args} {
                lappend edges $edge
            }
        }
        if {![llength $edges]} {
            set edges {rise fall}
        }
        set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
        set clocks [lmap clock $objects {get_name $clock}]
        lappend clock_slew_limits [list $value $edges $clocks]
    }
    uplevel 1 [list constraints_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Take the flow's extracted parasitics where it wrote them, and global-route estimates where it wrote none
set spef_pattern [expr {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""
    ? $::env(CLOCK_SPEF) : [file join [file dirname $layout] ${design_top}_CORNER.spef]}]
set spef_file [string map [list CORNER $corner] $spef_pattern]
set found 0
foreach name $corners {
    incr found [file exists [string map [list CORNER $name] $spef_pattern]]
}
if {[file exists $spef_file]} {
    read_spef $spef_file
    puts "clocks: parasitics extracted, from $spef_file"
} elseif {$found} {
    stop "$spef_file is missing, while $found of the [llength $corners] corners have a SPEF file"
} else {
    source $rc_script
    set_routing_layers -signal $signal_layers -clock $clock_layers
    dict for {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
    puts "clocks: parasitics ESTIMATED from a global route, since no SPEF matches $spef_pattern"
}

# Collect the pins of each clock's tree: buffers, gates, muxes and the clock pins it ends on
proc tree_pins {clock} {
    set pins {}
    set seen [dict create]
    set queue [[get_clocks $clock] sources]
    while {[llength $queue]} {
        set queue [lassign $queue driver]
        foreach net [get_nets -quiet -of_objects $driver] {
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                set name [get_full_name $pin]
                if {[dict exists $seen $name] || ![sta::is_clock $pin]} {
                    continue
                }
                dict set seen $name 1
                lappend pins $pin
                foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                    # An output that drives nothing, such as an antenna load cell's, carries no clock on
                    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"]
                    if {[sta::is_clock $output] && [llength $loads] && ![dict exists $seen [get_full_name $output]]} {
                        dict set seen [get_full_name $output] 1
                        lappend pins $output
                        lappend queue $output
                    }
                }
            }
        }
    }
    return $pins
}
set trees [dict create]
foreach clock [clock_names] {
    dict set trees $clock [tree_pins $clock]
    if {[llength [dict get $trees $clock]] < 2} {
        fail "$clock reaches no clock pin"
    }
}

# Check that the SPEF covers every net of the trees
if {[file exists $spef_file]} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set unannotated [dict create]
    foreach name [lrange [split $text "\n"] 1 end] {
        dict set unannotated [string trim $name] 1
    }
    dict for {clock pins} $trees {
        set bare {}
        foreach pin [concat [[get_clocks $clock] sources] $pins] {
            if {[dict exists $unannotated [get_full_name $pin]]} {
                lappend bare [get_full_name $pin]
            }
        }
        if {[llength $bare]} {
            fail "$clock: [llength $bare] tree nets without parasitics, such as [lindex $bare 0]" [llength $bare]
        }
    }
}

# Name the clock pin of every register, macros and clock gates aside
set register_clock_pin [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
        continue
    }
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
        continue
    }
    dict set register_clock_pin [get_full_name $cell] $pin
}
set async_pins [dict create]
foreach pin [all_registers -async_pins] {
    dict set async_pins [get_full_name $pin] 1
}

# Find the registers that an input port feeds and those that drive an output port
set port_registers [dict create input {} output {}]
foreach port [all_inputs -no_clocks] {
    foreach pin [get_fanout -from $port -endpoints_only] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $register_clock_pin $cell] && ![dict exists $async_pins [get_full_name $pin]]} {
            dict set port_registers input $cell [get_name $port]
        }
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $register_clock_pin $cell] && [dict get $register_clock_pin $cell] eq $pin} {
            dict set port_registers output $cell [get_name $port]
        }
    }
}
puts "clocks: [dict size [dict get $port_registers input]] registers fed by input ports,\
    [dict size [dict get $port_registers output]] driving output ports"

# The clock's latency at a pin, midway between its early and late arrival of the rising edge
proc latency {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        stop "no arrival of $clock at [get_full_name $pin] in the timing report"
    }
    set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    expr {($early + $late) / 2.0 - $rise}
}
proc pin_clocks {pin} {
    lmap clock [get_property $pin clocks] {get_name $clock}
}

# Measure the latency at every register, and group the port registers by clock
set groups [dict create]
set register_port [dict merge [dict get $port_registers output] [dict get $port_registers input]]
dict for {cell pin} $register_clock_pin {
    set clocks [pin_clocks $pin]
    if {![llength $clocks] && [dict exists $register_port $cell]} {
        fail "$cell on port [dict get $register_port $cell] has no clock"
    }
    foreach clock $clocks {
        set time [latency $pin $clock]
        dict set groups $clock all $cell $time
        if {[dict exists $register_port $cell]} {
            dict set groups $clock port $cell $time
        }
        foreach group {input output} {
            if {[dict exists $port_registers $group $cell]} {
                dict set groups $clock $group $cell $time
            }
        }
    }
}

# Measure the latency at every SRAM clock pin
set macro_pins [get_pins {u_field*.u_macro/clk0 u_strip*.u_macro/clk0}]
if {[llength $macro_pins] != 10} {
    stop "found [llength $macro_pins] of the ten SRAM clock pins"
}
foreach pin $macro_pins {
    set clocks [pin_clocks $pin]
    if {![llength $clocks]} {
        fail "[get_full_name $pin] has no clock"
    }
    foreach clock $clocks {
        dict set groups $clock sram [get_full_name [get_cells -of_objects $pin]] [latency $pin $clock]
    }
}

# Hold each clock's port registers to the mean of their latencies, and show where the SRAMs stand
set skew_percent [expr {[info exists ::env(CLOCK_SKEW_PERCENT)] ? $::env(CLOCK_SKEW_PERCENT) : 3.0}]
set skew_ps [expr {[info exists ::env(CLOCK_SKEW_PS)] ? $::env(CLOCK_SKEW_PS) : 500.0}]
foreach clock [clock_names] {
    if {![dict exists $groups $clock port]} {
        fail "$clock reaches no port register"
        continue
    }
    set period [sta::time_sta_ui [[get_clocks $clock] period]]
    set limit [expr {max($skew_percent / 100.0 * $period, $skew_ps / 1000.0)}]
    set port_latencies [dict get $groups $clock port]
    set centre [mean [dict values $port_latencies]]
    puts [format "clocks: %s, period %.2f ns, port registers within %d ps of their mean (the larger of %.1f%% and %.0f ps)" \
        $clock $period [ps $limit] $skew_percent $skew_ps]
    puts [format "clocks:   %-8s %5s %8s %8s %8s %8s %12s" group count min max mean spread "port offset"]
    foreach group {input output port sram all} {
        if {![dict exists $groups $clock $group]} {
            continue
        }
        set values [dict values [dict get $groups $clock $group]]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts [format "clocks:   %-8s %5d %8d %8d %8d %8d %12d" $group [llength $values] \
            [ps $low] [ps $high] [ps [mean $values]] [ps [expr {$high - $low}]] [ps [expr {max($high - $centre, $centre - $low)}]]]
    }
    if {[dict exists $groups $clock sram]} {
        dict for {cell time} [dict get $groups $clock sram] {
            puts [format "clocks:   %-20s %6d ps, %+5d ps from the port mean" $cell [ps $time] [ps [expr {$time - $centre}]]]
        }
    }
    set beyond [dict filter $port_latencies script {cell time} {expr {abs($time - $centre) > $limit}}]
    foreach cell [lrange [dict keys $beyond] 0 9] {
        set time [dict get $beyond $cell]
        fail [format "%s on %s: latency %d ps, %+d ps from the port mean" \
            $cell [dict get $register_port $cell] [ps $time] [ps [expr {$time - $centre}]]]
    }
    if {[dict size $beyond] > 10} {
        fail "$clock: [expr {[dict size $beyond] - 10}] more port registers beyond the limit" [expr {[dict size $beyond] - 10}]
    }
}

# Read the slew at every pin of each tree, and hold it to the constraints' clock-path limit where they set one
if {[info exists ::env(CLOCK_SLEW_NS)] && $::env(CLOCK_SLEW_NS) ne ""} {
    lappend clock_slew_limits [list $::env(CLOCK_SLEW_NS) {rise fall} [clock_names]]
    puts "clocks: clock-path slew limit of $::env(CLOCK_SLEW_NS) ns given to the check"
}
dict for {clock pins} $trees {
    set limit [dict create]
    foreach entry $clock_slew_limits {
        lassign $entry value edges clocks
        if {$clock in $clocks} {
            foreach edge $edges {
                dict set limit $edge [expr {[dict exists $limit $edge] ? min($value, [dict get $limit $edge]) : $value}]
            }
        }
    }
    set worst 0.0
    set worst_pin ""
    set over {}
    set over_pins [dict create]
    set over_nets [dict create]
    set over_register_pins 0
    set tree_cells [dict create]
    foreach pin $pins {
        if {[get_property $pin direction] eq "output"} {
            dict set tree_cells [get_full_name [get_cells -of_objects $pin]] 1
        }
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {[dict exists $limit $edge] && $slew > [dict get $limit $edge]} {
                lappend over [format "%s slew %d ps at %s over the %d ps limit" $edge [ps $slew] [get_full_name $pin] [ps [dict get $limit $edge]]]
                if {![dict exists $over_pins [get_full_name $pin]]} {
                    dict set over_pins [get_full_name $pin] 1
                    dict set over_nets [get_full_name [get_nets -of_objects $pin]] 1
                    if {[dict exists $register_clock_pin [get_full_name [get_cells -of_objects $pin]]]
                        && [get_full_name [dict get $register_clock_pin [get_full_name [get_cells -of_objects $pin]]]] eq [get_full_name $pin]} {
                        incr over_register_pins
                    }
                }
            }
        }
    }
    foreach text [lrange $over 0 9] {
        fail $text
    }
    if {[llength $over] > 10} {
        fail "$clock: [expr {[llength $over] - 10}] more slews over the limit" [expr {[llength $over] - 10}]
    }
    set rule [expr {[dict size $limit] ? "limit [join [lmap {edge value} $limit {string cat $edge " " [ps $value] " ps"}] {, }]" : "no clock-path limit in the constraints"}]
    puts "clocks: $clock tree, [llength $pins] pins, worst slew [ps $worst] ps at $worst_pin, $rule"
    puts "clocks: $clock tree, [dict size $tree_cells] driving cells, [dict size $over_pins] pins over the limit on [dict size $over_nets] nets, $over_register_pins of them register clock pins"
}

if {$failures} {
    puts "clocks: $mode $corner FAIL, $failures failures"
    exit 1
}
puts "clocks: $mode $corner PASS"
