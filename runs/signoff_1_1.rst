Whole sign-off of release 1.1
=============================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit
ce0c34d (8 threads, empty ``HOME``). It rebuilt the layout and the hand-off
views from the committed files, gave **SIGNOFF PASS** with every check of
the project's own passing, and wrote the sign-off's figures to
runs/signoff.csv. The sign-off run took 16 minutes, most of it in DRC.

::

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  rebuilt      4 of 4 items passed
   SIGNOFF PASS stabilizer: 31 passed; not applicable: frozen, levels, record
   own-checks: 5 passed, 0 failed
   make signoff: SIGNOFF PASS, own checks 5 passed, 0 failed

Every other group (lock, design, size, structure, grid, bench, macros,
antenna, placement, crossings, parasitics, equiv, corners, coverage,
constrained, exceptions, mutants, sdc, gatesim, rtl, faults) passed as
well. ``record`` was not compared, because the run wrote the figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (975a74d)
     - Release 1.1 (ce0c34d)
   * - Setup at ss_100C_1v60, ``func``
     - +0.333 ns
     - +0.415 ns
   * - Hold at ff_n40C_1v95
     - +0.086 ns
     - +0.095 ns
   * - Setup in ``shift`` at ss
     - +5.362 ns
     - +4.923 ns
   * - Power on the workload (tt)
     - 119.3 mW
     - 100.7 mW
   * - Clock network, sequential, combinational, SRAMs
     - 15.4, 18.3, 20.1, 65.4 mW
     - 11.2, 17.7, 19.9, 52.0 mW
   * - Cell area
     - 532,575 um2
     - 513,347 um2
   * - Placed cells, taps aside
     - 42,962
     - 43,332
   * - Clock latency (mean at the registers, ss), skew, port skew
     - 3.556, 0.342, 0.127 ns
     - 3.258, 0.492, 0.167 ns
   * - Clock-pin slew at tt
     - 87.7 ps
     - 117.8 ps
   * - Static IR drop, worst rail
     - 0.51%
     - 0.47%
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

The SRAM power is an estimate resting on the macro's typical view, and
includes 5 mW a macro. ``make power-breakdown`` on this run gives the
logic and clock power by kind: clock tree 11.21 mW, register clock pins
12.65 mW, broadcast buffers 3.57 mW, the engines' arithmetic 7.25 mW and
other logic 14.09 mW, and 1.96 mW of SRAM clock power by the view.

Worst paths
-----------

``python3 scripts/path_excerpts.py build/signoff/stabilizer`` in the clean
checkout wrote these excerpts. Each is the path of least slack in its
report over all path groups. In ``shift`` the least slack belongs to the
register file's read crossing from ``reg_clk`` to ``clk``, which has the
same max-delay constraint in both modes.

Mode func, ss_100C_1v60, setup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst of the 20 paths that ``timing/func/ss_100C_1v60/setup.rpt`` lists, at most 5 for each path group.

:Startpoint: ``u_array.select_current[80]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk)
:Endpoint: ``u_array.g_engine[1].u_engine.difference[87]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk)
:Path group: clk (max)
:Slack: +0.4154 ns (MET)

=========================================================  ========  ====  ======  ========  =========  ==========  =========
Point                                                      Cell      Edge  Fanout  Cap (fF)  Slew (ns)  Delay (ns)  Time (ns)
=========================================================  ========  ====  ======  ========  =========  ==========  =========
clock clk (rise edge) + network                            15 cells                             0.1333      3.4307     3.4307
``u_array.select_current[80]$_DFF_P_/Q``                   sdfxtp_2  fall       2   21.9266     0.1121      0.7357     4.1664
``rebuffer1999/Y``                                         clkinv_8  rise       9  187.7416     0.3211      0.2832     4.4496
``max_length8203/X``                                       buf_6     rise       6   90.2733     0.2904      0.5155     4.9650
``rebuffer9729/X``                                         buf_6     rise       7   90.6568     0.2897      0.4682     5.4332
``u_array.g_engine[1].u_engine._1663_/Y``                  nand2_1   fall       2   10.2467     0.2077      0.2964     5.7297
``u_array.g_engine[1].u_engine._1666_/COUT``               fa_1      fall       1   11.2961     0.2246      1.0798     6.8094
``u_array.g_engine[1].u_engine._1672_/COUT``               fa_1      fall       1    6.7695     0.1746      1.0214     7.8309
``u_array.g_engine[1].u_engine._1674_/COUT``               fa_1      fall       1    6.4279     0.1716      0.9963     8.8272
``u_array.g_engine[1].u_engine._1675_/COUT``               fa_1      fall       1    6.3991     0.1711      0.9947     9.8219
``u_array.g_engine[1].u_engine._1676_/COUT``               fa_1      fall       1    7.2076     0.1789      1.0062    10.8280
``u_array.g_engine[1].u_engine._1677_/COUT``               fa_1      fall       1    7.7601     0.1848      1.0174    11.8454
``u_array.g_engine[1].u_engine._1678_/COUT``               fa_2      fall       4   14.6940     0.1748      0.8910    12.7365
``u_array.g_engine[1].u_engine._1679_/Y``                  clkinv_1  rise       5   19.1540     0.1789      0.2280    12.9645
``u_array.g_engine[1].u_engine._1687_/Y``                  o21ai_0   fall       1    2.6176     0.1171      0.1987    13.1632
``u_array.g_engine[1].u_engine._1688_/Y``                  o21ai_1   rise       2    8.6675     0.3295      0.2486    13.4118
``u_array.g_engine[1].u_engine._1691_/Y``                  o21ai_1   fall       2    7.3591     0.1614      0.2707    13.6825
``u_array.g_engine[1].u_engine._1693_/Y``                  o21ai_1   rise       2    8.0168     0.3107      0.2600    13.9425
``u_array.g_engine[1].u_engine._1695_/Y``                  a21oi_1   fall       1    5.0097     0.1230      0.1821    14.1246
``u_array.g_engine[1].u_engine._1696_/Y``                  xnor2_1   fall       1    2.2519     0.0834      0.2312    14.3558
``u_array.g_engine[1].u_engine.difference[87]$_DFF_P_/D``  sdfxtp_1  fall                       0.0834      0.0001    14.3558
clock clk (rise edge) + network                            15 cells                             0.1546      2.9882    15.4882
clock uncertainty                                                                                          -0.3750    15.1132
clock reconvergence pessimism                                                                               0.0917    15.2049
library setup time                                                                                         -0.4336    14.7713
data required time                                                                                                    14.7713
=========================================================  ========  ====  ======  ========  =========  ==========  =========

Worst slack of each path group in the report (ns): clk +0.4154, path delay +4.9232, asynchronous +6.1659, reg_clk +13.0009.
The next worst path of group clk from another startpoint runs from ``u_blend.g_sample[3].limit_q[2]$_DFF_P_`` to ``u_blend.g_sample[3].product_q[15]$_DFF_P_`` at +0.4432 ns.

Mode func, ff_n40C_1v95, hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst of the 15 paths that ``timing/func/ff_n40C_1v95/hold.rpt`` lists, at most 5 for each path group.

:Startpoint: ``u_array.g_engine[9].u_engine.reference[101]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk)
:Endpoint: ``u_window.g_column[4].words[26]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk)
:Path group: clk (min)
:Slack: +0.0949 ns (MET)

=========================================================  ========  ====  ======  ========  =========  ==========  =========
Point                                                      Cell      Edge  Fanout  Cap (fF)  Slew (ns)  Delay (ns)  Time (ns)
=========================================================  ========  ====  ======  ========  =========  ==========  =========
clock clk (rise edge) + network                            14 cells                             0.0783      1.1385     1.1385
``u_array.g_engine[9].u_engine.reference[101]$_DFF_P_/Q``  sdfxtp_1  rise       2   14.9033     0.1102      0.2438     1.3823
``u_window.g_column[4].words[26]$_DFF_P_/SCD``             sdfxtp_1  rise                       0.1102      0.0003     1.3826
clock clk (rise edge) + network                            15 cells                             0.0625      1.3456     1.3456
clock uncertainty                                                                                           0.0500     1.3956
clock reconvergence pessimism                                                                              -0.0375     1.3580
library hold time                                                                                          -0.0703     1.2877
data required time                                                                                                     1.2877
=========================================================  ========  ====  ======  ========  =========  ==========  =========

Worst slack of each path group in the report (ns): clk +0.0949, reg_clk +0.1058, asynchronous +0.1763.
The next worst path of group clk from another startpoint runs from ``u_blend.g_sample[2].current_q[7]$_DFF_P_`` to ``u_blend.g_sample[2].current_qq[7]$_DFF_P_`` at +0.0967 ns.

Mode shift, ss_100C_1v60, setup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst of the 15 paths that ``timing/shift/ss_100C_1v60/setup.rpt`` lists, at most 5 for each path group.

:Startpoint: ``u_reg_port.hold_addr[0]$_DFF_P_`` (rising edge-triggered flip-flop clocked by reg_clk)
:Endpoint: ``u_reg_port.u_file.read_data[1]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk)
:Path group: path delay (max)
:Slack: +4.9232 ns (MET)

============================================  ========  ====  ======  ========  =========  ==========  =========
Point                                         Cell      Edge  Fanout  Cap (fF)  Slew (ns)  Delay (ns)  Time (ns)
============================================  ========  ====  ======  ========  =========  ==========  =========
``u_reg_port.hold_addr[0]$_DFF_P_/CLK``       sdfxtp_1  rise                       0.0773      0.0000     0.0000
``u_reg_port.hold_addr[0]$_DFF_P_/Q``         sdfxtp_1  fall       1    7.5964     0.0865      0.6429     0.6429
``rebuffer2271/Y``                            inv_2     rise       2   40.2145     0.2932      0.2707     0.9136
``load_slew9912/X``                           buf_6     rise       1  137.2920     0.4320      0.5493     1.4629
``rebuffer8730/Y``                            inv_1     fall       7   22.9086     0.2385      0.4294     1.8923
``u_reg_port.u_file._225_/X``                 or2_1     fall       7   32.2026     0.3389      0.8151     2.7074
``u_reg_port.u_file._226_/Y``                 nor2_2    rise       6   29.8107     0.5460      0.6308     3.3382
``u_reg_port.u_file._266_/X``                 and2_4    rise      14  102.8479     0.4706      0.8348     4.1731
``u_reg_port.u_file._270_/X``                 a22o_1    rise       1    4.5767     0.1098      0.4818     4.6549
``u_reg_port.u_file._271_/Y``                 a221oi_1  fall       1    2.6228     0.1718      0.1005     4.7554
``load_slew8257/X``                           buf_1     fall       1   24.5505     0.2816      0.4046     5.1600
``u_reg_port.u_file._272_/Y``                 a21oi_1   rise       1   16.1386     0.5779      0.6567     5.8167
``u_reg_port.u_file._283_/X``                 or2_2     rise       1   46.8022     0.3819      0.6631     6.4798
``rebuffer9077/X``                            buf_2     rise       1   72.2029     0.5540      0.7131     7.1929
``u_reg_port.u_file.read_data[1]$_DFF_P_/D``  sdfxtp_1  rise                       0.5543      0.0075     7.2004
max_delay                                                                                     12.5000    12.5000
library setup time                                                                            -0.3764    12.1236
data required time                                                                                       12.1236
============================================  ========  ====  ======  ========  =========  ==========  =========

Worst slack of each path group in the report (ns): path delay +4.9232, clk +8.7994, reg_clk +11.6246.
The next worst path of group path delay from another startpoint runs from ``u_reg_port.hold_addr[2]$_DFF_P_`` to ``u_reg_port.u_file.read_data[7]$_DFF_P_`` at +4.9480 ns.

Faster grade
------------

The worst setup path at ss takes 10.93 ns from the launching flop's clock
pin to the capturing flop's data pin (corrected from 10.19 ns, which the
parts below and the table, 14.3558 - 3.4307 ns, do not give; review
finding Q-3): 0.74 ns of clock-to-output, 1.56 ns
to carry ``select_current`` across the band through an inverter and two
``buf_6`` to engine 1, 7.01 ns in the carry chain of the engine's
difference adder (six ``fa_1`` and one ``fa_2``, about 1 ns each) and
1.62 ns in the final gates. The capture clock arrives 0.35 ns earlier than
the launch clock after reconvergence credit, and setup and uncertainty
take 0.81 ns. If only this path limited the block, it would run at about
12.09 ns (82.7 MHz), since none of these terms depends on the period. The
blend's gain product is 28 ps behind it, so a faster grade needs a faster
difference adder (finding P-3) and a shorter gain product. The report lists
only five paths of the group, and the fifth is within 0.2 ns of the first,
so paths that it does not show would bind at about 12.0 ns.
