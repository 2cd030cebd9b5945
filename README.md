# Rear-layer stabilizer

The rear-layer stabilizer removes halo flicker from the rear (luminance)
cell of the dual-cell broadcast monitor processor. For every 120 x 68
field it finds a motion vector for each 4x4 block against the previous
stabilized field (plus or minus 8 samples horizontally and 4 vertically,
153 candidates), blends the compensated previous block into the current one
with a gain limited by the front cell's headroom, and sends the result to
the upsampler while writing it back as the next field's reference. The
block is one flat hard macro on sky130hd at 80 MHz, with ten SAD engines
and ten 256x32 SRAMs (eight for the field, two for the strip of old rows).

This is release 1.1 of the block, handed to chip integration with the
views in `views/` and the notes in `doc/integration.rst`. It recovers power
and area from release 1.0 without changing the block's function, rate,
latency, outline or pins: each SRAM's clock is gated to its access cycles,
and the clock tree is sized to a slew aim derived from what the registers
need.

![Routed layout of the stabilizer](doc/images/stabilizer.png)

## Targets and results

Figures come from `make signoff SIGNOFF_ARGS=--record` in a clean checkout
of commit ce0c34d (`runs/signoff_1_1.rst`, `runs/signoff.csv`), from the
bench's sustained workload in that run, and from the project's own checks
named in the table.

| Target | Specification | Measured |
|---|---|---|
| Core clock | 80 MHz at ss_100C_1v60, 375 ps setup and 50 ps hold uncertainty, 5% OCV | setup +0.415 ns at ss, hold +0.095 ns at ff_n40C_1v95 |
| Register-port and scan clocks | 20 MHz, `func` and `shift` modes | setup +4.92 ns in `shift` at ss; all 45 slack items pass |
| Port budgets | dilation 8.1 ns, upsampler 5.6 ns, register and scan 20 ns | met in both modes at every corner; port skew 0.167 ns |
| Block rate | 16 cycles a block at ten engines | 16 cycles (`FIGURE block_cycles`) |
| Field latency | at most 60 cycles, the 3P + 12 of the 512-word banking (budget 12,800) | 60 cycles (`FIGURE field_latency_cycles`) |
| Banking | ten 256x32 SRAMs, no macro port with two accesses in a cycle | every wrapper's collision assertion silent in all twelve runs |
| Outline | 3:2 die, long sides north and south, 46% standard-cell utilization at RTL freeze | die 2,127.48 x 1,418.32 um (1.500, 3,017,447 um2), 45.9% |
| Cells | about 38,000 | 33,356 synthesized, 43,332 placed (taps aside) |
| Clock tree | placed trunk from the south-centre pin; slew aim 200 ps at ss (derived in the specification) | insertion 3.12 to 3.62 ns, spread 501 ps, every register clock pin within 200 ps at ss and 118 ps at tt; 88 upper nets over the aim, worst 472 ps (`make check-clocks`) |
| Routing layers | signals met1 to met4, grid met4 and met5 | as built; no router, DRC or LVS violation |
| Static IR drop | within 3% per rail, 5 mW per SRAM | 0.47% worst rail (100.7 mW in all) |
| Verification | coverage 90%, mutants 85% and 70% | 100% lines, 99.3% branches; 30 of 30 and 20 of 20 mutants (release run of cff2fe8) |

Release 1.1 set these recovery targets against release 1.0's figures
(`runs/recovery_1_1.rst`):

| Target | Release 1.0 | Aim | Release 1.1 |
|---|---|---|---|
| Power on the workload | 119.3 mW | at most 113 mW | **100.7 mW** (clock network 11.2, sequential 17.7, combinational 19.9, SRAMs 52.0) |
| Cell area | 532,575 um2 | at most 505,000 um2 | 513,347 um2, **missed** (best 511,698) |
| Global-route overflow | 228 tracks | none | 194 tracks, **missed** (best 79 on a trial) |
| Setup at ss, hold at ff | +0.333, +0.086 ns | at least +0.20, +0.07 ns | +0.415, +0.095 ns |
| Clock checks | `make check-clocks` passes | passes in both modes at every corner | passes, 6 of 6 |

SRAM paths and SRAM power are estimates, because the macro has only a
typical timing view. The SRAM clock gates save 13.5 mW by that view, while
a simulation of the macro's own port-0 flops puts the saving near 3.8 mW
(`make sram-idle-energy`, review finding K1).

## Status

Release 1.1 is commit cff2fe8. In a clean checkout of it, `make signoff
SIGNOFF_ARGS=--release` gave **SIGNOFF PASS** with all seven planted faults
caught, the record equal and all five own checks passing, and `make
handoff` rebuilt the views equal to those committed (`runs/release_1_1.rst`).
Its figures equal those of `make signoff` in a clean checkout of ce0c34d,
which builds the same layout. Three items stay open and are listed in `signoff/pending` with their
figures and causes:

- Cell area is 513,347 um2 against the 505,000 um2 aim. Three recorded
  attempts and layout trials of the broadcast to the engines did not reach
  it, and the placement draw alone moves the area by up to 8,000 um2.
- The global route before detailed routing overflows by 194 tracks on 192
  gcell edges, against the flow's rule of none. Every crowded edge has free
  tracks, and the detailed route closes with no violation.
- Every register clock pin meets the clock tree's 200 ps slew aim at the
  slow corner, but 88 upper tree nets, whose drivers are already the
  strongest of their kind, do not (worst 472 ps).

The hand-off views leave out the exceptions on inner pins and rest on the
SRAM's typical view; `doc/integration.rst` says how to treat both. Release
1.0 builds from commit ebd487f (`runs/release_1_0.rst`).

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, bench, coverage and mutant checks on
the sources, the flow through placement with its floorplan and placement
checks, the equivalence of the placed netlist with the RTL, the early
sign-off on the placed design, and the four-state reset and scan shift
checks. `make signoff` rebuilds the layout and the hand-off views and runs
the whole sign-off with every check of the project's own; `make handoff`
writes the views alone.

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
| `constraints/` | constraints by mode (`func`, `shift`) |
| `flow/` | layout scripts: setup, floorplan, placement, clock, routing, hand-off |
| `tools/` | everything that names the tools: make include, synthesis script |
| `scripts/` | the project's own checks |
| `views/` | the committed abstract and timing views, generated by `make handoff` |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
