# Timing of the final layout in one mode

set flow_root [file normalize [file join [file dirname [info script]] ..]]
set flow_block $::env(FLOW_BLOCK)
source [file join $flow_root flow lib common.tcl]
source [file join $flow_root flow lib checks.tcl]
source [file join $flow_root flow $flow_block setup.tcl]
set_thread_count $::env(THREADS)
set mode $::env(TIMING_MODE)
set final_dir [file join $build_dir final]

# Read the final layout with the mode's constraints, counted from the built tree
read_corner_libraries
read_db [file join $final_dir $design_top.odb]
set ::clock_tree_built 1
read_constraints_strictly [file join $flow_root constraints $mode.sdc]
set_propagated_clock [all_clocks]

# Read the extracted wires of each corner
foreach {corner spef_corner} $corner_extraction {
    read_spef -corner $corner [file join $final_dir ${design_top}_$spef_corner.spef]
}

# Report setup and hold at both corners, and the limits on slew, load and fanout
check_endpoints
report_stage final/$mode 0
tee -file [report_path final/$mode timing.rpt] -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file [report_path final/$mode timing.rpt] -append -quiet {report_clock_skew}
tee -file [report_path final/$mode timing.rpt] -append -quiet {report_clock_skew -hold}
