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

This is release 1.2 of the block, handed to chip integration with the
views in `views/` and the notes in `doc/integration.rst`. One RTL, one
layout and one set of views are signed off in two speed grades of the same
die: **80 MHz**, the product's, and **100 MHz**. The engines' sums, the
minimum select's compares and the blend's gain product were rebuilt as
prefix and carry-save structures for it, bit-exact with release 1.1 and
with the same registers, rate and latency.

![Routed layout of the stabilizer](doc/images/stabilizer.png)

## Targets and results

Figures come from `make signoff SIGNOFF_ARGS=--record` in a clean checkout
of commit 9937d4b, which builds the layout once and signs it off at both
grades (`runs/signoff_1_2.rst`, `runs/signoff.csv`), from the bench's
sustained workload in those runs, and from the project's own checks named in
the table. Release 1.2 is commit 7239904, which builds the same layout; its
release run from a clean checkout compared every recorded figure and found
them equal (`runs/release_1_2.rst`).

| Target | 80 MHz grade (`signoff/stabilizer.toml`) | 100 MHz grade (`signoff/stabilizer_100mhz.toml`) |
|---|---|---|
| Whole sign-off | **SIGNOFF PASS**, 31 passed | **SIGNOFF PASS**, 29 passed |
| Core clock at ss_100C_1v60, 375 ps setup and 50 ps hold uncertainty, 5% OCV | 12.5 ns: setup +1.272 ns at ss (target +0.20), hold +0.092 ns at ff (target +0.07) | 10.0 ns: setup +0.274 ns at ss, hold +0.092 ns at ff |
| Port budgets | dilation 8.1 ns, upsampler 5.6 ns, register and scan 20 ns: met | dilation 6.5 ns, upsampler 5.6 ns, register and scan 20 ns: met |
| Power on the workload | 104.2 mW (target at most 113): clock network 12.0, sequential 18.3, combinational 21.9, SRAMs 52.0 | 130.1 mW (no target): clock network 15.0, sequential 22.9, combinational 27.3, SRAMs 64.9 |
| Static IR drop, at most 3% a rail | 0.49% (5 mW a macro) | 0.61% (6.25 mW a macro) |
| Clock checks (`make check-clocks`) | pass at every corner in `func` and `shift` | pass at every corner in `func_100mhz` and `shift` |
| Block rate, field latency | 16 cycles a block, 60 cycles | the same cycle counts (0.6 us of latency) |

Shared by both grades:

| Target | Specification | Measured |
|---|---|---|
| Banking | ten 256x32 SRAMs, no macro port with two accesses in a cycle | every wrapper's collision assertion silent in all twelve runs |
| Outline and pins | 3:2 die, long sides north and south; die, macros and pins as in release 1.1 | die 2,127.48 x 1,418.32 um (1.500, 3,017,447 um2) and macros unchanged; all 163 signal pins at release 1.1's shapes (`make check-floorplan`, `make check-pin-plan`) |
| Cells | about 38,000 (ceiling 76,000) | 41,412 synthesized, 53,082 placed (taps aside) |
| Clock tree | placed trunk from the south-centre pin; slew aim 200 ps at ss | insertion 3.26 to 3.90 ns at ss, register spread 640 ps, port skew 0.291 ns; clock-pin slew 120 ps at tt (sign-off limit 150); 112 nets over the aim at ss |
| Routing layers | signals met1 to met4, grid met4 and met5 | as built; no router, DRC or LVS violation |
| Verification | coverage 90%, mutants 85% and 70% | 100% lines, 99.3% branches; 30 of 30 and 20 of 20 mutants (with the tie-break bench; 96.7% and 100% by the main bench alone) |
| Arithmetic | bit-exact with release 1.1 | `make equivalence-previous` proves the placed netlist equal to release 1.1's RTL; the sign-off's `rtl` check now proves every compare point, the gain product's too; `make arithmetic-check` holds each unit to its operator |

Release 1.2 against release 1.1 (`runs/closure_100mhz.rst`):

| Figure | Release 1.1 | Aim | Release 1.2 |
|---|---|---|---|
| Setup at ss under the 100 MHz limits | -2.085 ns, 1,565 endpoints miss | at least 0 | +0.274 ns |
| Setup at ss, hold at ff, 80 MHz | +0.415, +0.095 ns | at least +0.20, +0.07 ns | +1.272, +0.092 ns |
| Power at 80 MHz | 100.7 mW | at most 113 mW | 104.2 mW |
| Global-route overflow | 194 tracks | no worse than 194 | 614 tracks, **missed** |
| Cell area | 513,347 um2 | 505,000 um2 (release 1.1's aim) | 553,552 um2, **missed** |
| Placed cells | 43,332 | | 53,082 |

SRAM paths and SRAM power are estimates, because the macro has only a
typical timing view (review finding K1 puts the SRAM clock gates' saving
near 3.8 mW by a SPICE run, against 13.5 mW by the view).

## Status

Release 1.2 is commit 7239904. From a clean checkout of it, `make signoff
SIGNOFF_ARGS=--release` gave SIGNOFF PASS at both grades (80 MHz: 32
passed, faults 8 of 8, record 18 of 18, rebuilt views 4 of 4; 100 MHz: 30
passed, record 18 of 18) with the own checks 6 of 6, and `make handoff`
rebuilt views equal to those in `views/` (`runs/release_1_2.rst`). At a
release the sign-off counts the locked bench alone for coverage and
mutants: 29 of 30 mutants are caught there (96.7%, bar 85%); the one left,
a bit of the minimum select's equal tree, is caught by the tie-break bench
in the whole runs.

Closed in release 1.2:

- The 100 MHz grade: SIGNOFF PASS for the 100 MHz configuration on the
  same layout as the 80 MHz sign-off, with the layout closed at 10 ns. The
  path that would limit a still faster grade is the window's read of the
  previous row, addressed by the chosen vector, at about 9.73 ns
  (`runs/signoff_1_2.rst`, section Faster grade).
- The timing of release 1.1 at 10 ns, by stage family
  (`runs/timing_10ns_1_1.rst`), and the stage budget at 10 ns in the
  specification.
- The arithmetic rebuilt as prefix and carry-save structures, proved equal
  to release 1.1's RTL.
- One functional SDC for each grade in the hand-off (`make handoff`), and
  both grades in `make signoff`.
- The pins of release 1.1, kept by a pin plan and checked.
- Review findings Q-1 to Q-3, S-1 to S-4 and V1 to V7
  (`doc/design_review.rst`).

Open, each in `signoff/pending` with its figures and cause:

- The global route before detailed routing overflows by 614 tracks on 472
  gcell edges, over release 1.1's 194 and the flow's rule of none. The
  overflow follows the 10 ns closure (the same RTL gave 176 tracks with the
  whole flow at 12.5 ns) and lies on a line near x = 1,300 um where the
  traffic to the three easternmost engines crosses the band. Every crowded
  edge has free tracks, and the detailed route closes with no violation.
- Cell area is 553,552 um2 against the 505,000 um2 aim of release 1.1; the
  rebuilt arithmetic and the repair at 10 ns added about 40,000 um2.
- 112 clock nets have a pin over the clock tree's 200 ps slew aim at the
  slow corner (worst 521 ps at a leaf buffer's input), and 23 register
  clock pins reach 201 ps. Sign-off's 150 ps limit at tt holds.
- Carried: the hand-off views leave out the exceptions on inner pins and
  rest on the SRAM's typical view; the DRC deck's density rules are not
  checked; the read-data flop's hold against the SRAM output's change after
  the next clock is not characterized (review K5).
- Weaknesses found here: release 1.1's record said its pins were unchanged,
  while 123 of 165 had moved from release 1.0 (now corrected, and held from
  1.1 on). The locked bench never makes two entries of the final
  comparison tie on cost: copies of the minimum select that drop index
  bits of the upper-against-best or the upper-against-left compare passed
  all twelve of its runs. The tie-break bench drives these ties through the
  left entry and, since commits 860a39b and 0c1fe4c (tests added after the
  release commit, which change no built file), through the upper entry and
  between the left and upper entries, and fails both copies. At a release
  the sign-off counts the locked bench alone.

Release 1.1 builds from commit cff2fe8 (`runs/release_1_1.rst`) and release
1.0 from commit ebd487f (`runs/release_1_0.rst`).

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
handoff` writes the views alone, with one functional SDC for each grade.
`make equivalence-previous` proves the placed netlist equal to release
1.1's RTL, and `make endpoint-families` groups a sign-off run's failing
endpoints by stage family.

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
