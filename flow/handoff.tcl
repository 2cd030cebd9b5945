# Hand-off views

set flow_root [file normalize [file join [file dirname [info script]] ..]]
set flow_block $::env(FLOW_BLOCK)
source [file join $flow_root flow lib checks.tcl]
source [file join $flow_root flow $flow_block setup.tcl]
set_thread_count $::env(THREADS)
cd $flow_root

set layout [file normalize $::env(HANDOFF_LAYOUT)]
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]
set view_mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set modes {func func_100mhz shift}
set spef_pattern [file join [file dirname $layout] ${design_top}_CORNER.spef]
set spef_files [lmap name $corners {string map [list CORNER $name] $spef_pattern}]
set spef_present [lmap path $spef_files {file readable $path}]
puts "handoff: layout $layout, views in $handoff_dir"

if {![file readable $layout]} {
    error "handoff: the layout $layout is missing"
}
if {$corner ne "" && $corner ni $corners} {
    error "handoff: corner $corner is not one of $corners"
}
if {$view_mode ni {func func_100mhz}} {
    error "handoff: mode $view_mode has no timing view"
}
# Every view is timed on the flow's extracted wires, so a corner without SPEF stops the hand-off
foreach path $spef_files present $spef_present {
    if {!$present} {
        error "handoff: the parasitics [file tail $path] of the layout are missing"
    }
}
file mkdir $handoff_dir

# Copy a mode's constraints into one file, with the project's own sourced files written out in place
proc flatten_sdc {path} {
    global flow_root
    set channel [open $path r]
    set lines [split [read $channel] "\n"]
    close $channel
    set text {}
    foreach line $lines {
        if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included]} {
            lappend text "# $line" [flatten_sdc [file join $flow_root $included]] "# end of $included"
        } else {
            lappend text $line
        }
    }
    join $text "\n"
}
proc write_text {path text} {
    set channel [open $path w]
    puts $channel $text
    close $channel
}

# Replace the writer's first-line stamp by the target and script that made the view
proc stamp_view {path open_comment close_comment} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set first [string range $text 0 [string first "\n" $text]]
    if {[string match "*generated-by*" $first]} {
        set text [string range $text [string length $first] end]
    }
    set lines {"Written by make handoff (flow/handoff.tcl) from the final layout," "and copied into views/ by make views-commit."}
    if {$close_comment eq ""} {
        set stamp [join [lmap line $lines {string cat "$open_comment " $line}] "\n"]
    } else {
        set stamp "$open_comment [join $lines "\n[string repeat " " [string length $open_comment]] "]$close_comment"
    }
    append stamp "\n"
    set channel [open $path w]
    puts -nonewline $channel $stamp$text
    close $channel
}

# Read the layout, with the corner's libraries when a timing view is asked for
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {$corner ne ""} {
    read_liberty [file join $cell_lib_dir sky130_fd_sc_hd__$corner.lib]
    read_liberty [dict get $sram_libs $corner]
}
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}

if {$corner eq ""} {
    # Write the abstract and the netlist of this layout
    write_abstract_lef -bloat_occupied_layers [file join $handoff_dir $design_top.lef]
    stamp_view [file join $handoff_dir $design_top.lef] "#" ""
    write_verilog [file join $handoff_dir $design_top.v]

    # Copy the mode constraints, each as one file
    foreach mode $modes {
        write_text [file join $handoff_dir $mode.sdc] [flatten_sdc [file join $flow_root constraints $mode.sdc]]
    }

    # Copy the merged GDS and the flow's parasitics
    set gds [file join [file dirname $layout] $design_top.gds]
    if {![file exists $gds]} {
        error "handoff: the merged GDS $gds is missing"
    }
    file copy -force $gds [file join $handoff_dir $design_top.gds]
    foreach path $spef_files {
        file copy -force $path $handoff_dir
    }
} else {
    # Read the grade's functional constraints with the clock ports left undriven. The timing view
    # would count a clock port's driving cell into every arc, and the chip's own clock tree drives it.
    # Each grade gets its own views, since the clock's period and phases set their pulse-width and
    # period limits.
    set ::clock_tree_built 1
    set model_sdc [file join $build_dir handoff_work ${view_mode}_undriven_clocks_$corner.sdc]
    file mkdir [file dirname $model_sdc]
    set model_text {}
    foreach line [split [flatten_sdc [file join $flow_root constraints $view_mode.sdc]] "\n"] {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            if {![string match {*\[all_inputs\]*} $line]} {
                error "handoff: cannot tell whether this driving cell is on a clock port: $line"
            }
            set line [string map {{[all_inputs]} {[all_inputs -no_clocks]}} $line]
        }
        lappend model_text $line
    }
    write_text $model_sdc [join $model_text "\n"]
    read_constraints_strictly $model_sdc
    set_propagated_clock [all_clocks]

    # Time the layout on the flow's extracted wires of this corner alone
    set spef_file [string map [list CORNER $corner] $spef_pattern]
    read_spef $spef_file
    puts "handoff: $corner parasitics from $spef_file"

    # Write the corner's timing view
    set view_name [string map {func_100mhz 100mhz_ func ""} $view_mode]${corner}
    set view [file join $handoff_dir ${design_top}_$view_name.lib]
    write_timing_model -library_name ${design_top}_$view_name -cell_name $design_top $view
    stamp_view $view "/*" " */"
}

foreach path [lsort [glob -directory $handoff_dir *]] {
    puts [format "handoff: %-40s %10d bytes" [file tail $path] [file size $path]]
}
