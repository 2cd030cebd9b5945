* SRAM port-0 energy in deselected cycles
* The kit's macro netlist, with only its port-0 control and input flops, clocked at 80 MHz with
* csb0 high. make sram-idle-energy replaces PDK_ROOT with the kit's path.
.lib PDK_ROOT/sky130A/libs.tech/combined/sky130.lib.spice tt
.include PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/spice/sky130_sram_1kbyte_1rw1r_32x256_8.spice

* Supply, clock and held inputs
Vdd vdd 0 1.8
Vclk clk 0 PULSE(0 1.8 1n 0.1n 0.1n 6.15n 12.5n)
Vcsb csb 0 1.8
Vweb web 0 1.8

* Control logic and the address, mask and data flops on clk_buf
Xctl csb web clk vdd s_en w_en p_en_bar wl_en clk_buf vdd 0 control_logic_rw
Xrow 0 0 0 0 0 0 0 r0 r1 r2 r3 r4 r5 r6 clk_buf vdd 0 row_addr_dff
Xcol 0 c0 clk_buf vdd 0 col_addr_dff
Xwm vdd vdd vdd vdd m0 m1 m2 m3 clk_buf vdd 0 wmask_dff
Xdat 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
+ d0 d1 d2 d3 d4 d5 d6 d7 d8 d9 d10 d11 d12 d13 d14 d15 d16 d17 d18 d19 d20 d21 d22 d23 d24 d25 d26 d27 d28 d29 d30 d31
+ clk_buf vdd 0 data_dff

* Clock wire inside the macro
Cwire clk_buf 0 200f

.tran 0.01n 51n
.control
run
let supply = -i(Vdd)
meas tran charge_second integ supply from=26n to=38.5n
meas tran charge_third integ supply from=38.5n to=51n
let energy_second = charge_second * 1.8
let energy_third = charge_third * 1.8
print energy_second energy_third
meas tran wordline_enable_max max v(wl_en) from=26n to=51n
meas tran sense_enable_max max v(s_en) from=26n to=51n
meas tran precharge_bar_min min v(p_en_bar) from=26n to=51n
.endc
.end
