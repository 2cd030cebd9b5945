# Rear-layer stabilizer: the implementation that both grades share (one layout, one netlist,
# one GDS), included by signoff/stabilizer.toml (80 MHz) and signoff/stabilizer_100mhz.toml

[files]
synth = "build/stabilizer/synth/stabilizer.v"
def = "build/stabilizer/final/stabilizer.def"
gds = "build/stabilizer/final/stabilizer.gds"

# Equal-cost ties between the left vector and the lowest SAD, decided by the candidate number
[[extra_bench]]
top = "stabilizer_tie_tb"
files = ["tests/tie/stabilizer_tie_tb.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/stabilizer/views/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { slow = "build/stabilizer/views/lib/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib", typical = "build/stabilizer/views/lib/sky130_sram_1kbyte_1rw1r_32x256_8_tt_025C_1v80.lib", fast = "build/stabilizer/views/lib/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95.lib" }
gds = "build/stabilizer/views/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
# The port-1 clock check is bound to the model, so that the bench, the mutants and the gate
# simulation all run it without a change to the locked file list
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v", "tb/checks/sram_port1_check.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

# Functional ports keep their budgets in the shift mode
[[timing.port]]
name = "dil_*"
modes = ["shift"]
input_ns = [0.0, 8.1]
output_ns = [0.0, 8.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "ups_*"
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Clocks and resets, driven like the data ports
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "reg_clk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "rst_n"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "reg_rst_n"
driver = "sky130_fd_sc_hd__buf_4"

# Register-map width
[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "no register holds more than 12 bits, so the register map ignores the upper four bits of a write"

# Register crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.port_request", "u_reg_port.u_file.acknowledge"]
gated_by = ["u_core_reset.stage2"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer. port_request changes only at reg_clk edges, the register-port reset's too; the core's acknowledge, which a core reset clears at once, reaches only the first stage of the acknowledge synchronizer, which has no reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_we", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
reason = "address, write enable and data load on reg_clk edges where start is high, and start comes from flops that change only at edges. They then hold until the acknowledge has fallen (while reg_rst_n is low they may load again from the master's held lines), and the core reads them only after its synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_file.read_data"]
reason = "the core loads its read data with its acknowledge and holds it until the next transfer. The reg_clk side takes it on the first edge of the synchronized acknowledge, and not while the core is in reset, so data that a core reset cut is never taken (make reg-reset-race)"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "the core reset asserts at once and is released through a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_port_reset.stage1", "u_port_reset.stage2"]
reason = "the register-port reset asserts at once and is released through a two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "other"
from = ["u_core_reset.stage2"]
to = ["u_reg_port.reg_ack", "u_reg_port.reg_rdata"]
reason = "the core reset clears no reg_clk flop. It stops reg_rdata's load and, an edge later, reg_ack's rise: a reset near the load edge may split the 16 bits but then stops reg_ack, and one near reg_ack's edge finds the data loaded, with reg_ack, the only flop that samples it there, resolving within a reg_clk period. port_request falls on the acknowledge edge either way, so a stopped transfer is captured again and performed after the reset. This needs the reset to outlast the acknowledge synchronizer, which the four reg_clk cycles of the minimum give; at release the synchronizer is low. Checked by make reg-reset-race"

# Feed points: the met5 strap ends on the west and east edges, written by flow/final.tcl
# (build/stabilizer/final/power_sources.toml) from the 3:2 outline
[power]
sources.VPWR = [
    ["met5", 2126.680, 1373.565],
    ["met5", 0.800, 1373.565],
    ["met5", 2126.680, 1346.595],
    ["met5", 0.800, 1346.595],
    ["met5", 2126.680, 1319.625],
    ["met5", 0.800, 1319.625],
    ["met5", 2126.680, 1292.655],
    ["met5", 0.800, 1292.655],
    ["met5", 2126.680, 1265.685],
    ["met5", 0.800, 1265.685],
    ["met5", 2126.680, 1238.715],
    ["met5", 0.800, 1238.715],
    ["met5", 2126.680, 1211.745],
    ["met5", 0.800, 1211.745],
    ["met5", 2126.680, 1184.775],
    ["met5", 0.800, 1184.775],
    ["met5", 2126.680, 1157.805],
    ["met5", 0.800, 1157.805],
    ["met5", 2126.680, 1130.835],
    ["met5", 0.800, 1130.835],
    ["met5", 2126.680, 1103.865],
    ["met5", 0.800, 1103.865],
    ["met5", 2126.680, 1076.895],
    ["met5", 0.800, 1076.895],
    ["met5", 2126.680, 1049.925],
    ["met5", 0.800, 1049.925],
    ["met5", 2126.680, 1022.955],
    ["met5", 0.800, 1022.955],
    ["met5", 2126.680, 995.985],
    ["met5", 0.800, 995.985],
    ["met5", 2126.680, 969.015],
    ["met5", 0.800, 969.015],
    ["met5", 2126.680, 942.045],
    ["met5", 0.800, 942.045],
    ["met5", 2126.680, 915.075],
    ["met5", 0.800, 915.075],
    ["met5", 2126.680, 888.105],
    ["met5", 0.800, 888.105],
    ["met5", 2126.680, 861.135],
    ["met5", 0.800, 861.135],
    ["met5", 2126.680, 834.165],
    ["met5", 0.800, 834.165],
    ["met5", 2126.680, 807.195],
    ["met5", 0.800, 807.195],
    ["met5", 2126.680, 780.225],
    ["met5", 0.800, 780.225],
    ["met5", 2126.680, 753.255],
    ["met5", 0.800, 753.255],
    ["met5", 2126.680, 726.285],
    ["met5", 0.800, 726.285],
    ["met5", 2126.680, 699.315],
    ["met5", 0.800, 699.315],
    ["met5", 2126.680, 672.345],
    ["met5", 0.800, 672.345],
    ["met5", 2126.680, 645.375],
    ["met5", 0.800, 645.375],
    ["met5", 2126.680, 618.405],
    ["met5", 0.800, 618.405],
    ["met5", 2126.680, 591.435],
    ["met5", 0.800, 591.435],
    ["met5", 2126.680, 564.465],
    ["met5", 0.800, 564.465],
    ["met5", 2126.680, 537.495],
    ["met5", 0.800, 537.495],
    ["met5", 2126.680, 510.525],
    ["met5", 0.800, 510.525],
    ["met5", 2126.680, 483.555],
    ["met5", 0.800, 483.555],
    ["met5", 2126.680, 456.585],
    ["met5", 0.800, 456.585],
    ["met5", 2126.680, 429.615],
    ["met5", 0.800, 429.615],
    ["met5", 2126.680, 402.645],
    ["met5", 0.800, 402.645],
    ["met5", 2126.680, 375.675],
    ["met5", 0.800, 375.675],
    ["met5", 2126.680, 348.705],
    ["met5", 0.800, 348.705],
    ["met5", 2126.680, 321.735],
    ["met5", 0.800, 321.735],
    ["met5", 2126.680, 294.765],
    ["met5", 0.800, 294.765],
    ["met5", 2126.680, 267.795],
    ["met5", 0.800, 267.795],
    ["met5", 2126.680, 240.825],
    ["met5", 0.800, 240.825],
    ["met5", 2126.680, 213.855],
    ["met5", 0.800, 213.855],
    ["met5", 2126.680, 186.885],
    ["met5", 0.800, 186.885],
    ["met5", 2126.680, 159.915],
    ["met5", 0.800, 159.915],
    ["met5", 2126.680, 132.945],
    ["met5", 0.800, 132.945],
    ["met5", 2126.680, 105.975],
    ["met5", 0.800, 105.975],
    ["met5", 2126.680, 79.005],
    ["met5", 0.800, 79.005],
    ["met5", 2126.680, 52.035],
    ["met5", 0.800, 52.035],
]
sources.VGND = [
    ["met5", 2126.680, 1387.050],
    ["met5", 0.800, 1387.050],
    ["met5", 2126.680, 1360.080],
    ["met5", 0.800, 1360.080],
    ["met5", 2126.680, 1333.110],
    ["met5", 0.800, 1333.110],
    ["met5", 2126.680, 1306.140],
    ["met5", 0.800, 1306.140],
    ["met5", 2126.680, 1279.170],
    ["met5", 0.800, 1279.170],
    ["met5", 2126.680, 1252.200],
    ["met5", 0.800, 1252.200],
    ["met5", 2126.680, 1225.230],
    ["met5", 0.800, 1225.230],
    ["met5", 2126.680, 1198.260],
    ["met5", 0.800, 1198.260],
    ["met5", 2126.680, 1171.290],
    ["met5", 0.800, 1171.290],
    ["met5", 2126.680, 1144.320],
    ["met5", 0.800, 1144.320],
    ["met5", 2126.680, 1117.350],
    ["met5", 0.800, 1117.350],
    ["met5", 2126.680, 1090.380],
    ["met5", 0.800, 1090.380],
    ["met5", 2126.680, 1063.410],
    ["met5", 0.800, 1063.410],
    ["met5", 2126.680, 1036.440],
    ["met5", 0.800, 1036.440],
    ["met5", 2126.680, 1009.470],
    ["met5", 0.800, 1009.470],
    ["met5", 2126.680, 982.500],
    ["met5", 0.800, 982.500],
    ["met5", 2126.680, 955.530],
    ["met5", 0.800, 955.530],
    ["met5", 2126.680, 928.560],
    ["met5", 0.800, 928.560],
    ["met5", 2126.680, 901.590],
    ["met5", 0.800, 901.590],
    ["met5", 2126.680, 874.620],
    ["met5", 0.800, 874.620],
    ["met5", 2126.680, 847.650],
    ["met5", 0.800, 847.650],
    ["met5", 2126.680, 820.680],
    ["met5", 0.800, 820.680],
    ["met5", 2126.680, 793.710],
    ["met5", 0.800, 793.710],
    ["met5", 2126.680, 766.740],
    ["met5", 0.800, 766.740],
    ["met5", 2126.680, 739.770],
    ["met5", 0.800, 739.770],
    ["met5", 2126.680, 712.800],
    ["met5", 0.800, 712.800],
    ["met5", 2126.680, 685.830],
    ["met5", 0.800, 685.830],
    ["met5", 2126.680, 658.860],
    ["met5", 0.800, 658.860],
    ["met5", 2126.680, 631.890],
    ["met5", 0.800, 631.890],
    ["met5", 2126.680, 604.920],
    ["met5", 0.800, 604.920],
    ["met5", 2126.680, 577.950],
    ["met5", 0.800, 577.950],
    ["met5", 2126.680, 550.980],
    ["met5", 0.800, 550.980],
    ["met5", 2126.680, 524.010],
    ["met5", 0.800, 524.010],
    ["met5", 2126.680, 497.040],
    ["met5", 0.800, 497.040],
    ["met5", 2126.680, 470.070],
    ["met5", 0.800, 470.070],
    ["met5", 2126.680, 443.100],
    ["met5", 0.800, 443.100],
    ["met5", 2126.680, 416.130],
    ["met5", 0.800, 416.130],
    ["met5", 2126.680, 389.160],
    ["met5", 0.800, 389.160],
    ["met5", 2126.680, 362.190],
    ["met5", 0.800, 362.190],
    ["met5", 2126.680, 335.220],
    ["met5", 0.800, 335.220],
    ["met5", 2126.680, 308.250],
    ["met5", 0.800, 308.250],
    ["met5", 2126.680, 281.280],
    ["met5", 0.800, 281.280],
    ["met5", 2126.680, 254.310],
    ["met5", 0.800, 254.310],
    ["met5", 2126.680, 227.340],
    ["met5", 0.800, 227.340],
    ["met5", 2126.680, 200.370],
    ["met5", 0.800, 200.370],
    ["met5", 2126.680, 173.400],
    ["met5", 0.800, 173.400],
    ["met5", 2126.680, 146.430],
    ["met5", 0.800, 146.430],
    ["met5", 2126.680, 119.460],
    ["met5", 0.800, 119.460],
    ["met5", 2126.680, 92.490],
    ["met5", 0.800, 92.490],
    ["met5", 2126.680, 65.520],
    ["met5", 0.800, 65.520],
    ["met5", 2126.680, 38.550],
    ["met5", 0.800, 38.550],
]
