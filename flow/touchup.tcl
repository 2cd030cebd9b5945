# Closing ECO on the routed design: the block's last, named changes, timed at all three corners on
# the extracted wires, with only the new and changed cells legalized and only their nets routed again

set flow_root [file normalize [file join [file dirname [info script]] ..]]
set flow_block $::env(FLOW_BLOCK)
source [file join $flow_root flow lib common.tcl]
source [file join $flow_root flow lib checks.tcl]
source [file join $flow_root flow lib gates.tcl]
source [file join $flow_root flow lib clock.tcl]
source [file join $flow_root flow lib scan.tcl]
source [file join $flow_root flow $flow_block setup.tcl]
set_thread_count $::env(THREADS)
set start [clock seconds]
set stage_dir [file join $build_dir touchup]
file mkdir $stage_dir
file delete {*}[glob -nocomplain -directory $stage_dir touchup.odb touchup.def touchup.v]

# Open the ECO stage's database with all three corners
set corners $touchup_corners
read_corner_libraries
read_db [stage_path eco odb]
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
apply_stage_settings
apply_placement_padding 0
apply_route_adjustments

# Extract the routed wires of every corner
proc extract_corners {tag} {
    global touchup_corner_extraction extraction_rules stage_dir
    foreach {corner spef_corner} $touchup_corner_extraction {
        extract_parasitics -ext_model_file [dict get $extraction_rules $spef_corner]
        set spef_file [file join $stage_dir ${tag}_$spef_corner.spef]
        write_spef $spef_file
        read_spef -corner $corner $spef_file
    }
}

# Worst setup at the slow corner, hold at each corner, the limits and the slow clock nets
proc measure {tag} {
    global touchup_corners clock_slew_limit clock_long_margin clock_long_reach
    tee -variable limit_text -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set slow [llength [slow_clock_nets $clock_slew_limit]]
    set figures [dict create limits [regexp -all {VIOLATED} $limit_text] slow_clock_nets $slow \
        long_clock_nets [expr {[llength [slow_clock_nets $clock_slew_limit $clock_long_margin $clock_long_reach]] - $slow}] \
        setup [worst_slack -max -corner slow]]
    foreach corner $touchup_corners {
        dict set figures hold_$corner [worst_slack -min -corner $corner]
    }
    puts [format "touchup: %s: %d limit violations, %d clock nets over the limit and %d far-reaching ones over their lower limit, setup %.3f ns, hold %s" \
        $tag [dict get $figures limits] [dict get $figures slow_clock_nets] [dict get $figures long_clock_nets] [dict get $figures setup] \
        [join [lmap corner $touchup_corners {format "%s %.3f" $corner [dict get $figures hold_$corner]}] {, }]]
    return $figures
}

# Make a pass of changes. Only the cells that the changes add, resize or move, and the placed cells
# near them, are legalized, the others held locked meanwhile; the nets on the pins of every cell that
# moved or changed, and the nets whose pins changed, are routed again.
proc change_pass {pass body} {
    global flow_root flow_block touched touchup_shuffle_reach
    set block [ord::get_db_block]
    remove_fill
    global_route -start_incremental
    set before [cell_states]
    set touched {}
    uplevel 1 $body
    set middle [cell_states]
    set changed {}
    dict for {name state} $middle {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            lappend changed [$block findInst $name]
        }
    }
    set reach [ord::microns_to_dbu $touchup_shuffle_reach]
    set boxes [lmap inst $changed {
        set box [$inst getBBox]
        list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
    }]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || $inst in $changed} {
            continue
        }
        set box [$inst getBBox]
        set near 0
        foreach b $boxes {
            if {[$box xMax] > [lindex $b 0] && [$box xMin] < [lindex $b 2] && [$box yMax] > [lindex $b 1] && [$box yMin] < [lindex $b 3]} {
                set near 1
                break
            }
        }
        if {!$near} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # How far legalization took the changed cells, and which others it moved
    set after [cell_states]
    set worst 0.0
    foreach inst $changed {
        lassign [lindex [dict get $middle [$inst getName]] 1] x0 y0
        lassign [$inst getLocation] x1 y1
        set moved [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        if {$moved > $worst} {
            set worst $moved
            set farthest [$inst getName]
        }
    }
    set shuffled [lmap name [dict keys $before] {expr {[dict exists $after $name] && [dict get $after $name] ne [dict get $before $name] ? [$block findInst $name] : [continue]}}]
    puts [format "touchup: pass %d legalized %d changed cells, the farthest %.1f um%s; %d cells moved in all" $pass \
        [llength $changed] $worst [expr {$worst > 0 ? " ($farthest)" : ""}] [llength $shuffled]]

    set nets $touched
    foreach inst [lsort -unique [concat $changed $shuffled]] {
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL"} {
                lappend nets [$term getNet]
            }
        }
    }
    set nets [lsort -unique $nets]
    foreach net $nets {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_connect
    global_route -end_incremental
    detailed_route -output_drc [report_path touchup drc_pass$pass.rpt] -verbose 1

    route_violations_again touchup drc_pass$pass.rpt 2
    fill_again
    puts "touchup: pass $pass changed [llength $changed] cells and routed [llength $nets] nets again"
}

extract_corners start
set figures(start) [measure start]

# The block's changes, then a pass that only sizes the reads again on the new wires where they need it
source [file join $flow_root flow $flow_block touchup.tcl]

# Measure the layout that the stage hands on, and stop if it misses a margin or breaks a rule
extract_corners final
set figures(final) [measure final]
foreach corner $touchup_corners {
    if {[dict get $figures(final) hold_$corner] < 0} {
        error "touchup: the layout misses hold at $corner"
    }
}
if {[dict get $figures(final) limits] || [dict get $figures(final) slow_clock_nets] || [dict get $figures(final) long_clock_nets]
        || [dict get $figures(final) setup] < 0} {
    puts "touchup: WARNING: the layout hands on [dict get $figures(final) limits] limit violations, [dict get $figures(final) slow_clock_nets] clock nets over the limit, [dict get $figures(final) long_clock_nets] far-reaching ones over their lower limit and setup of [format %.3f [dict get $figures(final) setup]] ns"
}
check_routed_rules touchup
check_endpoints
check_supplies [list $power_net $ground_net]
save_stage touchup
puts "touchup: [expr {[clock seconds] - $start}] s"
