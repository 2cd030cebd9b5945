# Stabilizer closing ECO

set block [ord::get_db_block]

change_pass 1 {
    # Keep the SRAM read-data flops, clocked late on purpose, off the scan chains' ends, where they
    # would be port registers of the shift mode
    foreach {clock chains} $scan_plan {
        foreach chain $chains {
            lappend touched {*}[move_scan_ends "scan_in\[$chain\]" "scan_out\[$chain\]" $scan_enable_port \
                [concat [list $synchronizer_first_stage] $routed_scan_keep_off] $routed_scan_keep_off]
        }
    }

    # Port 1's clock gates that the clock repair copied: the copies are merged back, the gate stands
    # beside its clock's driver and a buffer drives the wire to the macro's far corner
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]}}]
    foreach inst $macros {
        set pin [$inst findITerm clk1]
        set gate [net_driver [$pin getNet]]
        set copies [llength [lmap other [$block getInsts] {expr {[string match "[regsub {(_copy[0-9]+)+$} [$gate getName] {}]_copy*" [$other getName]] ? $other : [continue]}}]]
        if {$copies} {
            lappend touched {*}[drive_far_clock_pin $pin $port1_clock_buffer]
        }
    }

    # The read clocks' delay cells that drive a slow net
    strengthen_clock_delay_cells $eco_clock_slew $clock_delay_steps

    # Each read's buffer, and a pad where needed, for its window at all three corners
    lappend touched {*}[size_read_windows $read_buffer_choices $read_pad_choices slow $touchup_hold_margins]
}

# Size the reads again on their new wires where a window misses its margins
extract_corners pass1
set figures(pass1) [measure pass1]
set missed 0
foreach corner [dict keys $touchup_hold_margins] {
    if {[dict get $figures(pass1) hold_$corner] < [dict get $touchup_hold_margins $corner] - $touchup_tolerance} {
        set missed 1
    }
}
if {$missed || [dict get $figures(pass1) setup] < $eco_setup_margin - $touchup_tolerance} {
    change_pass 2 {
        lappend touched {*}[size_read_windows $read_buffer_choices $read_pad_choices slow $touchup_hold_margins]
    }
}
