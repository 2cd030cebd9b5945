# Power breakdown of a routed layout

set root [file normalize [file join [file dirname [info script]] ..]]

set script_tag power
source [file join $root scripts script_inputs.tcl]

# Take the inputs
set spef [input_file POWER_SPEF]
set activity_file [input_file POWER_ACTIVITY]
if {![info exists ::env(POWER_OUT)] || $::env(POWER_OUT) eq ""} {
    stop "POWER_OUT is not set"
}
set out [file normalize $::env(POWER_OUT)]
file mkdir $out
if {[info exists ::env(POWER_ODB)] && $::env(POWER_ODB) ne ""} {
    set database [input_file POWER_ODB]
    set def ""
} elseif {[info exists ::env(POWER_DEF)] && $::env(POWER_DEF) ne ""} {
    set database ""
    set def [input_file POWER_DEF]
} else {
    stop "neither POWER_ODB nor POWER_DEF is set"
}
set ports_sdc ""
if {[info exists ::env(POWER_PORTS_SDC)] && $::env(POWER_PORTS_SDC) ne ""} {
    set ports_sdc [input_file POWER_PORTS_SDC]
}
set threads 4
if {[info exists ::env(THREADS)]} {
    set threads [expr {min($::env(THREADS), 4)}]
}
set_thread_count $threads

set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set cell_lib [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib sky130_fd_sc_hd__tt_025C_1v80.lib]
set views_dir [file join $root build stabilizer views]
set sram_lib [file join $views_dir lib ${sram_master}_tt_025C_1v80.lib]
foreach path [list $cell_lib $sram_lib] {
    if {![file isfile $path]} {
        stop "no library $path"
    }
}

# Read the libraries and the layout
read_liberty $cell_lib
read_liberty $sram_lib
if {$database ne ""} {
    puts "power: layout $database"
    if {[catch {read_db $database} message]} {
        stop "the database does not load ($message); give the layout's DEF as POWER_DEF"
    }
} else {
    puts "power: layout $def"
    set platform_dir [file join $::env(FLOW_HOME) platforms sky130hd]
    set lefs [list [file join $platform_dir lef sky130_fd_sc_hd.tlef] \
        [file join $platform_dir lef sky130_fd_sc_hd_merged.lef] \
        [file join $views_dir lef $sram_master.lef]]
    foreach lef $lefs {
        if {![file isfile $lef]} {
            stop "no LEF $lef"
        }
        read_lef $lef
    }
    read_def $def
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "stabilizer"} {
    stop "the layout holds no stabilizer block"
}

# Constrain the ports
# The SDC finds its own files from the repository root. The clocks are propagated, so that
# the clock pins see the slews of the built tree.
if {$ports_sdc ne ""} {
    puts "power: port loads from $ports_sdc"
    source $ports_sdc
} else {
    puts "power: port loads from constraints/func.sdc"
    set ::clock_tree_built 1
    set here [pwd]
    cd $root
    source constraints/func.sdc
    cd $here
    set_propagated_clock [all_clocks]
}
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Read the parasitics
puts "power: parasitics $spef"
read_spef $spef

# Read the workload's activity
# Each line sets ::so::activity(PIN) to {transitions per second, share of time high}. The file is
# parsed, not sourced, so that its own loop does not set the activity behind this script's back.
set source [open $activity_file]
set entries 0
while {[gets $source line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> key rate duty]} {
        set activity([subst -nocommands -novariables $key]) [list $rate $duty]
        incr entries
    }
}
close $source
if {$entries == 0} {
    stop "no activity entries in $activity_file"
}
puts "power: $entries activity entries in $activity_file"

proc plain {name} {
    string map {\\ {}} $name
}

# Add up power by group
proc add {sums name values} {
    upvar $sums table
    if {![info exists table($name)]} {
        set table($name) {0 0 0 0}
    }
    lassign $table($name) count internal switching leakage
    lassign $values add_internal add_switching add_leakage
    set table($name) [list [incr count] [expr {$internal + $add_internal}] \
        [expr {$switching + $add_switching}] [expr {$leakage + $add_leakage}]]
}
proc mw {watts} {
    if {$watts != 0 && abs($watts) < 5e-7} {
        return [format %.1e [expr {$watts * 1e3}]]
    }
    format %.3f [expr {$watts * 1e3}]
}
proc uw {watts} {
    format %.2f [expr {$watts * 1e6}]
}

proc apply_activity {pin rate duty} {
    set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
}

# Apply it to every connected pin and input port
set used 0
set missing {}
set pin_key [dict create]
foreach inst [get_cells *] {
    set base [plain [get_full_name $inst]]
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ni {input output inout}} {
            continue
        }
        if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
            continue
        }
        set key $base.[get_property $pin lib_pin_name]
        if {![info exists activity($key)]} {
            lappend missing $key
            continue
        }
        apply_activity $pin {*}$activity($key)
        dict set pin_key $key $pin
        incr used
    }
}
foreach port [get_ports *] {
    set key [plain [get_full_name $port]]
    if {[[$block findBTerm $key] getSigType] in {POWER GROUND}} {
        continue
    }
    if {![info exists activity($key)]} {
        lappend missing $key
        continue
    }
    if {[get_property $port direction] eq "input"} {
        lassign $activity($key) rate duty
        set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
    }
    incr used
}
if {[llength $missing]} {
    stop "[llength $missing] pins have no activity, such as [lrange $missing 0 4]"
}
if {$used != $entries} {
    stop "[expr {$entries - $used}] activity entries name no pin of this layout"
}
puts "power: activity set on $used pins and ports"

# Compute the power of every instance and keep it in the output folder
proc instance_power {cells file} {
    report_power -instances $cells -format json -digits 6 > $file
    set text [read [set channel [open $file]]]
    close $channel
    set pattern {"name": "([^"]+)",\s*"internal": ([-0-9.e+]+),\s*"switching": ([-0-9.e+]+),\s*"leakage": ([-0-9.e+]+)}
    set found [dict create]
    foreach {- name internal switching leakage} [regexp -all -inline $pattern $text] {
        dict set found [plain $name] [list $internal $switching $leakage]
    }
    if {[dict size $found] == 0} {
        stop "no instance power in $file"
    }
    return $found
}

puts "power: computing the workload power"
set power [instance_power [get_cells *] [file join $out instance_power.json]]

# Sort the cells by kind
set master_kind [dict create]
set inst_kind [dict create]
set inst_master [dict create]
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![dict exists $master_kind $master]} {
        set db_master [[ord::get_db] findMaster $master]
        set type [$db_master getType]
        if {[get_property $inst liberty_cell] in {"" NULL} || [regexp {__(diode|tapvpwrvgnd|decap|fill)} $master]} {
            set kind physical
        } elseif {[$db_master isBlock] || [get_property $inst is_memory]} {
            set kind macro
        } elseif {[get_property $inst is_clock_gate]} {
            set kind clock_gate
        } elseif {[$db_master isSequential]} {
            set kind register
        } elseif {[get_property $inst is_buffer]} {
            set kind buffer
        } elseif {[get_property $inst is_inverter]} {
            set kind inverter
        } elseif {[string match *TIE* $type] || [string match *__conb_* $master]} {
            set kind tie
        } elseif {$type ne "CORE"} {
            set kind physical
        } else {
            set kind logic
        }
        dict set master_kind $master $kind
    }
    set name [plain [get_full_name $inst]]
    dict set inst_kind $name [dict get $master_kind $master]
    dict set inst_master $name $master
}
foreach name [dict keys $power] {
    if {![dict exists $inst_kind $name]} {
        stop "the power report names $name, which the layout lacks"
    }
}
dict for {name kind} $inst_kind {
    if {$kind ni {physical} && ![dict exists $power $name]} {
        stop "no power for $name"
    }
}

proc driven_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
        }
    }
    return $nets
}

# Trace the clock network from the clock ports through buffers, inverters and clock gates
set clock_cells [dict create]
set clock_sinks [dict create]
set queue {}
foreach port {clk reg_clk} {
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        stop "no clock port $port"
    }
    lappend queue [$term getNet]
}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set name [plain [$inst getName]]
        set kind [dict get $inst_kind $name]
        if {$kind in {buffer inverter clock_gate}} {
            if {![dict exists $clock_cells $name]} {
                dict set clock_cells $name 1
                lappend queue {*}[driven_nets $inst]
            }
        } else {
            dict incr clock_sinks $kind
            if {$kind ni {register macro physical}} {
                puts "power: note, the clock reaches $name ([dict get $inst_master $name]) at [[$term getMTerm] getName]"
            }
        }
    }
}
if {[dict size $clock_cells] == 0} {
    stop "no clock tree cells found"
}
puts "power: [dict size $clock_cells] clock tree cells, sinks [dict get $clock_sinks register] registers and [dict get $clock_sinks macro] macros"

# Find each cell's unit by its name
set repair_pattern {^(rebuffer|split|max_length|load_slew|wire|fanout|max_cap|hold|antbuf|antload)}
proc unit_of {name kind} {
    if {[dict exists $::clock_cells $name]} {
        return "clock network"
    }
    if {[regexp {^u_array\.g_engine\[(\d+)\]\.} $name -> engine]} {
        return "u_array.g_engine\[$engine\]"
    }
    if {[regexp {^u_(field|strip)\d+\.} $name -> memory]} {
        return "u_${memory}* wrappers"
    }
    if {[regexp {^(u_array)\.} $name -> unit]} {
        return "u_array other"
    }
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
        return $unit
    }
    if {$kind eq "physical"} {
        return "physical cells"
    }
    if {[regexp {^(input|output|scan_out_gate)} $name]} {
        return "port buffers"
    }
    if {[regexp $::repair_pattern $name] && $kind in {buffer inverter}} {
        return "repair buffers"
    }
    return "top-level and remapped logic"
}

# Trace each repair buffer back through buffers and inverters to the cell or port that drives it
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

proc net_source {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        set ports [$net getBTerms]
        return [expr {[llength $ports] ? "port [[lindex $ports 0] getName]" : "undriven"}]
    }
    if {[dict get $::inst_kind [plain [$driver getName]]] in {buffer inverter}} {
        return [source_of $driver]
    }
    return [plain [$driver getName]]
}

proc source_of {inst} {
    set name [plain [$inst getName]]
    if {![dict exists $::source_cache $name]} {
        set source "undriven"
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                set source [net_source [$term getNet]]
                break
            }
        }
        dict set ::source_cache $name $source
    }
    return [dict get $::source_cache $name]
}
set source_cache [dict create]

# Find the gates that decode the search cycle
# A gate counts when every input comes, through buffers, inverters and at most three more such
# gates, from the sequencer's slot cycle register.
proc cycle_decode {name depth} {
    if {[dict exists $::decode_cache $name]} {
        return [dict get $::decode_cache $name]
    }
    if {[string match {u_sequencer.slot_cycle*} $name]} {
        return 1
    }
    if {$depth > 3 || ![dict exists $::inst_kind $name] || [dict get $::inst_kind $name] ne "logic"} {
        return 0
    }
    set decode 0
    foreach term [[dict get $::inst_object $name] getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        set decode [cycle_decode [net_source [$term getNet]] [expr {$depth + 1}]]
        if {!$decode} {
            break
        }
    }
    dict set ::decode_cache $name $decode
    return $decode
}
set decode_cache [dict create]
set inst_object [dict create]
foreach inst [$block getInsts] {
    dict set inst_object [plain [$inst getName]] $inst
}

# Follow a buffer's fan-out through buffers and inverters to the SAD array
# Synthesis shares part of the engines' sample select between them, and those cells carry the
# array's name rather than an engine's, so any cell of u_array counts as reached.
proc reaches_array {inst} {
    set name [plain [$inst getName]]
    if {[dict exists $::reach_cache $name]} {
        return [dict get $::reach_cache $name]
    }
    dict set ::reach_cache $name 0
    set reach 0
    foreach net [driven_nets $inst] {
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set load [$term getInst]
            set load_name [plain [$load getName]]
            if {[string match {u_array.*} $load_name]} {
                set reach 1
            } elseif {[dict get $::inst_kind $load_name] in {buffer inverter} && [reaches_array $load]} {
                set reach 1
            }
        }
    }
    dict set ::reach_cache $name $reach
    return $reach
}
set reach_cache [dict create]

# Mark the buffers of the broadcast: the window's columns, the current block's copy and the
# search cycle, on their way to the engines
set broadcast [dict create]
set traced [dict create]
array set by_path {}
set trace_table [open [file join $out repair_buffers.tsv] w]
puts $trace_table "instance\tcell\tsource\tsource_unit\treaches_array\tbroadcast\ttotal_w"
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[unit_of $name [dict get $inst_kind $name]] ne "repair buffers"} {
        continue
    }
    set source [source_of $inst]
    if {[dict exists $inst_kind $source]} {
        set source_unit [unit_of $source [dict get $inst_kind $source]]
    } else {
        set source_unit "port buffers"
    }
    set reach [reaches_array $inst]
    if {$source_unit eq "u_window"} {
        set path "search window"
    } elseif {[string match {u_array.select_current*} $source]} {
        set path "current block copy"
    } elseif {[string match {u_sequencer.slot_cycle*} $source]} {
        set path "search cycle"
    } elseif {[string match {u_array.*} $source] && [cycle_decode $source 0]} {
        set path "search cycle, decoded in u_array"
    } else {
        set path ""
    }
    set member [expr {$path ne "" && $reach}]
    lassign [dict get $power $name] internal switching leakage
    if {$member} {
        dict set broadcast $name 1
        add by_path $path [list $internal $switching $leakage]
    }
    dict set traced $name $source_unit
    puts $trace_table [join [list $name [dict get $inst_master $name] $source $source_unit $reach \
        [expr {$member ? $path : "-"}] [expr {$internal + $switching + $leakage}]] \t]
}
close $trace_table
puts "power: [dict size $traced] repair buffers traced, [dict size $broadcast] of them on the broadcast to the engines"

# Take the register clock pins' share of the flops' internal power
# The data pins and outputs of every register get no transitions, and the clock pin keeps its
# own, so that the flop's internal power is what its clock costs it.
set registers {}
foreach inst [get_cells *] {
    set name [plain [get_full_name $inst]]
    if {[dict get $inst_kind $name] ne "register"} {
        continue
    }
    lappend registers $inst
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock] || [get_property $pin direction] ni {input output}} {
            continue
        }
        set key $name.[get_property $pin lib_pin_name]
        if {[dict exists $pin_key $key]} {
            apply_activity $pin 0 [lindex $activity($key) 1]
        }
    }
}
if {[llength $registers] == 0} {
    stop "no registers found"
}
puts "power: computing the clock-only power of [llength $registers] registers"
set clock_only [instance_power $registers [file join $out register_clock_power.json]]
dict for {key pin} $pin_key {
    apply_activity $pin {*}$activity($key)
}

# Take the SRAMs' port 1 by silencing it
# Port 0 cannot be silenced the same way, because the timer gives a pin on the ungated clock the
# clock's own activity whatever is set on it.
set macros [get_cells -quiet -filter "ref_name == $sram_master" *]
if {[llength $macros] == 0} {
    stop "no $sram_master in the layout"
}
foreach inst $macros {
    set name [plain [get_full_name $inst]]
    foreach pin [get_pins -of_objects $inst] {
        set port [get_property $pin lib_pin_name]
        set key $name.$port
        if {[regexp {^(clk1|csb1|addr1|dout1)} $port] && [dict exists $pin_key $key]} {
            apply_activity $pin 0 [lindex $activity($key) 1]
        }
    }
}
puts "power: computing the SRAMs with port 1 silent"
set without_port_one [instance_power $macros [file join $out sram_without_port1_power.json]]
dict for {key pin} $pin_key {
    apply_activity $pin {*}$activity($key)
}

# Total the logic and the macros
set logic_total {0 0 0}
set macro_total 0.0
dict for {name values} $power {
    lassign $values internal switching leakage
    if {[dict get $inst_kind $name] eq "macro"} {
        set macro_total [expr {$macro_total + $internal + $switching + $leakage}]
        continue
    }
    lassign $logic_total sum_internal sum_switching sum_leakage
    set logic_total [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
        [expr {$sum_leakage + $leakage}]]
}
set logic [tcl::mathop::+ {*}$logic_total]
if {$logic <= 0.0 || $macro_total <= 0.0} {
    stop "the logic or macro power came to nothing"
}
puts [format "power: logic %s mW (internal %s mW, switching %s mW, leakage %s uW), SRAM macros %s mW by their Liberty" \
    [mw $logic] [mw [lindex $logic_total 0]] [mw [lindex $logic_total 1]] [uw [lindex $logic_total 2]] \
    [mw $macro_total]]
if {[info exists ::env(POWER_REFERENCE_MW)] && $::env(POWER_REFERENCE_MW) ne ""} {
    set reference $::env(POWER_REFERENCE_MW)
    puts [format "power: logic against the reference %.3f mW: %+.3f mW (%+.3f%%)" $reference \
        [expr {$logic * 1e3 - $reference}] [expr {100.0 * ($logic * 1e3 - $reference) / $reference}]]
}

# Sort the logic by unit and by kind
set unit_order {}
for {set engine 0} {$engine < 10} {incr engine} {
    lappend unit_order "u_array.g_engine\[$engine\]"
}
lappend unit_order "u_array other" u_window u_min u_blend u_input u_block u_output u_sequencer u_vectors \
    u_reg_port "u_field* wrappers" "u_strip* wrappers" u_core_reset u_port_reset "clock network" \
    "repair buffers" "port buffers" "top-level and remapped logic" "physical cells"
set kind_order {"clock tree" "register clock pins" "broadcast buffers" "engines' arithmetic" "other logic"}
set other_order {"engine registers' data side" "other registers' data side" "repair buffers off the broadcast" \
    "u_array other combinational" "other units' combinational" "port buffers and ties" "physical cells"}
array set by_unit {}
array set by_kind {}
array set by_other {}
array set traced_to {}
set instance_table [open [file join $out instances.tsv] w]
puts $instance_table "instance\tcell\tunit\tkind\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w"
dict for {name values} $power {
    set kind [dict get $inst_kind $name]
    if {$kind eq "macro"} {
        continue
    }
    lassign $values internal switching leakage
    set unit [unit_of $name $kind]
    add by_unit $unit $values
    if {[dict exists $traced $name]} {
        set source_unit [dict get $traced $name]
        if {![info exists traced_to($source_unit)]} {
            set traced_to($source_unit) 0.0
        }
        set traced_to($source_unit) [expr {$traced_to($source_unit) + $internal + $switching + $leakage}]
    }
    set clock_pin 0.0
    if {[dict exists $clock_cells $name]} {
        set group "clock tree"
        add by_kind $group $values
    } elseif {$kind eq "register"} {
        if {![dict exists $clock_only $name]} {
            stop "no clock-only power for register $name"
        }
        set clock_pin [lindex [dict get $clock_only $name] 0]
        add by_kind "register clock pins" [list $clock_pin 0 0]
        set data [list [expr {$internal - $clock_pin}] $switching $leakage]
        add by_kind "other logic" $data
        add by_other [expr {[string match {u_array.g_engine*} $name] ? "engine registers' data side" : "other registers' data side"}] $data
        set group "register"
    } elseif {[dict exists $broadcast $name]} {
        set group "broadcast buffers"
        add by_kind $group $values
    } elseif {[string match {u_array.g_engine*} $name] && $kind in {logic buffer inverter tie}} {
        set group "engines' arithmetic"
        add by_kind $group $values
    } else {
        set group "other logic"
        add by_kind $group $values
        switch -- $unit {
            "repair buffers" { add by_other "repair buffers off the broadcast" $values }
            "port buffers" { add by_other "port buffers and ties" $values }
            "physical cells" { add by_other "physical cells" $values }
            "u_array other" { add by_other "u_array other combinational" $values }
            default {
                add by_other [expr {$kind eq "tie" ? "port buffers and ties" : "other units' combinational"}] $values
            }
        }
    }
    puts $instance_table [join [list $name [dict get $inst_master $name] $unit $group $internal $switching $leakage $clock_pin] \t]
}
close $instance_table

# Write a table and return the sum of its rows
proc write_table {file title order rows_name {extra_name ""}} {
    upvar $rows_name rows
    if {$extra_name ne ""} {
        upvar $extra_name extra
    }
    set names [concat $order [lsort [lmap name [array names rows] {expr {$name in $order ? [continue] : $name}}]]]
    set table [open $file w]
    puts $table [join [list $title cells internal_mw switching_mw leakage_uw total_mw share_pct \
        {*}[expr {$extra_name ne "" ? "traced_repair_buffers_mw" : ""}]] \t]
    puts "power: by $title"
    puts [format "  %-36s %6s %9s %9s %9s %9s %6s" $title cells int_mW sw_mW leak_uW total_mW share]
    set sum 0.0
    foreach name $names {
        if {![info exists rows($name)]} {
            continue
        }
        lassign $rows($name) count internal switching leakage
        set total [expr {$internal + $switching + $leakage}]
        set sum [expr {$sum + $total}]
        set share [format %.1f [expr {100.0 * $total / $::logic}]]
        # A row that holds internal power alone, such as the register clock pins, shows no other part
        if {$switching == 0 && $leakage == 0} {
            set columns [list $name $count [mw $internal] - - [mw $total] $share]
        } else {
            set columns [list $name $count [mw $internal] [mw $switching] [uw $leakage] [mw $total] $share]
        }
        if {$extra_name ne ""} {
            if {[info exists extra($name)]} {
                lappend columns [mw $extra($name)]
            } else {
                lappend columns -
            }
        }
        puts $table [join $columns \t]
        puts [format "  %-36s %6d %9s %9s %9s %9s %6s" {*}[lrange $columns 0 6]]
    }
    close $table
    return $sum
}

# Write the tables and check that each adds up to what it splits
set path_order {"search window" "current block copy" "search cycle" "search cycle, decoded in u_array"}
foreach {file title order rows extra expected} [list \
        by_unit.tsv unit $unit_order by_unit traced_to $logic \
        by_kind.tsv kind $kind_order by_kind "" $logic \
        other_logic.tsv "other logic" $other_order by_other "" [tcl::mathop::+ {*}[lrange $by_kind(other\ logic) 1 3]] \
        broadcast.tsv "broadcast source" $path_order by_path "" [tcl::mathop::+ {*}[lrange $by_kind(broadcast\ buffers) 1 3]]] {
    set sum [write_table [file join $out $file] $title $order $rows {*}[expr {$extra ne "" ? $extra : ""}]]
    if {abs($sum - $expected) > 1e-9 + 1e-6 * $expected} {
        stop "the rows by $title add up to [mw $sum] mW, not [mw $expected] mW"
    }
}

# Report each SRAM by port, with its accesses from the activity's static probabilities
# The 5 mW a macro is the requirements' figure for the power grid, which the sign-off adds to
# every macro on top of its Liberty power.
set fixed_per_macro 5e-3
set clock_rate [lindex $activity(clk) 0]
if {$clock_rate <= 0} {
    stop "the core clock has no transitions in the activity"
}
set cycles_per_second [expr {$clock_rate / 2.0}]
set workload_s ""
if {[info exists ::env(POWER_WORKLOAD_NS)] && $::env(POWER_WORKLOAD_NS) ne ""} {
    set workload_s [expr {$::env(POWER_WORKLOAD_NS) * 1e-9}]
}
set table [open [file join $out sram.tsv] w]
puts $table [join {macro port0_internal_mw port0_switching_uw port1 leakage_uw liberty_mw fixed_mw total_mw \
    selected_share read_share write_share selected_cycles reads writes} \t]
puts "power: SRAMs by port"
puts [format "  %-18s %9s %9s %9s %8s %9s %8s %8s %7s %7s %7s %8s %8s %8s" macro p0_int_mW p0_sw_uW port1 leak_uW \
    lib_mW fixed_mW total_mW sel rd wr selected reads writes]
foreach inst [lsort -dictionary [lmap inst $macros {get_full_name $inst}]] {
    set name [plain $inst]
    lassign [dict get $power $name] internal switching leakage
    lassign [dict get $without_port_one $name] internal_rest switching_rest
    set port_one_power [expr {$internal + $switching - $internal_rest - $switching_rest}]
    set port_zero_internal $internal_rest
    set port_zero_switching $switching_rest
    foreach pin {csb0 web0 clk0 clk1} {
        if {![info exists activity($name.$pin)]} {
            stop "no activity for $name.$pin"
        }
    }
    if {$port_zero_internal <= 0} {
        stop "$name has no clock power on port 0"
    }
    if {[lindex $activity($name.clk1) 0] != 0 && $port_one_power <= 0} {
        stop "$name clk1 toggles but port 1 has no power"
    }
    set selected [expr {1.0 - [lindex $activity($name.csb0) 1]}]
    set writes [expr {1.0 - [lindex $activity($name.web0) 1]}]
    set reads [expr {$selected - $writes}]
    set liberty [expr {$internal + $switching + $leakage}]
    set total [expr {$liberty + $fixed_per_macro}]
    set counts {- - -}
    if {$workload_s ne ""} {
        set cycles [expr {$workload_s * $cycles_per_second}]
        set counts [lmap share [list $selected $reads $writes] {expr {round($share * $cycles)}}]
    }
    # Port 1 is tied off, and its power is reported as such when its clock never toggles
    if {[lindex $activity($name.clk1) 0] == 0 && abs($port_one_power) < 1e-9} {
        set port_one_text "tied"
    } else {
        set port_one_text "[uw $port_one_power] uW"
    }
    set columns [list $name [mw $port_zero_internal] [uw $port_zero_switching] $port_one_text [uw $leakage] \
        [mw $liberty] [mw $fixed_per_macro] [mw $total] [format %.4f $selected] [format %.4f $reads] \
        [format %.4f $writes] {*}$counts]
    puts $table [join $columns \t]
    puts [format "  %-18s %9s %9s %9s %8s %9s %8s %8s %7s %7s %7s %8s %8s %8s" {*}$columns]
}
close $table
puts [format "power: SRAM macros %s mW by Liberty, %s mW with the fixed %s mW a macro" [mw $macro_total] \
    [mw [expr {$macro_total + [llength $macros] * $fixed_per_macro}]] [mw $fixed_per_macro]]
puts [format "power: block total %s mW" [mw [expr {$logic + $macro_total + [llength $macros] * $fixed_per_macro}]]]
puts "power: tables in $out"
