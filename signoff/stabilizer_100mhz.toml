# Rear-layer stabilizer, 100 MHz grade of the same layout
include = ["signoff/stabilizer_100mhz.limits.toml", "signoff/block.toml"]
design = "designs/stabilizer_100mhz.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func_100mhz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
