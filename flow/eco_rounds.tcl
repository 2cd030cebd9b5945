# ECO rounds

fconfigure stdout -buffering line
set layout_command $argv
set build_dir $::env(BUILD_DIR)
set eco_dir [file join $build_dir eco]

# The kinds of change that a round makes, in the order it makes them. An undone round is tried
# again without each kind that it made, in this order.
set change_kinds {tap_split tap_copy clock_repair design_repair hold_repair read_window setup_repair}

# Read a file of key and value lines
proc read_pairs {path} {
    set pairs [dict create]
    if {[file exists $path]} {
        set channel [open $path r]
        foreach line [split [string trim [read $channel]] "\n"] {
            if {[llength $line] == 2} {
                dict set pairs {*}$line
            }
        }
        close $channel
    }
    return $pairs
}

# Stop the stage and leave no layout behind
proc fail {message} {
    global eco_dir
    file delete {*}[glob -nocomplain -directory $eco_dir eco.odb eco.def eco.v]
    puts stderr "eco: $message"
    exit 1
}

# Run one round in a session of its own, with the given kinds of change left out, and return its
# starting figures together with the changes that it made
proc run_round {round left_out} {
    global layout_command eco_dir
    file delete [file join $eco_dir round$round.figures] [file join $eco_dir round$round.changes]
    puts "eco: round $round starts[expr {[llength $left_out] ? " without [join $left_out {, }]" : ""}]"
    set ::env(ECO_ROUND) $round
    set ::env(ECO_LEAVE_OUT) $left_out
    if {[catch {exec {*}$layout_command >@ stdout 2>@ stderr} message]} {
        fail "round $round stopped: $message"
    }
    set figures [read_pairs [file join $eco_dir round$round.figures]]
    foreach key {limits slow_clock_nets setup setup_tns hold targets_met finishing} {
        if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
            fail "round $round wrote no $key figure"
        }
    }
    dict set figures changes [read_pairs [file join $eco_dir round$round.changes]]
    return $figures
}

# Count the limit violations with the slow clock nets
proc limit_count {figures} {
    expr {[dict get $figures limits] + [dict get $figures slow_clock_nets]}
}

# A round ends worse when it makes one of the figures worse and none better, or when it takes worst
# setup at ss or worst hold from met to failing. The figures are the limit violations with the slow
# clock nets, worst setup and TNS at ss and worst hold; a slack or TNS counts only when it moves by
# more than 10 ps, the rounds' own spread on an unchanged net, and a slack within that spread of zero
# was not met. A round that trades setup for limits is
# kept, as the first round must be to bring the clock nets under the slew limit, and a round that
# meets the targets is never undone. The stage itself fails if the layout it hands on misses.
proc ends_worse {before after} {
    if {[dict get $after targets_met]} {
        return 0
    }
    set removed [expr {[limit_count $before] - [limit_count $after]}]
    set signs [list [expr {$removed > 0 ? 1 : $removed < 0 ? -1 : 0}]]
    foreach key {setup setup_tns hold} {
        set gain [expr {[dict get $after $key] - [dict get $before $key]}]
        lappend signs [expr {$gain > 0.010 ? 1 : $gain < -0.010 ? -1 : 0}]
    }
    set broken 0
    foreach key {setup hold} {
        if {[dict get $before $key] >= 0.010 && [dict get $after $key] < 0} {
            set broken 1
        }
    }
    expr {(-1 in $signs && 1 ni $signs) || $broken}
}

# Give the figures before and after a round
proc describe {before after} {
    format "limits %d -> %d, setup %.3f -> %.3f ns, TNS %.2f -> %.2f ns, hold %.3f -> %.3f ns" \
        [limit_count $before] [limit_count $after] [dict get $before setup] [dict get $after setup] \
        [dict get $before setup_tns] [dict get $after setup_tns] [dict get $before hold] [dict get $after hold]
}

# Start from the routed database, clear of an earlier run's rounds
file mkdir $eco_dir
file delete {*}[glob -nocomplain -directory $eco_dir round* eco.odb eco.def eco.v]
file copy [file join $build_dir route route.odb] [file join $eco_dir round1.odb]

# Run the rounds until one finishes the stage
set left_out {}
set round 1
set figures(1) [run_round 1 $left_out]
set notes(1) ""
while {![dict get $figures($round) finishing]} {
    if {![dict get $figures($round) targets_met] && [llength $left_out] == [llength $change_kinds]} {
        fail "round $round misses its targets with every kind of change left out"
    }
    set next [expr {$round + 1}]
    set after [run_round $next $left_out]
    set notes($next) ""

    # Undo a round that ended worse: start it again from its own database without each kind of change
    # that it made in turn, until one attempt does not end worse
    if {[ends_worse $figures($round) $after]} {
        set worse_after $after
        puts "eco: round $round ends worse ([describe $figures($round) $after]), tried again without each of its changes"
        set cause ""
        foreach kind $change_kinds {
            if {![dict exists $figures($round) changes $kind]} {
                continue
            }
            set retry [run_round $round [linsert $left_out end $kind]]
            set after [run_round $next [linsert $left_out end $kind]]
            if {![ends_worse $figures($round) $after]} {
                set cause $kind
                break
            }
        }
        if {$cause eq ""} {
            fail "round $round ends worse with each of its changes left out in turn ([describe $figures($round) $worse_after])"
        }
        puts "eco: round $round undone: [describe $figures($round) $worse_after]; cause: $cause"
        lappend left_out $cause
        dict set figures($round) changes [dict get $retry changes]
        set notes($round) "(undone, cause $cause)"
    }
    set figures($next) $after
    set round $next
}

# Record the rounds
set notes($round) "final reroute and checks"
puts "eco: round  limits  slow clocks  setup ns  TNS ns  hold ns  changes"
for {set index 1} {$index <= $round} {incr index} {
    set changes [dict get $figures($index) changes]
    puts [format "eco: %5d  %6d  %11d  %8.3f  %6.2f  %7.3f  %s" $index \
        [dict get $figures($index) limits] [dict get $figures($index) slow_clock_nets] \
        [dict get $figures($index) setup] [dict get $figures($index) setup_tns] [dict get $figures($index) hold] \
        [string trim "[join [lmap {kind count} $changes {string cat "$kind $count"}] {, }] $notes($index)"]]
}
if {![dict get $figures($round) targets_met]} {
    puts "eco: targets missed at the round limit, left to the final reroute and sign-off"
}
puts "eco: done after [expr {$round - 1}] rounds[expr {[llength $left_out] ? ", [join $left_out {, }] left out" : ""}]"
