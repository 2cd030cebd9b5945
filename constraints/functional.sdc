# Functional mode, either grade
#
# The grade's file sets core_period, core_high, dilation_delay and crossing_bound, then sources this
# one.

# Core clock
create_clock -name clk -period $core_period -waveform [list 0.0 $core_high] [get_ports clk]

# Register-port clock, asynchronous to the core clock
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]

# Clock-tree slew at every corner, so that the trees keep the flops' setup and clock-to-output near
# their characterized values
set_max_transition 0.2 -clock_path [all_clocks]

# Scan is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use in functional operation
set_case_analysis 0 [get_ports test_mode]
# The scan inputs are held low in functional operation
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/interface.sdc
