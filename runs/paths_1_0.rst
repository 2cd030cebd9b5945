Worst paths of release 1.0
==========================

These excerpts come from the timing reports of the whole sign-off run on the
layout built at commit 975a74d (*Whole sign-off on the 3:2 outline*, SIGNOFF
PASS). The release commit ebd487f builds the same layout, and its runs gave
the same slack figures (*Release 1.0*). ``python3 scripts/path_excerpts.py
build/signoff/stabilizer`` read them from that run's output folder. Each
excerpt is the path of least slack in its report over all path groups. Times
are in ns and capacitances in fF, the library prefix of each cell name is
dropped, and each clock network is condensed to one line from the clock edge
to the register's clock pin. In shift mode the least slack belongs to the
register file's read crossing from ``reg_clk`` to ``clk``, which has the same
max-delay constraint in both modes. No scan shift path, on the 50 ns shift
clock, is among the five worst of any group.

Mode func, ss_100C_1v60, setup
------------------------------

Worst of the 20 paths that ``timing/func/ss_100C_1v60/setup.rpt`` lists, at most 5 for each path group.

:Startpoint: ``u_array.select_current[16]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk)
:Endpoint: ``u_array.g_engine[1].u_engine.difference[23]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk)
:Path group: clk (max)
:Slack: +0.3328 ns (MET)

=========================================================  ========  ====  ======  ========  =========  ==========  =========
Point                                                      Cell      Edge  Fanout  Cap (fF)  Slew (ns)  Delay (ns)  Time (ns)
=========================================================  ========  ====  ======  ========  =========  ==========  =========
clock clk (rise edge) + network                            17 cells                             0.0845      3.7906     3.7906
``u_array.select_current[16]$_DFF_P_/Q``                   sdfxtp_2  fall       2   22.1261     0.1127      0.7126     4.5032
``u_array._04724_/Y``                                      clkinv_8  rise       9  215.6888     0.3634      0.2734     4.7765
``max_length9100/X``                                       buf_6     rise       8  138.8247     0.4352      0.7133     5.4899
``rebuffer2077/X``                                         buf_4     rise       5  123.1392     0.5342      0.7643     6.2542
``u_array.g_engine[1].u_engine._1795_/Y``                  nand2_1   fall       2    7.8399     0.2037      0.3596     6.6138
``u_array.g_engine[1].u_engine._1798_/COUT``               fa_1      fall       1    5.3410     0.1618      0.9348     7.5486
``u_array.g_engine[1].u_engine._1805_/COUT``               fa_1      fall       1    5.3249     0.1618      0.9174     8.4660
``u_array.g_engine[1].u_engine._1806_/COUT``               fa_1      fall       1    6.6878     0.1738      0.9372     9.4031
``u_array.g_engine[1].u_engine._1807_/COUT``               fa_1      fall       1    6.6341     0.1733      0.9414    10.3445
``u_array.g_engine[1].u_engine._1808_/COUT``               fa_1      fall       1    5.1014     0.1598      0.9190    11.2635
``u_array.g_engine[1].u_engine._1809_/COUT``               fa_1      fall       1    6.1896     0.1692      0.9291    12.1926
``u_array.g_engine[1].u_engine._1810_/COUT``               fa_1      fall       3   10.8368     0.2194      1.0004    13.1930
``u_array.g_engine[1].u_engine._1811_/Y``                  clkinv_1  rise       4   14.4383     0.1421      0.2200    13.4130
``u_array.g_engine[1].u_engine._1818_/X``                  o21a_1    rise       3   13.5401     0.2211      0.3839    13.7968
``u_array.g_engine[1].u_engine._1823_/Y``                  o21ai_1   fall       2    7.4226     0.1617      0.2350    14.0318
``u_array.g_engine[1].u_engine._1825_/Y``                  o21ai_1   rise       2    8.7168     0.3311      0.2719    14.3036
``u_array.g_engine[1].u_engine._1827_/Y``                  a21oi_1   fall       1    5.1876     0.1241      0.1901    14.4938
``u_array.g_engine[1].u_engine._1828_/Y``                  xnor2_1   fall       1    2.4699     0.0865      0.2346    14.7283
``u_array.g_engine[1].u_engine.difference[23]$_DFF_P_/D``  sdfxtp_1  fall                       0.0865      0.0001    14.7284
clock clk (rise edge) + network                            16 cells                             0.0845      3.2987    15.7987
clock uncertainty                                                                                          -0.3750    15.4237
clock reconvergence pessimism                                                                               0.0916    15.5154
library setup time                                                                                         -0.4541    15.0612
data required time                                                                                                    15.0612
=========================================================  ========  ====  ======  ========  =========  ==========  =========

Worst slack of each path group in the report (ns): clk +0.3328, path delay +5.3624, asynchronous +6.5692, reg_clk +12.9343.
The next worst path of group clk from another startpoint runs from ``u_blend.g_sample[1].limit_q[4]$_DFF_P_`` to ``u_blend.g_sample[1].product_q[15]$_DFF_P_`` at +0.3441 ns.

Mode func, ff_n40C_1v95, hold
-----------------------------

Worst of the 15 paths that ``timing/func/ff_n40C_1v95/hold.rpt`` lists, at most 5 for each path group.

:Startpoint: ``dil_data[16]`` (input port clocked by clk)
:Endpoint: ``u_input.capture_data[16]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk)
:Path group: clk (min)
:Slack: +0.0861 ns (MET)

===============================================================================  ========  ====  ======  ========  =========  ==========  =========
Point                                                                            Cell      Edge  Fanout  Cap (fF)  Slew (ns)  Delay (ns)  Time (ns)
===============================================================================  ========  ====  ======  ========  =========  ==========  =========
clock clk (rise edge) + network to ``u_input.g_entry[5].value[23]$_DFF_P_/CLK``  17 cells                             0.0382      1.2857     1.2857
input external delay                                                                       rise                                   0.0000     1.2857
``dil_data[16]``                                                                 input     rise       1    8.1085     0.0263      0.0145     1.3002
``input8454/X``                                                                  clkbuf_2  rise       1   55.3245     0.2312      0.1850     1.4852
``u_input.capture_data[16]$_DFF_P_/D``                                           sdfxtp_2  rise                       0.2326      0.0138     1.4991
clock clk (rise edge) + network                                                  17 cells                             0.0390      1.4220     1.4220
clock uncertainty                                                                                                                 0.0500     1.4720
clock reconvergence pessimism                                                                                                     0.0000     1.4720
library hold time                                                                                                                -0.0591     1.4129
data required time                                                                                                                           1.4129
===============================================================================  ========  ====  ======  ========  =========  ==========  =========

Worst slack of each path group in the report (ns): clk +0.0861, reg_clk +0.0947, asynchronous +0.1169.
The next worst path of group clk from another startpoint runs from ``dil_data[19]`` to ``u_input.capture_data[19]$_DFF_P_`` at +0.0900 ns.

Mode shift, ss_100C_1v60, setup
-------------------------------

Worst of the 15 paths that ``timing/shift/ss_100C_1v60/setup.rpt`` lists, at most 5 for each path group.

:Startpoint: ``u_reg_port.hold_addr[5]$_DFF_P_`` (rising edge-triggered flip-flop clocked by reg_clk)
:Endpoint: ``u_reg_port.u_file.read_data[0]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk)
:Path group: path delay (max)
:Slack: +5.3624 ns (MET)

============================================  ========  ====  ======  ========  =========  ==========  =========
Point                                         Cell      Edge  Fanout  Cap (fF)  Slew (ns)  Delay (ns)  Time (ns)
============================================  ========  ====  ======  ========  =========  ==========  =========
``u_reg_port.hold_addr[5]$_DFF_P_/CLK``       sdfxtp_1  rise                       0.0737      0.0000     0.0000
``u_reg_port.hold_addr[5]$_DFF_P_/Q``         sdfxtp_1  rise       2   26.2087     0.3968      0.9150     0.9150
``rebuffer2522/Y``                            inv_2     fall       1   67.3861     0.2995      0.4272     1.3422
``rebuffer2523/Y``                            inv_2     rise       3   60.4551     0.4441      0.4896     1.8318
``u_reg_port.u_file._217_/Y``                 nand2b_1  rise       7   34.9301     0.5628      0.7012     2.5330
``u_reg_port.u_file._229_/X``                 and3b_1   fall       7   35.1249     0.3314      0.7863     3.3193
``u_reg_port.u_file._242_/X``                 a221o_1   fall       1    4.2526     0.1081      0.7969     4.1161
``u_reg_port.u_file._248_/Y``                 a221oi_1  rise       1    6.0217     0.5120      0.5989     4.7150
``rebuffer3682/X``                            buf_1     rise       1    3.3045     0.0857      0.3161     5.0311
``u_reg_port.u_file._256_/Y``                 nand2_1   fall       1   22.8146     0.3802      0.3546     5.3857
``rebuffer3789/Y``                            inv_2     rise       1   96.1330     0.6923      0.7078     6.0935
``rebuffer3790/Y``                            inv_1     fall       1   23.7727     0.2825      0.5130     6.6066
``u_reg_port.u_file.read_data[0]$_DFF_P_/D``  sdfxtp_2  fall                       0.2825      0.0011     6.6076
max_delay                                                                                     12.5000    12.5000
library setup time                                                                            -0.5299    11.9701
data required time                                                                                       11.9701
============================================  ========  ====  ======  ========  =========  ==========  =========

Worst slack of each path group in the report (ns): path delay +5.3624, clk +8.8350, reg_clk +11.3339.

Path that limits a faster grade
-------------------------------

The worst ``func`` setup path at ss_100C_1v60 would limit a faster speed
grade. It takes 10.94 ns from the clock pin of ``u_array.select_current[16]``
to bit 23 of engine 1's difference register. Of that, 0.71 ns is the flop's
clock-to-output delay and 1.75 ns carries the select bit across the band (an
inverter driving 9 loads and 216 fF, then ``max_length9100`` and
``rebuffer2077``). A ``nand2_1`` adds 0.36 ns, the ripple of seven ``fa_1``
carries in the difference adder takes 6.58 ns (0.92 to 1.00 ns each), and the
last carry and sum gates take 1.54 ns. The ripple and the broadcast wire
together make up 8.33 ns, or three quarters of the path. The capture clock
arrives 0.49 ns earlier than the launch clock (3.30 ns against 3.79 ns of
latency), of which the reconvergence credit returns 0.09 ns, and the setup
time (0.45 ns) and uncertainty (0.375 ns) take the rest. Both ends are on the
rising edge of ``clk``, and none of these terms depends on the period, so the
slack moves one for one with it. With this path alone the block would reach
about 12.17 ns (82.2 MHz), under 3% faster than 80 MHz. The next worst path
from another startpoint, in the blend's gain product
(``u_blend.g_sample[1].limit_q[4]`` to ``product_q[15]``, eight full-adder
arcs of 7.61 ns in all), is only 11 ps behind at +0.3441 ns (12.16 ns), so a
faster grade must shorten both. The other path groups are far from limiting:
the register file's max-delay crossing at +5.36 ns, the reset recovery paths
at +6.57 ns and ``reg_clk`` at +12.93 ns. The report lists only the five worst
paths of each group, and the fifth of ``clk`` has +0.5007 ns, so a period
below about 12.0 ns (83 MHz) would have to be judged on paths that these
reports do not show.

The script stops with exit status 1 and prints no excerpt when a report is
missing or holds a line it cannot read. It was shown to do so on a copy of
the reports whose ``func`` setup report was cut off inside the worst path.
