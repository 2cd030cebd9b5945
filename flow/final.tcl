# Final stage

set flow_root [file normalize [file join [file dirname [info script]] ..]]
set flow_block $::env(FLOW_BLOCK)
source [file join $flow_root flow lib common.tcl]
source [file join $flow_root flow lib checks.tcl]
source [file join $flow_root flow $flow_block setup.tcl]
set_thread_count $::env(THREADS)
set start [clock seconds]

load_stage touchup
set final_dir [file join $build_dir final]
file mkdir $final_dir

# Write the database, its DEF and its netlist before extraction, which drops the router's patches
write_db [file join $final_dir $design_top.odb]
write_def [file join $final_dir $design_top.def]
write_verilog [file join $final_dir $design_top.v]
write_verilog -include_pwr_gnd [file join $final_dir ${design_top}_power.v]

# Write the met5 strap ends on the west and east edges as the supply sources of the IR-drop check
set block [ord::get_db_block]
set channel [open [file join $final_dir power_sources.toml] w]
puts $channel "\[power\]"
foreach net_name [list $power_net $ground_net] {
    set points {}
    foreach pin [[$block findBTerm $net_name] getBPins] {
        foreach box [$pin getBoxes] {
            lappend points [format {["%s", %.3f, %.3f]} [[$box getTechLayer] getName] \
                [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    puts $channel "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
    puts "final: [llength $points] sources for $net_name"
}
close $channel

# Extract each corner's parasitics with the kit's rules: maximum RC at the slow corner, nominal at
# the typical one and minimum at the fast one
foreach {corner rules} $extraction_rules {
    extract_parasitics -ext_model_file $rules
    write_spef [file join $final_dir ${design_top}_$corner.spef]
}

puts "final: [expr {[clock seconds] - $start}] s"
