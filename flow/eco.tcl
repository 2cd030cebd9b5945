# ECO round on the routed design

set flow_root [file normalize [file join [file dirname [info script]] ..]]
set flow_block $::env(FLOW_BLOCK)
source [file join $flow_root flow lib common.tcl]
source [file join $flow_root flow lib checks.tcl]
source [file join $flow_root flow lib gates.tcl]
source [file join $flow_root flow lib clock.tcl]
source [file join $flow_root flow $flow_block setup.tcl]
set_thread_count $::env(THREADS)
set start [clock seconds]
set round $::env(ECO_ROUND)
set left_out $::env(ECO_LEAVE_OUT)
set eco_dir [file join $build_dir eco]

# Open the database as the round starts, with the constraints counted from the built tree
set corners $eco_corners
read_corner_libraries
read_db [file join $eco_dir round$round.odb]
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
apply_stage_settings
apply_placement_padding 0
apply_route_adjustments
puts "eco: round $round loaded"

# Extract the routed wires, maximum RC for the slow corner, nominal for the typical and minimum for the fast one
foreach {corner spef_corner} $eco_corner_extraction {
    extract_parasitics -ext_model_file [dict get $extraction_rules $spef_corner]
    set spef_file [file join $eco_dir round${round}_$spef_corner.spef]
    write_spef $spef_file
    read_spef -corner $corner $spef_file
}

# Read the constraints again, so that the port budgets follow the tree's mean arrival after the
# last round's clock changes
if {$round > 1} {
    read_sdc $flow_sdc
    set_propagated_clock [all_clocks]
}

# Measure the round's start
tee -variable limit_text -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limits [regexp -all {VIOLATED} $limit_text]
set slow_clocks [llength [slow_clock_nets $eco_clock_slew]]
set setup [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
set hold [worst_slack -min]
report_stage eco_round$round [expr {[clock seconds] - $start}]
puts [format "eco: round %d, %d limit violations, %d slow clock nets, setup %.3f ns, TNS %.2f ns, hold %.3f ns" \
    $round $limits $slow_clocks $setup $setup_tns $hold]

# Finish the stage once the targets hold or the rounds are spent
set targets_met [expr {$limits == 0 && $slow_clocks == 0 && $setup >= $eco_setup_margin && $hold >= $hold_margin}]
set finishing [expr {$targets_met || $round > $eco_rounds}]

# Write the figures for the rounds' driver
set channel [open [file join $eco_dir round$round.figures] w]
puts $channel "limits $limits"
puts $channel "slow_clock_nets $slow_clocks"
puts $channel [format "setup %.3f" $setup]
puts $channel [format "setup_tns %.3f" $setup_tns]
puts $channel [format "hold %.3f" $hold]
puts $channel "targets_met $targets_met"
puts $channel "finishing $finishing"
close $channel

# Make one kind of change unless the driver left it out, and count the cells that it adds,
# removes, resizes or moves
proc change {kind body} {
    global left_out applied
    if {$kind in $left_out} {
        puts "eco: $kind left out"
        return
    }
    set before [cell_states]
    uplevel 1 $body
    set after [cell_states]
    set count 0
    dict for {name state} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            incr count
        }
    }
    foreach name [dict keys $before] {
        if {![dict exists $after $name]} {
            incr count
        }
    }
    if {$count} {
        dict incr applied $kind $count
    }
    puts "eco: $kind changed $count cells"
}

# Make the block's changes, legalize them, route what they touched and keep the result as the next
# round's start
if {!$finishing} {
    set applied [dict create]

    # Number the clock copies on from the highest in the database, so that no name is taken twice
    set ::clock_copies 100000
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_copy([0-9]+)$} [$inst getName] -> number] && $number > $::clock_copies} {
            set ::clock_copies $number
        }
    }

    remove_fill
    global_route -start_incremental
    source [file join $flow_root flow $flow_block eco.tcl]
    detailed_placement
    check_placement -verbose
    global_connect
    global_route -end_incremental
    detailed_route -output_drc [report_path eco drc.rpt] -verbose 1
    route_violations_again eco drc.rpt 3
    fill_again

    write_db [file join $eco_dir round[expr {$round + 1}].odb]
    set channel [open [file join $eco_dir round$round.changes] w]
    dict for {kind count} $applied {
        puts $channel "$kind $count"
    }
    close $channel
    puts "eco: round $round made [expr {[dict size $applied] ? [join [lmap {kind count} $applied {string cat "$kind $count"}] {, }] : "no change"}]"
    exit
}

# Route again, once, the signal nets whose extracted wires still break the slew limit: a detour
# there is not mended by sizing
tee -variable slew_text -quiet {report_check_types -max_slew -violators}
set detours {}
foreach {- pin_name} [regexp -all -inline -line {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $slew_text] {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $pin_name]]]]
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && $net ni $detours} {
        lappend detours $net
    }
}
puts "eco: [llength $detours] signal nets over the slew limit routed again"
if {[llength $detours]} {
    remove_fill
    global_route -start_incremental
    foreach net $detours {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc [report_path eco drc.rpt] -verbose 1
    route_violations_again eco drc.rpt 3
    fill_again
}

# Measure the layout that the stage hands on, and stop if it misses a margin or a limit
foreach {corner spef_corner} $eco_corner_extraction {
    extract_parasitics -ext_model_file [dict get $extraction_rules $spef_corner]
    set spef_file [file join $eco_dir final_$spef_corner.spef]
    write_spef $spef_file
    read_spef -corner $corner $spef_file
}
tee -variable limit_text -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limits [regexp -all {VIOLATED} $limit_text]
set slow_clocks [llength [slow_clock_nets $clock_slew_limit]]
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min]
puts [format "eco: handed on with %d limit violations, %d clock nets over %.2f ns, setup %.3f ns, hold %.3f ns" \
    $limits $slow_clocks $clock_slew_limit $setup $hold]
if {$hold < 0} {
    error "eco: the layout misses hold"
}
# A miss that the rounds could not mend, such as the SRAM read or the slew of dout0's own edge, is
# handed on with a warning; sign-off judges it and its pending list names it
if {$limits || $slow_clocks || $setup < 0} {
    puts "eco: WARNING: the layout hands on $limits limit violations, $slow_clocks clock nets over the limit and setup of [format %.3f $setup] ns"
}

# Check the result as after the first route
check_routed_rules eco
check_endpoints
check_supplies [list $power_net $ground_net]
save_stage eco
