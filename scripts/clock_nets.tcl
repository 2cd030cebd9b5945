# Clock nets by level: driver, fanout, extent and slew at the slow corner
#
# CLOCK_LAYOUT: a stage's database; CLOCK_SPEF: a SPEF pattern with CORNER, or empty for a
# global-route estimate; CLOCK_NETS_REPORT: the output table. One line a clock net of clk, with
# its driver's cell, the kind of net (trunk, H-tree, the nets below the taps, the leaf nets), its
# sinks, the half perimeter of its pins' box, its routed or estimated wire, and its worst slew.

set flow_root [file normalize [file join [file dirname [info script]] ..]]
set flow_block $::env(FLOW_BLOCK)
source [file join $flow_root flow $flow_block setup.tcl]
set_thread_count $::env(THREADS)
cd $flow_root

foreach name {CLOCK_LAYOUT CLOCK_NETS_REPORT} {
    if {![info exists ::env($name)]} {
        puts "clock-nets: cannot run, $name is not set"
        exit 2
    }
}
set corner ss_100C_1v60
set script_tag clock-nets
source [file join $flow_root scripts script_inputs.tcl]
read_slow_layout $::env(CLOCK_LAYOUT)
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    set spef [string map [list CORNER $corner] $::env(CLOCK_SPEF)]
    if {![file exists $spef]} {
        puts "clock-nets: cannot run, $spef is missing"
        exit 2
    }
    read_spef $spef
    set basis extracted
} else {
    dict for {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set basis estimate
}

proc kind {net_name driver_name} {
    switch -glob -- $driver_name {
        clock_trunk_* { return trunk }
        clock_west_* - clock_east_* - clock_leg_* { return htree }
        clock_tap_* { return tap }
        clock_reg_root { return reg_root }
    }
    if {[string match clkbuf_leaf_* $driver_name]} {
        return leaf
    }
    if {[string match *dlclkp* [[[[ord::get_db_block] findInst $driver_name] getMaster] getName]]} {
        return gate
    }
    return upper
}

set lines {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set sinks 0
    set xs {}
    set ys {}
    set worst 0.0
    foreach term [$net getITerms] {
        lassign [$term getAvgXY] - x y
        lappend xs $x
        lappend ys $y
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
            continue
        }
        incr sinks
        set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
        if {$pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    if {$driver eq "" || ![llength $xs]} {
        continue
    }
    set hpwl [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    lappend lines [list [$net getName] [$driver getName] [[$driver getMaster] getName] [kind [$net getName] [$driver getName]] \
        $sinks $hpwl [expr {round($worst * 1000)}]]
}
set lines [lsort -integer -decreasing -index 6 $lines]
set channel [open $::env(CLOCK_NETS_REPORT) w]
puts $channel "# clock nets of $::env(CLOCK_LAYOUT) at $corner ($basis): net driver cell kind sinks hpwl_um worst_slew_ps"
foreach line $lines {
    puts $channel [format "%-48s %-40s %-28s %-8s %4d %8.1f %5d" {*}$line]
}
close $channel
set over [lmap line $lines {expr {[lindex $line 6] > 200 ? $line : [continue]}}]
set by_kind [dict create]
foreach line $over {
    dict incr by_kind [lindex $line 3]
}
puts "clock-nets: [llength $lines] clock nets, [llength $over] over 200 ps: $by_kind"
