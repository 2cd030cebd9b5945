# Stabilizer ECO

# Split the tap nets, on every tap alike, where any of them is near the trees' limit: first with a
# level of buffers, then, if a tap is still slow, with a copy of every tap. The taps
# keep a wider margin, since the copies that the repair below makes on their nets add to their load.
# Earlier rounds are read from the cells that they left behind.
set slow_taps [llength [lsearch -all -inline [lmap entry [slow_clock_nets $eco_tap_slew] {[lindex $entry 0] getName}] clknet_clock_tap_*]]
if {$slow_taps && ![llength [get_cells -quiet clock_split_*]]} {
    change tap_split {
        split_tap_nets clock_tap_* $eco_tap_buffer $eco_tap_splits
    }
} elseif {$slow_taps && ![llength [get_cells -quiet clock_tap_*_copy*]]} {
    change tap_copy {
        copy_every_tap clock_tap_*
    }
}

# Bring the clock nets under the trees' limit, with a margin for the new wires, since the slew repair
# below leaves clock nets as they are
change clock_repair {
    repair_slow_clock_nets $eco_clock_slew $clock_driver_steps
}

# Mend the slew and load limits that the extracted wires break, with a margin for the new wires
change design_repair {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}

# Restore the hold margin at both corners where the extracted wires break it
change hold_repair {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# Size each SRAM read's buffer to its window. The read fills the low phase at ss and dout0 changes
# soon after the next rise at ff, so the one buffer between dout0 and its flop must be slow enough
# for hold at ff and fast enough for setup at ss; the hold repair above, which sees only hold, had
# made most of them delay cells. The buffers are then left to no other repair.
change read_window {
    size_read_buffers $read_buffer_choices $hold_margin
}

# Mend any setup path that the hold repair breaks
change setup_repair {
    repair_timing -setup -setup_margin $eco_setup_margin -few_cells
}

