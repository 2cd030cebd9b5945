Whole sign-off of release 1.2
=============================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
9937d4b (8 threads, empty ``HOME``). It rebuilt the layout and the hand-off
views from the committed files once, signed the layout off with the 80 MHz
configuration and then with the 100 MHz one, ran every check of the
project's own, and wrote both runs' figures to runs/signoff.csv. It took
48 minutes: about 10 for the layout, 20 for the 80 MHz run and 17 for
the 100 MHz run, most of each in DRC.

::

   signoff 1.6d: stabilizer (block, sky130hd)
   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF PASS stabilizer: 31 passed; not applicable: frozen, levels, record
   signoff 1.6d: stabilizer_100mhz (block, sky130hd)
   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS stabilizer_100mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check-clocks: 9 passed, 0 failed
   own-checks: 6 passed, 0 failed
   make signoff: stabilizer SIGNOFF PASS
   make signoff: stabilizer_100mhz SIGNOFF PASS
   make signoff: own checks 6 passed, 0 failed

Every other group (lock, design, size, structure, grid, bench, macros,
antenna, placement, crossings, parasitics, equiv, corners, coverage,
constrained, exceptions, mutants, sdc, gatesim, rtl, clocks, goals) passed
in both runs. The 100 MHz configuration lists no views to compare and no
faults; the views are shared, and the 80 MHz run holds them. ``record`` was
not compared, because the runs wrote the figures. The own checks were the
four-state reset check, the scan shift through all eight chains, the clock
check in ``func``, ``func_100mhz`` and ``shift`` at three corners, the
floorplan check (pins at release 1.1's shapes among its items), and the view
check against each grade's functional SDC.

The sign-off's ``rtl`` check proved every compare point of the layout
netlist against the RTL. In release 1.1, 32 compare points of the gain
product rested on 20,000 random cycles; the carry-save product is proved.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 80 MHz grade
     - 100 MHz grade
   * - Setup WNS at ss_100C_1v60 (``func``)
     - +1.272 ns
     - +0.274 ns
   * - Hold WNS at ff_n40C_1v95
     - +0.092 ns
     - +0.092 ns
   * - Setup WNS in ``shift`` at ss
     - +4.822 ns
     - +4.822 ns
   * - Power on the workload (clock network, sequential, combinational, SRAMs)
     - 104.2 mW (12.0, 18.3, 21.9, 52.0)
     - 130.1 mW (15.0, 22.9, 27.3, 64.9)
   * - Static IR drop, worst rail
     - 0.49%
     - 0.61%
   * - Clock latency, skew, port skew at ss; clock-pin slew at tt
     - 3.475 ns, 0.614 ns, 0.291 ns; 120.4 ps
     - the same
   * - Cells: synthesized, placed; cell area
     - 41,412, 53,082; 553,552 um2
     - the same layout
   * - Die, aspect, utilization of the core less the macros
     - 2,127.48 x 1,418.32 um, 1.500, 86.0%
     - the same layout
   * - Block rate, field latency
     - 16 cycles, 60 cycles
     - 16 cycles, 60 cycles
   * - Coverage (lines, branches); mutants (all, control)
     - 100%, 99.3%; 30 of 30, 20 of 20
     - the same
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0

Worst paths
-----------

Each excerpt is written by ``scripts/path_excerpts.py`` from the run's
reports.

80 MHz: Mode func, ss_100C_1v60, setup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst of the 20 paths that ``timing/func/ss_100C_1v60/setup.rpt`` lists, at most 5 for each path group.

:Startpoint: ``dil_data[23]`` (input port clocked by clk)
:Endpoint: ``u_input.capture_data[23]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk)
:Path group: clk (max)
:Slack: +1.2722 ns (MET)

============================================================================================  =============  ====  ======  ========  =========  ==========  =========
Point                                                                                         Cell           Edge  Fanout  Cap (fF)  Slew (ns)  Delay (ns)  Time (ns)
============================================================================================  =============  ====  ======  ========  =========  ==========  =========
clock clk (rise edge) + network to ``u_array.g_engine[3].u_engine.reference[1]$_DFF_P_/CLK``  15 cells                                  0.1687      3.6485     3.6485
input external delay                                                                                         fall                                   8.1000    11.7485
``dil_data[23]``                                                                              input          fall       1   10.2801     0.0561      0.0394    11.7878
``hold15654/X``                                                                               dlygate4sd3_1  fall       1    2.3877     0.1026      1.1660    12.9538
``input10875/X``                                                                              buf_2          fall       1   56.6711     0.2565      0.4502    13.4040
``u_input.capture_data[23]$_DFF_P_/D``                                                        sdfxtp_1       fall                       0.2566      0.0063    13.4103
clock clk (rise edge) + network                                                               15 cells                                  0.1027      3.0723    15.5723
clock uncertainty                                                                                                                                  -0.3750    15.1973
clock reconvergence pessimism                                                                                                                       0.0000    15.1973
library setup time                                                                                                                                 -0.5149    14.6825
data required time                                                                                                                                            14.6825
============================================================================================  =============  ====  ======  ========  =========  ==========  =========

Worst slack of each path group in the report (ns): clk +1.2722, path delay +4.8220, asynchronous +6.1181, reg_clk +13.1712.
The next worst path of group clk from another startpoint runs from ``dil_data[29]`` to ``u_input.capture_data[29]$_DFF_P_`` at +1.3273 ns.

80 MHz: Mode func, ff_n40C_1v95, hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst of the 15 paths that ``timing/func/ff_n40C_1v95/hold.rpt`` lists, at most 5 for each path group.

:Startpoint: ``u_array.g_engine[5].u_engine.partial[31]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk)
:Endpoint: ``u_array.g_engine[5].u_engine.difference[60]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk)
:Path group: clk (min)
:Slack: +0.0925 ns (MET)

===========================================================  ========  ====  ======  ========  =========  ==========  =========
Point                                                        Cell      Edge  Fanout  Cap (fF)  Slew (ns)  Delay (ns)  Time (ns)
===========================================================  ========  ====  ======  ========  =========  ==========  =========
clock clk (rise edge) + network                              16 cells                             0.0577      1.2051     1.2051
``u_array.g_engine[5].u_engine.partial[31]$_DFF_P_/Q``       sdfxtp_1  rise       2    5.9508     0.0500      0.1981     1.4032
``u_array.g_engine[5].u_engine.difference[60]$_DFF_P_/SCD``  sdfxtp_1  rise                       0.0500      0.0001     1.4033
clock clk (rise edge) + network                              16 cells                             0.0582      1.4037     1.4037
clock uncertainty                                                                                             0.0500     1.4537
clock reconvergence pessimism                                                                                -0.0810     1.3726
library hold time                                                                                            -0.0618     1.3109
data required time                                                                                                       1.3109
===========================================================  ========  ====  ======  ========  =========  ==========  =========

Worst slack of each path group in the report (ns): clk +0.0925, reg_clk +0.1071, asynchronous +0.1969.
The next worst path of group clk from another startpoint runs from ``u_input.g_entry[0].value[24]$_DFF_P_`` to ``u_block.search_block[25]$_DFF_P_`` at +0.0940 ns.

80 MHz: Mode shift, ss_100C_1v60, setup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst of the 15 paths that ``timing/shift/ss_100C_1v60/setup.rpt`` lists, at most 5 for each path group.

:Startpoint: ``u_reg_port.hold_addr[0]$_DFF_P_`` (rising edge-triggered flip-flop clocked by reg_clk)
:Endpoint: ``u_reg_port.u_file.read_data[1]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk)
:Path group: path delay (max)
:Slack: +4.8220 ns (MET)

============================================  ========  ====  ======  ========  =========  ==========  =========
Point                                         Cell      Edge  Fanout  Cap (fF)  Slew (ns)  Delay (ns)  Time (ns)
============================================  ========  ====  ======  ========  =========  ==========  =========
``u_reg_port.hold_addr[0]$_DFF_P_/CLK``       sdfxtp_1  rise                       0.0646      0.0000     0.0000
``u_reg_port.hold_addr[0]$_DFF_P_/Q``         sdfxtp_1  fall       2   12.7691     0.1273      0.6746     0.6746
``rebuffer2972/Y``                            inv_4     rise       1   51.2186     0.2263      0.2407     0.9153
``load_slew14177/X``                          buf_4     rise       1   79.9740     0.3559      0.5235     1.4388
``rebuffer2973/Y``                            inv_2     fall       5   80.8846     0.3541      0.4543     1.8932
``u_reg_port.u_file._253_/Y``                 nor2_1    rise       3   13.7671     0.4350      0.5465     2.4397
``rebuffer3846/X``                            clkbuf_1  rise       6   31.6550     0.5944      0.6798     3.1194
``u_reg_port.u_file._254_/Y``                 nand2_1   fall       2    6.6703     0.1985      0.3522     3.4716
``u_reg_port.u_file._255_/Y``                 nor2_1    rise       1    5.2186     0.2289      0.2549     3.7265
``u_reg_port.u_file._256_/Y``                 inv_1     fall       2   12.8562     0.1302      0.2171     3.9435
``u_reg_port.u_file._326_/Y``                 inv_2     rise       7   53.7387     0.3908      0.3660     4.3095
``u_reg_port.u_file._327_/Y``                 a22oi_1   fall       1   10.6413     0.2579      0.3703     4.6798
``u_reg_port.u_file._331_/X``                 and4_1    fall       1   37.1461     0.3400      0.7574     5.4372
``u_reg_port.u_file._339_/Y``                 nand4_1   rise       1    2.3830     0.1254      0.2590     5.6962
``load_slew11415/X``                          buf_2     rise       1   31.5252     0.2514      0.3704     6.0665
``load_slew17163/X``                          buf_2     rise       1   28.0211     0.2258      0.4170     6.4836
``load_slew17213/X``                          buf_2     rise       1   23.2164     0.1900      0.3787     6.8623
``load_slew17313/X``                          buf_4     rise       1   33.9768     0.1637      0.3539     7.2161
``antbuf17068/X``                             buf_4     rise       1    2.5909     0.0415      0.2316     7.4478
``u_reg_port.u_file.read_data[1]$_DFF_P_/D``  sdfxtp_1  rise                       0.0415      0.0001     7.4478
max_delay                                                                                     12.5000    12.5000
library setup time                                                                            -0.2301    12.2699
data required time                                                                                       12.2699
============================================  ========  ====  ======  ========  =========  ==========  =========

Worst slack of each path group in the report (ns): path delay +4.8220, clk +8.5774, reg_clk +11.7068.


100 MHz: Mode func, ss_100C_1v60, setup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst of the 20 paths that ``timing/func/ss_100C_1v60/setup.rpt`` lists, at most 5 for each path group.

:Startpoint: ``u_vectors.left_vector[5]$_DFFE_PP0P_`` (rising edge-triggered flip-flop clocked by clk)
:Endpoint: ``u_window.prev_row[17]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk)
:Path group: clk (max)
:Slack: +0.2743 ns (MET)

==========================================  ========  ====  ======  ========  =========  ==========  =========
Point                                       Cell      Edge  Fanout  Cap (fF)  Slew (ns)  Delay (ns)  Time (ns)
==========================================  ========  ====  ======  ========  =========  ==========  =========
clock clk (rise edge) + network             16 cells                             0.1769      3.6550     3.6550
``u_vectors.left_vector[5]$_DFFE_PP0P_/Q``  sdfrtp_2  rise       2   22.8182     0.2007      0.8598     4.5148
``rebuffer84/X``                            buf_12    rise      11  179.9934     0.3269      0.4382     4.9530
``remap13270/Y``                            nand3_1   fall       1    4.3359     0.1637      0.3356     5.2887
``remap13272/X``                            a21o_1    fall       3    8.5315     0.1047      0.3907     5.6793
``remap12545/Y``                            nand3_1   rise       1    4.5173     0.1230      0.1446     5.8239
``remap12546/Y``                            mux2i_1   fall       2    9.7336     0.2150      0.2575     6.0814
``remap12547/Y``                            clkinv_2  rise       4   20.0482     0.1263      0.2076     6.2890
``remap13600/Y``                            nor2_4    fall       1   32.8711     0.0994      0.1314     6.4204
``rebuffer5107/Y``                          inv_16    rise       6  281.3330     0.3861      0.3131     6.7335
``rebuffer11925/X``                         buf_16    rise      12  272.2656     0.4255      0.6515     7.3849
``rebuffer5100/Y``                          inv_6     fall       7   64.7222     0.1582      0.3475     7.7325
``rebuffer11922/X``                         buf_8     fall       9  159.3466     0.2050      0.3958     8.1283
``u_window._02445_/Y``                      a221oi_4  rise       1   25.1239     0.5768      0.7749     8.9031
``u_window._02446_/Y``                      nand4_1   fall       1    4.6619     0.2392      0.4334     9.3365
``rebuffer6026/X``                          buf_4     fall       3   32.4287     0.0996      0.3999     9.7365
``u_window._02454_/X``                      a22o_1    fall       2   12.3866     0.1510      0.4957    10.2322
``u_window._03689_/X``                      and2_0    fall       1    3.7450     0.0869      0.3275    10.5597
``u_window._03690_/X``                      a221o_1   fall       1    3.2481     0.0964      0.5251    11.0849
``u_window._03691_/X``                      or4_4     fall       1    5.5563     0.1568      1.1146    12.1995
``u_window.prev_row[17]$_DFF_P_/D``         sdfxtp_1  fall                       0.1568      0.0003    12.1997
clock clk (rise edge) + network             15 cells                             0.0863      3.2381    13.2381
clock uncertainty                                                                           -0.3750    12.8631
clock reconvergence pessimism                                                                0.0917    12.9548
library setup time                                                                          -0.4808    12.4740
data required time                                                                                     12.4740
==========================================  ========  ====  ======  ========  =========  ==========  =========

Worst slack of each path group in the report (ns): clk +0.2743, path delay +2.3220, asynchronous +3.6181, reg_clk +10.6712.
The next worst path of group clk from another startpoint runs from ``dil_data[23]`` to ``u_input.capture_data[23]$_DFF_P_`` at +0.3722 ns.

100 MHz: Mode func, ff_n40C_1v95, hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst of the 15 paths that ``timing/func/ff_n40C_1v95/hold.rpt`` lists, at most 5 for each path group.

:Startpoint: ``u_array.g_engine[5].u_engine.partial[31]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk)
:Endpoint: ``u_array.g_engine[5].u_engine.difference[60]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk)
:Path group: clk (min)
:Slack: +0.0925 ns (MET)

===========================================================  ========  ====  ======  ========  =========  ==========  =========
Point                                                        Cell      Edge  Fanout  Cap (fF)  Slew (ns)  Delay (ns)  Time (ns)
===========================================================  ========  ====  ======  ========  =========  ==========  =========
clock clk (rise edge) + network                              16 cells                             0.0577      1.2051     1.2051
``u_array.g_engine[5].u_engine.partial[31]$_DFF_P_/Q``       sdfxtp_1  rise       2    5.9508     0.0500      0.1981     1.4032
``u_array.g_engine[5].u_engine.difference[60]$_DFF_P_/SCD``  sdfxtp_1  rise                       0.0500      0.0001     1.4033
clock clk (rise edge) + network                              16 cells                             0.0582      1.4037     1.4037
clock uncertainty                                                                                             0.0500     1.4537
clock reconvergence pessimism                                                                                -0.0810     1.3726
library hold time                                                                                            -0.0618     1.3109
data required time                                                                                                       1.3109
===========================================================  ========  ====  ======  ========  =========  ==========  =========

Worst slack of each path group in the report (ns): clk +0.0925, reg_clk +0.1071, asynchronous +0.1969.
The next worst path of group clk from another startpoint runs from ``u_input.g_entry[0].value[24]$_DFF_P_`` to ``u_block.search_block[25]$_DFF_P_`` at +0.0940 ns.

100 MHz: Mode shift, ss_100C_1v60, setup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst of the 15 paths that ``timing/shift/ss_100C_1v60/setup.rpt`` lists, at most 5 for each path group.

:Startpoint: ``u_reg_port.hold_addr[0]$_DFF_P_`` (rising edge-triggered flip-flop clocked by reg_clk)
:Endpoint: ``u_reg_port.u_file.read_data[1]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk)
:Path group: path delay (max)
:Slack: +4.8220 ns (MET)

============================================  ========  ====  ======  ========  =========  ==========  =========
Point                                         Cell      Edge  Fanout  Cap (fF)  Slew (ns)  Delay (ns)  Time (ns)
============================================  ========  ====  ======  ========  =========  ==========  =========
``u_reg_port.hold_addr[0]$_DFF_P_/CLK``       sdfxtp_1  rise                       0.0646      0.0000     0.0000
``u_reg_port.hold_addr[0]$_DFF_P_/Q``         sdfxtp_1  fall       2   12.7691     0.1273      0.6746     0.6746
``rebuffer2972/Y``                            inv_4     rise       1   51.2186     0.2263      0.2407     0.9153
``load_slew14177/X``                          buf_4     rise       1   79.9740     0.3559      0.5235     1.4388
``rebuffer2973/Y``                            inv_2     fall       5   80.8846     0.3541      0.4543     1.8932
``u_reg_port.u_file._253_/Y``                 nor2_1    rise       3   13.7671     0.4350      0.5465     2.4397
``rebuffer3846/X``                            clkbuf_1  rise       6   31.6550     0.5944      0.6798     3.1194
``u_reg_port.u_file._254_/Y``                 nand2_1   fall       2    6.6703     0.1985      0.3522     3.4716
``u_reg_port.u_file._255_/Y``                 nor2_1    rise       1    5.2186     0.2289      0.2549     3.7265
``u_reg_port.u_file._256_/Y``                 inv_1     fall       2   12.8562     0.1302      0.2171     3.9435
``u_reg_port.u_file._326_/Y``                 inv_2     rise       7   53.7387     0.3908      0.3660     4.3095
``u_reg_port.u_file._327_/Y``                 a22oi_1   fall       1   10.6413     0.2579      0.3703     4.6798
``u_reg_port.u_file._331_/X``                 and4_1    fall       1   37.1461     0.3400      0.7574     5.4372
``u_reg_port.u_file._339_/Y``                 nand4_1   rise       1    2.3830     0.1254      0.2590     5.6962
``load_slew11415/X``                          buf_2     rise       1   31.5252     0.2514      0.3704     6.0665
``load_slew17163/X``                          buf_2     rise       1   28.0211     0.2258      0.4170     6.4836
``load_slew17213/X``                          buf_2     rise       1   23.2164     0.1900      0.3787     6.8623
``load_slew17313/X``                          buf_4     rise       1   33.9768     0.1637      0.3539     7.2161
``antbuf17068/X``                             buf_4     rise       1    2.5909     0.0415      0.2316     7.4478
``u_reg_port.u_file.read_data[1]$_DFF_P_/D``  sdfxtp_1  rise                       0.0415      0.0001     7.4478
max_delay                                                                                     12.5000    12.5000
library setup time                                                                            -0.2301    12.2699
data required time                                                                                       12.2699
============================================  ========  ====  ======  ========  =========  ==========  =========

Worst slack of each path group in the report (ns): path delay +4.8220, clk +8.5774, reg_clk +11.7068.


Faster grade
------------

At 100 MHz the worst setup path at ss runs from the left vector
(``u_vectors.left_vector[5]``) to the window's previous-row register
(``u_window.prev_row[17]``): 0.86 ns of clock-to-output, 3.61 ns spreading
the vector over the window through a buffer tree and the first multiplexer
stages, and 4.07 ns in the window's row and column multiplexers, 8.55 ns
from clock pin to data pin (12.1997 - 3.6550 ns in the table). Its launching register is clocked 0.42 ns
after the capturing one. With 0.274 ns of slack it would run at about
9.73 ns (103 MHz). The next paths from other startpoints are the dilation
inputs into their capture registers (+0.372 ns, fixed by the 35% budget),
an engine's row sum (+0.450 ns) and the gain product (+0.462 ns); every
other family is at least 0.6 ns clear (``make endpoint-families`` on this
run with ``FAMILY_SLACK=0.6``: 29 endpoints, 22 of them in the window's
previous-row read). A still faster grade needs that read rebuilt first:
the motion-compensated fetch of the previous row from the window,
addressed by the chosen vector.
