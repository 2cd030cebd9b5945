# Interface constraints
#
# The file that sources this one sets the grade's bounds first:
#   dilation_delay  the dilation unit's share of the core clock period, at the west edge (ns)
#   crossing_bound  the bound on the register crossing and the reset release: one core period (ns)

# Clock uncertainty
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Duty cycle: clk must stay within 2% of the period of the grade's high phase (48/52 or better at
# 80 MHz, 38/62 within two points at 100 MHz). The SRAMs read in the low phase, from the fall of clk0
# to the read-data flops' next rise, so those paths also carry the 2% that the worse phase loses.
set core_clock_period [get_property [get_clocks clk] period]
set_clock_uncertainty -setup -fall_from [get_clocks clk] -rise_to [get_clocks clk] [expr {0.375 + 0.02 * $core_clock_period}]

# Drivers and loads outside the block
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Slew limit, the cells' own at ss. The SRAM's dout0 falls after the next rise with a 1.3 ns edge at ss
# even unloaded, as its sense amplifier resets, so the limit cannot be tighter.
set_max_transition 1.5 [current_design]

source /opt/signoff/sdc.tcl

# Dilation input, west edge: the interface leaves 35% of the period inside the block
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max $dilation_delay [get_ports {dil_valid dil_data[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {dil_valid dil_data[*]}]
set_output_delay {*}$core_clock -max $dilation_delay [get_ports dil_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports dil_ready]

# Upsampler output, east edge: the upsampler's own 5.6 ns each way, in every grade
set_output_delay {*}$core_clock -max 5.6 [get_ports {ups_valid ups_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {ups_valid ups_data[*]}]
set_input_delay {*}$core_clock -max 5.6 [get_ports ups_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports ups_ready]

# Register port, south edge
set port_clock [at_mean_arrival reg_clk]
set port_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[0] reg_wdata[1] reg_wdata[2] reg_wdata[3]
    reg_wdata[4] reg_wdata[5] reg_wdata[6] reg_wdata[7] reg_wdata[8] reg_wdata[9] reg_wdata[10] reg_wdata[11]}]
set_input_delay {*}$port_clock -max 20.0 $port_inputs
set_input_delay {*}$port_clock -min 0.0 $port_inputs
# The register file holds 12 bits, so reg_wdata[15:12] reach no register. They keep the same
# budget against the port clock itself, because with no register behind them a mean arrival
# gives them no reference, and the timer would take such a port for an unconstrained end.
set_input_delay -clock reg_clk -max 20.0 [get_ports {reg_wdata[12] reg_wdata[13] reg_wdata[14] reg_wdata[15]}]
set_input_delay -clock reg_clk -min 0.0 [get_ports {reg_wdata[12] reg_wdata[13] reg_wdata[14] reg_wdata[15]}]
set_output_delay {*}$port_clock -max 20.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$port_clock -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# Register crossing
# The request and the acknowledge pass two-flop synchronizers, and address,
# write enable and data are held in flops that change only at the start of a
# transfer, two synchronized edges before the core reads them. Every path
# between the two clocks is one of these, so each is bounded to one core period
# instead of being timed as if the clocks were related.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# A synchronizer or held word has no hold relation to the other clock
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge, the read data and the core reset that stops reg_ack and
# reg_rdata cross the other way under the same rule
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# A synchronizer or held word has no hold relation to the other clock
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Asynchronous resets
# Both resets assert without a clock and are released through the reset
# synchronizers, or in test mode by the tester with the clocks stopped, so
# they are bounded to one core period rather than timed to a clock edge.
set_max_delay $crossing_bound -from [get_ports {rst_n reg_rst_n}]
# An asynchronous reset has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
