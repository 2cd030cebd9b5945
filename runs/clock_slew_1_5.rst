Clock-path slew on sign-off's extraction
========================================

Every mode's constraints hold clock-path pins to 200 ps
(``set_max_transition 0.2 -clock_path``). The sign-off command's slew items
hold clock pins only to the general limits (1.5 ns in the constraints, and
Liberty's), and the project's clock check read the flow's own parasitics,
so a clock pin over 200 ps on sign-off's extraction showed nowhere. This
record covers the layout of commit 9acbd73 (the same DEF as the layout of
commit 85ba81a, run L6 of ``runs/signoff_1_5.rst``), the trials of the
closing ECO, and the layout that the flow of commit 97d7c45 builds.

Run X0: the layout of commit 9acbd73
------------------------------------

``make final THREADS=8`` from an empty build folder rebuilt the layout of
commit 9acbd73; ``signoff run signoff/stabilizer.toml --only electrical
--out build/signoff_elec`` extracted it and passed 13 of 13 items (the
worst slew at ss, ``u_strip1.u_macro/dout0[5]``, 1.409 ns of 1.5). On those
parasitics, ``make check-clocks-signoff-extraction
SIGNOFF_PARASITICS=build/signoff_elec/parasitics THREADS=4`` failed in the
three sessions at ss:

.. code-block:: text

   clocks: FAIL rise slew 202 ps at clkbuf_leaf_59_clknet_clock_tap_0/X over the 200 ps limit
   clocks: FAIL rise slew 202 ps at clkbuf_leaf_62_clknet_clock_tap_0/A over the 200 ps limit
   clocks: FAIL rise slew 202 ps at clkbuf_leaf_63_clknet_clock_tap_0/A over the 200 ps limit
   clocks: FAIL rise slew 202 ps at clkbuf_leaf_64_clknet_clock_tap_0/A over the 200 ps limit
   clocks: FAIL rise slew 202 ps at clkbuf_leaf_64_clknet_clock_tap_0_copy100314/A over the 200 ps limit
   clocks: FAIL rise slew 202 ps at u_field0.u_data_gate.u_cell_split1/CLK over the 200 ps limit
   check-clocks: 6 passed, 3 failed

The same check on the flow's parasitics of that layout passes in all nine
sessions, as in the release runs of commit 85ba81a. The five load pins are
those of one net, ``clknet_leaf_59_clknet_clock_tap_0``: a clkbuf_16 at
(344, 956) um drives three clock buffers at the west end of the band,
about 295 um away, and two loads 85 to 130 um east and south of it.

.. list-table:: The net on each extraction, at ss
   :header-rows: 1

   * - Figure
     - Flow's extraction
     - Sign-off's extraction
   * - Wire capacitance
     - 83.9 fF (41.6 fF of it coupling)
     - 93.1 fF (51.0 fF coupling)
   * - Wire resistance, sum of segments
     - 301 ohm
     - 320 ohm
   * - Driver's input slew
     - 112 ps
     - 120 ps
   * - Driver's output slew, far load pin
     - 188.6 ps, 189.0 ps
     - 201.8 ps, 202.4 ps

The slew is the driver's output edge into 108 fF (117 fF on sign-off's
extraction); the wire itself adds under 1 ps. ``make
compare-clock-extraction`` on the same two sets of parasitics, every clock
pin at ss, by the pin's distance from its net's driver:

.. code-block:: text

   12254 clock pins; sign-off slew minus flow slew at ss, by distance from the driver

     distance um     pins over 150 ps  most slower  pins over 180 ps  most slower
     0 to 50                     4414     +10.6 ps               655      +6.0 ps
     50 to 100                    496     +10.6 ps               117      +6.9 ps
     100 to 150                   168      +7.4 ps                41      +6.9 ps
     150 to 200                    80     +10.7 ps                21      +6.9 ps
     200 to 300                    60     +13.4 ps                21     +13.4 ps
     300 and more                  16     +19.5 ps                 3     +11.2 ps

   Pins over 200 ps: 5 on sign-off's extraction, 0 on the flow's

   Pins the flow reads at or under 170 ps: at most 179.0 ps on sign-off's
   Pins the flow reads at or under 180 ps: at most 191.1 ps on sign-off's
   Pins the flow reads at or under 190 ps: at most 202.4 ps on sign-off's

The ECO rounds hold every clock net to 190 ps on the flow's extraction,
10 ps under the limit, which covers the nets within 200 um of their driver
(at most 10.7 ps) but not the far-reaching ones (up to 19.5 ps).

Trials
------

Each trial changed one stage and ran the stages after it. The flow's
figures are the closing ECO's final measure (setup at ss on the flow's
constraints, which read -0.135 ns on the layout of run X0, where sign-off
reads +0.007 ns at 100 MHz).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - T1
     - ECO rounds: every clock net held to 180 ps
     - 320 nets over at the first round and 17 at the round limit; flow
       setup -0.167 ns and 4 clock nets over 200 ps. Not kept.
   * - T2
     - ECO rounds: nets reaching over 200 um held 10 ps lower
     - the rounds took another course: flow setup -0.219 ns, 3 clock nets
       over 200 ps. Not kept.
   * - T3
     - closing ECO, in its clock pass after the setup pass: the trunk's rule
       (double width and spacing) on 22 far-reaching nets over 170 ps
     - slower edges on those nets (``clknet_leaf_59_clknet_clock_tap_0``
       189 to 217 ps on the flow's extraction), flow setup -0.175 ns. Not
       kept.
   * - T4
     - closing ECO, in its clock pass after the setup pass: a stronger cell
       or a copy of the driver for 18 far-reaching nets over 170 ps
     - flow setup -0.271 ns. Not kept.
   * - T5
     - as T4, in the first pass, ahead of the setup pass
     - flow setup -0.279 ns: hold buffers on a register-port crossing broke
       its maximum delay. Not kept.
   * - T6
     - closing ECO, first pass: double spacing alone on 11 far-reaching
       nets over 180 ps
     - the routes grew (wire 83.9 to 86.8 fF on the flow's extraction);
       sign-off (``--only electrical,slack``): one pin at 200.0 ps
       (``clknet_leaf_3_clknet_clock_tap_0``), hold +0.068 ns at ff. Not
       kept.
   * - T7
     - closing ECO, first pass: far-reaching clock buffers' nets over
       180 ps take a stronger cell or a copy of the driver beside it, the
       copy taking the loads beyond the widest gap between them (9 copies)
     - sign-off: setup +0.287 and +0.007 ns, hold +0.078 ns; but the two
       copies on ``clknet_clock_split_3`` raised it from 184.7 to 211.5 ps
       (8 pins over 200 ps on both extractions). Not kept.
   * - T8
     - as T7, with a copy or a stronger cell made only where the net above
       keeps 14 ps of room (a stronger cell 7 ps) under its own aim
     - 1 stronger cell, 4 copies, 5 nets left for want of room; sign-off
       (``--only electrical,slack``, both grades): setup +0.287 and
       +0.007 ns, hold +0.081 ns at ff; no clock pin over 200 ps on either
       extraction, the worst 194.5 ps on sign-off's. Kept (commit dc39221).

Run X1: the layout of commit 97d7c45
------------------------------------

``make final THREADS=8`` rebuilt T8's layout from the committed flow (the
same closing-ECO log as T8); ``make handoff`` wrote its views, committed
with the flow (commit dc39221). Commit fb09ec8, which only lets the tap
copies and these copies share one procedure, rebuilt the same DEF (MD5
769ee1193780c78a371674540c292d7e) in a clone of its own. The closing ECO's
log:

.. code-block:: text

   touchup: start: 0 limit violations, 6 clock nets over the limit and 11 far-reaching ones over their lower limit, setup -0.356 ns, hold slow 0.481, typical 0.122, fast 0.099
   clock: clknet_leaf_59_clknet_clock_tap_0 reaches 298 um at 189 ps; clkbuf_leaf_59_clknet_clock_tap_0_long3 takes 2 of its 5 loads
   clock: far-reaching clock nets over 180 ps: 1 buffers made stronger, 4 copied, 5 left without room above
   touchup: final: 0 limit violations, 0 clock nets over the limit and 6 far-reaching ones over their lower limit, setup -0.137 ns, hold slow 0.437, typical 0.105, fast 0.088

Runs X80 and X100: the release bars on that layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--release THREADS=8`` on the build of commit
97d7c45: the final stage and the views were up to date, ``make handoff``
wrote the views again (equal to the committed ones), then each grade ran
every check and the release bars, one after the other, and the own checks
ran after them. The target took 30 minutes.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  faults       9 of 9 items passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS stabilizer: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS stabilizer_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own-checks: 8 passed, 0 failed

The own checks' clock check on sign-off's parasitics
(``check-clocks-signoff-extraction``, nine sessions) passed, at ss in
``func``:

.. code-block:: text

   clocks: clk tree, 14585 pins, worst slew 194 ps at clkbuf_leaf_0_u_min__0003__split1/A, limit rise 200 ps, fall 200 ps
   clocks: clk tree, 2383 driving cells, 0 pins over the limit on 0 nets, 0 of them register clock pins
   clocks: reg_clk tree, 71 pins, worst slew 191 ps at clkbuf_2_3__f_clknet_reg_root/A, limit rise 200 ps, fall 200 ps

On the flow's parasitics the worst ``clk`` pin is 196 ps
(``clkbuf_0_u_array_g_engine_2__u_engine__0002_/A``, a late leaf's delay
cell's net) and the worst ``reg_clk`` pin 180 ps. ``make
compare-clock-extraction`` on run X80's parasitics:

.. code-block:: text

   12259 clock pins; sign-off slew minus flow slew at ss, by distance from the driver

     distance um     pins over 150 ps  most slower  pins over 180 ps  most slower
     0 to 50                     4408     +10.6 ps               654      +5.1 ps
     50 to 100                    490     +10.6 ps               115      +5.9 ps
     100 to 150                   166      +7.4 ps                38      +5.9 ps
     150 to 200                    77     +10.8 ps                17      +5.9 ps
     200 to 300                    54     +12.5 ps                11      +9.1 ps
     300 and more                  16     +19.5 ps                 1      +9.0 ps

   Pins over 200 ps: 0 on sign-off's extraction, 0 on the flow's

Figures (``report.json`` of each run), run X0's layout's (runs W80 and W100
of ``runs/signoff_1_5.rst``) in brackets: setup at ss +0.287 ns [+0.287] at
80 MHz and +0.007 ns [+0.007] at 100 MHz; hold +0.081 ns at ff [+0.081] and
+0.102 ns at tt [+0.102]; the SRAM clocks' low-phase items +0.647 ns at ss
[+0.647]; port skew 0.332 ns in func (0.5 allowed) [0.334] and 0.406 ns in
shift (1.5 allowed) [0.404]; power 109.0 mW [108.9] and 135.9 mW [135.8];
static IR drop 0.51% [0.51%]; 49,202 placed cells [49,194], 544,870 um2
[544,745]; no DRC or router violation, LVS clean; mutants 96.7% and control
95.0%.

What stays weak:

- Six far-reaching clock nets stay over the closing ECO's 180 ps for them on
  the flow's extraction, five of them because the net above had no room for
  a copy; on sign-off's extraction the worst clock pin is 194.5 ps.
- The margins come from one layout's comparison of the two extractions; a
  later layout's far-reaching nets may differ by more than 19.5 ps, which
  only ``check-clocks-signoff-extraction``, after a whole sign-off run,
  would show.
- The ECO rounds still hold every clock net to 190 ps alike; only the
  closing ECO treats far-reaching nets apart.
