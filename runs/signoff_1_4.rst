Whole sign-off of release 1.4
=============================

Both grades were put through the whole sign-off on the SRAM views measured
at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
(runs/sram_characterization_1_4.rst), on a layout rebuilt for them. Each
run below is ``make signoff SIGNOFF_ARGS=--record`` with ``THREADS=8``
unless its section says otherwise: it rebuilds the layout and the hand-off
views, runs the sign-off of the 80 MHz and then the 100 MHz configuration,
and the project's own checks.

Run A: commit 5bf56bf
---------------------

The first whole run on the measured views. 80 MHz: SIGNOFF FAIL, 29 groups
passed, ``clocks`` and ``electrical`` failed. 100 MHz: SIGNOFF FAIL, 26
passed, ``slack``, ``clocks`` and ``electrical`` failed. Own checks 5 of 6
(``check-clocks`` failed).

.. list-table::
   :header-rows: 1

   * - Figure
     - 80 MHz (``signoff/stabilizer.toml``)
     - 100 MHz (``signoff/stabilizer_100mhz.toml``)
   * - Setup at ss_100C_1v60
     - +0.087 ns, ``u_field2.u_macro`` (``clk0`` fall) to
       ``u_field2.read_data[8]``; the next two are read paths of the same
       macro at +0.195 and +0.203 ns
     - -1.113 ns on the same path; 464 of 20,855 endpoints miss (289.2 ns
       in all): the 320 reads, and 144 core paths down to -0.872 ns
       (``u_sequencer.slot_cycle`` to ``u_window.prev_row``, the blend band
       and the minimum select), since the layout is now repaired to the
       80 MHz period
   * - Hold at ff_n40C_1v95
     - +0.088 ns, ``u_window.g_column[3].words[247]`` to
       ``g_column[2].words[247]`` (window shift)
     - the same
   * - Minimum pulse width
     - met
     - ``clk0`` of each macro: -0.604 ns at ss and -0.602 ns at ff (the low
       phase of 4.8 ns against the measured 5.56 ns at ss, which the fast
       view also carries since the ff search had not finished)
   * - Slew
     - 70 pins over the block's 1.5 ns, all ``dout0``; worst
       ``u_field2.u_macro/dout0[19]`` 2.125 ns at ss (func and shift)
     - the same
   * - Port skew in shift
     - 2.524 ns against 1.5 ns: ``u_field5.read_data[31]`` ended a scan
       chain, so a flop clocked 2.5 ns late on purpose was a port register;
       8 of 120 port registers over
     - the same
   * - Power on the workload
     - 108.92 mW
     - 135.82 mW
   * - Cells, cell area
     - 41,270 synthesized; 550,647 um2
     - the same

The slew misses were the read buffers' distance from their pins: the
legalizer had put buffers in crowded rows 25 to 47 um from ``dout0``, and the
net's 20 fF of wire slowed the macro's own falling edge (1.27 ns unloaded at
ss). The own clock check failed on 16 pins of 6 nets at ss: the port-1 gates
(``u_field4`` and the copies of ``u_field0``'s, 324 and 349 ps at ``GCLK``) and
one read delay cell's copy in ``u_field2`` (227 ps). The sign-off's own
clock-slew item passed, since none of these pins is a register's clock pin.

Commit 7ee99ad fixed each read buffer on the free spot nearest its pin before
legalization and kept the read-data flops off the chains' ends; commit
9d5c0ee made the bench fail the two port-1 gate mutants that had survived in
run A's control draw (94 and 109).

Run B: commit 40e57a5 (stopped)
-------------------------------

The layout with the read buffers fixed at their pins. The run was stopped
after the groups of the 80 MHz configuration that finish first, since three
of them failed:

* ``lock`` failed: commit 9d5c0ee had added a port-1 check to the SRAM
  simulation model, which is one of the locked files. Commit 2350cf9 takes
  it back; the two mutants stay listed as survivors.
* ``electrical`` passed 13 of 13: no ``dout0`` over the slew limit (70 pins
  in run A).
* ``slack`` failed at tt_025C_1v80: hold -0.016 ns on
  ``u_field2.u_macro/dout0[15]`` to ``u_field2.read_data[15]``, in func and
  shift; setup and hold at ss and ff passed. The flow repaired hold at ss
  and ff only, and the read's hold window is narrowest at tt.
* ``clocks`` failed: port skew in shift 2.697 ns at ss and 1.543 ns at tt
  against 1.5 ns, ``u_field5.read_data[4]`` at the end of scan chain 1. The
  chains' stitching had matched the read-data flops' names without the
  escaped brackets that the database keeps, so it kept none of them off the
  ends.
* ``bench`` 16 of 16, ``mutants`` 2 of 2, ``sdc``, ``constrained`` and
  ``exceptions`` passed.

Attempts after run B
--------------------

Three layouts were built after run B, each with the read-data flops kept
off the chains' ends by their escaped names; none reached sign-off.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - C (commit e8aa779)
     - Hold timed at tt in every stage of the flow
     - The ECO's round 2 broke setup (+0.234 to -0.014 ns) through its
       clock repair and was undone, so the clock repair was left out of
       every later round: 96 clock nets over the limit, and hold at tt
       stuck at -0.043 ns on ``u_field2.read_data[2]``, whose read buffer
       was already the slowest choice (``dlygate4sd3_1``, 0.62 ns at tt)
       against a capture clock 2.5 ns after the macro's. Stopped at round 9.
   * - D
     - Hold timed at tt in the ECO alone
     - The ECO's first round (hold -0.235 ns, 226 limit violations) left a
       route with 2,275 shorts; extraction refused it and the stage stopped.
   * - E (a scratch clone, 6 threads)
     - Neither: the flow of run B with the chain ends alone
     - The same: 2,332 shorts after the first round (hold -0.113 ns, 226
       limit violations, against 91 in run B).

Since the chain-end change alone turned run B's first ECO round into one
that the route could not finish, commit 862c9f7 takes both changes out of
the flow, which builds run B's layout again. The shift mode's port skew and
the tt hold of the reads stay open.

ECO rounds of the final layout
------------------------------

The ECO log of ``make final THREADS=8`` on commit 862c9f7 (the layout of
run B and run F); limits are slew, load and fanout violations on the flow's
extraction, slow clocks the clock nets over 0.19 ns at ss:

::

   eco: round  limits  slow clocks  setup ns  TNS ns  hold ns  changes
   eco:     1      91          233     0.529    0.00   -0.121  tap_split 135, clock_repair 229, design_repair 755, hold_repair 114, read_window 320, setup_repair 337
   eco:     2       8          113     0.177    0.00    0.064  tap_copy 22, clock_repair 110, design_repair 371, hold_repair 79, read_window 127
   eco:     3      12           57     0.210    0.00    0.078  clock_repair 57, design_repair 191, hold_repair 57, read_window 105
   eco:     4       1           34     0.046    0.00    0.029  clock_repair 34, design_repair 100, hold_repair 38, read_window 37
   eco:     5       4           17     0.192    0.00    0.037  clock_repair 17, design_repair 52, hold_repair 7, read_window 14
   eco:     6       0           17     0.176    0.00    0.038  clock_repair 17, design_repair 24, hold_repair 3, read_window 2
   eco:     7       0           15     0.176    0.00    0.038  clock_repair 15, design_repair 24, read_window 9
   eco:     8       0           13     0.132    0.00    0.053  read_window 3 (undone, cause clock_repair)
   eco:     9       0           13     0.219    0.00    0.054  read_window 1
   eco:    10       0           13     0.219    0.00    0.054  read_window 1
   eco:    11       0           13     0.219    0.00    0.054  final reroute and checks

The stage handed on 0 limit violations, 11 clock nets over 0.20 ns, setup
+0.219 ns and hold +0.054 ns in the flow's timing (ss and ff), with 0 router
and 0 antenna violations. Global routing had reported 1,785 tracks of
overflow on 1,239 edges (126 in release 1.3): the read buffers fixed at the
pins and their flops crowd the macros' channels; the detailed route is
clean.

Run F: commit 862c9f7
---------------------

The whole run on the final flow, which builds run B's layout again (the
``rebuilt`` group found the hand-off views equal to those committed at
40e57a5).

80 MHz: SIGNOFF FAIL, 29 groups passed (among them faults 1 of 1, rebuilt
4 of 4, ``electrical`` 13 of 13, DRC, LVS, bench 16 of 16, mutants,
equivalence, gate simulation, power and IR drop); ``slack`` and ``clocks``
failed:

.. code-block:: text

   FAIL  slack        37 of 39 items passed, 107 s
           fail hold/func/tt_025C_1v80: -0.016236 ns (at least 0), u_field2.u_macro/dout0[15] to u_field2.read_data[15]$_DFF_P_/D; 1 of 20735 endpoints miss, by 0.01624 ns in all
           fail hold/shift/tt_025C_1v80: -0.016236 ns (at least 0), u_field2.u_macro/dout0[15] to u_field2.read_data[15]$_DFF_P_/D; 1 of 20705 endpoints miss, by 0.01624 ns in all
   FAIL  clocks       14 of 16 items passed, 187 s
           fail port_skew/shift/ss_100C_1v60/clk: 2.6974 ns (at most 1.5), u_field5.read_data[4]$_DFF_P_/CLK at 5.998, mean 3.3; 4 of 120 port registers over
           fail port_skew/shift/tt_025C_1v80/clk: 1.5428 ns (at most 1.5), u_field5.read_data[4]$_DFF_P_/CLK at 3.397, mean 1.855; 1 of 120 port registers over
   SIGNOFF FAIL stabilizer (not signed off): 29 passed; failed: slack, clocks; not applicable: frozen, levels, record

.. list-table::
   :header-rows: 1

   * - Figure (80 MHz)
     - Run F
     - Worst path
   * - Setup at ss
     - +0.190 ns
     - ``u_field2.u_macro`` (``clk0`` fall) to ``u_field2.read_data[24]``;
       next ``read_data[30]`` +0.220 ns
   * - Hold at ff
     - +0.056 ns
     - ``u_field2.u_macro`` to ``u_field2.read_data[15]``; next
       ``read_data[8]`` +0.068 ns
   * - Hold at tt
     - -0.016 ns
     - the same read; next ``read_data[8]`` +0.004 ns
   * - Hold at ss
     - +0.417 ns
     -
   * - Shift setup at ss
     - +1.997 ns
     -
   * - Power on the workload
     - 109.6 mW: clock network 18.3, sequential 19.1, combinational 19.8,
       SRAMs 52.4, leakage 1.1
     -
   * - Static IR drop
     - 0.52% (VGND), 0.47% (VPWR)
     -
   * - Clock (sign-off's figures)
     - latency 3.30 ns, register clock slew at tt 112 ps
     -
   * - Cells
     - 41,270 synthesized, 51,636 placed, 554,846 um2
     -

Every hold miss and the narrowest hold slacks are SRAM reads of
``u_field2``, whose read flops' clock comes latest relative to its macro's.

100 MHz in run F: SIGNOFF FAIL, 27 groups passed; ``slack`` open (its
misses on the pending list: setup -1.273 ns, 147 core paths down to that
and all 320 reads down to -1.010 ns; ``clk0`` low phase -0.587 ns at ss and
-0.595 ns at ff; the tt hold miss), ``clocks`` failed on the same port
skew. Power 136.6 mW, IR drop 0.65%. The project's own checks passed 5 of
6: ``check-clocks`` failed with 34 pins of 11 clock nets over 200 ps at ss
(worst 493 ps at ``u_field0.u_macro/clk1``).

The pending rows for the 80 MHz misses (tt hold, shift port skew) and for
the 100 MHz grade's port skew were written while run F ran, after each
configuration had read the list; no run has checked that their keys cover
those items, so run F's verdicts stand as SIGNOFF FAIL.

Closing ECO: commit f2df7ed
---------------------------

Run F's misses sat on a routed layout that met every other check, so the
last changes were made on it, not in the stages before it: a new stage
(``make touchup``, ``flow/touchup.tcl`` with the block's changes in
``flow/stabilizer/touchup.tcl``) opens the ECO stage's database with all
three corners and each corner's extraction, makes its changes, legalizes
only the new and changed cells and the placed cells within 15 um of them
(every other cell locked meanwhile), routes again only the nets on their
pins and the nets whose pins changed, and routes the nets of any violation
the router leaves once more from scratch. It then extracts all three
corners again, stops on a hold miss at any corner, a router violation or an
antenna violation, and, where a read window misses its margins on the new
wires, sizes the reads a second time.

Its changes, in order:

- The scan chains' ends. Each chain is traced on the database, from its
  scan input through the hold buffers to its output gate. Where a
  read-data flop (``u_field*.read_data*``, ``u_strip*.read_data*``)
  starts or ends a chain, the flop nearest that end which may stand there
  moves to it: three feeding terminals change nets, each with the hold
  buffers in front of it, so the late flops keep their hold padding and no
  chain's inversions change (a move of inverted data stops the stage).
  A moved terminal over 100 um from its new driver gets a ``buf_4``
  beside the driver.
- Port 1's clock gates that the ECO's clock repair had copied (seven
  copies each at ``u_field0``, ``u_field3``, ``u_field4`` and
  ``u_field7``): the copies are merged back into the gate, the gate
  stands beside its clock's driver and a ``clkbuf_16`` beside it drives
  the wire to ``clk1`` at the macro's far corner.
- The read clocks' ``clkdlybuf4s50_1`` cells that drive a clock net over
  190 ps take the ``_2`` drive (six cells).
- Every read buffer is sized for its window at once at ss (setup), tt and
  ff (hold): the master with the most setup slack among those that keep
  30 ps of hold at tt and 80 ps at ff, and, where none does, a pad cell
  before the flop with the buffer and pad masters chosen as a pair. The
  flow's extraction had read run F's worst read within 3 ps of sign-off's
  hold at tt and ff, and 29 ps above its setup at ss.

Three trials on run F's routed layout (flow extraction; run F's start:
setup +0.219 ns, hold at tt -0.019 ns, at ff +0.054 ns, 11 clock nets over
200 ps):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from the one before
     - Setup at ss
     - Hold at tt, ff
     - Limit violations
     - Clock nets over 200 ps
   * - 1
     - hold margins 50 ps at tt and 100 ps at ff; every port-1 gate with a
       slow net handled (five)
     - +0.220 ns
     - +0.110, +0.097 ns
     - 11: the moved chain start's flop drove a 300 um wire to the old
       first flop's hold buffers (1.73 to 2.22 ns of slew)
     - 5
   * - 2
     - margins 30 and 80 ps (``clkdlybuf4s25_1`` had missed 100 ps at ff
       by 0.2 ps on the worst reads, which then took ``clkdlybuf4s50_1``
       at +0.22 ns of setup); the flop nearest the end's terminal moves;
       only copied port-1 gates handled (at ``u_field1`` the gate by its
       pin gave a 424 ps net once moved)
     - +0.313 ns
     - +0.080, +0.078 ns
     - 4, the same long wire
     - 5
   * - 3
     - a ``buf_4`` beside the driver of a moved terminal over 100 um away
       (three, up to 923 um)
     - +0.316 ns
     - +0.079, +0.078 ns
     - 0
     - 5

Run G: commit 6a403ef
---------------------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` on the flow with the
closing ECO. The stages up to the ECO rebuilt run F's routed layout alike
(every ECO round's figures equal run F's); the closing ECO then gave the
same result as its third trial.

80 MHz: SIGNOFF FAIL, 29 groups passed. The two failed items were the
pending rows for the tt hold miss and the shift port skew, since nothing
failed under them any more:

.. code-block:: text

   FAIL  slack        39 of 40 items passed, 116 s
           fail pending/hold/*/tt_025C_1v80: nothing fails under the pending row stabilizer:slack:hold/*/tt_025C_1v80: remove the row
   FAIL  clocks       16 of 17 items passed, 197 s
           fail pending/port_skew/shift/*: nothing fails under the pending row stabilizer:clocks:port_skew/shift/*: remove the row
   SIGNOFF FAIL stabilizer (not signed off): 29 passed; failed: slack, clocks; not applicable: frozen, levels, record

.. list-table::
   :header-rows: 1

   * - Figure (80 MHz)
     - Run F
     - Run G
     - Worst path in run G
   * - Setup at ss
     - +0.190 ns
     - +0.283 ns
     - ``u_field2.u_macro/dout0[19]`` to ``u_field2.read_data[19]``
   * - Hold at ff
     - +0.056 ns
     - +0.071 ns
     - ``u_field7.u_macro/dout0[11]`` to ``u_field7.read_data[11]``
   * - Hold at tt
     - -0.016 ns
     - +0.083 ns
     - ``u_field5.u_macro/dout0[25]`` to ``u_field5.read_data[25]``
   * - Hold at ss
     - +0.417 ns
     - +0.406 ns
     -
   * - Port skew in shift at ss
     - 2.697 ns
     - 0.347 ns (at most 1.5)
     - ``u_output.ups_data[23]``
   * - SRAM ``clk0`` pulse width at ss, ff
     - met
     - +0.663, +0.655 ns
     - ``u_field4.u_macro/clk0``
   * - Shift setup at ss
     - +1.997 ns
     - +1.969 ns
     -
   * - Power on the workload
     - 109.6 mW
     - 109.5 mW: clock network 18.2, sequential 19.1, combinational
       19.8, SRAMs 52.4, leakage 1.1
     -
   * - Static IR drop
     - 0.52%
     - 0.52%
     -
   * - Cells
     - 51,636 placed, 554,846 um2
     - 41,270 synthesized, 51,622 placed, 554,270 um2
     -

The sign-off's ff hold is 7 ps under the flow's (+0.078 ns) and its setup
33 ps under (+0.316 ns); both meet the requirements' targets, ff hold by
1 ps.

100 MHz in run G: SIGNOFF FAIL, 27 groups passed; ``slack`` open (setup
-1.280 ns, 467 endpoints: the core paths and the reads; ``clk0`` low phase
-0.587 ns at ss and -0.595 ns at ff), and ``clocks`` failed only on the
stale pending row for the port skew. Hold at tt +0.083 ns and at ff
+0.071 ns; power 136.5 mW, IR drop 0.65%.

The project's own checks passed 5 of 6: ``check-clocks`` failed in the
three sessions at ss (``func``, ``func_100mhz``, ``shift``) with 7 pins on
5 clock nets over 200 ps, worst 285 ps (34 pins on 11 nets and 493 ps in
run F), and passed at tt and ff:

.. code-block:: text

   clocks: FAIL rise slew 260 ps at u_field2.u_read_gate.u_cell_split1_delay1_copy100210/X over the 200 ps limit
   clocks: FAIL rise slew 264 ps at clkbuf_leaf_38_clknet_clock_tap_1/X over the 200 ps limit
   clocks: FAIL rise slew 285 ps at u_field1.u_port1_gate.u_cell/CLK over the 200 ps limit
   clocks: FAIL rise slew 237 ps at u_field3.u_macro/clk1 over the 200 ps limit
   clocks: FAIL rise slew 248 ps at u_field4.u_macro/clk1 over the 200 ps limit
   clocks: FAIL rise slew 234 ps at u_field0.u_macro/clk1 over the 200 ps limit
   clocks: clk tree, 14751 pins, worst slew 285 ps at u_field1.u_port1_gate.u_cell/CLK, limit rise 200 ps, fall 200 ps

Three of the four merged gates' ``clk1`` wires stay over the limit. Each
crosses its macro to the far corner (about 440 um) and carries the antenna
cells that the gate's copies had; a ``clkbuf_16``
drives about 100 fF there at 175 ps at ss, and the wire adds the rest;
the wire runs over the macro on met4 (442 of its 555 um at ``u_field0``),
where no repeater can stand. ``u_field1``'s gate stands at its
pin, 600 um from its leaf driver; moved beside the driver in the first
trial, its ``clk1`` net read 424 ps. These stay on the pending list.

After run G the three pending rows were removed (commit 7bd7277).

Run H: commit 7bd7277
---------------------

``signoff run signoff/stabilizer.toml --record`` alone, on run G's build
(the same layout and hand-off views) with the three stale rows removed
from the pending list.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 120 s
   PASS  clocks       16 of 16 items passed, 187 s
   PASS  drc          3 of 3 items passed, 851 s
   PASS  faults       1 of 1 items passed, 145 s
   SIGNOFF PASS stabilizer: 31 passed; not applicable: frozen, levels, record

The 80 MHz grade is signed off on the measured SRAM views. Its figures
equal run G's, and ``runs/signoff.csv`` was written again with the same
values.

Run I: commit 4ee0b06, release bars
-----------------------------------

``signoff run signoff/stabilizer.toml --release`` on run G's build. Every
group passed but ``faults``: at a release each planted fault's command
must also pass without the fault, and the clock check fails on the clean
layout at ss (run G's own checks).

.. code-block:: text

   ERROR faults       7 of 8 items passed, 138 s
           error clock_slew_limit: the command fails without the fault: make: *** [scripts/signoff.mk:16: check-clocks] Error 1
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL stabilizer (not signed off): 31 passed; failed: faults; not applicable: frozen, levels

The 80 MHz grade is signed off (run H) but not released; the release
waits for the clock-path slew at ss (signoff/pending, clock_slew_port1).

Closing ECO, second version: commit 5397d25
-------------------------------------------

Run I showed that the release needs the project's clock check to pass at
ss, so the closing ECO took on run G's five clock nets over 200 ps. Trials
on the ECO stage's routed layout (the same as run F's and run G's), flow
extraction:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup at ss
     - Hold at tt, ff
     - Limit violations
     - Clock nets over 200 ps
   * - 5
     - Every port-1 gate with copies or a slow net (five) stands with its
       ``clkbuf_16`` at the macro's edge that faces the band, below or
       above ``clk1``, so that the wire over the macro is the only long
       one; the 12 to 14 antenna cells that each gate's copies had leave
       the ``clk1`` net (the router's own antenna cure then left no
       violation); every read-clock delay cell on a slow net stands beside
       its lone load
     - +0.246 ns
     - +0.081, +0.072 ns
     - 6: a net rerouted beside the moved delay cells
     - 0
   * - 6
     - The delay cells take the stronger drive first, and only one whose
       net stays slow moves (``u_field2``'s split read clock)
     - +0.315 ns
     - +0.080, +0.076 ns
     - 0
     - 1: the read gate's own net, which the move had lengthened (213 ps)
   * - 7
     - That delay cell stands halfway between its driver and its load
     - +0.325 ns
     - +0.079, +0.076 ns
     - 0
     - 0
   * - 8
     - The reads are sized again after each route, up to twice, while a
       window misses its margin by more than 2 ps (one read had come out
       of the route at +0.076 ns at ff)
     - +0.325 ns
     - +0.079, +0.078 ns
     - 0
     - 0

Moving the delay cell changes the split read flops' clock, so the first
pass's sizing, on the old wires, misses (setup +0.006 ns after its route);
the second pass, on the new wires, restores the windows, and the third
trims the last read.

Run K: commit 9e9ecc5
---------------------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` on the second version of
the closing ECO (only the closing ECO and the stages after it ran again).

.. code-block:: text

   PASS  slack        39 of 39 items passed, 136 s
   PASS  clocks       16 of 16 items passed, 223 s
   PASS  drc          3 of 3 items passed, 966 s
   PASS  faults       1 of 1 items passed, 126 s
   SIGNOFF PASS stabilizer: 31 passed; not applicable: frozen, levels, record
   SIGNOFF OPEN stabilizer_100mhz (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record
   own-checks: 6 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure (80 MHz)
     - Run G
     - Run K
     - Worst path in run K
   * - Setup at ss
     - +0.283 ns
     - +0.291 ns
     - ``u_field2.u_macro/dout0[18]`` to ``u_field2.read_data[18]``
   * - Hold at ff
     - +0.071 ns
     - +0.070 ns
     - ``u_field7.u_macro/dout0[11]`` to ``u_field7.read_data[11]``
   * - Hold at tt
     - +0.083 ns
     - +0.083 ns
     - ``u_field5.u_macro/dout0[25]`` to ``u_field5.read_data[25]``
   * - Hold at ss
     - +0.406 ns
     - +0.417 ns
     -
   * - Port skew in shift at ss
     - 0.347 ns
     - 0.347 ns
     -
   * - SRAM ``clk0`` pulse width at ss, ff
     - +0.663, +0.655 ns
     - +0.663, +0.655 ns
     -
   * - Power on the workload
     - 109.5 mW
     - 109.5 mW: clock network 18.2, sequential 19.1, combinational
       19.8, SRAMs 52.4, leakage 1.1
     -
   * - Static IR drop
     - 0.52%
     - 0.52%
     -
   * - Cells
     - 51,622 placed, 554,270 um2
     - 41,270 synthesized, 51,580 placed, 554,163 um2
     -
   * - Project's clock check at ss
     - 7 pins on 5 nets over 200 ps
     - none over (9 of 9 sessions pass)
     -

Hold at ff meets the requirements' +0.07 ns by 0.2 ps; the flow's own
timing read it as +0.078 ns.

100 MHz: setup -1.263 ns (470 endpoints: the core paths and the reads),
``clk0`` low phase -0.587 ns at ss and -0.595 ns at ff, all on the pending
list; hold +0.083 ns at tt and +0.070 ns at ff; power 136.5 mW, IR drop
0.65%.

The pending row for the clock-path slew was removed after run K (commit
3306150).

Run L: commit 3306150, release bars
-----------------------------------

``signoff run signoff/stabilizer.toml --release`` on run K's build, after
the clock-slew row left the pending list.

.. code-block:: text

   PASS  faults       8 of 8 items passed, 143 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS stabilizer: 32 passed; not applicable: frozen, levels

The 80 MHz configuration passes the release bars. Release 1.4 is not
released: its 100 MHz grade stays open (signoff/pending).

The 100 MHz grade at a 38/62 clock
----------------------------------

Run K left the 100 MHz grade open because the read (6.4 ns at ss after the
fall) does not fit a 50/50 clock's low phase and the layout was repaired to
12.5 ns. The reads need the low phase, not the period, so the grade now asks
for a clock with a longer low phase, and the layout is closed at 10 ns.

Run M: run K's layout at 40/60
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/stabilizer_100mhz.toml --only timing`` (own ``--out``)
on run K's build, with the 100 MHz clock's high phase set to 4 ns in a
scratch copy of the constraints. Every pulse-width item passed, and the
worst read was +0.091 ns (``u_field2``, run K's +0.291 ns less the 0.20 ns
that 40/60 takes from the worse phase). 150 endpoints still missed, down to
-1.263 ns: the arithmetic and window paths that were repaired only to
12.5 ns, the paths that the late read-data flops launch (-0.513 ns into the
staging words) and one register-port crossing (-0.509 ns against its 10 ns
bound through 3.3 ns of hold delay cells). The reviewer's findings on this
proposal (D1 to D8 of doc/design_review.rst) moved the ask to 38/62, which
gives the reads the same 6.0 ns at the worse phase in both grades.

Layouts at 10 ns
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layout
     - What went wrong
     - Fix
   * - N: 40/60, flow at 10 ns
     - The ECO's second round left 1,822 router violations (the router
       stopped the call, its count falling too slowly), and the third
       round's extraction failed on the shorts.
     - The nets in violations are routed again from scratch after each
       detailed route (commit 7869ad2).
   * - O: 38/62
     - Both grades' sign-off timing (``--only timing``) missed by
       -0.196 ns on 32 reads of ``u_field6``, whose ``clk0`` came 1.1 ns
       late at the clock stage: no tree buffer within 150 um stood less
       deep than the macro's leaves. Everything else passed, hold at ff
       +0.078 ns.
     - The SRAM clock gate takes a buffer up to 300 um away where it comes
       over 200 ps closer (commit 1eb31fe): ``u_field6`` 15 ps from its
       target.
   * - P: with the gate fix
     - The first ECO round started at 0.000 ns of setup and was undone for
       breaking it, and so was every retry. Once the rounds counted a slack
       within their 10 ps spread as not met (commit a7c4bf3), they ended at
       +0.183 ns in the flow's timing with clock repair and the read sizing
       left out after rounds that broke setup; nine clock nets stayed over
       200 ps at ss in the flow's extraction.
     - The closing ECO buffers the slow delay cells' wires and stands lone
       gate copies at their registers (commit 8caa60d): two nets stay over.

On layout P with the closing ECO's clock pass, ``--only timing`` of both
grades passed every item: setup +0.290 ns at ss (``u_field2``
``dout0[14]``) and hold +0.076 ns at ff (a scan-data pin in
``u_input``) in both grades, the worst read's hold at ff +0.079 ns
(``u_field3``). The next paths after the reads at 100 MHz were +0.327 ns
(``u_sequencer.search_x`` to ``u_field4.select_n``) and +0.329 ns (a
read-data flop to a staging word).

Run Q: commit 9a7592f
~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record THREADS=8`` on layout P, run in a
clone of the repository beside the project folder, so the lock check had
nothing to compare (it passes in run R).

.. code-block:: text

   SIGNOFF PASS stabilizer: 30 passed; not applicable: lock, frozen, levels, record
   SIGNOFF PASS stabilizer_100mhz: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   own-checks: 5 passed, 1 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - 80 MHz, run K
     - 80 MHz, run Q
     - 100 MHz, run Q
   * - Setup at ss
     - +0.291 ns
     - +0.290 ns (``u_field2`` ``dout0[14]``)
     - +0.290 ns, the same path
   * - Hold at ff
     - +0.070 ns
     - +0.076 ns (a scan-data pin in ``u_input``; worst read +0.079 ns)
     - the same
   * - Hold at tt
     - +0.083 ns
     - +0.100 ns (``u_field3`` ``dout0[20]``)
     - the same
   * - SRAM ``clk0`` low phase at ss, ff
     - +0.663, +0.655 ns
     - +0.664, +0.651 ns
     - +0.614, +0.601 ns
   * - Port skew at ss
     - 0.347 ns (shift)
     - 0.426 ns, func and shift
     - the same
   * - Power on the workload
     - 109.5 mW
     - 111.3 mW: clock network 19.2, sequential 18.7, combinational
       21.0, SRAMs 52.4, leakage 1.1
     - 138.8 mW (clock network 24.0, SRAMs 65.2)
   * - Static IR drop
     - 0.52%
     - 0.53%
     - 0.66%
   * - Cells
     - 51,580 placed, 554,163 um2
     - 52,349 placed, 561,686 um2
     - the same

The pulse-width figures are at each grade's nominal waveform (review finding
D5). The project's clock check failed at ss in every mode: two clock nets
over 200 ps in the flow's extraction, the tap net ``clknet_clock_tap_1``
(203 ps) and ``u_strip0.u_read_gate.u_cell_delay2_clk_copy100393``
(245 ps); tt and ff pass. The other five own checks passed.

Run R: commit 49cb793, release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/stabilizer.toml --release`` in the project folder on
run Q's build. The lock check passed (3 of 3), and every group but one.

.. code-block:: text

   ERROR faults       7 of 8 items passed, 143 s
           error clock_slew_limit: the command fails without the fault: make: *** [scripts/signoff.mk:16: check-clocks] Error 1
   SIGNOFF FAIL stabilizer (not signed off): 31 passed; failed: faults; not applicable: frozen, levels

The planted clock-slew fault is judged by the project's clock check, which
must pass on the clean layout, and run Q's layout left two clock nets over
200 ps at ss. The delay cell of ``u_strip0`` drives two loads, and the
closing ECO's clock pass had taken only nets with one load, counting antenna
cells as loads; the tap net is driven by the strongest inverter. Commit
72b9951 buffers every slow delay-cell wire, leaves antenna cells out of the
count and stands a slow tap at the median of its loads (``clock_tap_1``
moved about 40 um). The flow then read no clock net over the limit, setup
+0.228 ns, and hold +0.091 ns at tt and +0.079 ns at ff, and the project's
clock check passed in all nine sessions.

Run S: commit b1db4ac
~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in the project folder on
the layout with the closing ECO's clock fix (only the closing ECO and the
stages after it ran again).

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        39 of 39 items passed, 123 s
   PASS  clocks       16 of 16 items passed, 207 s
   SIGNOFF PASS stabilizer: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS stabilizer_100mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own-checks: 6 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - 80 MHz, run K
     - 80 MHz, run S
     - 100 MHz, run S
   * - Setup at ss
     - +0.291 ns
     - +0.297 ns (``u_field2`` ``dout0[14]``)
     - +0.297 ns, the same path; the next family +0.319 ns (a read-data
       flop of ``u_field0`` to a staging word)
   * - Hold at ff
     - +0.070 ns
     - +0.075 ns (``u_input.g_entry[1].value[41]`` to a scan-data pin;
       worst read +0.079 ns)
     - the same
   * - Hold at tt
     - +0.083 ns
     - +0.100 ns (``u_field3`` ``dout0[20]``)
     - the same
   * - SRAM ``clk0`` low phase at ss, ff
     - +0.663, +0.655 ns
     - +0.664, +0.651 ns
     - +0.614, +0.601 ns
   * - Port skew at ss
     - 0.347 ns (shift)
     - 0.433 ns, func and shift
     - the same
   * - Power on the workload
     - 109.5 mW
     - 111.3 mW: clock network 19.2, sequential 18.7, combinational
       21.0, SRAMs 52.4, leakage 1.1
     - 138.8 mW (clock network 24.0, SRAMs 65.2)
   * - Static IR drop
     - 0.52%
     - 0.53%
     - 0.66%
   * - Cells
     - 51,580 placed, 554,163 um2
     - 52,351 placed, 561,711 um2
     - the same

The pulse-width figures are at each grade's nominal waveform (review finding
D5). Run Q's figures (commit 9a7592f, before the clock fix) were setup
+0.290 ns and hold +0.076 ns at ff in both grades.

Runs T and U: commit b9152bd, release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/stabilizer.toml --release`` (run T), then
``signoff run signoff/stabilizer_100mhz.toml --release`` (run U), in the
project folder on run S's build. Neither run rebuilt the layout from a
clean checkout.

.. code-block:: text

   PASS  faults       8 of 8 items passed, 164 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS stabilizer: 32 passed; not applicable: frozen, levels

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS stabilizer_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both configurations pass the release bars. The 100 MHz configuration lists
no planted fault and no committed view of its own to compare (the views are
compared in the 80 MHz configuration's ``rebuilt`` group, both sets).

Run V: commit fa1f3c7, release from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--release THREADS=8``, then ``make handoff
THREADS=8``, in a fresh clone beside the project folder with an empty build
folder: synthesis, the whole layout, the views and both grades' release
runs. The ECO rounds and the closing ECO gave the same figures as in the
layout that run S judged, and the views built equal the committed ones
(``rebuilt`` 7 of 7).

.. code-block:: text

   SIGNOFF PASS stabilizer: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS stabilizer_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff: own checks 6 passed, 0 failed
