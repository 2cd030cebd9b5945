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

This is release 1.4 of the block, in progress, for chip integration with the
views in `views/` and the notes in `doc/integration.rst`. One RTL, one
layout and one set of views serve two speed grades of the same die:
**80 MHz**, the product's, and **100 MHz**. Release 1.4 times every path at
the ten SRAM macros on views that the project measured with ngspice on the
kit's netlist at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
(`runs/sram_characterization_1_4.rst`), in place of the kit's single
typical estimate, and rebuilds the layout for them.

**The 80 MHz grade is signed off on the measured views: SIGNOFF PASS**
(run K, commit 9e9ecc5, `runs/signoff_1_4.rst`), with setup +0.291 ns at
ss and hold +0.070 ns at ff and +0.083 ns at tt, meeting the requirements'
+0.20 and +0.07 ns targets, and the project's own checks pass 6 of 6.
Its configuration also passes the release bars (`--release`, run L on commit
3306150: SIGNOFF PASS, 32 passed, all eight planted faults caught). The
100 MHz grade cannot close with this macro: its measured
read takes 6.4 ns at ss after the clock's fall, against a 4.8 ns low phase;
its sign-off is SIGNOFF OPEN, every miss on the pending list.

![Routed layout of the stabilizer](doc/images/stabilizer.png)

(Picture: the layout of commit 9e9ecc5, after the closing ECO.)

## Targets and results

Figures from `make signoff SIGNOFF_ARGS=--record THREADS=8` on commit
9e9ecc5 (run K of `runs/signoff_1_4.rst`, `runs/signoff.csv`); run F's
(commit 862c9f7, before the closing ECO) and release 1.3's (on the kit's
typical SRAM view) in brackets.

| Target | 80 MHz grade (`signoff/stabilizer.toml`) | 100 MHz grade (`signoff/stabilizer_100mhz.toml`) |
|---|---|---|
| Whole sign-off | **SIGNOFF PASS**, 31 passed: DRC, LVS, bench 16 of 16, mutants, equivalence, gate simulation, faults 1 of 1, rebuilt 4 of 4, electrical 13 of 13, slack 39 of 39, clocks 16 of 16 | **SIGNOFF OPEN**, 28 passed; `slack` open (on the pending list) |
| Release bars (`--release`) | **SIGNOFF PASS**, 32 passed (run L, commit 3306150): faults 8 of 8, record 18 of 18 | not run: the grade is open |
| Setup at ss (375 ps setup uncertainty, 625 ps from a fall to a rise for the 48/52 duty) | +0.291 ns, an SRAM read of `u_field2` (target at least +0.20: met) [run F +0.190; 1.3 +1.260] | -1.263 ns: core paths (slot cycle to the window) and all 320 reads, 470 endpoints [+0.314] |
| Hold at ff, and at tt | +0.070 ns at ff (target at least +0.07: met, by 0.2 ps) [run F +0.056; 1.3 +0.088]; +0.083 ns at tt [run F -0.016] | the same |
| Port skew in shift | 0.347 ns at ss against 1.5 ns [run F 2.697] | the same |
| `dout0` slew | every pin under the block's 1.5 ns limit (70 over in run A) | the same |
| SRAM clock low phase against the measured minimum | +0.663 ns at ss | -0.587 ns at every macro `clk0` (4.8 ns against 5.56 ns) |
| Power on the workload (SRAMs from the measured views) | 109.5 mW (target at most 113): clock network 18.2, sequential 19.1, combinational 19.8, SRAMs 52.4 [108.2] | 136.5 mW |
| Static IR drop, at most 3% a rail | 0.52% [0.51%] | 0.65% |
| Cells, cell area | 41,270 synthesized, 51,580 placed, 554,163 um2 [41,659, 52,965, 562,581] | the same |
| Global-route overflow | 1,785 tracks on 1,239 edges at the global route [126]; the detailed route is clean | the same |
| Clock-path slew at ss, project's check | none over 200 ps [run F 34 pins on 11 nets, 493 ps] | the same |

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
view (`runs/release_1_3.rst`). Release 1.4 is not released, since its
100 MHz grade is open; its 80 MHz configuration passes the release bars.

Closed in release 1.4 so far:

- The 80 MHz grade: SIGNOFF PASS on the measured SRAM views (runs H and
  K), with the requirements' setup and hold targets met, the project's own
  checks 6 of 6 (run K), and SIGNOFF PASS with the release bars (run L).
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
  gate and the macro clock is fed 0.7 ns early; the block asks for a 48/52
  clock duty (`doc/integration.rst`). The sign-off's 80 MHz setup went
  from -4.213 ns (release 1.3's layout on the measured views, `--only
  timing`) to +0.087 ns (run A), +0.190 ns (run F) and +0.291 ns (run K).
- A closing ECO on the routed design (`make touchup`): it times ss, tt and
  ff at once and sizes every read buffer for its window, again after each
  route (tt hold from -0.016 to +0.083 ns, ff hold from +0.056 to
  +0.070 ns at sign-off), moves a flop that may stand there to each scan
  chain end that a read-data flop held (shift port skew from 2.697 to
  0.347 ns), merges the port-1 gates' copies and drives `clk1` from a
  buffer at the macro's edge, and strengthens or moves the read clocks'
  slow delay cells (clock nets over 200 ps at ss: 11 in run F, none in
  run K).
- The `dout0` slew: the chains that placement's repair had left on `dout0`
  are taken away and each read buffer is fixed on the free spot nearest
  its pin, so no pin is over the 1.5 ns limit (70 were in run A).
- Review findings M-1 to M-3, N-1 to N-5, Z1 to Z7, X1 to X5 and L1 to L6,
  each with its fix or the reason for none (`doc/design_review.rst`; L5
  stays open).

Open (with a row in `signoff/pending` where the sign-off judges it):

- The 100 MHz grade: the read (6.4 ns at ss after the fall) does not fit
  the 4.8 ns low phase, the macro's measured minimum low phase (5.56 ns) is
  over it, and the layout is repaired to the 80 MHz period (setup -1.263 ns
  in run K). Closing it needs a faster macro, a read that takes a whole
  cycle (a latency change), or a clock duty with a longer low phase (about
  30/70, which the read and the macro's 5.56 ns minimum low phase would
  fit) with the layout repaired to the 10 ns period; none was tried.
- The sign-off's `sram_256x32` logic and arc checks cannot finish on the
  macro's 144,000-device netlist (`tool:` rows; run again alone on
  2026-12-26, each stopped at its 30-minute time-out at every corner);
  `sram/view_check.py` stands in at one point a corner, and fails one tt
  hold item by 0.7 ps. The reduced netlist that the characterization uses
  was never compared with the whole one, since no whole-netlist read
  finished.
- Hold at ff meets its +0.07 ns target by 0.2 ps; the flow's own timing
  reads it 8 ps higher, so a later layout change can take it under.
- Global-route overflow rose to 1,785 tracks (126 in release 1.3) with the
  read buffers fixed at the pins; the detailed route is clean.
- Two mutants of the port-1 gate's enable survive the bench (port 1
  clocked every cycle changes no data); a check in the SRAM model caught
  them but the model is a locked file, so it was taken back. No check in
  the bench was tried: it would reach into the wrapper's hierarchy, and the
  bench's gate-level runs compile it on the flat netlist too.
- Carried from release 1.3: register spread, cell area against release
  1.1's aim, the views' inner-pin exceptions, DRC density rules.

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
handoff` writes the views alone, with one functional SDC for each grade;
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
