# Rear-layer stabilizer

The rear-layer stabilizer removes halo flicker from the rear (luminance)
cell of the dual-cell broadcast monitor processor. For every 120 x 68
field it finds a motion vector for each 4x4 block against the previous
stabilized field (plus or minus 8 samples horizontally and 4 vertically,
153 candidates), blends the compensated previous block into the current one
with a gain limited by the front cell's headroom, and sends the result to
the upsampler while writing it back as the next field's reference. The
block is one flat hard macro on sky130hd at 80 MHz or 100 MHz, with ten SAD engines
and ten 256x32 SRAMs (eight for the field, two for the strip of old rows).

**Status of release 1.5: on its own SRAM views the 80 MHz grade misses its
setup target by 28 ps.** The layout of the register port's reset mend
(commit 85ba81a) times at +0.172 ns of setup at ss on release 1.5's SRAM
views, an SRAM read, against the 80 MHz grade's +0.20 ns target
(`runs/signoff_1_5.rst`, run R80; `signoff/pending`,
`setup_80mhz_target`). The flow and the sign-off still read release 1.4's
SRAM views (`sram/measured.json`), on which that layout gives
+0.287 ns at 80 MHz and +0.007 ns at 100 MHz (both grades SIGNOFF PASS with
the release bars, runs W80 and W100), as does the layout that the main
branch now builds (runs X80 and X100). That layout was not timed on release
1.5's views.

The layout that the main branch builds (commit 97d7c45's flow) holds
every clock pin under the constraints' 200 ps clock-path limit on sign-off's
own extraction too: on the layout before it, sign-off's parasitics put five
pins of one far-reaching branch at 202 ps, where the flow's read 189 ps.
The closing ECO now splits such branches, and an own check runs the clock
check on sign-off's parasitics (`runs/clock_slew_1_5.rst`). Both grades
pass the release bars on it (runs X80 and X100).

Release 1.5 so far holds three changes. The register port no longer lets a
reset split one decision between its flops: a core reset just before the
acknowledge edge could repeat a write after the reset and lose the next
one (finding C-1 of `doc/design_review.rst`; `runs/reg_reset_race.rst`).
The RTL change needed a new layout, which the closing ECO closes at 100 MHz
by moving late clock leaves (runs L1 to L6 of `runs/signoff_1_5.rst`). The
256 x 32 SRAM macro was measured again on a checked basis
(`runs/sram_characterization_1_5.rst`); its views stand in
`sram/measured_1_5.json`, but the flow does not read them yet. The closing
ECO splits far-reaching clock branches that sign-off's extraction would put
over the clock-path slew limit (above).

Release 1.4, signed off at both grades on its own measured views, builds
from commit fa1f3c7. One RTL, one layout and one GDS serve two speed grades
of the same die: **80 MHz**, the product's, and **100 MHz** at a 38/62
clock, each with its own functional constraints and timing views, for chip
integration with the views in `views/` and the notes in
`doc/integration.rst`.

![Routed layout of the stabilizer](doc/images/stabilizer.png)

(Picture: the layout of commit 97d7c45, closed at 10 ns.)

## Release 1.5: the layout of commit 97d7c45

Figures of the layout of commit 97d7c45 (run X1 of `runs/clock_slew_1_5.rst`:
the register port's mend, with the closing ECO's split of far-reaching
clock branches), from the release runs X80 and X100 (`make signoff
SIGNOFF_ARGS=--release THREADS=8` on commit 97d7c45's build); release 1.4's
(run S, commit b1db4ac) in brackets. The layout of commit 85ba81a (runs W80
and W100 of `runs/signoff_1_5.rst`) gave the same slacks.

| Target | 80 MHz grade (`signoff/stabilizer.toml`) | 100 MHz grade (`signoff/stabilizer_100mhz.toml`) |
|---|---|---|
| Whole sign-off and release bars | **SIGNOFF PASS**, 32 passed: faults 9 of 9 (the reset race bench's among them), record 18 of 18; own checks 8 of 8 | **SIGNOFF PASS**, 30 passed |
| Clock at `clk` | 12.5 ns, 50/50 | 10 ns, 38/62 |
| Setup at ss | +0.287 ns (target at least +0.20: met) [+0.297] | **+0.007 ns**, an engine adder path, on one placement draw [+0.297] |
| Hold at ff, and at tt | +0.081 ns (target at least +0.07: met) [+0.075]; +0.102 ns at tt [+0.100] | the same |
| SRAM clock low phase, nominal waveform | +0.647 ns at ss [+0.664] | +0.597 ns at ss [+0.614] |
| Port skew at ss | 0.332 ns against 0.5 ns (func), 0.406 ns against 1.5 ns (shift) [0.433] | the same |
| Clock-path slew at ss, own clock check (limit 200 ps) | worst 194 ps on sign-off's extraction, 196 ps on the flow's; none over in any of the nine sessions on either | the same |
| Power on the workload | 109.0 mW (target at most 113): clock network 18.5, sequential 18.9, combinational 19.2, SRAMs 52.4, leakage 1.1 [111.3] | 135.9 mW [138.8] |
| Static IR drop, at most 3% a rail | 0.51% [0.53%] | 0.64% [0.66%] |
| DRC, LVS, router | clean | the same |
| Coverage, mutants | lines 100%, branches 99.3%; mutants 96.7%, control 95.0% | the same |
| On release 1.5's SRAM views (runs R80, R100, layout of commit 85ba81a) | **+0.172 ns** setup (target +0.20: **missed** by 28 ps), hold +0.084 ns | +0.007 ns, hold +0.084 ns |

Shared by both grades: the 3:2 die of 2,127.48 x 1,418.32 um with ten
macros at their places and all 163 signal pins at release 1.1's shapes,
38,706 synthesized cells, 49,202 placed, 544,870 um2 of cells [561,711],
3.14 m of wire.
The register port's reset race bench (`make reg-reset-race`) passes 8 of 8
runs, and fails on the earlier register port (planted fault
`acknowledge_reset_race`).

## Release 1.5's SRAM views on the release 1.4 layout

Runs A and B of `runs/signoff_1_5.rst` (`signoff run --only timing`, each
grade in a folder of its own) timed release 1.4's layout (commit fa1f3c7's
build) on the views of `sram/measured_1_5.json`: setup +0.183 ns at ss in
both grades (an SRAM read of `u_field2`), hold +0.075 ns at ff and
+0.167 ns at tt, and the pulse-width items at the SRAM clocks +0.664 and
+0.614 ns at ss at the nominal waveform.

## Targets and results of release 1.4

Figures from `make signoff SIGNOFF_ARGS=--record THREADS=8` on commit
b1db4ac (run S of `runs/signoff_1_4.rst`, `runs/signoff.csv`); run K's
(commit 9e9ecc5, the layout closed at 12.5 ns, with 100 MHz at 50/50) and
release 1.3's (on the kit's typical SRAM view) in brackets.

| Target | 80 MHz grade (`signoff/stabilizer.toml`) | 100 MHz grade (`signoff/stabilizer_100mhz.toml`) |
|---|---|---|
| Whole sign-off | **SIGNOFF PASS**, 31 passed: DRC, LVS, lock, bench 16 of 16, mutants, equivalence, gate simulation, faults 1 of 1, rebuilt 7 of 7, electrical 13 of 13, slack 39 of 39, clocks 16 of 16 | **SIGNOFF PASS**, 29 passed [run K SIGNOFF OPEN] |
| Release bars (`--release`) | **SIGNOFF PASS**, 32 passed (run T, commit b9152bd): faults 8 of 8, record 18 of 18 [run R on run Q's layout: faults 7 of 8] | **SIGNOFF PASS**, 30 passed (run U, commit b9152bd): record 18 of 18 [run K: not run, the grade was open] |
| Clock at `clk` | 12.5 ns, 50/50 within 2 points | 10 ns, 38/62 within 2 points |
| Setup at ss (375 ps setup uncertainty, 2% of the period from a fall to a rise for the worse phase) | +0.297 ns, an SRAM read of `u_field2` (target at least +0.20: met) [run K +0.291; 1.3 +1.260] | +0.297 ns, the same read [run K -1.263; 1.3 +0.314] |
| Hold at ff, and at tt | +0.075 ns at ff, a scan-data pin in `u_input` (target at least +0.07: met); the worst read +0.079 ns [run K +0.070; 1.3 +0.088]; +0.100 ns at tt [run K +0.083] | the same |
| Port skew at ss | 0.433 ns against 0.5 ns (func) and 1.5 ns (shift) [run K 0.347 in shift] | the same |
| SRAM clock low phase against the measured minimum | +0.664 ns at ss, +0.651 ns at ff (at the nominal waveform) | +0.614 ns at ss, +0.601 ns at ff [run K -0.587] |
| Power on the workload (SRAMs from the measured views) | 111.3 mW (target at most 113): clock network 19.2, sequential 18.7, combinational 21.0, SRAMs 52.4, leakage 1.1 [run K 109.5; 1.3 108.2] | 138.8 mW: clock network 24.0, SRAMs 65.2 [run K 136.5] |
| Static IR drop, at most 3% a rail | 0.53% [0.52%] | 0.66% [run K 0.65%] |
| Cells, cell area | 41,270 synthesized, 52,351 placed, 561,711 um2 [run K 51,580, 554,163; 1.3 52,965, 562,581] | the same |
| Global-route overflow | 784 tracks on 612 edges at the global route [run K 1,785; 1.3 126]; the detailed route is clean | the same |
| Clock-path slew at ss, project's check | none over 200 ps in any of the nine sessions [run K none] | the same |

Shared by both grades: the 3:2 die of 2,127.48 x 1,418.32 um with ten
macros at their places, all 163 signal pins at release 1.1's shapes,
signals on met1 to met4, DRC and LVS clean, coverage 100% of lines and
99.3% of branches, mutants 100% and control draw 90% (since release 1.5
the two port-1 gate mutants that survived are caught by the port-1 clock
check in `tb/checks/`).

## SRAM measurements

The kit's netlist of the 256 x 32 macro is simulated with ngspice at the
three corners (`runs/sram_characterization_1_5.rst`); `sram/measured_1_5.json`
holds the bounds and `sram/liberty.py` writes the three views into the
build. Figures of release 1.5, at the layout's point (0.06 ns `clk0` slew,
4 fF), with release 1.4's in brackets.

| Figure | ss_100C_1v60 | tt_025C_1v80 | ff_n40C_1v95 | Kit's view |
|---|---|---|---|---|
| `clk0` fall to `dout0`, whole grid | 6.44 to 6.66 ns [6.35 to 6.56] | 3.79 to 3.95 ns [3.76 to 3.92] | 2.67 to 2.81 ns [2.67 to 2.81] | 0.34 to 0.48 ns |
| `dout0` change after the next rise (least) | 3.84 ns [3.46] | 1.94 ns [1.81] | 1.35 ns [1.29] | none |
| Whole netlist against reduced (first read, partner's t_min, energy) | within 1.4 ps, 0.02% | not compared | within 0.01 ps, 0.003% | |
| Far bit's wire delay added to t_fd | 36 ps | 29 ps | 23 ps | |
| Read energy, 80 MHz waveform (pJ a cycle) | 28.3 [30.4] | 39.7 [39.3] | 48.4 [47.7] | 19.2 |

The one-sided view check (`make sram-view-check`) passes 48 of 48 items on
these views at both grades' waveforms, on and between the grid points, and
fails on a view made 10 ps optimistic. The sign-off's own SRAM model checks
cannot finish on this netlist (below).

## Status

The main branch builds the layout of commit 97d7c45 (the same DEF from
every later commit). Its figures above come from the release runs X80 and
X100 of `runs/clock_slew_1_5.rst`, on commit 97d7c45's build; the own
checks passed 8 of 8 after them. The layout before it (commit 85ba81a's)
passed both grades' release bars in runs W80, W100 and, from a clean
checkout of commit 122d92b, V15 (`runs/signoff_1_5.rst`). Release 1.4
builds from commit fa1f3c7: both grades passed the whole sign-off (run S)
and the release bars (runs T and U) on release 1.4's measured SRAM views,
and `make signoff SIGNOFF_ARGS=--release` from a clean checkout of that
commit passed both grades (run V).

Closed in release 1.5 so far:

- The clock-path slew limit on sign-off's extraction
  (`stabilizer:electrical:slew/func/ss_100C_1v60` and
  `slew/shift/ss_100C_1v60`, both grades): on the layout of commit 9acbd73
  five pins of `clknet_leaf_59_clknet_clock_tap_0` read 202 ps there
  against the constraints' 200 ps, and the sign-off command's slew items,
  which hold clock pins only to the general limits, passed. The closing
  ECO now gives each clock buffer's net that reaches farther than 200 um
  and is over 180 ps on the flow's extraction a stronger cell or a copy
  beside it for its far group of loads, where the net above has the room;
  on the new layout no clock pin is over 200 ps on either extraction (worst
  194 ps on sign-off's). `make check-clocks-signoff-extraction`, an own
  check, runs the clock check on sign-off's parasitics and fails on the
  earlier layout; `make compare-clock-extraction` compares the two
  extractions pin by pin (`runs/clock_slew_1_5.rst`).

- The register port's resets: no reset clears, between clock edges, a flop
  whose output reaches flops that it does not clear, other than through a
  synchronizer's first stage. The core reset reaches the `reg_clk` side only
  where it stops the read data's load and, an edge later, `reg_ack`; the
  handshake's state takes the register-port reset on an edge (findings C-1
  and C-2, R12 corrected). The reset race bench splits every register that
  races at each edge of a cut transfer under either reset and passes 8 of 8
  runs; the earlier register port fails it, in the sign-off's faults too.
  The crossing entries of `signoff/block.toml` state what happens at
  assertion and at release, and the sign-off's crossing check, run on the
  earlier netlist without its reset entry, flags the path
  (`runs/reg_reset_race.rst`).
- The interface description's and the specification's rules that a reader
  could not find or read one way: the `RESTART` race row, the latency with
  slow input, the capture edge, overlapping resets, the
  sign of `BIAS`, pass-through fields in `STATUS`, a request held through
  the register-port reset's release, a stopped `reg_clk`, and the register
  port's resets.
- The new layout at both grades: the closing ECO's second pass moves late
  clock leaves and strengthens slow launches where the ECO rounds leave
  setup missed (runs L1 to L6; review findings S-1 to S-8).
- The SRAM read decks at each grade's waveform (80 MHz 6.5 ns high and
  6.0 ns low, 100 MHz 4.0 and 6.0 ns) on the back-to-back pair, from every
  cell's contents, each failing unless every storage node is on its rail
  and the supply within twice the settled leakage at the first read.
- Runs restarted from every node's voltage at quiet instants, shown on the
  reduced netlist to repeat one unsplit run within 1.4 ps; the simulator's
  tolerance tightened to 1e-4, since the default moved t_fd by 30 to 59 ps.
- The whole netlist compared with the reduced one at ss and ff on the first
  read, the partner's t_min and the energy (within 1.4 ps and 0.02%).
- The control nets' wire load and the word and bit lines' resistance from
  the macro's layout; a 4 x 4 read grid with reads between its points, and
  views written as bounds; the view check made one-sided: 48 of 48 items
  pass, and a view 10 ps optimistic fails it.
- The port-1 clock check in a file of its own, bound to the SRAM model
  through the sign-off configuration: both port-1 gate mutants now fail the
  bench (sign-off `mutants` 2 of 2 at both grades).
- Review findings R-1 to R-5 and U-1 to U-5 (`doc/design_review.rst`).

Open in release 1.5:

- Six far-reaching clock nets stay over the closing ECO's 180 ps for them
  on the flow's extraction (five because the net above had no room for a
  copy). The margins come from one layout's comparison of the two
  extractions, and only the own check on sign-off's parasitics, after a
  whole sign-off run, would show a later layout's nets differing by more.

- **The 80 MHz setup target on release 1.5's SRAM views**: +0.172 ns
  against +0.20 ns at ss on this layout (run R80; +0.183 ns on release 1.4's
  layout), and the flow does not read those views yet, since a placement on
  them stopped the equivalence step's merge of clock-gate copies and the
  layout rebuilt for them did not route (attempt 1).
- The 100 MHz grade's setup margin is 7 ps (+0.007 ns) on one placement
  draw; the flow's own extraction reads -0.137 ns there, and no second draw
  was run. The closing ECO judges its clock moves on the wires extracted
  before them (finding S-6).
- One control mutant survives in the register port (`port_request` stuck at
  1 in `take`): it shows only with a register-port reset shorter than the
  200 ns minimum.
- The whole-netlist comparison lacks tt, the second segment at ff (the
  same-column t_min) and setup and hold (`sram_reduced_netlist`); the comparison
  ran without the control-net load. The simulator repeats a deck exactly at
  one thread.
- The 100 MHz grade was simulated at 10 of the 48 grid points and stands
  in from the 80 MHz figures elsewhere (a read after a 3.6 ns high phase
  was 4.1 ps faster than after the grade's 4.0 ns at ss).
- The whole-netlist profile was not taken alone at 1, 4 and 8 threads.
- The sign-off's `sram_256x32` logic and arc checks stay `tool:` rows with
  the measured rate (about 360 hours a corner for the logic check); they
  were not run again for release 1.5's layout.

Closed in release 1.4:

- Both grades: SIGNOFF PASS on the measured SRAM views (run S) on one
  layout closed at the 100 MHz period, with the requirements' setup and
  hold targets met in both.
- The 100 MHz grade's clock: 38/62, so that the reads keep 6.0 ns of low
  phase at the worse phase, as at 80 MHz; a read after a 3.5 ns high phase
  was measured no slower than after 4.5 ns. Each grade's constraints set
  the clock's high phase, and `make handoff` writes a set of timing views
  for each grade (the 100 MHz views give `clk` a 9.79 ns minimum period).
  Review findings D1 to D8 (`doc/design_review.rst`).
- The layout flow at 10 ns: the nets that a detailed route leaves in
  violations are routed again; an SRAM clock gate is fed from up to twice
  as far when no near tree buffer fits its target; an ECO round counts a
  slack within 10 ps of zero as not met; the closing ECO buffers the slow
  wires of the read clocks' delay cells, stands lone gate copies at their
  registers and centres a slow tap on its loads (runs M to S).
- The SRAM macro measured at the three sign-off corners and its views
  built from the measurements, with the SRAM steps' tools in
  `tools/README.rst` and a view check that its planted fault fails.
- Synthesis, the equivalence check, the layout and the sign-off read the
  measured views; the 10% SRAM derate and the SRAM pin exceptions are gone.
- Port 1 of each macro is clocked during reset (RTL: a port-1 clock gate),
  since with `clk1` held its flops can leave a word line on and slow that
  row's reads (measured: 4.29 against 1.49 ns at ff).
- The read path: the read-data flops stand behind one buffer at each
  `dout0` pin, their clock is delayed by three delay cells behind the read
  gate, and the macro clock is fed 0.7 ns early.
- A closing ECO on the routed design (`make touchup`) that times ss, tt and
  ff at once and sizes every read buffer for its window, keeps read-data
  flops off the scan chains' ends, and drives `clk1` from a buffer at the
  macro's edge.
- Review findings M-1 to M-3, N-1 to N-5, Z1 to Z7, X1 to X5, L1 to L6 and
  D1 to D8, each with its fix or the reason for none
  (`doc/design_review.rst`; L5 stays open).

Open after release 1.4 (with a row in `signoff/pending` where the
sign-off judges it):

- The pulse-width items are timed at each grade's nominal waveform; at the
  worse phase the margin is 0.20 ns (100 MHz) or 0.25 ns (80 MHz) less
  (review finding D5).
- Hold at ff meets its +0.07 ns target by 4.7 ps.
- Global-route overflow of 784 tracks (126 in release 1.3); the detailed
  route is clean.
- Carried from release 1.3: register spread, cell area against release
  1.1's aim (561,711 um2 in run S), the views' inner-pin exceptions, DRC
  density rules.

Release 1.4 builds from commit fa1f3c7, release 1.3 from commit d838a12
(`runs/release_1_3.rst`), release
1.2 from commit 7239904 (`runs/release_1_2.rst`), release
1.1 from commit cff2fe8 (`runs/release_1_1.rst`) and release 1.0 from
commit ebd487f (`runs/release_1_0.rst`).

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, bench, coverage and mutant checks on
the sources, the flow through placement with its floorplan and placement
checks, the equivalence of the placed netlist with the RTL, the early
sign-off on the placed design, and the four-state reset and scan shift
checks, the arithmetic units against their operators, and the register
port's reset race bench (`make reg-reset-race`, about a minute). `make signoff`
rebuilds the layout and the hand-off views, runs the whole sign-off of both
grades one after the other and every check of the project's own; `make
handoff` writes the views alone, with a set of timing views and a
functional SDC for each grade;
`make touchup` runs the closing ECO on the routed design, between the ECO
rounds and the final stage.
`make equivalence-previous` proves the placed netlist equal to release
1.2's RTL, `make endpoint-families` groups a sign-off run's failing
endpoints by stage family, `make clock-stages` measures the clock after
every layout stage, `make clock-nets` lists the clock nets by kind and
slew, `make crossing-count` counts the nets across the band by source, and,
after a whole sign-off run, `make check-clocks-signoff-extraction` runs the
clock check on sign-off's parasitics and `make compare-clock-extraction`
compares every clock pin's slew on the two extractions.
`make sram-wire-load`, `make sram-characterize` (about 5 hours with eight
decks side by side, each taking 5.2 GB), `make sram-whole` (the whole
netlist in restarted runs of about an hour each) and `make sram-view-check`
rebuild the SRAM measurements and check the views against fresh
simulations.

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions, with OpenROAD, Verilator, Yosys and KLayout, and
the sky130 PDK under `$PDK_ROOT`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `stabilizer` |
| `tb/` | self-checking testbench and the SRAM simulation model |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | constraints by mode and grade (`func`, `func_100mhz`, `shift`), and for synthesis and layout |
| `flow/` | layout scripts: setup, floorplan, placement, clock, routing, hand-off |
| `tools/` | everything that names the tools: make include, synthesis script |
| `scripts/` | the project's own checks |
| `views/` | the committed abstract and timing views, generated by `make handoff` |
| `signoff/` | sign-off configuration of each grade, the shared implementation, locked limits and pending items |
| `doc/` | specification, interface, integration notes, design review |
| `designs/` | the design file of the 100 MHz grade |
| `tests/` | bench cases, planted faults and the arithmetic unit bench |
| `runs/` | run table and records |
