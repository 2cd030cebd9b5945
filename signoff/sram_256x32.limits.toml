# Field and strip SRAM, the kit's 256 x 32 two-port macro as the block uses it (port 0): the
# corners at which its timing and power views are characterized, equal to the block's sign-off
# corners
kind = "models"
kit = "sky130"

[[corner]]
name = "ss_100C_1v60"
process = "ss"
vdd = 1.60
temp = 100

[[corner]]
name = "tt_025C_1v80"
process = "tt"
vdd = 1.80
temp = 25
unlike_kit = "the kit's typical view of this macro is an analytical estimate, not a characterization: its clock-to-output tables are equal for every input slew, every input has the same 0.103 ns setup, and its minimum period is 1.791 ns; these views follow the transistors"

[[corner]]
name = "ff_n40C_1v95"
process = "ff"
vdd = 1.95
temp = -40
