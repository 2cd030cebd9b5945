# Layout constraints

# The layout is closed to the faster grade, 100 MHz, whose bounds hold the 80 MHz ones
set core_period 10.0
set dilation_delay 6.5
set crossing_bound 10.0

source constraints/implementation.sdc
