# Functional mode, 100 MHz grade

# The grade: the core clock period, the dilation interface's budget outside the block (it keeps
# 35% of the period inside) and the bound on the register crossing and the reset release (one
# core period)
set core_period 10.0
set dilation_delay 6.5
set crossing_bound 10.0
# The SRAMs read in the low phase, and the macro's read takes 6.4 ns at ss: this grade runs clk at a
# 38/62 duty cycle, high for 3.8 ns of the 10 ns period
set core_high 3.8

source constraints/functional.sdc
