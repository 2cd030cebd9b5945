# Slew of every clock-net input pin at the slow corner on one set of parasitics
#
# CLOCK_LAYOUT: the final database; CLOCK_SPEF: the SPEF of the slow corner; CLOCK_PINS_OUT: the
# output list. One line a pin: its net, the pin, its worst rising or falling slew in ns, and how far
# it lies from its net's driver along x and y, in um.

set flow_root [file normalize [file join [file dirname [info script]] ..]]
set flow_block $::env(FLOW_BLOCK)
source [file join $flow_root flow $flow_block setup.tcl]
set script_tag clock-pin-slews
source [file join $flow_root scripts script_inputs.tcl]
set_thread_count $::env(THREADS)
cd $flow_root

set layout [input_file CLOCK_LAYOUT]
set spef [input_file CLOCK_SPEF]
if {![info exists ::env(CLOCK_PINS_OUT)] || $::env(CLOCK_PINS_OUT) eq ""} {
    stop "CLOCK_PINS_OUT is not set"
}
read_slow_layout $layout
read_spef $spef

set channel [open $::env(CLOCK_PINS_OUT) w]
set count 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver_xy {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver_xy [lrange [$term getAvgXY] 1 2]
        }
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
        if {$pin eq ""} {
            continue
        }
        set distance 0.0
        if {[llength $driver_xy]} {
            lassign [$term getAvgXY] - x y
            set distance [ord::dbu_to_microns [expr {abs($x - [lindex $driver_xy 0]) + abs($y - [lindex $driver_xy 1])}]]
        }
        puts $channel [format "%s %s %.5f %.1f" [$net getName] [get_full_name $pin] \
            [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] $distance]
        incr count
    }
}
close $channel
if {$count == 0} {
    puts "clock-pin-slews: no clock pin found"
    exit 2
}
puts "clock-pin-slews: $count clock pins written to $::env(CLOCK_PINS_OUT)"
