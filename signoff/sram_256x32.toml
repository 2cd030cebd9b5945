# SRAM macro views: the measured Liberty of each corner judged against fresh simulations
include = "signoff/sram_256x32.limits.toml"

[[corner]]
name = "ss_100C_1v60"
lib = ["build/stabilizer/views/lib/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib"]

[[corner]]
name = "tt_025C_1v80"
lib = ["build/stabilizer/views/lib/sky130_sram_1kbyte_1rw1r_32x256_8_tt_025C_1v80.lib"]

[[corner]]
name = "ff_n40C_1v95"
lib = ["build/stabilizer/views/lib/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95.lib"]

# The netlist that the characterization simulated: the kit's, with the layout's wire load and the bit
# cells on shared device cards
[library]
cells = ["sky130_sram_1kbyte_1rw1r_32x256_8"]
netlist = "build/sram/netlist/{corner}/{cell}.sp"

# Release 1.5's views' own check, one-sided: reads on and between the grid points at both grades' waveforms, and
# setup and hold, simulated again against the views; it stands in for the arcs that cannot be simulated
# here (signoff/pending). The fault judges a view made 10 ps optimistic on the check's own simulations.
[[fault]]
name = "sram_view_optimistic"
build = "python3 tests/faults/sram_view_optimistic.py build/sram/views_1_5/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib"
command = "python3 sram/view_check.py --corners ss --views build/sram/views_1_5 --reuse build/sram/view_check --out build/sram/view_check_fault"
says = "FAIL ss_100C_1v60/"
needs = ["build/sram/views_1_5/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib", "build/sram/view_check/simulations.json"]
