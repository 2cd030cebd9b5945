# Functional mode, 100 MHz grade

# The grade: the core clock period, the dilation interface's budget outside the block (it keeps
# 35% of the period inside) and the bound on the register crossing and the reset release (one
# core period)
set core_period 10.0
set dilation_delay 6.5
set crossing_bound 10.0

source constraints/functional.sdc
