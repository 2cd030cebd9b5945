# Slew of every clock-net input pin at the slow corner on one set of parasitics
#
# CLOCK_LAYOUT: the final database; CLOCK_SPEF: the SPEF of the slow corner; CLOCK_PINS_OUT: the
# output list. One line a pin: its net, the pin, its worst rising or falling slew in ns, and how far
# it lies from its net's driver along x and y, in um.

set flow_root [file normalize [file join [file dirname [info script]] ..]]
set flow_block $::env(FLOW_BLOCK)
source [file join $flow_root flow $flow_block setup.tcl]
source [file join $flow_root flow lib checks.tcl]
set_thread_count $::env(THREADS)
cd $flow_root

foreach name {CLOCK_LAYOUT CLOCK_SPEF CLOCK_PINS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock-pin-slews: cannot run, $name is not set"
        exit 2
    }
}
foreach path [list $::env(CLOCK_LAYOUT) $::env(CLOCK_SPEF)] {
    if {![file readable $path]} {
        puts "clock-pin-slews: cannot run, $path is missing"
        exit 2
    }
}
set corner ss_100C_1v60
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [file join $cell_lib_dir sky130_fd_sc_hd__$corner.lib]
read_liberty [dict get $sram_libs $corner]
read_db $::env(CLOCK_LAYOUT)
set ::clock_tree_built 1
read_sdc [file join $flow_root constraints func.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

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
