# Stabilizer closing ECO

set block [ord::get_db_block]

# Port 1's gate and buffer stand this far from the macro's edge that faces the band, found within
# this reach of the point below or above clk1
set port1_band_gap 3.0
set port1_spot_reach 40.0

# A read clock's delay cell drives a long wire through this buffer beside it
set clock_wire_buffer sky130_fd_sc_hd__clkbuf_8

# Where an engine's gated registers are fed from another tap than the registers that launch into
# them, the launch clock comes up to 0.6 ns late, and the adder paths miss setup with room on both
# sides of the capture. Such a leaf's clock moves later by a weaker leaf buffer or clock gate, or one
# of these delay cells in front of it, slowest last, for at most this many leaves.
set late_leaf_choices {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
set late_leaf_ladders {
    {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
        sky130_fd_sc_hd__clkbuf_1}
    {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
}
set late_leaf_drivers {sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__sdlclkp_*}
set late_leaf_limit 64

# A register whose output slews slower than this at ss on a path that misses setup takes the next
# drive of its kind
set launch_slew_limit 0.40
set launch_drive_steps [dict create sky130_fd_sc_hd__sdfxtp_1 sky130_fd_sc_hd__sdfxtp_2 \
    sky130_fd_sc_hd__sdfxtp_2 sky130_fd_sc_hd__sdfxtp_4]

change_pass 1 {
    # The clock buffers' nets that reach far and are over the lower limit of such nets, ahead of the
    # setup pass, which moves clock leaves on the tree that these changes leave
    lappend touched {*}[split_long_clock_nets $clock_slew_limit $eco_clock_slew $clock_long_margin $clock_long_reach \
        $clock_driver_steps $clock_copy_cost]

    # Keep the SRAM read-data flops, clocked late on purpose, off the scan chains' ends, where they
    # would be port registers of the shift mode
    foreach {clock chains} $scan_plan {
        foreach chain $chains {
            lappend touched {*}[move_scan_ends "scan_in\[$chain\]" "scan_out\[$chain\]" $scan_enable_port \
                [concat [list $synchronizer_first_stage] $routed_scan_keep_off] $routed_scan_keep_off]
        }
    }

    # Port 1's clock gates. Where the clock repair copied one, or the net to clk1 or the gate's clock
    # is slow, the copies are merged back and a buffer beside the gate drives clk1, which lies at the
    # macro's far corner; gate and buffer then stand at the macro's edge that faces the band, below
    # or above the pin, so that the wire over the macro is the only long one, and the antenna cells
    # that the copies' wires had leave the net, for the router's own antenna cure to serve the pin.
    set slow_nets [lmap entry [slow_clock_nets $eco_clock_slew] {lindex $entry 0}]
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]}}]
    set band [ord::microns_to_dbu $port1_band_gap]
    set reach [ord::microns_to_dbu $port1_spot_reach]
    foreach inst $macros {
        set pin [$inst findITerm clk1]
        set gate [net_driver [$pin getNet]]
        set copies [llength [lmap other [$block getInsts] {expr {[string match "[regsub {(_copy[0-9]+)+$} [$gate getName] {}]_copy*" [$other getName]] ? $other : [continue]}}]]
        if {!$copies && [$pin getNet] ni $slow_nets && [[$gate findITerm CLK] getNet] ni $slow_nets} {
            continue
        }
        set gate_name [regsub {(_copy[0-9]+)+$} [$gate getName] {}]
        lappend touched {*}[drive_far_clock_pin $pin $port1_clock_buffer]
        set gate [$block findInst $gate_name]
        set buffer [$block findInst "[$gate getName]_drive"]
        set net [$pin getNet]
        set removed 0
        foreach term [$net getITerms] {
            set cell [$term getInst]
            if {[$term isInputSignal] && ([string match ANTENNA_* [$cell getName]] || [string match antload* [$cell getName]])} {
                foreach other [$cell getITerms] {
                    if {[$other getNet] ne "NULL" && [$other getNet] ne $net} {
                        lappend touched [$other getNet]
                    }
                }
                odb::dbInst_destroy $cell
                incr removed
            }
        }
        lassign [$pin getAvgXY] - pin_x pin_y
        set box [$inst getBBox]
        set edge_y [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $band : [$box yMax] + $band}]
        set keepouts [keepouts_near $inst [ord::microns_to_dbu $macro_halo] $reach]
        set width [expr {[[$gate getMaster] getWidth] + [[$buffer getMaster] getWidth]}]
        lassign [pin_spot $pin_x $edge_y $width keepouts $reach] spot_x spot_y orient
        $gate setOrient $orient
        $gate setLocation $spot_x $spot_y
        $buffer setOrient $orient
        $buffer setLocation [expr {$spot_x + [[$gate getMaster] getWidth]}] $spot_y
        puts "touchup: [$gate getName] and its buffer stand at ([ord::dbu_to_microns $spot_x], [ord::dbu_to_microns $spot_y]), below or above clk1; $removed antenna cells left the net"
    }

    # The read clocks' delay cells that drive a slow net take the stronger drive of their kind, and
    # those whose net is still slow over a long wire to a lone load then stand halfway between their
    # own driver and that load, so that the two nets share the wire
    strengthen_clock_delay_cells $eco_clock_slew $clock_delay_steps
    foreach entry [slow_clock_nets $eco_clock_slew] {
        lassign $entry net driver worst
        set loads [load_places $net]
        if {$driver eq "" || [llength $loads] != 1 || ![string match *clkdlybuf* [[$driver getMaster] getName]]} {
            continue
        }
        set input_net [[$driver findITerm A] getNet]
        set source [net_driver $input_net]
        if {$source eq "NULL"} {
            continue
        }
        lassign [$source getLocation] x0 y0
        lassign [[lindex $loads 0 0] getAvgXY] - x1 y1
        $driver setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        lappend touched $net $input_net
        puts "touchup: [$driver getName] stands halfway between [$source getName] and [[[lindex $loads 0 0] getInst] getName]"
    }

    # Each read's buffer, and a pad where needed, for its window at all three corners
    lappend touched {*}[size_read_windows $read_buffer_choices $read_pad_choices slow $touchup_hold_margins]
}

# Mend the setup paths that still miss on the first pass's wires. A register that launches one over
# a long wire with a slow output takes the next drive of its kind, up to twice, since the repair sizes
# no registers; then the leaves that still miss are clocked later where they have the room, and the
# scan data's hold behind them is restored.
extract_corners pass1
set figures(pass1) [measure pass1]
if {[dict get $figures(pass1) setup] < $eco_setup_margin} {
    change_pass 2 {
        for {set round 0} {$round < 2} {incr round} {
            set sized {}
            foreach path [find_timing_paths -path_delay max -corner slow -slack_max $eco_setup_margin \
                    -group_path_count 300 -endpoint_path_count 1] {
                set register [get_property [get_property $path startpoint] instance]
                if {$register eq "" || [get_full_name $register] in $sized
                        || ![dict exists $launch_drive_steps [get_property $register ref_name]]} {
                    continue
                }
                set output [get_pins -of_objects $register -filter "lib_pin_name == Q"]
                if {[llength $output] != 1 || [get_property $output slew_max] < $launch_slew_limit} {
                    continue
                }
                replace_cell $register [dict get $launch_drive_steps [get_property $register ref_name]]
                lappend sized [get_full_name $register]
            }
            puts "touchup: [llength $sized] launching registers take a stronger drive"
        }
        lappend touched {*}[delay_late_leaves $eco_setup_margin $touchup_hold_margins $eco_clock_slew $late_leaf_choices \
            $late_leaf_ladders $late_leaf_drivers $late_leaf_limit]
        repair_timing -hold -hold_margin [dict get $touchup_hold_margins fast] -hold_missed_only
    }
    set first_window_pass 3
} else {
    set first_window_pass 2
}

# Size the reads again on their new wires while a window misses its margins by more than the
# tolerance below, up to three more passes: moved clock cells change the read flops' clock, and each
# pass's new wires move the windows a little. The first of them also takes the clock nets that are
# still over the limit: a delay cell there drives the wire through a buffer beside it, since its
# drive is weak by design, a gate's copy with one register stands beside it, and a tap, which the
# strongest inverter already drives, stands at the middle of its loads. Antenna cells are no loads.
set window_tolerance 0.002
set clock_passes 0
for {set pass $first_window_pass} {$pass < $first_window_pass + 3} {incr pass} {
    set previous [expr {$pass - 1}]
    extract_corners pass$previous
    set figures(pass$previous) [measure pass$previous]
    set slow_clocks [expr {!$clock_passes && [dict get $figures(pass$previous) slow_clock_nets] > 0}]
    set missed [expr {[dict get $figures(pass$previous) setup] < $eco_setup_margin - $window_tolerance}]
    foreach corner [dict keys $touchup_hold_margins] {
        if {[dict get $figures(pass$previous) hold_$corner] < [dict get $touchup_hold_margins $corner] - $window_tolerance} {
            set missed 1
        }
    }
    if {!$missed && !$slow_clocks} {
        break
    }
    change_pass $pass {
        if {$slow_clocks} {
            incr clock_passes
            foreach entry [slow_clock_nets $eco_clock_slew] {
                lassign $entry net driver worst
                if {$driver eq ""} {
                    continue
                }
                set loads [lmap place [load_places $net] {
                    expr {[string match -nocase ant* [[[lindex $place 0] getInst] getName]] ? [continue] : $place}
                }]
                set master [[$driver getMaster] getName]
                lassign [$driver getLocation] x y
                if {[string match *clkdlybuf* $master]} {
                    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_wire_buffer] "[$driver getName]_wire"]
                    set short_net [odb::dbNet_create $block "[$net getName]_wire"]
                    $short_net setSigType CLOCK
                    [$driver findITerm X] disconnect
                    [$driver findITerm X] connect $short_net
                    [$buffer findITerm A] connect $short_net
                    [$buffer findITerm X] connect $net
                    $buffer setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
                    $buffer setPlacementStatus PLACED
                    lappend touched $net
                    puts "touchup: [$buffer getName] drives [$net getName] for [$driver getName]"
                } elseif {[string match *dlclkp* $master] && [llength $loads] == 1} {
                    set load [[lindex $loads 0 0] getInst]
                    lassign [$load getLocation] load_x load_y
                    $driver setLocation [expr {$load_x + [[$load getMaster] getWidth]}] $load_y
                    lappend touched $net [[$driver findITerm CLK] getNet]
                    puts "touchup: [$driver getName] stands beside [$load getName]"
                } elseif {[string match clock_tap_* [$driver getName]] && [llength $loads]} {
                    set xs [lsort -integer [lmap place $loads {lindex $place 1}]]
                    set ys [lsort -integer [lmap place $loads {lindex $place 2}]]
                    set middle [expr {[llength $loads] / 2}]
                    $driver setPlacementStatus PLACED
                    $driver setLocation [lindex $xs $middle] [lindex $ys $middle]
                    lappend touched $net [[$driver findITerm A] getNet]
                    puts "touchup: [$driver getName] stands at the middle of its [llength $loads] loads"
                }
            }
        }
        lappend touched {*}[size_read_windows $read_buffer_choices $read_pad_choices slow $touchup_hold_margins]
    }
}
