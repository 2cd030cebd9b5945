# Implementation constraints, both modes at once
#
# The file that sources this one sets core_period, core_high, dilation_delay and crossing_bound first:
# flow.sdc for the layout, synth.sdc for synthesis.

# Core clock
create_clock -name clk -period $core_period -waveform [list 0.0 $core_high] [get_ports clk]

# Register-port clock, asynchronous to the core clock
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]

# scan_en and test_mode stay free here, so that the layout times and repairs the
# functional and the shift paths together.
source constraints/interface.sdc
source constraints/scan.sdc

# Test controls
set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports {scan_en test_mode}]
# scan_en and test_mode are static in each mode, so the layout only keeps their
# trees within one core period, to every register and clock gate of either clock
set_max_delay $crossing_bound -from [get_ports {scan_en test_mode}] -to [all_registers]
# A static control has no hold relation to a clock
set_false_path -hold -from [get_ports {scan_en test_mode}]
# The scan enable also opens the scan outputs, which it leaves only between shift
# and capture, with the clocks still
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]

# Scan ports of the core chains
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
# The core scan inputs change only at the shift rate, one edge in four of the core clock
set_multicycle_path -setup 4 -from $scan_core_inputs
# Keep the hold check of the core scan inputs at the launch edge
set_multicycle_path -hold 3 -from $scan_core_inputs
# The core scan outputs are taken only at the shift rate too
set_multicycle_path -setup 4 -to $scan_core_outputs
# Keep the hold check of the core scan outputs at the launch edge
set_multicycle_path -hold 3 -to $scan_core_outputs
