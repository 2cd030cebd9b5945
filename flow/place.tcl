# Placement stage

set flow_root [file normalize [file join [file dirname [info script]] ..]]
set flow_block $::env(FLOW_BLOCK)
source [file join $flow_root flow lib common.tcl]
source [file join $flow_root flow lib scan.tcl]
source [file join $flow_root flow lib checks.tcl]
source [file join $flow_root flow lib gates.tcl]
source [file join $flow_root flow $flow_block setup.tcl]
set_thread_count $::env(THREADS)
set start [clock seconds]

read_corner_libraries
read_db [stage_path floorplan odb]
read_constraints_strictly $flow_sdc
apply_stage_settings

# Pad the tie cells and the spread cells
apply_placement_padding

# Place globally, with timing from the slow corner and the router's capacity less its reserve
apply_route_adjustments
global_placement -timing_driven -routability_driven -routability_max_density $place_max_density \
    -density $place_density -pad_left $place_padding -pad_right $place_padding

# Stand each SRAM's read-data flops beside its dout0 pins, each behind one buffer at the pin. The read
# fills most of the low phase, and dout0 falls with a slow edge (1.3 ns at ss even unloaded), which a
# short net to one buffer keeps near the slew limit. Each buffer takes the free spot nearest its pin
# before legalization and is fixed there, with room for the widest master that the ECO may give it:
# left to the legalizer, buffers in crowded rows landed 25 to 47 um away, and dout0 fell in 2.2 ns. Both nets are left to no repair: on these paths
# the repairs strung buffers along dout0 and, in the ECO, took setup from -0.6 to -2.1 ns in three
# rounds without mending any of them.
set block [ord::get_db_block]
set moved 0

# A buffer or inverter chain that an earlier repair put between dout0 and its flop drives nothing once
# the flop takes its data from the new buffer: take it away, from its far end back to dout0
proc drop_unloaded_chain {inst} {
    if {![regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [set net [$term getNet]] ne "NULL"} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    drop_unloaded_chain [$load getInst]
                }
            }
            if {[llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]] ||
                [llength [$net getBTerms]]} {
                return 0
            }
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    return 1
}
set dropped 0
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]}}]
set read_buffer_width [tcl::mathfunc::max {*}[lmap master $read_buffer_choices {[[ord::get_db] findMaster $master] getWidth}]]
set spot_reach [expr {round(30.0 * [$block getDbUnitsPerMicron])}]
set halo_units [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
foreach inst $srams {
    set keepouts [keepouts_near $inst $halo_units $spot_reach]
    set wrapper [string range [$inst getName] 0 [string last . [$inst getName]]-1]
    foreach term [$inst getITerms] {
        set pin [[$term getMTerm] getName]
        if {![regexp {^dout0\[([0-9]+)\]$} $pin -> bit]} {
            continue
        }
        set flop [$block findInst "$wrapper.read_data\[$bit\]\$_DFF_P_"]
        if {$flop eq "NULL"} {
            error "place: no read-data flop behind [$inst getName]/$pin"
        }
        lassign [$term getAvgXY] - x y
        set read_net [$term getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $read_data_buffer] "[$inst getName]_read_buffer$bit"]
        set buffered [odb::dbNet_create $block "[$read_net getName]_buffered"]
        [$flop findITerm D] disconnect
        [$flop findITerm D] connect $buffered
        [$buffer findITerm A] connect $read_net
        [$buffer findITerm X] connect $buffered
        lassign [pin_spot $x $y $read_buffer_width keepouts $spot_reach] spot_x spot_y orient
        $buffer setOrient $orient
        $buffer setLocation $spot_x $spot_y
        $buffer setPlacementStatus FIRM
        $flop setLocation $spot_x $spot_y
        foreach load [lmap load [$read_net getITerms] {expr {[$load isInputSignal] ? [$load getInst] : [continue]}}] {
            if {$load ne $buffer} {
                incr dropped [drop_unloaded_chain $load]
            }
        }
        if {[llength [$read_net getITerms]] != 2} {
            error "place: [$inst getName]/$pin drives more than its read-data flop's buffer"
        }
        $read_net setDoNotTouch 1
        $buffered setDoNotTouch 1
        incr moved
    }
}
global_connect
puts "place: $moved read-data flops stand at their dout0 pins behind a buffer each, $dropped cells of earlier chains taken away"

# Give every tied pin its own tie cell next to it
repair_tie_fanout -separation 4 $tie_cell/LO
repair_tie_fanout -separation 4 $tie_cell/HI

# Stitch the scan chains by location
stitch_by_clock $scan_plan $scan_enable_port $scan_out_gate $synchronizer_first_stage $scan_band $scan_skewed_flops

# Give each group of gated registers its own copy of their clock gate
split_clock_gates $clock_port $clock_gate_pattern $clock_gate_keep $clock_gate_group_size $clock_gate_group_extent
report_stage global [expr {[clock seconds] - $start}]
save_stage global

# Buffer the ports, mend slew, load and fanout, and build the scan enable tree
estimate_parasitics -placement
buffer_ports -inputs -outputs
set_max_fanout $max_tree_fanout [current_design]
repair_design -max_wire_length $max_wire_length
check_buffer_tree $scan_enable_port $max_tree_fanout

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
report_stage repair [expr {[clock seconds] - $start}]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the placed design
global_connect
estimate_parasitics -placement
check_endpoints
check_macros
check_supplies [list $power_net $ground_net]
report_stage place [expr {[clock seconds] - $start}]
save_stage place
