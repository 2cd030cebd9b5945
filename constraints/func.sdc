# Functional mode, 80 MHz grade, the product's sign-off

# The grade: the core clock period, the dilation interface's budget outside the block (it keeps
# 35% of the period inside) and the bound on the register crossing and the reset release (one
# core period)
set core_period 12.5
set dilation_delay 8.1
set crossing_bound 12.5
set core_high 6.25

source constraints/functional.sdc
