# Rear-layer stabilizer, 100 MHz grade of the same die: the specification's sign-off limits.
# The dilation interface keeps its 35% of the period; the upsampler keeps its 5.6 ns each way;
# uncertainty does not shrink with the period.
kind = "block"
kit = "sky130hd"

# Ceiling at twice the planned 38,000 cells, since synthesis settings alone move the count by half
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
# 5 mW a macro at 80 MHz, scaled with the clock
macro_mw = { "sky130_sram_1kbyte_1rw1r_32x256_8" = 6.25 }

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

# Dilation input, west edge: 35% of the period left inside the block
[[timing.port]]
name = "dil_valid"
modes = ["func"]
input_ns = [0.0, 6.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "dil_data*"
modes = ["func"]
input_ns = [0.0, 6.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "dil_ready"
modes = ["func"]
output_ns = [0.0, 6.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Upsampler output, east edge: the upsampler's own 5.6 ns, which does not shrink with the period
[[timing.port]]
name = "ups_valid"
modes = ["func"]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "ups_data*"
modes = ["func"]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "ups_ready"
modes = ["func"]
input_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Register port, south edge, on reg_clk
[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "reg_we"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Scan, south edge, on the shift clocks
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Block rate at ten engines, and the field latency that the 512-word banking gives (3P + 12 at a
# 16-cycle slot), well inside the upsampler's budget of 160 us (16,000 cycles at 100 MHz); from the
# sustained workload
[[goal]]
figure = "bench_block_cycles"
max = 16

[[goal]]
figure = "bench_field_latency_cycles"
max = 60

# Outline fixed at RTL freeze: a 3:2 die, long sides north and south, at 46% standard-cell
# utilization of the frozen netlist (446,008 um2 of cells with scan flops) in the core less the macros
[[goal]]
figure = "die_area_um2"
min = 3002000
max = 3032000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.495
max = 1.505
