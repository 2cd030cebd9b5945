# Rear-layer stabilizer, 80 MHz grade: the product's sign-off
include = ["signoff/stabilizer.limits.toml", "signoff/block.toml"]
design = "design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Hand-off views committed in views/ by make views-commit, against those that make handoff just wrote
[[rebuilt]]
committed = "views/stabilizer.lef"
built = "build/stabilizer/handoff/stabilizer.lef"

[[rebuilt]]
committed = "views/stabilizer_*.lib"
built = "build/stabilizer/handoff/stabilizer_*.lib"

# Own checks, each shown to fail on a planted bad input. The build's own layout files are
# damaged in the copy, so these need the layout.
[[fault]]
name = "scan_chain_broken"
build = "sed -i '0,/[.]SCD([^)]*)/s//.SCD(scan_en)/' build/stabilizer/final/stabilizer.v"
command = "make -o build/stabilizer/place/place.odb scan-shift CHECK_NETLIST=build/stabilizer/final/stabilizer.v THREADS=4"
says = "registers on no chain"
needs = ["build/stabilizer/final/stabilizer.v"]
release = true

[[fault]]
name = "ups_valid_no_reset"
patch = "tests/faults/ups_valid_no_reset.patch"
command = "make -o build/stabilizer/place/place.odb reset-xcheck CHECK_NETLIST=build/stabilizer/final/stabilizer.v THREADS=4"
says = "ups_valid x"
needs = ["build/stabilizer/synth/stabilizer.v", "build/stabilizer/final/stabilizer.v"]
release = true

[[fault]]
name = "clock_slew_limit"
patch = "tests/faults/clock_slew_limit.patch"
command = "make check-clocks THREADS=4"
says = "over the 50 ps limit"
needs = [
    "build/stabilizer/final/stabilizer.def",
    "build/stabilizer/final/stabilizer_ss_100C_1v60.spef",
    "build/stabilizer/final/stabilizer_tt_025C_1v80.spef",
    "build/stabilizer/final/stabilizer_ff_n40C_1v95.spef",
]
release = true

[[fault]]
name = "field_macro_turned"
build = "sed -i -E 's/^(    - u_field1[.]u_macro [^ ]+ [+] FIXED [(] [0-9]+ [0-9]+ [)]) N ;/\\1 S ;/' build/stabilizer/final/stabilizer.def"
command = "make -o build/stabilizer/place/place.odb check-floorplan CHECK_LAYOUT=build/stabilizer/final/stabilizer.def THREADS=4"
says = "F1 is R180, planned R0"
needs = ["build/stabilizer/final/stabilizer.def"]
release = true

[[fault]]
name = "pin_moved"
build = "sed -i -E '/^    - dil_data[[]0[]] [+] NET/,/FIXED/ s/[+] FIXED [(] ([0-9]+) ([0-9]+) [)]/+ FIXED ( \\1 950000 )/' build/stabilizer/final/stabilizer.def"
command = "make -o build/stabilizer/place/place.odb check-floorplan CHECK_LAYOUT=build/stabilizer/final/stabilizer.def THREADS=4"
says = "pins off the pin plan"
needs = ["build/stabilizer/final/stabilizer.def"]
release = true

# The register port of the earlier RTL, whose core reset cleared the acknowledge synchronizer at
# once: the reset race bench finds the split acknowledge
[[fault]]
name = "acknowledge_reset_race"
patch = "tests/faults/acknowledge_reset_race.patch"
command = "make reg-reset-race THREADS=4"
says = "read 3 of 01 returned 0123, acknowledged after the reset, expected 0000"
release = true

[[fault]]
name = "slot_idle_cycle"
patch = "tests/faults/slot_idle_cycle.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "view_pin_layer"
build = "sed -i '/^  PIN dil_data\\[0\\]$/,/^  END dil_data\\[0\\]$/s/^      LAYER met3 ;$/      LAYER met4 ;/' build/stabilizer/handoff/stabilizer.lef"
command = "make check-views THREADS=4"
says = "pin dil_data[0] is on met4, planned met3 on the west edge"
needs = [
    "build/stabilizer/final/stabilizer.def",
    "build/stabilizer/final/stabilizer_ss_100C_1v60.spef",
    "build/stabilizer/final/stabilizer_tt_025C_1v80.spef",
    "build/stabilizer/final/stabilizer_ff_n40C_1v95.spef",
]
release = true

[[fault]]
name = "view_wrong_corner"
build = "cp build/stabilizer/handoff/stabilizer_ff_n40C_1v95.lib build/stabilizer/handoff/stabilizer_ss_100C_1v60.lib"
command = "make check-views THREADS=4"
says = "the ss_100C_1v60 view is library stabilizer_ff_n40C_1v95"
needs = [
    "build/stabilizer/final/stabilizer.def",
    "build/stabilizer/final/stabilizer_ss_100C_1v60.spef",
    "build/stabilizer/final/stabilizer_tt_025C_1v80.spef",
    "build/stabilizer/final/stabilizer_ff_n40C_1v95.spef",
]
release = true
