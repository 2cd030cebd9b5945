# Synthesis constraints

# Synthesis is timed to the 80 MHz grade's bounds, and the layout closes the 100 MHz ones. Timed to
# 10 ns, synthesis built a netlist whose layout at 10 ns overflowed the global route by 792 tracks;
# the netlist timed to 12.5 ns gave 519 tracks in the same layout flow and met both grades
# (runs/closure_100mhz.rst).
set core_period 12.5
set dilation_delay 8.1
set crossing_bound 12.5
set core_high 6.25

source constraints/implementation.sdc
