Closing the layout at 10 ns
===========================

The layout is closed with the 100 MHz grade's bounds (``constraints/flow.sdc``:
10.0 ns, dilation 6.5 ns, crossing bound 10.0 ns) and signed off at both
grades. Each attempt below gives the cause read off a report, the change,
and the figures before and after. Sign-off figures come from ``signoff run``
with ``--only timing,power`` (80 MHz) or ``--only timing`` (100 MHz) on a
copy of the attempt's final layout; cell figures from the flow's stage
reports; overflow from the global route stage. Release 1.1 is the
starting point (runs/timing_10ns_1_1.rst).

Attempt 1: rebuilt arithmetic, layout at 10 ns
----------------------------------------------

Cause: runs/timing_10ns_1_1.rst. Every arithmetic family missed 10 ns, with
ripple chains of ``fa_1`` carries or ``o21ai``/``a21oi`` compares as the
depth of their worst paths.

Change: the arithmetic was rebuilt (specification, section "Arithmetic
structures"; commit 48c13d4), proved equal to release 1.1's RTL by
``make equivalence-previous`` and to its own RTL by ``make equivalence``,
and the flow's constraints were set to the 100 MHz bounds (commit 3230e88).
Synthesis, placement, the clock tree, global route, repair, detailed route
and the ECO rounds ran unchanged otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Attempt 1
   * - Setup at ss, 100 MHz limits
     - -2.085 ns (1,565 endpoints miss)
     - +0.220 ns
   * - Setup at ss, 80 MHz limits
     - +0.415 ns
     - +1.585 ns
   * - Hold at ff (either grade)
     - +0.095 ns
     - +0.091 ns
   * - Power at 80 MHz
     - 100.7 mW
     - 103.9 mW
   * - Synthesized cells
     - 33,356
     - 38,748
   * - Placed cells (logic, flops, clock gates, buffers and inverters)
     - 43,332 (20,845; 9,817; 184; 12,486)
     - 50,733 (25,964; 9,817; 184; 14,768)
   * - Cell area
     - 513,347 um2
     - 545,357 um2
   * - Global-route overflow
     - 194 tracks on 192 edges
     - 792 tracks on 624 edges
   * - Electrical
     - passes
     - 5 pins over the 1 ns slew limit and 1 over its load, on one net

100 MHz met on the first layout, with every family's worst endpoint at
least 0.25 ns clear except the ports (``make endpoint-families`` with
``FAMILY_SLACK=1.0`` on that run: ports +0.034, row sums +0.246, totals
+0.349, gain product +0.375, blend band +0.427, broadcast select +0.584,
minimum select +0.662, differences +0.959 ns). Two items stayed open: the
overflow, and one net whose slew the ECO rounds had not mended when their
count (five) ran out; the ECO's repair had brought the count down from 127
over the five rounds (127, 35, 33, 13, 5).

Reading of the overflow: 775 of the 792 tracks are horizontal, on edges
between x = 800 and 1,500 um, where the engines sit; most of the nets
through them are buffered broadcast nets. Trials, each judged at global
route and not kept:

- Two of three sites of padding around the engines and the window (three
  sites in place of two): the first route's demand reached 185% and setup
  fell to -14.4 ns at the first route; stopped there.
- A lower cap on the placer's congestion-driven density (0.75 for 0.80): the
  placement came out the same, the cap was not reached. Stopped.
- The same RTL with the whole flow at the 80 MHz bounds (diagnostic): 176
  tracks. The overflow therefore follows the 10 ns closure, not the
  rebuilt arithmetic alone.
- Global placement weighed by the 80 MHz bounds, the rest at 10 ns:
  1,467 tracks, worse.
- Synthesis at the 80 MHz bounds, the layout at 10 ns: 519 tracks.

Attempt 2: ECO rounds until the limits hold
-------------------------------------------

Cause: the slew and load misses of attempt 1 (``load_slew12527``, a
``buf_2`` driving 203 fF over a detoured wire, and the five pins behind it)
remained because the ECO stage stopped after five rounds while its count
was still falling (127, 35, 33, 13, 5).

Change: up to eight ECO rounds (``eco_rounds`` in the block's setup); the
stage still stops at the first round that finds no limit violation and
keeps its setup and hold margins.

Result (sign-off ``--only timing`` at 100 MHz on the final layout): the
seventh round found no violation; electrical 19 of 19, setup +0.220 ns at
ss, hold +0.091 ns at ff. Cells 50,735, 545,387 um2. The overflow is
unchanged (792 tracks), since the rounds come after global route.

Attempt 3: synthesis timed to the 80 MHz bounds
-----------------------------------------------

Cause: the diagnostic runs of attempt 1 put the overflow on the 10 ns
closure, and split it: the whole flow at 12.5 ns gave 176 tracks, the
synthesis at 12.5 ns with the layout at 10 ns 519, and both at 10 ns 792.
Timed to 10 ns, synthesis built the engines and the broadcast with fewer
and larger cells (20,138 cells in the engines against 21,862, 4,278 in the
array's broadcast registers and selects against 4,854), whose placement at
10 ns crowds the band's horizontal tracks more; the layout's own repair
then meets 10 ns from either netlist.

Change: synthesis reads ``constraints/synth.sdc`` (the 80 MHz grade's
bounds) and the layout ``constraints/flow.sdc`` (the 100 MHz bounds); both
source the same implementation constraints. The ECO rounds of attempt 2
are kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 2
     - Attempt 3
   * - Setup at ss, 100 MHz limits
     - +0.220 ns
     - +0.188 ns
   * - Setup at ss, 80 MHz limits
     - +1.585 ns (attempt 1)
     - +1.520 ns
   * - Hold at ff
     - +0.091 ns
     - +0.092 ns
   * - Power at 80 MHz
     - 103.9 mW (attempt 1)
     - 104.4 mW
   * - Electrical
     - 19 of 19
     - 19 of 19 (ECO round 6 found no violation)
   * - Synthesized cells
     - 38,748
     - 41,422
   * - Placed cells (logic, flops, clock gates, buffers and inverters)
     - 50,735 (25,964; 9,817; 184; 14,770)
     - 53,510 (26,205; 9,817; 184; 17,304)
   * - Cell area
     - 545,387 um2
     - 554,222 um2
   * - Global-route overflow
     - 792 tracks on 624 edges
     - 519 tracks on 354 edges

Attempt 3 is kept: it meets both grades with the lower overflow, for
8,800 um2 more cell area. The overflow stays over release 1.1's 194 tracks
and is listed in signoff/pending; every crowded edge has free tracks and the
detailed route closes with no violation.

Release 1.1's pins
------------------

The pins of attempt 3 were placed by the pin placer, which orders them by
the netlist: 134 of the 163 signal pins stood elsewhere than in release
1.1, which the release must keep. The flow now draws every signal pin from
a plan of release 1.1's abstract (specification, section Floorplan; review
V1 to V7). The rest of the flow is that of attempt 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 3
     - With release 1.1's pins (release layout)
   * - Setup at ss, 100 MHz limits
     - +0.188 ns
     - +0.274 ns
   * - Setup at ss, 80 MHz limits
     - +1.520 ns
     - +1.272 ns
   * - Hold at ff
     - +0.092 ns
     - +0.092 ns
   * - Power at 80 MHz
     - 104.4 mW
     - 104.2 mW
   * - Electrical
     - 19 of 19
     - 19 of 19 (one limit miss left at the start of the eighth ECO round,
       mended in it)
   * - Placed cells (logic, flops, clock gates, buffers and inverters)
     - 53,510 (26,205; 9,817; 184; 17,304)
     - 53,082 (26,123; 9,817; 184; 16,958)
   * - Cell area
     - 554,222 um2
     - 553,552 um2
   * - Global-route overflow
     - 519 tracks on 354 edges
     - 614 tracks on 472 edges

The difference in overflow is within what the placement draw moves, but it
is the release's figure.

Overflow: where and why
-----------------------

The figures of this section were read on attempt 3's layout. The release
layout's overflow lies on the same line: 573 of its 614 tracks are
horizontal, 247 of them between x = 1,250 and 1,350 um, and 106 near
x = 800 um. In attempt 3 the overflow is horizontal and lies mostly on a north-south
line near x = 1,300 um (287 of the 519 tracks between x = 1,250 and
1,400 um, over the whole height of the band), between engine 6 (cells
around x = 1,233 um) and engine 7 (x = 1,381 um); the 12.5 ns diagnostic
run had its overflow on the same line (125 of 176 tracks). The engines
lie in order along the band, engine 0 at x = 615 um and engine 9 at
1,491 um, with the window between x = 727 and 1,404 um and the minimum
select, vector line and output buffer at the east end. The gcell edges on
that line have the same capacity as elsewhere (16 to 21 tracks); what grows
is the demand. At x = 1,300 um, 1,558 signal nets cross by their pins'
extent, from 1,237 drivers: 421 from window words, 126 from the current
block (``select_current``), 75 engine SADs on their way to the minimum
select, 73 reference registers, 55 window staging words, 42 blend outputs,
39 from the four bits of the slot cycle and 33 from ``scan_en``. The other
cuts of the band carry about as many (1,411 to 1,686 nets at x = 800 to
1,420 um), so the band is near its horizontal capacity along its whole
length, and the line at 1,300 um is where the window's and the current
block's traffic to the three easternmost engines meets the SADs of the
other seven on their way east. Buffering multiplies the crossing nets by
only 1.26 over their drivers, so a buffered spine per broadcast bit would
recover little; the window's fan-out itself is the load.

Broadcast and clock on the release layout (P-1, Q-1)
----------------------------------------------------

``make endpoint-families FAMILY_SLACK=1.0`` on the 100 MHz run of attempt 3
lists the 202 setup endpoints within 1 ns of failing, with the clock
arrivals on each path:

.. list-table::
   :header-rows: 1

   * - Family
     - Endpoints under +1 ns
     - Worst (ns)
     - Launch later than capture, worst path (ns)
     - Same, family mean (ns)
   * - Broadcast: reference select from the slot cycle
     - 51
     - +0.187
     - 0.036
     - 0.147
   * - Clock gate enables
     - 17
     - +0.221
     - 1.574
     - 1.280
   * - Others (slot cycle to SRAM addresses, left vector)
     - 54
     - +0.343
     - 0.330
     - 0.181
   * - Totals
     - 5
     - +0.476
     - 0.741
     - 0.575
   * - Gain product
     - 8
     - +0.503
     - 0.318
     - 0.327
   * - Differences (current block broadcast)
     - 6
     - +0.553
     - 0.843
     - 0.695
   * - Blend band and limit
     - 29
     - +0.600
     - 0.472
     - 0.506
   * - Minimum select
     - 19
     - +0.614
     - -0.019
     - 0.019
   * - Ports
     - 4
     - +0.620
     - 
     - 0.009
   * - Row sums
     - 9
     - +0.622
     - 0.365
     - 0.387

Reading:

- The broadcast's paths no longer bind the arithmetic: the current block's
  crossing to the difference adders keeps +0.553 ns, and the slot cycle's
  fan-out to the reference multiplexers is the worst family at +0.187 ns,
  with almost no clock spread on it. Registered copies of the slot cycle per
  engine were tried in release 1.1 and grew the netlist by 18,444 um2; with
  the family met, the broadcast was not restructured.
- The register spread moves the arithmetic families: their launching
  registers (the current block, the differences, the row sums, the window's
  previous row) sit on later branches than the registers that capture them,
  by 0.3 to 0.7 ns on average. That is the spread that Q-1 names, and it is
  taken out of each family's budget; each keeps at least +0.47 ns after it.
  The clock gates' enables see 1.3 ns of it, as every gate is clocked at
  the root of its own tree, and keep +0.221 ns.
- On the release layout (``make check-clocks``, func at ss) the registers'
  clock arrives 3.255 to 3.895 ns after the edge, a spread of 640 ps
  (release 1.1: 501 ps), and the port registers within 357 ps of each
  other (204 ps from their mean at most). 112 clock nets have a pin over
  the 200 ps slew aim at ss, up to 521 ps at a leaf buffer's input, and 23
  register clock pins reach 201 ps (signoff/pending).
- So the tree's structure (placed trunk, H-tree to four taps, gated
  branches balanced by the builder) was kept. A shorter insertion would not
  help these paths by itself: it is the difference between the branches
  that costs, not the insertion.
