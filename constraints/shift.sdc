# Scan shift mode

# Core clock, at the shift rate
create_clock -name clk -period 50.0 [get_ports clk]

# Register-port clock, at the shift rate
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]

# Clock-tree slew at every corner, as in functional operation
set_max_transition 0.2 -clock_path [all_clocks]

# Scan shifts, and the clock gates pass every edge
set_case_analysis 1 [get_ports scan_en]
# The reset pins drive the flops straight, past the synchronizers
set_case_analysis 1 [get_ports test_mode]

# The functional ports and the crossings keep the bounds of the 80 MHz grade here: the shift
# clocks are the same in both grades, and one shift SDC serves both
set dilation_delay 8.1
set crossing_bound 12.5

source constraints/interface.sdc
source constraints/scan.sdc

# Port-1 clock gates
# Each macro's port-1 gate is enabled by the core reset, which in test mode is
# the rst_n port itself, past the synchronizer, so the port is the enable's
# only start in shift. The tester sets rst_n with the shift clock stopped; the
# port is launched at the shift clock here so that the reset's bound of one
# core period, and no hold relation, reach the gates' enable pins as well.
set_input_delay 0.0 -clock clk [get_ports rst_n]
