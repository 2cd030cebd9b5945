# Flow procedures

proc stage_path {stage extension} {
    global build_dir
    file mkdir [file join $build_dir $stage]
    return [file join $build_dir $stage $stage.$extension]
}

proc report_path {stage name} {
    global build_dir
    file mkdir [file join $build_dir $stage reports]
    return [file join $build_dir $stage reports $name]
}

# Read the Liberty of every corner
proc read_corner_libraries {} {
    global corners corner_libs
    define_corners {*}$corners
    foreach corner $corners {
        foreach library [dict get $corner_libs $corner] {
            read_liberty -corner $corner $library
        }
    }
}

# Set the wire models, layers and cell choice of every stage
proc apply_stage_settings {} {
    global rc_script dont_use_cells signal_layers clock_layers
    source $rc_script
    set_dont_use $dont_use_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Keep the padding of every legalization: tie cells apart from neighbours that break a spacing
# rule with them, and the spread cells of the band one site further apart than the rest
proc apply_placement_padding {{spread 1}} {
    global tie_cell spread_cells spread_padding
    set sites [expr {$spread ? $spread_padding : 0}]
    set_placement_padding -instances [get_cells -hierarchical $spread_cells] -left $sites -right $sites
    set_placement_padding -masters $tie_cell -left 1 -right 1
}

# Keep back the routing capacity that pin access needs
proc apply_route_adjustments {} {
    global route_adjustments
    dict for {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Open a saved stage with its constraints. Behind the clock tree the port budgets count from the
# tree's mean arrival and the clocks are propagated.
proc load_stage {stage} {
    global flow_sdc
    read_corner_libraries
    read_db [stage_path $stage odb]
    set ::clock_tree_built [expr {$stage ni {floorplan global place}}]
    read_sdc $flow_sdc
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    apply_stage_settings
    puts "flow: loaded $stage, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
}

# Save the database, a DEF for the open tools and sign-off, and the netlist
proc save_stage {stage} {
    write_db [stage_path $stage odb]
    write_def [stage_path $stage def]
    write_verilog [stage_path $stage v]
    puts "flow: saved $stage"
}

proc count_cells {} {
    set counts [dict create logic 0 flops 0 clock_gates 0 buffers_inverters 0 taps 0 macros 0 total 0 area 0.0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr counts macros
            continue
        }
        if {[string match *tapvpwrvgnd* $name] || [string match *fill_* $name] || [string match *decap_* $name]} {
            dict incr counts taps
            continue
        }
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        dict set counts area [expr {[dict get $counts area] + $area}]
        dict incr counts total
        if {[string match *dlclkp* $name]} {
            dict incr counts clock_gates
        } elseif {[$master isSequential]} {
            dict incr counts flops
        } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|inv|clkinv)_} $name]} {
            dict incr counts buffers_inverters
        } else {
            dict incr counts logic
        }
    }
    return $counts
}

# Write timing, area and cell counts of a stage, and keep a line of figures
proc report_stage {stage seconds} {
    set counts [count_cells]
    set figures [dict create stage $stage seconds $seconds]
    foreach corner {slow fast} {
        dict set figures setup_wns_$corner [format %.3f [worst_slack -max -corner $corner]]
        dict set figures hold_wns_$corner [format %.3f [worst_slack -min -corner $corner]]
    }
    dict set figures setup_tns [format %.2f [total_negative_slack -max -corner slow]]
    dict set figures hold_tns [format %.2f [total_negative_slack -min]]
    dict for {key value} $counts {
        dict set figures cells_$key [expr {$key eq "area" ? round($value) : $value}]
    }

    set channel [open [report_path $stage timing.rpt] w]
    puts $channel [join [lmap {key value} $figures {format "%-20s %s" $key $value}] "\n"]
    close $channel
    tee -file [report_path $stage timing.rpt] -append -quiet {
        report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded
    }
    tee -file [report_path $stage timing.rpt] -append -quiet {
        report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded
    }

    set channel [open [report_path $stage figures.txt] w]
    dict for {key value} $figures {
        puts $channel "$key $value"
    }
    close $channel
    puts "flow: [join [lmap {key value} $figures {string cat $key = $value}] {, }]"
}

# The net's driving instance, or NULL where a port drives it
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

# Take the fill out before changes, and put it back after, the tie cells without their padding
proc remove_fill {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}

proc fill_again {} {
    global tie_cell fill_cells
    set_placement_padding -masters $tie_cell -left 0 -right 0
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    set_placement_padding -masters $tie_cell -left 1 -right 1
}

# Route the nets that a detailed route leaves in violations again from scratch. The router stops a
# call whose count falls too slowly, and a fresh start on those nets alone converges.
proc route_violations_again {stage report_name retries} {
    set block [ord::get_db_block]
    for {set retry 1} {$retry <= $retries} {incr retry} {
        set report [open [report_path $stage $report_name] r]
        set names [lsort -unique [regexp -all -inline {net:\S+} [read $report]]]
        close $report
        if {![llength $names]} {
            return
        }
        global_route -start_incremental
        foreach name $names {
            set net [$block findNet [string range $name 4 end]]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        puts "$stage: [llength $names] nets in violations routed again ($retry of $retries)"
        detailed_route -output_drc [report_path $stage $report_name] -verbose 1
    }
}

# Master and place of every cell
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [$inst getMaster] [$inst getLocation]]
    }
    return $states
}
