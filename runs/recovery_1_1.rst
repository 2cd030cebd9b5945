Power and area recovery for release 1.1
=======================================

Release 1.0 spent 53.9 mW in logic and clock and 65.4 mW in the SRAMs, and
its layout added 86,600 um2 of cells to the netlist's 446,008 um2. The
targets of release 1.1 were at most 113 mW and 505,000 um2, no global-route
overflow, setup of at least +0.20 ns at ss_100C_1v60 and hold of at least
+0.07 ns at ff_n40C_1v95, with function, block rate, latency, outline and
pins unchanged. This record gives each attempt: the cause read off a
report, the change, and the figures before and after.

Correction (release 1.2): the pins were not unchanged. The pin placer of
the 1.1 flow ordered the pins by the netlist within their edge regions, and
123 of the 165 pins of release 1.1 stand elsewhere than in release 1.0
(comparison of the two releases' committed abstracts). Their edges, layers
and regions were unchanged. From release 1.2 on, the pins are drawn from a
plan of release 1.1's abstract (specification, section Floorplan).

The starting point is ``runs/power_breakdown_1_0.rst``. Of the logic and
clock power, the clock tree took 15.4 mW and the flops' clock pins 12.7 mW.
Each SRAM took 1.53 mW of clock power by its typical view although it was
selected in only 9% (field) or 25% (strip) of the cycles, and the search
cycle's fan-out to the engines took 3.1 mW in 724 repair buffers.

Unless a row says otherwise, the figures are the flow's own: cell area and
count from the final database (taps, fill and decap aside), overflow from
the global route, setup and hold from the flow's extraction after the ECO
rounds, and the clock figures from ``make check-clocks`` at ss in ``func``.
The flow's setup figure reads lower than sign-off's, which gave +0.333 ns
where the flow gave +0.151 ns on the release 1.0 layout. Power is the
sign-off's own figure, from a whole run or from ``signoff run --only
power,clocks`` on a copy of the layout. Every run used eight threads unless
noted, and the flow repeats exactly at any thread count tried (four, six,
seven and eight).

Attempts
--------

1. Clock slew aim (P-2). The ECO rounds had strengthened 270 clock drivers
   to bring every clock net under the old 150 ps aim at ss, and the tree
   builder was given 100 ps. ``make check-clocks`` and a slew read-out at
   ss and tt showed the register clock pins at 75 to 100 ps at ss and at
   most 88 ps at tt, against sign-off's 150 ps at tt. The specification
   now derives an aim of 200 ps at ss (section Clock slew aim), the builder
   is given 180 ps, and the ECO strengthens a driver only above 200 ps.
   Run on release 1.0's RTL (commit bf55920 with the change uncommitted).

2. SRAM clock gates. Each macro took an edge in every cycle. A clock gate
   in each wrapper, enabled by the registered request, now passes only the
   access cycles, and the clock stage stands it beside the macro's clock
   pin in place of release 1.0's buffer. This is the release 1.1 layout
   (commit 1416db1, rebuilt from a clean checkout of ce0c34d).

3. Clock wires on met3 and met4. The tree builder models clock wires on
   met3, while the router was free to lay them on met1 and met2, whose
   resistance is six times higher. The upper tree nets of attempt 2 stayed
   at up to 472 ps. With the clock nets held to met3 and met4, setup rose
   and the register spread fell, but the worst tree slew only fell to
   448 ps and the overflow rose from 194 to 351 tracks, so the change was
   not kept.

4. Registered copies of the slot cycle (P-1). The placed design showed the
   sequencer's 4-bit slot count decoded once in the SAD array and ten
   decoded select lines of 340 to 530 pins each spanning 815 to 870 um.
   Each engine got a copy of the count, loaded from the sequencer's next
   value, at the same pipeline stage. Synthesis then built each engine's
   sample multiplexers from its own copy, and the netlist grew by
   18,444 um2 and 2,100 logic cells, more than the 6,700 um2 of repair
   buffers that the copies could save. Judged at global route and not kept.

5. Late buffering only (P-1). Timing-driven global placement kept the
   buffers of its early, spread-out passes, and repair then removed 1,793
   of them. With only the buffers of its later passes kept (below 20%
   overflow), release 1.0's netlist gave 79 tracks of overflow and
   529,030 um2 in one placement, but 272 tracks and 533,543 um2 with
   another seed. On the release 1.1 netlist with attempt 3 it gave 218
   tracks and 520,931 um2. Not kept.

6. Repeaters on the upper clock nets (P-2). The 88 clock nets that stay
   over the 200 ps aim at ss are the four tap nets, the first level below
   them and the roots of the gated trees, each driven by a ``clkbuf_16``,
   ``clkinv_16`` or ``sdlclkp_4`` over up to 610 um of wire. The tree
   builder was told to place a buffer at least every 120 um along its
   wires. Only 9 nets stayed over the aim, but the longer insertion cost
   setup, whose repair at global route added 24,000 um2: the cell area
   rose to 538,562 um2, the overflow to 298 tracks and setup fell to
   +0.112 ns. Not kept (commit cff2fe8 with the change uncommitted).

Layout trials on release 1.0's netlist, each judged at global route and not
kept: no placement buffering at all (3,853 tracks of overflow, setup
-0.266 ns), the current block's copy fenced in an 80 x 82 um box among the
engines (the band crossing fell from 1.8 to 0.9 ns, but 128 more nets
crossed the busiest cuts and overflow rose to 2,385 tracks), and one site
of padding for the window and engines in place of two (357 tracks,
532,557 um2). The engines' order along the band was found as the
specification states, with engine 0 and word 0 at the east, and the
engines' cluster is about 800 um long for its area at the band's full
height, so no order shortens the broadcast much. The placement seed alone
moved cell area by up to 8,000 um2 and overflow by a factor of five.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Cell area (um2)
     - Cells
     - Clock-tree cells (um2)
     - Hold cells
     - Overflow
     - Setup ss (ns)
     - Hold ff (ns)
     - Clock insertion, spread, worst slew at ss
     - Power (mW)
   * - Release 1.0 (975a74d)
     - 532,575
     - 42,962
     - 2,059 (32,839)
     - 725
     - 228
     - +0.151
     - +0.075
     - 3.46 to 3.77 ns, 318 ps, 287 ps
     - 119.3 (whole sign-off)
   * - 1: slew aim
     - 511,698
     - 42,753
     - 1,491 (16,919)
     - 535
     - 132
     - +0.224
     - +0.093
     - 3.23 to 3.62 ns, 392 ps, 390 ps
     - not measured
   * - 2: SRAM clock gates (release 1.1)
     - 513,347
     - 43,332
     - 1,465 (16,538)
     - 822
     - 194
     - +0.288
     - +0.101
     - 3.12 to 3.62 ns, 501 ps, 472 ps
     - 100.7 (whole sign-off)
   * - 3: clock wires on met3 and met4
     - 516,135
     - 43,333
     - 1,525 (17,736)
     - 809
     - 351
     - +0.863
     - +0.094
     - 3.15 to 3.58 ns, 428 ps, 448 ps
     - 101.5 (``--only power,clocks``)
   * - 4: slot-cycle copies (global route)
     - 535,676
     - 46,496
     -
     -
     - 246
     - +1.055
     - +0.084
     -
     - not measured
   * - 5: late buffering, with 3
     - 520,931
     - 42,670
     -
     -
     - 218
     - +0.687
     - +0.100
     -
     - not measured
   * - 6: clock repeaters every 120 um
     - 538,562
     -
     -
     -
     - 298
     - +0.112
     - +0.101
     - 9 nets over 200 ps
     - not measured

Power by kind, from the sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Run
     - Clock network
     - Sequential
     - Combinational
     - SRAMs
     - Total
   * - Release 1.0
     - 15.37
     - 18.35
     - 20.14
     - 65.44
     - 119.30
   * - 2: SRAM clock gates (release 1.1)
     - 11.21
     - 17.68
     - 19.89
     - 51.96
     - 100.73
   * - 3: clock wires on met3 and met4
     - 11.77
     - 17.70
     - 20.08
     - 51.96
     - 101.50

The SRAM figures are estimates, since the macro has only a typical view,
and the SRAMs' share includes the 5 mW a macro that the specification sets
for them. A simulation of the macro's own port-0 control and input flops
puts the real saving of the gates near 3.8 mW rather than the 13.5 mW that
the view gives (review finding K1 in the design review record).

Outcome
-------

Attempts 1 and 2 make up release 1.1, whose whole sign-off from a clean
checkout gave SIGNOFF PASS with setup +0.415 ns at ss and hold +0.095 ns
at ff (``runs/signoff_1_1.rst``). The power target is met with room, most
of it from the SRAM clock gates: 100.7 mW against 113 mW. Cell area fell by 19,228 um2 but
misses the 505,000 um2 aim, and the overflow fell from 228 to 194 tracks
but is not zero. Both stay in ``signoff/pending`` with their best figures
and causes: three attempts aimed at area (1, 4 and 5) and the trials of
the broadcast did not reach the aim, and the placement draw moves both
figures by more than the settings tried. The upper tree nets that miss the
slew aim are listed there too, after three attempts at the slew (1, 3 and
6): the one that brought them under the aim cost more area and setup than
the slew is worth, since sign-off's limit holds at every register clock
pin.

Not checked: the power of attempts 1, 4 and 5, and more than two placement
seeds for any setting.
