# Layout constraints

# The layout is closed to the faster grade, 100 MHz, whose bounds hold the 80 MHz ones. The SRAMs
# read in the low phase, and at 100 MHz clk runs at a 38/62 duty cycle, whose low phase less the 2%
# that the worse phase loses is 6.0 ns, as at 80 MHz.
set core_period 10.0
set dilation_delay 6.5
set crossing_bound 10.0
set core_high 3.8

source constraints/implementation.sdc
