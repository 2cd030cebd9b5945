# Failing setup endpoints of a routed layout, grouped by stage family
#
# Inputs (environment): FAMILY_DEF the layout, FAMILY_SPEF its parasitics at FAMILY_CORNER,
# FAMILY_SDC the functional constraints of a grade, FAMILY_OUT the folder for the table and the
# endpoint list; FAMILY_SLACK (default 0) takes the endpoints below that slack in ns instead of the
# failing ones, to read the margin of a closed layout. Every failing endpoint must fall into a family; one that does not, or a family
# list that leaves endpoints uncounted, stops the script with exit 2.

set root [file normalize [file join [file dirname [info script]] ..]]

set script_tag families
source [file join $root scripts script_inputs.tcl]

set def [input_file FAMILY_DEF]
set spef [input_file FAMILY_SPEF]
set sdc [input_file FAMILY_SDC]
foreach name {FAMILY_CORNER FAMILY_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set corner $::env(FAMILY_CORNER)
set slack_limit 0.0
if {[info exists ::env(FAMILY_SLACK)] && $::env(FAMILY_SLACK) ne ""} {
    set slack_limit $::env(FAMILY_SLACK)
}
set out [file normalize $::env(FAMILY_OUT)]
file mkdir $out
set threads 4
if {[info exists ::env(THREADS)]} {
    set threads [expr {min($::env(THREADS), 8)}]
}
set_thread_count $threads

# Libraries of the corner, the SRAM's typical view, and the layout
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set cell_lib [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib sky130_fd_sc_hd__$corner.lib]
set views_dir [file join $root build stabilizer views]
set sram_lib [file join $views_dir lib ${sram_master}_$corner.lib]
set platform_dir [file join $::env(FLOW_HOME) platforms sky130hd]
set lefs [list [file join $platform_dir lef sky130_fd_sc_hd.tlef] \
    [file join $platform_dir lef sky130_fd_sc_hd_merged.lef] \
    [file join $views_dir lef $sram_master.lef]]
foreach path [concat [list $cell_lib $sram_lib] $lefs] {
    if {![file isfile $path]} {
        stop "no library or LEF $path"
    }
}
read_liberty $cell_lib
read_liberty $sram_lib
foreach lef $lefs {
    read_lef $lef
}
read_def $def
read_spef $spef
# The port budgets count from the registers' mean clock arrival, which the constraints read
# off the built clock tree
cd $root
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Stage families, first match wins: a name pattern on the startpoint (from) or the endpoint (to).
# Ports, SRAMs and clock gates are told by their pins, the rest by the registers' RTL names.
set families {
    {ports              "a port at either end"}
    {sram               "an SRAM pin at either end"}
    {clock_gating       "the enable of a clock gate"}
    {difference         "engine difference register (absolute difference of current and reference)"}
    {row_sum            "engine row-sum register (four differences)"}
    {total              "engine total register (four row sums)"}
    {min_select         "minimum select and bias resolution"}
    {blend_band         "blend difference, band and gain-limit stage"}
    {gain_product       "blend gain product"}
    {blend_sum          "blend rounding sum"}
    {broadcast_select   "engine reference select from the window broadcast"}
    {others             "any other register to register path"}
}
proc family_of {start end start_cell end_cell} {
    if {[string first / $start] < 0 || [string first / $end] < 0} {
        return ports
    }
    foreach cell [list $start_cell $end_cell] {
        if {[string match sky130_sram_* $cell]} {
            return sram
        }
    }
    if {[string match *clkp_* $end_cell]} {
        return clock_gating
    }
    if {[regexp {u_engine\.difference\[} $end]} { return difference }
    if {[regexp {u_engine\.partial\[} $end]} { return row_sum }
    if {[regexp {u_engine\.sad\[} $end]} { return total }
    if {[regexp {^u_min\.} $end]} { return min_select }
    if {[regexp {u_blend\..*(difference_q|limit_q)} $end]} { return blend_band }
    if {[regexp {u_blend\..*product_q} $end]} { return gain_product }
    if {[regexp {u_blend\..*out_row} $end]} { return blend_sum }
    if {[regexp {u_engine\.reference\[} $end]} { return broadcast_select }
    return others
}

proc is_buffer {cell} {
    expr {[string match sky130_fd_sc_hd__buf_* $cell] || [string match sky130_fd_sc_hd__inv_* $cell]
          || [string match sky130_fd_sc_hd__clkbuf_* $cell] || [string match sky130_fd_sc_hd__clkinv_* $cell]
          || [string match sky130_fd_sc_hd__dlygate* $cell] || [string match sky130_fd_sc_hd__clkdlybuf* $cell]}
}

# Every failing setup endpoint, its worst path
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_limit -sort_by_slack]
set failing [llength $ends]
puts "families: $failing setup endpoints below $slack_limit ns at $corner"

set rows {}
dict set count_of {} 0
foreach family $families {
    set name [lindex $family 0]
    dict set stats $name count 0
    dict set stats $name worst 1e9
    dict set stats $name sum 0.0
    dict set stats $name depth 0
    dict set stats $name buffers 0
    dict set stats $name path ""
    dict set stats $name clocks {}
    dict set stats $name spread 0.0
    dict set stats $name starts {}
}
foreach path_end $ends {
    set path [$path_end path]
    # Clock arrival at the launching register's clock pin (none for a port), and at the capturing one's
    set launch_clock 0.0
    set launch_cells [get_cells -quiet -of_objects [[$path start_path] pin]]
    if {[llength $launch_cells]} {
        foreach pin [get_pins -of_objects $launch_cells] {
            if {[sta::is_clock $pin]} {
                set launch_clock [get_property $pin arrival_max_rise]
                break
            }
        }
    }
    set capture_clock [expr {[sta::time_sta_ui [$path_end target_clk_arrival]] - [sta::time_sta_ui [$path_end target_clk_time]]}]
    # The timer gives the pins from the endpoint back to the clock source
    set pins [lreverse [$path pins]]
    set slack [sta::time_sta_ui [$path_end slack]]
    # The path begins with the launching clock's tree: the data start at the first pin off it
    set first 0
    while {$first < [llength $pins] - 1 && [sta::is_clock [lindex $pins $first]]} {
        incr first
    }
    set pins [lrange $pins $first end]
    set start_pin [lindex $pins 0]
    set end_pin [lindex $pins end]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set start_cell ""
    set end_cell ""
    set cells {}
    foreach pin $pins {
        set instances [get_cells -quiet -of_objects $pin]
        if {[llength $instances] == 0} {
            continue
        }
        set instance [get_full_name $instances]
        if {[llength $cells] == 0 || [lindex $cells end 0] ne $instance} {
            lappend cells [list $instance [get_property $instances ref_name]]
        }
    }
    if {[string first / $start] >= 0} {
        set start_cell [lindex $cells 0 1]
    }
    if {[string first / $end] >= 0} {
        set end_cell [lindex $cells end 1]
    }
    # Logic depth: the cells between the launching and the capturing cell
    set inner $cells
    if {$start_cell ne ""} { set inner [lrange $inner 1 end] }
    if {$end_cell ne ""} { set inner [lrange $inner 0 end-1] }
    set buffers 0
    foreach item $inner {
        if {[is_buffer [lindex $item 1]]} { incr buffers }
    }
    set depth [llength $inner]
    set family [family_of $start $end $start_cell $end_cell]
    dict set stats $family count [expr {[dict get $stats $family count] + 1}]
    dict set stats $family sum [expr {[dict get $stats $family sum] + $slack}]
    if {$slack < [dict get $stats $family worst]} {
        dict set stats $family worst $slack
        dict set stats $family depth $depth
        dict set stats $family buffers $buffers
        dict set stats $family path "$start -> $end"
        dict set stats $family clocks [list $launch_clock $capture_clock]
    }
    # Launch later than capture takes the difference off the path's time
    dict set stats $family spread [expr {[dict get $stats $family spread] + max(0.0, $launch_clock - $capture_clock)}]
    regsub -all {\[[0-9]+\]} [regsub {/[^/]*$} $start {}] {[*]} start_group
    regsub {\$_[A-Z_]+_$} $start_group {} start_group
    dict set stats $family starts [dict incr starts_$family $start_group]
    lappend rows [list $family $slack $depth $buffers [format %.4f $launch_clock] [format %.4f $capture_clock] $start $end]
}

# The families must hold every failing endpoint
set counted 0
foreach family $families {
    incr counted [dict get $stats [lindex $family 0] count]
}
if {$counted != $failing} {
    stop "families count $counted of $failing failing endpoints"
}

# Table and endpoint list
set channel [open [file join $out endpoints.csv] w]
puts $channel "family,slack_ns,logic_cells,buffers,launch_clock_ns,capture_clock_ns,startpoint,endpoint"
foreach row $rows {
    puts $channel [join $row ,]
}
close $channel

set channel [open [file join $out families.txt] w]
set heading [format "%-18s %9s %10s %10s %12s %12s" family endpoints worst_ns total_ns depth_cells of_them_buf]
puts $channel $heading
puts $heading
foreach family $families {
    set name [lindex $family 0]
    set count [dict get $stats $name count]
    if {$count == 0} {
        set line [format "%-18s %9d %10s %10s %12s %12s" $name 0 - - - -]
    } else {
        set line [format "%-18s %9d %10.3f %10.1f %12d %12d" $name $count [dict get $stats $name worst] \
            [dict get $stats $name sum] [dict get $stats $name depth] [dict get $stats $name buffers]]
    }
    puts $channel $line
    puts $line
}
puts $channel ""
foreach family $families {
    set name [lindex $family 0]
    if {[dict get $stats $name count] == 0} {
        continue
    }
    puts $channel "$name: [lindex $family 1]"
    puts $channel "  worst path: [dict get $stats $name path]"
    lassign [dict get $stats $name clocks] launch capture
    puts $channel [format "  its clock: launch %.3f ns, capture %.3f ns after the edge; launch later than capture by %.3f ns on average over the family" \
        $launch $capture [expr {[dict get $stats $name spread] / [dict get $stats $name count]}]]
    set starts [dict get $stats $name starts]
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $starts]
    foreach {group number} [lrange $ranked 0 9] {
        puts $channel [format "  %6d from %s" $number $group]
    }
}
close $channel
puts "families: $counted endpoints in [llength $families] families, table in [file join $out families.txt]"
