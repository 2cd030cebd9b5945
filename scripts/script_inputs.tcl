# Inputs of the project's own layout scripts
# A script sets script_tag, the word its messages begin with, before it sources this file. A
# missing input stops the script with exit 2, so that a check that cannot run never passes.

proc stop {text} {
    puts "$::script_tag: cannot run, $text"
    exit 2
}

# The file that an environment variable names, which must exist
proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    set path [file normalize $::env($name)]
    if {![file isfile $path]} {
        stop "$name names no file ($path)"
    }
    return $path
}

# Read a layout with the slow corner's libraries and the functional constraints, the trees built
proc read_slow_layout {layout} {
    global tech_lef cell_lef sram_lef cell_lib_dir sram_libs flow_root
    set corner ss_100C_1v60
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_liberty [file join $cell_lib_dir sky130_fd_sc_hd__$corner.lib]
    read_liberty [dict get $sram_libs $corner]
    read_db $layout
    set ::clock_tree_built 1
    read_sdc [file join $flow_root constraints func.sdc]
    set_propagated_clock [all_clocks]
}
