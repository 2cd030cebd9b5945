# Layout constraints

# The layout is closed to the 80 MHz grade. The SRAMs read in the low phase, and the macro's read
# (about 6.4 ns at ss) cannot fit the 100 MHz grade's 5 ns.
set core_period 12.5
set dilation_delay 8.1
set crossing_bound 12.5

source constraints/implementation.sdc
