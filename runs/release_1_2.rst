Release 1.2
===========

Release 1.2 of the stabilizer is commit 7239904. It builds the same layout
as commit 9937d4b, whose whole sign-off at both grades is recorded in
*Whole sign-off of release 1.2*: the commits between changed only records,
the layout picture, the tools notes and the patch of one planted fault,
which touch no input of the layout. In a fresh clone of 7239904, with an
empty build folder, an empty ``HOME`` and the default thread count of 8,
these ran one after the other:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff SIGNOFF_ARGS=--release``
     - 80 MHz: SIGNOFF PASS, 32 passed, ``lock`` 3 of 3, ``faults`` 8 of 8,
       ``record`` equal to runs/signoff.csv (18 of 18), ``rebuilt`` 4 of 4;
       100 MHz: SIGNOFF PASS, 30 passed, ``record`` 18 of 18; own checks 6
       passed, 0 failed
     - 36 minutes: 2 for the layout, 18 for the 80 MHz run and 15 for the
       100 MHz run (DRC 16 and 15 of them), 1 for the own checks
   * - ``make handoff``
     - GDS, abstract, three timing views (each written in a session of its
       own corner), netlist, three SPEF files, ``func.sdc``,
       ``func_100mhz.sdc`` and ``shift.sdc`` written; the abstract and the
       three timing views are byte for byte those in ``views/``
     - under a minute

::

   signoff 1.6d: stabilizer (block, sky130hd)
   PASS  rebuilt      4 of 4 items passed
   PASS  lock         3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS stabilizer: 32 passed; not applicable: frozen, levels
   signoff 1.6d: stabilizer_100mhz (block, sky130hd)
   PASS  lock         3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS stabilizer_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check-clocks: 9 passed, 0 failed
   own-checks: 6 passed, 0 failed
   make signoff: stabilizer SIGNOFF PASS
   make signoff: stabilizer_100mhz SIGNOFF PASS
   make signoff: own checks 6 passed, 0 failed

Every other group (design, size, grid, structure, bench, macros, antenna,
placement, crossings, parasitics, electrical, slack, corners, equiv,
constrained, clocks, exceptions, sdc, rtl, power, gatesim, routing, ir,
lvs) passed in both runs. The own checks were the four-state reset check
(9 passed), the scan shift through all eight chains (2,810 shifts), the
clock check in ``func``, ``func_100mhz`` and ``shift`` at three corners (9
passed), the floorplan check (the pins on release 1.1's plan among its
items) and the view check against each grade's functional SDC (276 port
arcs within 6 ps of the layout's own timing at each corner).

At a release the sign-off runs coverage and mutants on the locked bench
alone, without the tie-break bench: lines 100%, branches 99.3%, and 29 of
30 mutants caught (96.7%, bar 85%) and 20 of 20 of the control draw. The
one left is the mutant of the minimum select's equal tree (bit 2 of
``u_min.u_left_best``) that no case of the locked bench reaches and the
tie-break bench catches in the whole runs (30 of 30 there).

An earlier run of the same commands on a clean clone of 7239904 gave the
same verdicts and figures, except that its clone stood where the locked
limits could not be found, so its ``lock`` group had nothing to compare
and was not applicable (80 MHz: 31 passed). The run above was made in a
clone where they could be found.

First release run
-----------------

The first release run, in a clean clone of commit fad0c21, failed the
80 MHz run's ``faults`` group: the planted fault ``clock_slew_limit`` could
no longer be applied, because its patch still targeted constraints/func.sdc,
which release 1.2 turned into the 80 MHz grade's wrapper of the shared
functional constraints. Commit 7239904 moves the patch to
constraints/functional.sdc, which both grades read; with the patch applied
by hand, ``make check-clocks`` failed with "over the 50 ps limit", as the
fault expects. The release run above is the second one, on the fixed commit.

Figures
-------

Release 1.1's figures are those of its own release record; release 1.2's
are those of the ``make signoff SIGNOFF_ARGS=--record`` run in the clean
checkout of 9937d4b, which the release run's ``record`` check compared
(*Whole sign-off of release 1.2*).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (cff2fe8), 80 MHz
     - Release 1.2 (7239904), 80 MHz
     - Release 1.2 (7239904), 100 MHz
   * - Verdict of the whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup WNS at ss_100C_1v60, hold WNS at ff_n40C_1v95
     - +0.415 ns, +0.095 ns
     - +1.272 ns, +0.092 ns
     - +0.274 ns, +0.092 ns
   * - Setup WNS in ``shift`` at ss
     - +4.923 ns
     - +4.822 ns
     - +4.822 ns
   * - Clock latency, skew, port skew at ss
     - 3.258 ns, 0.492 ns, 0.167 ns
     - 3.475 ns, 0.614 ns, 0.291 ns
     - the same
   * - Clock-pin slew at tt (sign-off limit 150 ps)
     - 117.8 ps
     - 120.4 ps
     - the same
   * - Power on the workload, IR drop
     - 100.7 mW, 0.47%
     - 104.2 mW, 0.49%
     - 130.1 mW, 0.61%
   * - Synthesized cells, placed cells, cell area
     - 33,356, 43,332, 513,347 um2
     - 41,412, 53,082, 553,552 um2
     - the same layout
   * - Global-route overflow before detailed routing
     - 194 tracks
     - 614 tracks
     - the same layout
   * - Die, macros, pins
     - 2,127.48 x 1,418.32 um, 1.500
     - unchanged from release 1.1
     - the same layout
   * - Block rate, field latency
     - 16 cycles, 60 cycles
     - 16 cycles, 60 cycles
     - 16 cycles, 60 cycles (0.6 us)
   * - Coverage (lines, branches), mutants
     - passed; the figures are not in its records
     - 100%, 99.3%; 30 of 30, 20 of 20 (whole run with the tie-break
       bench; 29 of 30 at the release, on the locked bench alone)
     - the same benches
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0
     - clean, clean, 0

The path that would limit a still faster grade is the window's read of the
previous row, addressed by the chosen vector, at about 9.73 ns
(*Whole sign-off of release 1.2*, section Faster grade).

Not checked: the DRC deck's density rules, and the SRAM paths and power
beyond their typical view; the SRAM clock gates' power saving is an
estimate that the macro's own netlist puts lower (review finding K1).

Open, as listed in signoff/pending: the global-route overflow before
detailed routing (614 tracks against release 1.1's 194, a target of this
release that was missed after three recorded attempts and the pin plan,
*Closure at 10 ns*), the cell area against release 1.1's 505,000 um2 aim,
and the clock tree's 200 ps slew aim at ss on 112 nets. None is a sign-off
check, and none stops the release.

After the release commit, commits 860a39b and 0c1fe4c added to the
tie-break bench a field of ties between the upper entry and the lowest SAD
and a field of ties between the left and upper entries (tests only; no
built file changes). Each field fails a copy of the minimum select that
the twelve runs of the locked bench pass. With them, sign-off's function
groups (``--only lock,design,bench,coverage,mutants`` on 0c1fe4c) gave
lines 100%, branches 99.3% and mutants 30 of 30 and 20 of 20; the locked
bench alone still gives 29 of 30 at a release.
