# Stabilizer settings

set design_top stabilizer
set build_dir [file normalize $::env(BUILD_DIR)]
set views_dir [file normalize $::env(VIEWS_DIR)]
set netlist [file normalize $::env(NETLIST)]
set flow_sdc [file join $flow_root constraints flow.sdc]

# Kit
set platform_dir [file join $::env(FLOW_HOME) platforms sky130hd]
set tech_lef [file join $platform_dir lef sky130_fd_sc_hd.tlef]
set cell_lef [file join $platform_dir lef sky130_fd_sc_hd_merged.lef]
set cell_lib_dir [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib]
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set sram_lef [file join $views_dir lef $sram_master.lef]
set sram_libs [dict create]
foreach corner_name {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
    dict set sram_libs $corner_name [file join $views_dir lib ${sram_master}_$corner_name.lib]
}
set rc_script [file join $platform_dir setRC.tcl]
set rc_rules_dir [file join $::env(PDK_ROOT) sky130A libs.tech openlane]
set extraction_rules [dict create \
    ss_100C_1v60 [file join $rc_rules_dir rules.openrcx.sky130A.max.calibre] \
    tt_025C_1v80 [file join $rc_rules_dir rules.openrcx.sky130A.nom.calibre] \
    ff_n40C_1v95 [file join $rc_rules_dir rules.openrcx.sky130A.min.calibre]]

# Setup is timed at the slow corner, hold at both. The SRAM reads' hold window is narrowest at the
# typical corner, where the macro's change after the rise grows less from ff than the read flops'
# delayed clock; timing tt as well, in every stage or in the ECO alone, left hold misses or a first
# ECO round whose route kept 2,275 shorts (runs/signoff_1_4.rst), so tt is timed only in the
# closing ECO, which sizes the reads alone on the routed design.
set corners {slow fast}
set corner_libs [dict create \
    slow [list [file join $cell_lib_dir sky130_fd_sc_hd__ss_100C_1v60.lib] [dict get $sram_libs ss_100C_1v60]] \
    typical [list [file join $cell_lib_dir sky130_fd_sc_hd__tt_025C_1v80.lib] [dict get $sram_libs tt_025C_1v80]] \
    fast [list [file join $cell_lib_dir sky130_fd_sc_hd__ff_n40C_1v95.lib] [dict get $sram_libs ff_n40C_1v95]]]
# The extraction corner of each timing corner, in the stages and in the ECO
set corner_extraction {slow ss_100C_1v60 fast ff_n40C_1v95}
set eco_corners $corners
set eco_corner_extraction $corner_extraction

# Cells
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tie_cell sky130_fd_sc_hd__conb_1
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_*
}

# Supplies
set power_net VPWR
set ground_net VGND

# Layers
set signal_layers met1-met4
# The router keeps this range for the clock nets above the leaves, whose wires then cost a fifth of
# the resistance of met1 and met2; the leaf nets route with the signals
set clock_layers met3-met4
set horizontal_pin_layer met3
set vertical_pin_layer met2

# Outline: 46% standard-cell utilization of the first synthesized netlist with scan flops,
# counted as cell area over core area less macro area. flow/outline.tcl froze the cell area.
set utilization 0.46
set utilization_tolerance 0.01
set aspect_ratio 1.5
set core_margin 20.0
source [file join $flow_root flow $design_top outline.tcl]

# Scan: chains 0 to 6 hold the core flops and chain 7 the register-port flops, so no
# chain crosses a clock domain and none needs a lockup latch
set scan_plan {clk {0 1 2 3 4 5 6} reg_clk {7}}
set scan_enable_port scan_en
set scan_out_gate sky130_fd_sc_hd__and2_1
set scan_band 20.0

# No chain may end on a synchronizer's first stage
set synchronizer_first_stage {*.stage1*}
# Flops clocked on purpose far from the others, which may neither start nor end a chain, since the
# flops at scan_in and scan_out are port registers and must sit within the port skew: the SRAM
# read-data flops, clocked up to 2.5 ns late. Kept off the ends at stitching, they changed the
# placement, and the ECO's first round then left 2,275 shorts (runs/signoff_1_4.rst); so stitching
# lists none, and the closing ECO moves them off the routed chains' ends, three terminals a move.
set scan_skewed_flops {}
set routed_scan_keep_off {u_field*.read_data* u_strip*.read_data*}
# A moved terminal further than this from its new driver gets this buffer beside the driver
set scan_move_reach 100.0
set scan_move_buffer sky130_fd_sc_hd__buf_4

# Macro keep-outs
set macro_halo 5.0
set keep_channels_free 1
set keep_gaps_free 1


# Placement: room for routes where the estimate is crowded, up to a density that leaves
# repair and legalization some space
set place_density 0.60
set place_max_density 0.80
set place_padding 1
set max_wire_length 800
set slew_margin 20
set cap_margin 20
set max_tree_fanout 40
set setup_margin 0.0

# The window and the engines fill the middle of the band, and their nets cross it horizontally.
# Give their cells a second site of padding, so that the placer spreads them into more of the
# band and packs the other units at its ends tighter.
set spread_cells {u_array.g_engine* u_window.*}
set spread_padding 2

# Clock gates: the placer puts each gate near its enable logic, while its registers can spread over
# the whole band. A copy of the gate for each group of registers keeps the gated nets short, so
# that the tree, not a gate's own subtree, crosses the band.
set clock_port clk
set clock_gate_pattern *sdlclkp*
set clock_gate_keep *u_macro_gate*
set clock_gate_group_size 40
set clock_gate_group_extent 150

# Clock tree: skew held to what sign-off allows between the registers on port paths, and the
# slew at the slow corner to the aim that the specification derives from sign-off's 150 ps at the
# typical one. The builder aims below it, since the routed wires come out longer than its estimate.
set clock_trunk_inverter sky130_fd_sc_hd__clkinv_16
set clock_trunk_reach 200
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_cluster_size 30
set clock_cluster_diameter 80
set clock_max_slew 0.18
set clock_driver_steps {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
}
set clock_max_skew 0.25
set sram_clock_gate_delay 0.35
set sram_clock_advance 0.7
set read_data_buffer sky130_fd_sc_hd__buf_2
# Masters that the ECO may give each read buffer, from the buffers to the delay cells
set read_buffer_choices {
    sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__dlygate4sd1_1
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1
}
# Pad cells that the closing ECO may put before a read-data flop whose window no buffer alone holds
set read_pad_choices {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__dlygate4sd3_1
}
set sram_read_delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2
}
set sram_clock_reach 150
set sram_clock_tolerance 0.2

# Hold slack kept at both corners for the routed wires, and on the extracted wires in the ECO, with
# room for the difference between the flow's extraction and sign-off's
set hold_margin 0.10

# ECO rounds on the extracted wires, each routed again, until setup keeps a margin for the
# difference between the flow's extraction and sign-off's
set eco_rounds 10
set eco_setup_margin 0.20

# The ECO rounds hold the clock nets below the constraints' 200 ps by a margin for the differences
# between the flow's extraction and sign-off's. Where a tap's net is over it, every tap drives eight
# buffers of a new level.
set eco_clock_slew 0.19
set clock_slew_limit 0.20
# The closing ECO holds a clock net whose loads reach farther than 200 um from its driver 20 ps
# lower. On the layout of commit 9acbd73, sign-off's extraction read the pins of such nets at ss up
# to 19.5 ps slower than the flow's, and one branch, left at 189 ps, at 202 ps; the pins of nets
# within 200 um of their driver read at most 10.7 ps slower, and at most 7 ps where the flow read
# over 180 ps (make compare-clock-extraction).
set clock_long_reach 200
set clock_long_margin 0.020
# Slew that a copy of a clock buffer adds to the net above it: on that layout's closing ECO, two
# copies of clkbuf_16 raised clknet_clock_split_3 from 184.7 to 211.5 ps
set clock_copy_cost 0.014
set eco_tap_slew 0.16
set eco_tap_splits 3
set eco_tap_buffer sky130_fd_sc_hd__clkbuf_16

# Closing ECO: all three corners timed at once on the extracted wires. The reads' hold window is
# narrowest at tt, which sign-off judges with no margin, and the fast corner keeps 20 ps over the
# 70 ps target, since the flow's extraction read the worst read's hold 9 ps over sign-off's at ff on
# the layout of the register port's mend (3 ps in run F). Port 1's clock gates drive the macros' far corner through this buffer, and the read clocks'
# delay cells that drive a slow net take the stronger drive of their kind.
set touchup_corners {slow typical fast}
set touchup_corner_extraction {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set touchup_hold_margins [dict create typical 0.03 fast 0.09]
set touchup_tolerance 0.010
set touchup_shuffle_reach 15.0
set port1_clock_buffer sky130_fd_sc_hd__clkbuf_16
set clock_delay_steps {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2}

# Antenna repair: the SRAM inputs have the gate area of the run-time LEF copy
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30

# Fill: decap where three sites or more are free, plain fill in the rest
set fill_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# Global route: capacity kept back on each signal layer for the detailed router. Every cell pin of
# sky130hd lies on li1 and is reached through an mcon pad on met1 and, for a vertical exit, a via1
# pad on met2. The middle of the band holds 0.24 pins per um2, which take about 11% of the met1
# track length left between the rails (pad and neighbour track, about 1 um a pin) and about 3% of
# met2, while the global router already counts the rails, the cells' own obstructions and the
# straps. met3 and met4 hold no cell pins, so they keep nothing back.
set route_adjustments {met1 0.20 met2 0.10 met3 0.0 met4 0.0}

# Let the global router keep rerouting past its own early end, which leaves overflow in the band
set route_iterations 150
