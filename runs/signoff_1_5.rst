Re-timing of release 1.5
========================

Both grades were timed again on the release 1.4 layout (commit fa1f3c7's
build, closed at 10 ns) with the SRAM views of release 1.5
(runs/sram_characterization_1_5.rst). The views were written into the
build by ``python3 sram/liberty.py --measured sram/measured_1_5.json --out
build/stabilizer/views/lib`` and each grade ran ``signoff run --only
timing`` with a folder of its own. No layout, hand-off view or whole
sign-off was run on the new views in this release.

Runs A and B: the release 1.4 layout on the release 1.5 views
-------------------------------------------------------------

Run A is ``signoff run signoff/stabilizer.toml --only timing --out
build/signoff_retime80`` and run B the same for
``signoff/stabilizer_100mhz.toml`` (``build/signoff_retime100``), both on
the measurements file of commit c11845c (``sram/measured_1_5.json``
since commit 8d888d4). Both are SIGNOFF PARTIAL
with the eight timing groups passed (corners, parasitics, slack,
electrical, constrained, clocks, sdc, exceptions).

After the view check widened the views' setup and hold margins to 5 ps,
both runs were made again on the resulting file (``build/signoff_retime80b``
and ``build/signoff_retime100b``), with the same figures to the
picosecond, and once more after the ff low-phase search gave 2.2 ns in
place of the ss bound (``build/signoff_retime80c`` and ``100c``): the same
setup and hold, and the pulse-width items at ff +4.011 ns (80 MHz) and
+2.822 ns (100 MHz) in place of +0.651 and +0.601 ns.

.. code-block:: text

   setup/func/ss_100C_1v60       0.18282 ns, u_field2.u_macro/dout0[14] to u_field2.read_data[14]$_DFF_P_/D
   hold/func/ff_n40C_1v95        0.074713 ns, u_input.g_entry[1].value[41]$_DFF_P_/Q to u_input.g_entry[3].value[41]$_DFF_P_/SCD
   hold/func/tt_025C_1v80        0.16679 ns, the same scan-data path
   pulse_width/func/ss_100C_1v60 0.6638 ns (80 MHz), 0.6138 ns (100 MHz), u_field6.u_macro/clk0

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run S)
     - 80 MHz, run A
     - 100 MHz, run B
   * - Setup at ss, worst path
     - +0.297 ns, ``u_field2`` ``dout0[14]``
     - +0.183 ns, the same read (target +0.20 ns: missed by 17 ps)
     - +0.183 ns, the same read (release 1.4: +0.297 ns)
   * - Hold at ff, worst path
     - +0.075 ns, a scan-data pin in ``u_input``; the worst read +0.079 ns
     - +0.075 ns, the same scan-data pin (target +0.07 ns: met); no read
       among the worst
     - the same
   * - Hold at tt
     - +0.100 ns
     - +0.167 ns
     - +0.167 ns
   * - Pulse width at the SRAM clocks, nominal waveform
     - +0.664 / +0.651 ns (ss / ff)
     - +0.664 / +4.011 ns
     - +0.614 / +2.822 ns
   * - Pulse width at the worse phase (D5), by hand
     - +0.414 / +0.401 ns at 80 MHz
     - +0.414 / +3.761 ns (the 0.25 ns of the 2% allowance taken off)
     - +0.414 / +2.622 ns (0.20 ns taken off)

The read-data flops' window is one budget: setup at ss lost 114 ps, since
t_fd at ss grew by 107 ps (the control nets' wire load 83 ps, the far bit's
wire delay 36 ps, the tighter simulator tolerance -30 ps, the grade's
waveform the rest), while t_min at ff moved 60 to 70 ps later, so hold at ff
of the reads gained about that much and is no longer among the worst. The
hold window therefore has room for a later read-data clock: at the delay
cells' ss-to-ff ratio of about 2.6, the 17 ps that setup misses cost about
7 ps of that hold.

The 80 MHz target is missed, and the 100 MHz grade keeps 114 ps less than
release 1.4. The sign-off's own slack items (at least 0) pass at both
grades, so the miss is the project's target, listed in signoff/pending
(``setup_80mhz_target``).

Attempt 1: the layout rebuilt for the new views
-----------------------------------------------

The first fix in the specification's order is the read-data clock delay re-sized
against both bounds, which the flow's read-buffer step does from the
views. A clean checkout of commit a93a123 with provisional views of this
release (the grid as it stood at 20:30: every corner's 80 MHz grid
nearly complete, the missing points taken from their nearest neighbours,
and no reads between the points yet) was built through the flow with
``THREADS=8``. It is judged at the clock stage and the global route,
against the release 1.4 build's same stages:

.. list-table::
   :header-rows: 1

   * - Stage figure
     - Release 1.4 build
     - Attempt 1
   * - Setup WNS at ss after the clock tree
     - +0.317 ns
     - -1.425 ns (``u_window.prev_row`` to ``u_blend``, three 1 ns wire
       buffers in the path)
   * - Setup WNS at ss after the global route
     - +0.148 ns
     - -1.992 ns, TNS -108.3 ns
   * - Detailed route, then the ECO's extraction
     - clean
     - 6,922 faults of nets touching others; the extraction kept no
       parasitics (RCX-0577) and the ECO stage stopped

The placement moved the window's row registers away from the blend, which
the release 1.4 build did not do; the cause was not found in this release.
The attempt is recorded as failed. No reviewer saw it, since no layout of
it is to be signed off.

A clean checkout with ``sram/measured.json`` holding these views also fails
the test command: after placement the equivalence step's merge of clock-gate
copies stops, since one copy's enable now comes from a net that the
placement's repair rebuilt
(``u_array.g_engine[3].u_engine.u_select_gate.u_cell_split2``, ``GATE``
from ``_3894_`` against its gate's ``net7869``). The views are therefore
committed as ``sram/measured_1_5.json``, and the flow keeps release 1.4's
``sram/measured.json`` until a layout closes on the new ones.

What was not run
----------------

* The whole sign-off of either grade, the release bars, ``make signoff``
  from a clean checkout and ``make handoff`` on the new views: the layout
  that the new views call for does not exist yet.
* The power analysis on the new views (the views' read energy per cycle at
  80 MHz: 28.3 pJ at ss, 39.7 at tt, 48.4 at ff, against 30.4, 39.3 and
  47.7 in release 1.4) and the IR drop, which keeps the specification's
  5 mW (6.25 mW at 100 MHz) a macro and does not depend on the views.

Layout of the register port's mend
----------------------------------

The register port's mend (commit 498a149) changes a few flops, and a new
layout run is a new draw of the placement: on the same flow the ECO rounds
stopped at -0.356 ns of setup at ss against the 10 ns closure clock
(`eco: round 10`, no setup change in rounds 6 to 10), and sign-off's slack
check (``--only slack,electrical``, own ``--out``) gave the 100 MHz grade
-0.284 ns on 13 endpoints. The 80 MHz grade passed (+0.312 ns). The worst
paths were adder paths inside the engines, from ``difference`` to
``partial`` and from ``partial`` to ``sad``. In ``g_engine[1]`` the launching
registers sat on another clock tap than the capturing ones and were clocked
0.63 ns later. The setup repair declined every move, pricing the area that
each would add above the slack it gained.

The closing ECO (``flow/stabilizer/touchup.tcl``) gained a second pass,
judged at each step with sign-off's slack check on the routed, extracted
layout. Runs L1 to L5 used commit 498a149 with the flow change uncommitted,
the thread count pinned at 8.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow's setup at ss, 10 ns
     - Sign-off, 100 MHz grade
   * - L1
     - none (the layout of commit 498a149)
     - -0.356 ns
     - -0.284 ns, 13 endpoints
   * - trial
     - setup repair in the ECO rounds with area priced lower
     - -0.328 ns (ECO rounds)
     - not run; not kept
   * - L2
     - the leaves whose registers miss setup take a delay cell in front of
       their buffer, where setup out of them and hold into them keep their
       margins (12 leaves, then 24)
     - -0.195 ns
     - -0.090 ns, 9 endpoints
   * - L3
     - and registers whose output slews over 0.40 ns on a missing path take
       the next drive (28 registers)
     - -0.207 ns
     - -0.071 ns, 5 endpoints
   * - L4
     - and the leaf's own buffer or clock gate may take a weaker drive; clock
       gates count as leaves; the clock slew is held under 190 ps; 64 leaves
     - -0.206 ns
     - -0.066 ns, 3 endpoints
   * - trial
     - and the launching leaves' buffers a stronger drive
     - -0.207 ns
     - -0.058 ns, 2 endpoints; not kept
   * - trial
     - and every cell on a missing path the drive that gains it most
     - -0.541 ns after the reroute
     - not run; not kept (each change was judged on its own path alone)
   * - L5
     - L4, with a leaf moved as far as the worse of setup into it and out
       of it gains, instead of only while setup out of it keeps the margin
     - -0.144 ns
     - **+0.007 ns**; hold +0.071 ns

In L4 the capturing clock gate of ``g_engine[1]`` had 0.18 ns of room out of
its registers against 0.34 ns needed in, so no way passed the rule; L5
splits the slack between the two stages. The flow's extraction reads these
paths 0.07 to 0.15 ns worse than sign-off's, which is the margin that the
pass aims for. On L5 the 80 MHz grade gave setup +0.312 ns, hold
+0.071 ns, and the clock checks 16 of 16.

A review of L5 found that the pass could pick a leaf behind the read clocks'
delay cells (it had weakened the leaf of the core's read data, for a
crossing path whose constraint ignores clock latency), that its hold room
left out enables, removal and scan enables, that it could move port
registers, and that the inserted cell and its net shared a name, which the
whole sign-off's netlist reader refused. Run L6 (commit 85ba81a) leaves
leaves behind delay cells, on port paths or on crossings alone, takes hold
into a leaf at every input but the clock and the scan data, names the net
apart, and raises the reads' hold margin at ff from 80 to 90 ps, since
sign-off read the worst read's hold 9 ps under the flow on L5.

.. list-table::
   :header-rows: 1

   * - Run
     - 100 MHz setup at ss
     - 80 MHz setup at ss
     - Hold at ff
     - Clocks
   * - L5
     - +0.007 ns
     - +0.312 ns
     - +0.071 ns
     - 16 of 16 (80 MHz)
   * - L6
     - +0.007 ns
     - +0.287 ns
     - +0.081 ns
     - 16 of 16 (100 MHz)

Not checked on L5 and L6 apart from the whole runs below: a second
placement draw (each run used the same placement, so the 7 ps of setup at
100 MHz rests on one draw); the timing of each leaf after the pass's own
extraction (the pass judges its trials on the wires extracted before it, and
a trial cell makes the timer estimate the parent clock net's wires); the
register spread, which the pass raises on purpose by up to 0.75 ns.

Runs R80 and R100: the layout of the mend on the release 1.5 views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build of run L6 (commit 85ba81a) was copied beside the project, its SRAM
views replaced by those that ``sram/liberty.py`` writes from
``sram/measured_1_5.json``, and each grade timed with ``signoff run
--only timing`` (own ``--out``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 80 MHz (R80)
     - 100 MHz (R100)
     - On release 1.4's views (run L6)
   * - Setup at ss
     - +0.172 ns (target +0.20: missed by 28 ps)
     - +0.007 ns
     - +0.287 ns / +0.007 ns
   * - Hold at ff
     - +0.084 ns
     - +0.084 ns
     - +0.081 ns

The 100 MHz grade's worst path is the engine adder path of run L6 on both
sets of views; at 80 MHz the SRAM reads set it.

Recorded figures
~~~~~~~~~~~~~~~~

``signoff run CONFIG --only bench,size,timing,layout --record`` (own
``--out``) wrote both grades' figures into ``runs/signoff.csv`` from the
layout of run L6: synthesized cells 38,706, cell area 544,740 um2, wire
length 3.14 m, power 108.9 mW (80 MHz) and 135.8 mW (100 MHz), setup
+0.287 and +0.007 ns, hold +0.081 ns; 17 items passed in each.

Runs W80 and W100: both grades' release bars on the layout of the mend
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-run SIGNOFF_GRADE=GRADE SIGNOFF_ARGS=--release THREADS=8``,
W80 on commit 663e5f7 and W100 on commit 6957d36 (which changed only a
record), one grade after the other, on the build of run L6 and the
views that ``make handoff`` wrote from it (committed by ``make
views-commit``). Each runs every check of the whole sign-off and the
release bars.

Run W80 (``signoff/stabilizer.toml``):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  bench        16 of 16 items passed, 47 s
   PASS  macros       7 of 7 items passed, 85 s
   PASS  placement    4 of 4 items passed, 114 s
   PASS  crossings    8 of 8 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 140 s
   PASS  antenna      1 of 1 items passed, 144 s
   PASS  parasitics   3 of 3 items passed, 145 s
   PASS  electrical   13 of 13 items passed, 146 s
   PASS  slack        39 of 39 items passed, 149 s
   PASS  corners      12 of 12 items passed, 150 s
   PASS  exceptions   3 of 3 items passed, 283 s
   PASS  constrained  19 of 19 items passed, 284 s
   PASS  clocks       16 of 16 items passed, 284 s
   PASS  sdc          21 of 21 items passed, 285 s
   PASS  rtl          6 of 6 items passed, 285 s
   PASS  routing      6 of 6 items passed, 436 s
   PASS  mutants      2 of 2 items passed, 479 s
   PASS  gatesim      24 of 24 items passed, 488 s
   PASS  power        4 of 4 items passed, 494 s
   PASS  ir           2 of 2 items passed, 543 s
   PASS  lvs          10 of 10 items passed, 871 s
   PASS  drc          3 of 3 items passed, 1231 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       9 of 9 items passed, 116 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS stabilizer: 32 passed; not applicable: frozen, levels

Run W100 (``signoff/stabilizer_100mhz.toml``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  grid         7 of 7 items passed, 36 s
   PASS  bench        16 of 16 items passed, 38 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  macros       7 of 7 items passed, 72 s
   PASS  placement    4 of 4 items passed, 101 s
   PASS  crossings    8 of 8 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 113 s
   PASS  antenna      1 of 1 items passed, 121 s
   PASS  electrical   13 of 13 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  parasitics   3 of 3 items passed, 128 s
   PASS  slack        39 of 39 items passed, 132 s
   PASS  corners      12 of 12 items passed, 134 s
   PASS  rtl          6 of 6 items passed, 232 s
   PASS  constrained  19 of 19 items passed, 234 s
   PASS  exceptions   3 of 3 items passed, 235 s
   PASS  clocks       16 of 16 items passed, 235 s
   PASS  sdc          21 of 21 items passed, 236 s
   PASS  routing      6 of 6 items passed, 346 s
   PASS  mutants      2 of 2 items passed, 384 s
   PASS  gatesim      24 of 24 items passed, 397 s
   PASS  power        4 of 4 items passed, 398 s
   PASS  ir           2 of 2 items passed, 447 s
   PASS  lvs          10 of 10 items passed, 692 s
   PASS  drc          3 of 3 items passed, 1117 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS stabilizer_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both grades pass. The 80 MHz configuration's faults include the reset race
bench's planted fault ``acknowledge_reset_race`` (9 of 9); the 100 MHz
configuration lists no fault and no view of its own, as before. Figures
(``report.json`` of each run): setup +0.287 and +0.007 ns at ss, hold
+0.081 ns at ff and +0.102 ns at tt, the SRAM clocks' low-phase items
+0.647 and +0.597 ns at ss at the nominal waveform, port skew 0.334 ns
(func, 0.5 ns allowed) and 0.404 ns (shift, 1.5 ns), clock-pin slew at most
114 ps, power 108.9 and 135.8 mW, static IR drop 0.51% and 0.64%, no DRC or
router violation, LVS clean, mutants 96.7% and control 95.0%, coverage 100%
of lines and 99.3% of branches.

Run V15: release bars from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a fresh clone of commit
122d92b with an empty build folder: synthesis, the whole layout, the views
and both grades' release runs, then the own checks. The final DEF had the
same SHA-256 as run L6's and every view equalled the committed one; the
whole target took 57 minutes.

.. code-block:: text

   SIGNOFF PASS stabilizer: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS stabilizer_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff: own checks 7 passed, 0 failed

The own checks were the four-state reset check, the reset race bench, the
scan shift, the clock checks, the floorplan check and both grades' view
checks. ``.ci/run`` passed on a clean clone of commit 6957d36 with an empty
HOME in 6 minutes 43 seconds.
