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

This is release 1.4 of the block, for chip integration with the
views in `views/` and the notes in `doc/integration.rst`. One RTL, one
layout and one GDS serve two speed grades of the same die: **80 MHz**, the
product's, and **100 MHz**, each with its own functional constraints and
timing views. Release 1.4 times every path at the ten SRAM macros on views
that the project measured with ngspice on the kit's netlist at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
(`runs/sram_characterization_1_4.rst`), in place of the kit's single
typical estimate, and rebuilds the layout for them.

**Both grades are signed off on the measured views: SIGNOFF PASS** (run S,
commit b1db4ac, `runs/signoff_1_4.rst`), on one layout closed at the
100 MHz period. The SRAMs read in the low phase of `clk`, and the measured
read takes 6.4 ns at ss after the fall, so the 100 MHz grade runs `clk` at
a **38/62 duty cycle** (80 MHz at 50/50), which gives the reads 6.0 ns of
low phase at the worse phase in both grades (`doc/integration.rst`,
*Clocks*). Setup is +0.297 ns at ss and hold +0.075 ns at ff in both
grades, meeting the requirements' +0.20 and +0.07 ns; the 100 MHz setup is
17 ps under release 1.3's +0.314 ns, since its worst path is now an SRAM
read. Both configurations pass the release bars (`--release`: runs T and
U, all eight planted faults caught at 80 MHz), and the project's own checks
pass 6 of 6.

![Routed layout of the stabilizer](doc/images/stabilizer.png)

(Picture: the layout of commit 72b9951, closed at 10 ns.)

## Targets and results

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
99.3% of branches, mutants 100% and control draw 90% (two port-1 gate
mutants survive, see Open).

## SRAM measurements

The kit's netlist of the 256 x 32 macro was simulated with ngspice at the
three corners, with the layout's wire load (extracted with Magic) added
(`runs/sram_characterization_1_4.rst`); `sram/measured.json` holds the
results and `sram/liberty.py` writes the three views into the build.

| Figure | ss_100C_1v60 | tt_025C_1v80 | ff_n40C_1v95 | Kit's view |
|---|---|---|---|---|
| `clk0` fall to `dout0` | 6.35 to 6.56 ns | 3.76 to 3.92 ns | 2.67 to 2.81 ns | 0.34 to 0.48 ns |
| `dout0` change after the next rise (least) | 3.46 ns | 1.81 ns | 1.29 ns | none |
| `din0` setup, hold at the rise | -0.36, +0.31 ns | -0.26, +0.21 ns | -0.20, +0.15 ns | 0.103 ns |
| Minimum high, low phase | 2.0, 5.56 ns | 1.5, 3.3 ns | 2.0, 5.56 ns (the ss bounds) | |
| Read, write energy (pJ a cycle) | 30.4, 32.7 | 39.3, 42.6 | 47.7, 53.2 | 19.2 |
| Leakage | 0.050 mW | 0.109 mW | 0.528 mW | |

`make sram-view-check` compares each view with a fresh simulation at one
point a corner: 17 of 18 items pass; the tt hold of `din0` falling is 2.7 ps
above the view, against 2 ps allowed (`runs/sram_models_1_4.rst`). The
planted fault that shortens the ss access by 30% fails it. The sign-off's
own SRAM model checks cannot finish on this netlist (below).

## Status

Release 1.3 is commit d838a12, signed off at both grades on the kit's SRAM
view (`runs/release_1_3.rst`). Release 1.4 builds from commit fa1f3c7:
both grades pass the whole sign-off (run S) and the release bars (runs T
and U) on the measured SRAM views, and `make signoff SIGNOFF_ARGS=--release`
from a clean checkout of that commit rebuilt the same layout and views and
passed both grades with the own checks 6 of 6 (run V).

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

Open (with a row in `signoff/pending` where the sign-off judges it):

- The sign-off's `sram_256x32` logic and arc checks cannot finish on the
  macro's 144,000-device netlist (`tool:` rows; run again alone on
  2026-12-26, each stopped at its 30-minute time-out at every corner);
  `sram/view_check.py` stands in at one point a corner, and fails one tt
  hold item by 0.7 ps. The reduced netlist that the characterization uses
  was never compared with the whole one, since no whole-netlist read
  finished.
- The pulse-width items are timed at each grade's nominal waveform; at the
  worse phase the margin is 0.20 ns (100 MHz) or 0.25 ns (80 MHz) less
  (review finding D5).
- Hold at ff meets its +0.07 ns target by 4.7 ps.
- Global-route overflow of 784 tracks (126 in release 1.3); the detailed
  route is clean.
- Two mutants of the port-1 gate's enable survive the bench (port 1
  clocked every cycle changes no data); a check in the SRAM model caught
  them but the model is a locked file, so it was taken back.
- Carried from release 1.3: register spread, cell area against release
  1.1's aim (561,711 um2 in run S), the views' inner-pin exceptions, DRC
  density rules.

Release 1.3 builds from commit d838a12 (`runs/release_1_3.rst`), release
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
checks, and the arithmetic units against their operators. `make signoff`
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
slew, and `make crossing-count` counts the nets across the band by source.
`make sram-wire-load`, `make sram-characterize` (about 90 minutes on 12
cores) and `make sram-view-check` rebuild the SRAM measurements and check
the views against fresh simulations.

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
