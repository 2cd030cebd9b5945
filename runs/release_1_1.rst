Release 1.1
===========

Release 1.1 of the stabilizer is commit cff2fe8. It builds the same layout
as commit ce0c34d, whose whole sign-off is recorded in *Whole sign-off of
release 1.1*, since the commits between changed only documents, records
and a simulation deck. In a fresh clone of cff2fe8, with an empty build
folder, an empty ``HOME`` and the default thread count of 8, these ran one
after the other:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff SIGNOFF_ARGS=--release``
     - SIGNOFF PASS, 32 passed, ``faults`` 7 of 7, ``record`` equal to
       runs/signoff.csv (18 of 18); own checks 5 passed, 0 failed
     - 20 minutes, 15 of them in DRC
   * - ``make handoff``
     - GDS, abstract, three timing views, netlist, three SPEF files and the
       constraints of both modes written; the abstract and the three timing
       views equal those in ``views/``
     - under a minute

::

   PASS  rebuilt      4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS stabilizer: 32 passed; not applicable: frozen, levels
   make signoff: SIGNOFF PASS, own checks 5 passed, 0 failed

The own checks were the four-state reset check (9 passed), the scan shift
through all eight chains, the clock check in both modes at three corners,
the floorplan check and the hand-off view check (276 port arcs within
2 ps of the layout's own timing). ``make ci`` passed in a fresh clone of
cff2fe8 with an empty ``HOME``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (ebd487f)
     - Release 1.1 (cff2fe8)
   * - Setup WNS at ss_100C_1v60, hold WNS at ff_n40C_1v95
     - +0.333 ns, +0.086 ns
     - +0.415 ns, +0.095 ns
   * - Clock latency, skew, port skew at ss
     - 3.556 ns, 0.342 ns, 0.127 ns
     - 3.258 ns, 0.492 ns, 0.167 ns
   * - Clock-pin slew at tt (sign-off limit 150 ps)
     - 87.7 ps
     - 117.8 ps
   * - Die, aspect
     - 2,127.48 x 1,418.32 um, 1.500
     - unchanged
   * - Placed cells, cell area
     - 42,962, 532,575 um2
     - 43,332, 513,347 um2
   * - Power on the workload, IR drop
     - 119.3 mW, 0.51%
     - 100.7 mW, 0.47%
   * - Global-route overflow before detailed routing
     - 228 tracks
     - 194 tracks
   * - Block rate, field latency
     - 16 cycles, 60 cycles
     - 16 cycles, 60 cycles
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0

Every figure of release 1.1 equals that of the ``make signoff`` run in the
clean checkout of ce0c34d, and the release run's ``record`` check compared
them. The path that would limit a faster grade is the carry chain of an
engine's difference adder behind the current block's crossing of the band,
at about 12.09 ns (*Whole sign-off of release 1.1*, section Faster grade).

Not checked: the DRC deck's density rules, and the SRAM paths and power
beyond their typical view; the SRAM power saving of the clock gates is an
estimate that the macro's own netlist puts lower. Open, as listed in
signoff/pending: the cell area against the 505,000 um2 aim, the
global-route overflow before detailed routing, and the clock tree's slew
aim on its upper nets. None is a sign-off check, and none stops the
release.
