# Stabilizer clock tree

set block [ord::get_db_block]

# Take the SRAMs' clock gates off the core clock. The tree builder would otherwise give the macros
# a branch of their own, clocked well before the registers that talk to them.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set term [$inst findITerm clk0]
    set gate [lindex [lmap gate_term [[$term getNet] getITerms] {expr {[$gate_term isOutputSignal] ? [$gate_term getInst] : [continue]}}] 0]
    if {$gate eq "" || ![string match *dlclkp* [[$gate getMaster] getName]]} {
        error "clock: [$inst getName] clk0 is not driven by a clock gate"
    }
    $gate swapMaster $gate_master
    [$gate findITerm CLK] disconnect
    [$term getNet] setSigType CLOCK
    lappend sram_clock_pins $inst $term $gate
}

# Stand each port-1 clock gate beside its clk1 pin, which lies at the macro's far corner, so that
# its short wire keeps the clock-path slew limit. The gate pulses only while the core is in reset.
foreach {inst term gate} $sram_clock_pins {
    set port1_term [$inst findITerm clk1]
    set port1_gate [lindex [lmap gate_term [[$port1_term getNet] getITerms] {expr {[$gate_term isOutputSignal] ? [$gate_term getInst] : [continue]}}] 0]
    if {$port1_gate eq "" || ![string match *dlclkp* [[$port1_gate getMaster] getName]]} {
        error "clock: [$inst getName] clk1 is not driven by a clock gate"
    }
    [$port1_term getNet] setSigType CLOCK
    lassign [$port1_term getAvgXY] - pin_x pin_y
    $port1_gate setLocation $pin_x $pin_y
    $port1_gate setPlacementStatus PLACED
}

# Give the core clock's gates the strongest drive of their kind, so that each gated branch starts
# with a sharp edge
set clock_net [$block findNet clk]
foreach term [$clock_net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match *dlclkp* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# Find the band, the south row's middle channel and the cell area between the strip macros
set core [$block getCoreArea]
set south_west [[$block findInst u_field5.u_macro] getBBox]
set south_east [[$block findInst u_field6.u_macro] getBBox]
set north [[$block findInst u_field0.u_macro] getBBox]
set band_bottom [$south_west yMax]
set band_top [$north yMin]
set centre_y [expr {($band_bottom + $band_top) / 2}]
set trunk_x [expr {([$south_west xMax] + [$south_east xMin]) / 2}]
set cells_west [[[$block findInst u_strip0.u_macro] getBBox] xMax]
set cells_east [[[$block findInst u_strip1.u_macro] getBBox] xMin]
set cells_width [expr {$cells_east - $cells_west}]

# Place one inverter of the trunk centred on a point, fed from a net, driving a new net
set trunk_master [[ord::get_db] findMaster $clock_trunk_inverter]
set trunk_nets {}
proc trunk_stage {name input x y} {
    global block trunk_master trunk_nets
    set inst [odb::dbInst_create $block $trunk_master $name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x - [$trunk_master getWidth] / 2)}] [expr {round($y - [$trunk_master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    lappend trunk_nets $net
    return $net
}

# Take the registers and gates off the port's net, then lay the trunk up the channel to the band's
# centre: an inverter beside the pin and one every stretch of at most the trunk's reach. The H-tree
# adds five inverters, so the trunk has an odd number and the taps carry the clock's own polarity.
set clock_sinks [lmap term [$clock_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
foreach term $clock_sinks {
    $term disconnect
}
set reach [ord::microns_to_dbu $clock_trunk_reach]
set pin_y [expr {[$core yMin] + [ord::microns_to_dbu 3]}]
set stages [expr {int(ceil(($centre_y - $pin_y) / double($reach))) + 1}]
if {$stages % 2 == 0} {
    incr stages
}
set net $clock_net
for {set stage 0} {$stage < $stages} {incr stage} {
    set y [expr {$pin_y + $stage * ($centre_y - $pin_y) / ($stages - 1)}]
    set net [trunk_stage clock_trunk_$stage $net $trunk_x $y]
}

# Spread an H-tree along the band's centre line over the cells between the strip macros, to four
# taps an eighth of that width either side of its quarter points. Every inverter drives one stretch
# of at most an eighth of the width, or its neighbours, and every tap is reached through the same
# cells and lengths.
set eighth [expr {$cells_width / 8}]
set step [ord::microns_to_dbu 12]
set taps {}
foreach west_east {-1 1} {
    set side_name [expr {$west_east < 0 ? "west" : "east"}]
    set branch_x [expr {$cells_west + ($west_east < 0 ? 1 : 3) * $cells_width / 4}]
    set half [trunk_stage clock_${side_name}_half $net [expr {$trunk_x + $west_east * $step}] $centre_y]
    set middle [trunk_stage clock_${side_name}_middle $half [expr {($trunk_x + $branch_x) / 2}] $centre_y]
    set branch [trunk_stage clock_${side_name}_branch $middle $branch_x $centre_y]
    foreach side {-1 1} {
        set index [expr {2 * ($west_east > 0) + ($side > 0)}]
        set leg [trunk_stage clock_leg_$index $branch [expr {$branch_x + $side * $step}] [expr {$centre_y + $step}]]
        set tap_x [expr {$branch_x + $side * $eighth}]
        lappend taps [list [trunk_stage clock_tap_$index $leg $tap_x $centre_y] $tap_x $centre_y]
    }
}

# Give reg_clk a root buffer beside its pin, so that the port drives a short wire
set port_clock_net [$block findNet reg_clk]
set port_clock_sinks [lmap term [$port_clock_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
set port_root_master [[ord::get_db] findMaster $clock_root_buffer]
set port_root [odb::dbInst_create $block $port_root_master clock_reg_root]
set port_root_net [odb::dbNet_create $block clknet_reg_root]
$port_root_net setSigType CLOCK
foreach term $port_clock_sinks {
    $term disconnect
    $term connect $port_root_net
}
[$port_root findITerm A] connect $port_clock_net
[$port_root findITerm X] connect $port_root_net
set port_pin_x [expr {([[[$block findBTerm reg_clk] getBBox] xMin] + [[[$block findBTerm reg_clk] getBBox] xMax]) / 2}]
$port_root setLocation $port_pin_x $pin_y
$port_root setPlacementStatus PLACED

# Hang every register and gate on the tap nearest to it along the band
foreach term $clock_sinks {
    lassign [$term getAvgXY] - x y
    set nearest [lindex [lsort -real -index 1 [lmap tap $taps {list [lindex $tap 0] [expr {abs($x - [lindex $tap 1])}]}]] 0 0]
    $term connect $nearest
}

# Legalize the trunk's inverters and the reg_clk root where they stand, and fix them there
detailed_placement
foreach net [concat $trunk_nets [list $port_root_net]] {
    [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0] setPlacementStatus FIRM
}
$port_clock_net setDoNotTouch 1

# Hold the trunk and the H-tree as placed, with double width and spacing, and build the tree below
# the taps. The tree builder balances the branches behind the gates against the free registers.
create_ndr -name clock_trunk -width {met1:met4 *2} -spacing {met1:met4 *2}
set tap_nets [lmap tap $taps {lindex $tap 0}]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    if {$net ni $tap_nets} {
        $net setDoNotTouch 1
    }
}
puts "clock: trunk of $stages inverters and an H-tree to [llength $taps] taps, [llength $clock_sinks] sinks"

# Keep the gates at full strength through the tree builder, which would size them to their first load
set gate_cells [lmap term $clock_sinks {
    expr {[string match *dlclkp* [[[$term getInst] getMaster] getName]] ? [get_cells [[$term getInst] getName]] : [continue]}
}]
set_dont_touch $gate_cells
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_slew $clock_max_slew -max_skew $clock_max_skew -apply_ndr none
unset_dont_touch $gate_cells


# Late arrival of the core clock's rising edge at a pin, at the slow corner
proc clock_arrival {pin_name} {
    with_output_to_variable text {report_arrival -scene slow -digits 4 [lindex [get_pins $pin_name] 0]}
    if {![regexp {\(clk \^\) r [0-9.-]+:([0-9.-]+)} $text -> late]} {
        error "clock: no arrival of clk at $pin_name"
    }
    return $late
}

# The tree buffer within reach of a pin whose arrival plus a delay comes closest to a target
proc closest_in_time {drivers pin_x pin_y reach delay target} {
    set best ""
    foreach driver $drivers {
        lassign [$driver getLocation] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
            continue
        }
        set error [expr {abs([clock_arrival [$driver getName]/X] + $delay - $target)}]
        if {$best eq "" || $error < $best_error} {
            set best $driver
            set best_error $error
        }
    }
    if {$best eq ""} {
        return {}
    }
    return [list $best $best_error]
}

# The instance that drives a net
proc net_driver {net} {
    lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0
}

# Stand each SRAM's clock gate beside its clock pin, so that a short wire with a sharp edge reaches
# the pin. Feed it from the tree net near the macro whose arrival, plus the gate's own delay, comes
# closest to the mean arrival at the wrapper's registers (the request registers, which launch the
# address and control, and the address, data and read-data flops behind the wrapper's other clock
# gates), less an advance. The macro's inputs hold for up to 0.4 ns after the rise at ss, and the
# advance keeps those paths clear of hold cells at the crowded pin edges. The leaves of the tree stand
# at different depths, so a net is picked by its arrival, not by its level.
estimate_parasitics -placement
set tree_drivers [lmap inst [$block getInsts] {
    expr {[string match clkbuf_*_clknet_clock_tap_* [$inst getName]] ? $inst : [continue]}
}]
set reach [ord::microns_to_dbu $sram_clock_reach]
foreach {inst term gate} $sram_clock_pins {
    set wrapper [string range [$inst getName] 0 [string last . [$inst getName]]-1]
    set arrivals {}
    foreach register [get_cells -quiet "$wrapper.*"] {
        set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
        if {$clock_pin ne "" && [get_full_name $register] ne [$gate getName]} {
            lappend arrivals [clock_arrival [get_full_name $clock_pin]]
        }
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $sram_clock_advance}]
    set sram_targets([$inst getName]) $target

    lassign [$term getAvgXY] - pin_x pin_y
    # Look twice as far where no tree buffer within reach of the pin comes near the target. The
    # leaves beside a macro can all stand a level deeper than its registers' mean.
    lassign [closest_in_time $tree_drivers $pin_x $pin_y $reach $sram_clock_gate_delay $target] best error
    lassign [closest_in_time $tree_drivers $pin_x $pin_y [expr {2 * $reach}] $sram_clock_gate_delay $target] far far_error
    set sram_reach([$inst getName]) $reach
    if {$far eq ""} {
        error "clock: no tree buffer within [expr {2 * $sram_clock_reach}] um of [$inst getName] clk0"
    }
    if {$best eq "" || $far_error < $error - $sram_clock_tolerance} {
        puts [format "clock: no tree buffer within %g um of %s clk0 comes within %.0f ps of its target, looking twice as far" \
            $sram_clock_reach [$inst getName] [expr {1000 * $sram_clock_tolerance}]]
        set best $far
        set sram_reach([$inst getName]) [expr {2 * $reach}]
    }

    [$gate findITerm CLK] connect [[$best findITerm X] getNet]
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    puts [format "clock: %s clk0 behind %s, fed by %s; its %d registers arrive at %.3f ns" \
        [$inst getName] [$gate getName] [$best getName] [llength $arrivals] $target]
}
detailed_placement

# Pick each gate's net once more with the delay that the gate and its load now show
estimate_parasitics -placement
foreach {inst term gate} $sram_clock_pins {
    set feed [net_driver [[$gate findITerm CLK] getNet]]
    set delay [expr {[clock_arrival [$inst getName]/clk0] - [clock_arrival [$feed getName]/X]}]
    lassign [$term getAvgXY] - pin_x pin_y
    set best [lindex [closest_in_time [concat [list $feed] $tree_drivers] $pin_x $pin_y $sram_reach([$inst getName]) $delay \
        $sram_targets([$inst getName])] 0]
    if {$best ne "" && $best ne $feed} {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect [[$best findITerm X] getNet]
    }
}

# Clock each wrapper's read-data flops later, through a chain of delay cells behind their gate and
# each of its copies. The read starts at the fall of clk0, and the macro takes most of the low phase
# at ss; the skew comes out of the hold window that dout0's change after the next rise leaves, which
# is narrowest at ff. The chain stands after the gate, so that the gate's enable keeps its timing.
set delayed 0
foreach inst [$block getInsts] {
    if {![string match *.u_read_gate.u_cell* [$inst getName]] || [string match *_delay* [$inst getName]]} {
        continue
    }
    set flops_net [[$inst findITerm GCLK] getNet]
    [$inst findITerm GCLK] disconnect
    set output [odb::dbNet_create $block "[$inst getName]_gclk"]
    $output setSigType CLOCK
    [$inst findITerm GCLK] connect $output
    lassign [$inst getLocation] x y
    set index 0
    foreach master $sram_read_delay_cells {
        incr index
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "[$inst getName]_delay$index"]
        [$cell findITerm A] connect $output
        if {$index == [llength $sram_read_delay_cells]} {
            set output $flops_net
        } else {
            set output [odb::dbNet_create $block "[$inst getName]_delay${index}_clk"]
            $output setSigType CLOCK
        }
        [$cell findITerm X] connect $output
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    if {$index == 0} {
        [$inst findITerm GCLK] disconnect
        odb::dbNet_destroy $output
        [$inst findITerm GCLK] connect $flops_net
    }
    incr delayed
}
if {[llength $sram_read_delay_cells]} {
    global_connect
    detailed_placement
}
puts "clock: $delayed read-data gates with [llength $sram_read_delay_cells] delay cells behind each"

# Report each SRAM clock pin against its wrapper's registers
estimate_parasitics -placement
foreach {inst term gate} $sram_clock_pins {
    set arrival [clock_arrival [$inst getName]/clk0]
    puts [format "clock: %s clk0 at %.3f ns, %+.0f ps from its registers" [$inst getName] $arrival \
        [expr {1000 * ($arrival - $sram_targets([$inst getName]))}]]
}
