# Stabilizer synthesis

# Usage: gatesyn tools/synth.tcl OUT_DIR VIEWS_DIR THREADS, from the project root
lassign $argv out_dir views_dir threads
set_thread_count $threads
file mkdir $out_dir

# Slow corner first, which sets the units, and the SRAM last
set cell_lib_dir [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib]
set platform_dir [file join $::env(FLOW_HOME) platforms sky130hd]
set sram sky130_sram_1kbyte_1rw1r_32x256_8
read_liberty [file join $cell_lib_dir sky130_fd_sc_hd__ss_100C_1v60.lib]
read_liberty [file join $views_dir lib ${sram}_ss_100C_1v60.lib]
read_lef [file join $platform_dir lef sky130_fd_sc_hd.tlef]
read_lef [file join $platform_dir lef sky130_fd_sc_hd_merged.lef]
read_lef [file join $views_dir lef $sram.lef]

# Leave out the withdrawn SRAM, the scan twins that the layout swaps in, latches,
# clock gates without a test enable, and cells for other supplies or probing
set_dont_use {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
}

# Optimize across module borders, then group the cells by module, so that every
# cell name begins with its instance path and the layout can find a unit by name
set_keep_hierarchy -all -across

# Keep every register of the source under its own name and polarity, so that
# the reference, the layout and the equivalence check pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design, package first
set sources [lsort [glob rtl/*.sv]]
set packages [lsearch -all -inline $sources *_pkg.sv]
read_slang -top stabilizer {*}$packages {*}[lmap source $sources {expr {$source in $packages ? [continue] : $source}}]

read_sdc -read_dir /opt/signoff constraints/synth.sdc
synthesize -stages [file join $out_dir stages]

report_results > [file join $out_dir results.rpt]
report_cell_usage > [file join $out_dir cell_usage.rpt]
report_checks -path_count 20 > [file join $out_dir timing.rpt]
write_netlist -flat -paths [file join $out_dir stabilizer.v]
puts "synthesis: wrote [file join $out_dir stabilizer.v]"
