Power breakdown of release 1.0
==============================

The whole sign-off run of the layout built at commit 975a74d (*Whole
sign-off on the 3:2 outline*), which release 1.0 (ebd487f) builds
identically, gave 119.3 mW on the sustained workload (``+test=workload``,
412,161 ns) at tt_025C_1v80 in mode ``func``: 53.9 mW of logic and
65.4 mW of SRAM macros, which is 15.4 mW of their Liberty power and the
fixed 5 mW a macro of the power-grid budget. This record splits that
figure by unit, by kind of cell and by macro and port, and counts the SRAM
accesses and the reads whose data no unit uses.

Two sessions of our own made the figures:

* ``scripts/power_breakdown.tcl`` in the layout tool, on the DEF, SPEF
  (tt_025C_1v80) and activity file of that sign-off run, with the port
  loads of ``constraints/func.sdc`` and propagated clocks. It gave
  53.853 mW of logic against the sign-off's 53.851 mW (+0.002 mW,
  +0.003%), and every instance's power within 0.02 uW of the sign-off's.
  The difference comes from the ungated clock pins, which the timer gives
  the clock's 160.0 M transitions a second in place of the workload's
  159.998 M. The same script in OpenROAD on the sign-off's database gave
  53.773 mW (-0.15%), because OpenROAD gives the nets behind the macros'
  ``dout0`` no switching power with the build's SRAM Liberty, whose read
  arcs are of type ``falling_edge``.
* ``scripts/sram_access_count.sh`` on a checkout of ebd487f: the locked
  testbench in Verilator 5.046 with ``scripts/sram_access_count.sv`` bound
  into every macro model and into ``stabilizer``, ``+test=workload``. It
  ended with ``BENCH PASS`` and 23,520 reads followed, with no source,
  latency or data mismatch in its copy of the data path.

By unit
-------

Each cell is counted under the instance path its name begins with. Cells
of the clock network (buffers, inverters and clock gates reached from
``clk`` and ``reg_clk``) form their own row wherever they stand. The
layout's repair buffers have no unit in their names, so they form a row of
their own, and the last column gives the repair buffers that trace back,
through buffers and inverters, to a driver in each unit.

.. list-table:: Logic power by unit (mW)
   :header-rows: 1

   * - Unit
     - Cells
     - Internal
     - Switching
     - Total
     - Share
     - Repair buffers traced to it
   * - ``u_array.g_engine[0]`` to ``[8]``, each
     - 1,394 to 1,690
     - 1.43 to 1.51
     - 0.73 to 0.85
     - 2.18 to 2.31
     - 4.0 to 4.3%
     - 0.06 to 0.24
   * - ``u_array.g_engine[9]``
     - 1,430
     - 1.285
     - 0.474
     - 1.759
     - 3.3%
     - 0.077
   * - ``u_array`` other
     - 4,783
     - 1.738
     - 2.398
     - 4.136
     - 7.7%
     - 1.038
   * - ``u_window``
     - 4,534
     - 0.984
     - 0.601
     - 1.585
     - 2.9%
     - 0.738
   * - ``u_min``
     - 2,453
     - 0.796
     - 0.508
     - 1.304
     - 2.4%
     - 0.049
   * - ``u_blend``
     - 1,685
     - 0.271
     - 0.143
     - 0.414
     - 0.8%
     - 0.309
   * - ``u_input``
     - 615
     - 0.344
     - 0.029
     - 0.374
     - 0.7%
     - 0.070
   * - ``u_block``
     - 968
     - 0.268
     - 0.077
     - 0.345
     - 0.6%
     - 0.031
   * - ``u_output``
     - 543
     - 0.231
     - 0.029
     - 0.259
     - 0.5%
     - 0.188
   * - ``u_sequencer``
     - 396
     - 0.165
     - 0.015
     - 0.181
     - 0.3%
     - 2.538
   * - ``u_vectors``
     - 458
     - 0.040
     - 0.005
     - 0.045
     - 0.1%
     - 0.005
   * - ``u_reg_port``
     - 455
     - 0.035
     - 0.001
     - 0.036
     - 0.1%
     - 0.001
   * - ``u_field*`` wrappers
     - 813
     - 0.224
     - 0.050
     - 0.274
     - 0.5%
     - 0.112
   * - ``u_strip*`` wrappers
     - 190
     - 0.107
     - 0.021
     - 0.128
     - 0.2%
     - 0.196
   * - ``u_core_reset``, ``u_port_reset``
     - 6
     - 0.010
     - <0.001
     - 0.010
     - <0.1%
     - <0.001
   * - Clock network
     - 2,233
     - 8.024
     - 7.341
     - 15.366
     - 28.5%
     -
   * - Repair buffers
     - 7,273
     - 0.888
     - 6.231
     - 7.119
     - 13.2%
     -
   * - Top-level and remapped logic
     - 487
     - 0.072
     - 0.321
     - 0.393
     - 0.7%
     - 0.518
   * - Port buffers
     - 163
     - 0.013
     - 0.062
     - 0.075
     - 0.1%
     - 0.010
   * - **Logic**
     - 42,815
     - **28.637**
     - **25.216**
     - **53.853**
     - 100%
     - 7.119

Leakage is 0.33 uW in all, 0.12 uW of it in the antenna diodes, taps and
fill, and it is left out of the columns but not of the totals. The ten
engines take 21.8 mW together. Engine 9 is the lightest, because seven of
its sixteen candidate slots are empty.

By kind
-------

.. list-table:: Logic power by kind (mW)
   :header-rows: 1

   * - Kind
     - Cells
     - Internal
     - Switching
     - Total
     - Share
   * - Clock tree: buffers, inverters and clock gates, with the wire and
       pin load of the clock nets they drive
     - 2,233
     - 8.024
     - 7.341
     - 15.366
     - 28.5%
   * - Register clock pins: internal power of the 9,817 flops from their
       clock alone
     - 9,817
     - 12.677
     -
     - 12.677
     - 23.5%
   * - Broadcast buffers: repair buffers from the window, the current
       block copy and the search cycle to the SAD array
     - 1,901
     - 0.346
     - 3.096
     - 3.442
     - 6.4%
   * - Engines' arithmetic: combinational cells in ``u_array.g_engine*``
     - 11,680
     - 2.711
     - 4.777
     - 7.489
     - 13.9%
   * - Other logic
     - 97,746
     - 4.877
     - 10.002
     - 14.879
     - 27.6%

The register clock pins come from a second power computation in the same
session, in which every data input and output of every flop gets no
transitions and the clock pin keeps its own. A check against the Liberty
agrees: ``sdfxtp_1`` charges 0.020 pJ for each transition of ``CLK``, so an
engine flop clocked in every cycle costs 3.2 uW, and the second
computation gives 3.16 uW for ``u_array.g_engine[0].u_engine.difference[0]``.
The clock tree equals the sign-off's clock group (15.366 mW), and the
register clock pins and the flops' data side (5.675 mW) make up its
sequential group (18.35 mW).

A repair buffer belongs to the broadcast when the driver it traces back to
is in ``u_window``, is ``u_array.select_current`` or
``u_sequencer.slot_cycle``, or is a gate in ``u_array`` whose inputs all
come from ``slot_cycle`` within four gates, and when its fan-out reaches a
cell of ``u_array``. Synthesis shares part of the engines' sample select
between engines under the name ``u_array``, so reaching an engine by name
is not required.

.. list-table:: Broadcast and other logic (mW)
   :header-rows: 1

   * - Part
     - Cells
     - Internal
     - Switching
     - Total
   * - Broadcast from the search window
     - 605
     - 0.015
     - 0.092
     - 0.107
   * - Broadcast from the current block copy
     - 572
     - 0.024
     - 0.226
     - 0.250
   * - Broadcast from the search cycle
     - 375
     - 0.224
     - 2.298
     - 2.522
   * - Broadcast from the search cycle, decoded in ``u_array``
     - 349
     - 0.084
     - 0.480
     - 0.563
   * - Other: data side of the engines' 3,080 flops
     - 3,080
     - 2.000
     - 2.608
     - 4.608
   * - Other: data side of the other 6,737 flops
     - 6,737
     - 0.526
     - 0.541
     - 1.067
   * - Other: repair buffers off the broadcast
     - 5,372
     - 0.541
     - 3.136
     - 3.677
   * - Other: combinational cells of ``u_array`` outside the engines
     - 4,595
     - 1.081
     - 2.363
     - 3.444
   * - Other: combinational cells of the other units
     - 6,907
     - 0.717
     - 1.292
     - 2.009
   * - Other: port buffers and ties
     - 310
     - 0.013
     - 0.062
     - 0.075

SRAM macros
-----------

The macro's typical Liberty charges 9.589 pJ on every rising and every
falling edge of ``clk0``, whatever ``csb0`` holds. In release 1.0 the
wrapper connects ``clk0`` to the core clock, and the layout drives it
through a buffer of its own (``clkbuf_sram_*``) with no gate, so every
macro takes the same clock power. Port 1 is tied off and its clock
never toggles.

.. list-table:: SRAM power by macro and port (mW)
   :header-rows: 1

   * - Macro
     - Port 0 internal (``clk0``)
     - Port 0 switching (``dout0``)
     - Port 1
     - Leakage
     - Liberty
     - Fixed
     - Total
   * - ``u_field0`` to ``u_field7``, each
     - 1.534
     - 0.0003 to 0.0007
     - tied off, 0
     - 0.0095
     - 1.544
     - 5.000
     - 6.544
   * - ``u_strip0``, ``u_strip1``, each
     - 1.534
     - 0.0013, 0.0014
     - tied off, 0
     - 0.0095
     - 1.545
     - 5.000
     - 6.545
   * - **Ten macros**
     - 15.343
     - 0.007
     - 0
     - 0.095
     - **15.445**
     - **50.000**
     - **65.445**

The access counts come from the activity file's static probabilities
(selected cycles from ``csb0``, writes from ``web0``, over 32,973 cycles)
and from the simulation, which counts at the macro model's pins. The
simulation counts one more edge with ``csb0`` and ``web0`` low than the
static probabilities do. It falls before the first reset, where the
request registers still hold the simulator's initial 0.

.. list-table:: SRAM accesses on the workload
   :header-rows: 1

   * - Macro
     - ``clk0`` edges
     - Selected, activity file
     - Selected, simulation
     - Reads
     - Writes, activity file (simulation)
     - Edges without access
     - Reads used
     - Reads unused
   * - ``u_field0`` to ``u_field7``, each
     - 32,973
     - 3,000 (9.10%)
     - 3,001
     - 1,980
     - 1,020 (1,021)
     - 29,972 (90.9%)
     - 1,485
     - 495 (25.0%)
   * - ``u_strip0``
     - 32,973
     - 8,160 (24.7%)
     - 8,161
     - 3,840
     - 4,320 (4,321)
     - 24,812 (75.2%)
     - 2,880
     - 960 (25.0%)
   * - ``u_strip1``
     - 32,973
     - 7,680 (23.3%)
     - 7,681
     - 3,840
     - 3,840 (3,841)
     - 25,292 (76.7%)
     - 2,880
     - 960 (25.0%)
   * - **Ten macros**
     - 329,730
     - 39,840
     - 39,850
     - 23,520
     - 16,320
     - 289,880 (87.9%)
     - 17,640
     - 5,880 (25.0%)

The counts agree with the slot table. In a field, a field macro takes 255
reads of upper rows, 240 of lower rows and 255 write-backs, and ``u_strip0``
takes 960 reads and 1,080 writes (block rows 0, 2 to 16) against 960 and 960
for ``u_strip1``. The 120 strip writes of block row 16 in each field are
never read back.

A read counts as used when its word, on its way from the read-data flop
through the staging column, the window and the retired column, is taken by
the reference block of a candidate that the array does not exclude at the
field edge, or by the compensated row of the blend, for a block that does
not pass through. A strip read that is used also makes the field read whose
word was copied into the strip used. A block that passes through has its
vector used by nothing and its output equal to its current block, so the
data only such a block takes counts as unused.

.. list-table:: Unused reads by field
   :header-rows: 1

   * - Field of the workload
     - Reads issued
     - Unused
     - Cause
   * - 0 (passes through)
     - 5,880
     - 5,856
     - Taken only by the pass-through search and blend. The 24 reads of
       its last three slots fetch field 1's first columns and are used.
   * - 1 and 2
     - 5,880 each
     - 0
     -
   * - 3
     - 5,880
     - 24
     - The last three slots fetch columns 0 to 2 of a next field that
       the workload does not send.

Every used read is taken by the search, and a third to a half of the used
field reads are also taken by the blend. None is used only through its strip
copy. The rows of block row ``R+1`` are read twice, as the lower rows of
row ``R`` and as the upper rows of row ``R+1``, and both reads are used.

What the figures suggest
------------------------

The clock is half of the logic power: 15.4 mW in the tree and 12.7 mW in
the flops' clock pins, 52% of 53.9 mW. The engines' 3,080 pipeline flops
take 9.7 mW of the clock-pin power (77%), and they are clocked in every
cycle of the sustained search, so clock gating cannot recover it. Fewer
pipeline bits in the engines (the 128-bit difference register of each
engine is the widest stage) would reduce both the clock-pin power and the
tree's leaves.

The broadcast buffers take 3.4 mW (6.4%), and 3.1 mW of it is the search
cycle: ``slot_cycle`` changes in every cycle and reaches the sample selects
of all ten engines through 724 repair buffers. The window columns shift
once a slot and cost only 0.11 mW. A copy of the search cycle, or its
decoded select, registered beside each engine would replace most of these
trees.

The macros' clock edges without an access cost the most. A field macro is
selected in 9.1% of the cycles and a strip macro in about 24%, yet each
takes 1.534 mW from ``clk0``. With ``clk0`` gated to the cycles the request
register selects, the ten macros would take 1.85 mW of their Liberty power
in place of 15.34 mW, 13.5 mW less on this workload. The fixed 5 mW a macro
is the grid budget's figure and would not change.

Unused reads matter little. In this workload they are a quarter of the
reads, but all of them belong to the first field, which passes through, or
to the last three slots. In a run of fields back to back there are none.
Skipping the fetch in a pass-through field would save 5,856 accesses, about
0.27 mW over this run, and only once the macro clocks are gated.

Not checked
-----------

* Only the typical corner and the one workload. The SRAM figures rest on
  the typical-only Liberty and are estimates.
* The activity comes from the sign-off's zero-delay netlist simulation, so
  glitch power is not counted.
* The switching of the nets driven straight from the ``clk`` and
  ``reg_clk`` ports is not counted, because no cell drives them, as in the
  sign-off.
* The broadcast is found from the repair buffers' names. Buffers and
  inverters that synthesis put on the same nets (such as
  ``u_array._04724_``) count as the logic of their unit. Gates that decode
  the search cycle are followed four gates deep.
* The read tracking ran on the RTL of ebd487f, not on the netlist.

Running the scripts
-------------------

``scripts/power_breakdown.tcl`` takes its inputs from the environment. Set
``POWER_SPEF``, ``POWER_ACTIVITY`` (a file of ``::so::activity`` lines) and
``POWER_OUT`` (the folder for the tables), and either ``POWER_ODB`` or
``POWER_DEF``. The layout tool reads only databases of its own schema, so
give it a sign-off run's DEF. ``POWER_PORTS_SDC`` replaces
``constraints/func.sdc`` for the port loads, ``POWER_WORKLOAD_NS`` turns the
static probabilities into access counts, and ``POWER_REFERENCE_MW`` prints
the difference from a logic figure you give. With ``SIGNOFF`` the sign-off's
output folder, run it from the repository root with the layout tool's
``-exit`` option (the ``layout`` command of ``tools/tools.mk``):

.. code-block:: sh

   POWER_DEF=$SIGNOFF/layout/final.def \
   POWER_SPEF=$SIGNOFF/parasitics/tt_025C_1v80.spef \
   POWER_ACTIVITY=$SIGNOFF/activity/activity.tcl \
   POWER_OUT=build/power_1_0 POWER_WORKLOAD_NS=412161 POWER_REFERENCE_MW=53.851 \
   $LAYOUT -exit scripts/power_breakdown.tcl

It takes about 10 s with four threads, prints each table as it goes and
writes them to ``POWER_OUT`` (``by_unit.tsv``, ``by_kind.tsv``,
``other_logic.tsv``, ``broadcast.tsv``, ``sram.tsv``, ``repair_buffers.tsv``
with each buffer's source, and ``instances.tsv`` with every cell's unit,
kind and power). It stops with ``power: cannot run`` and exit code 2 when an
input is missing, a pin has no activity, an activity entry names no pin, or
a table does not add up to the logic total.

``scripts/sram_access_count.sh`` builds the locked testbench with the
counters bound in and runs the workload. Give it the checkout to simulate,
the repository by default, and ``SRAM_COUNT_BUILD`` for the build folder
(``build/sram_access_count`` by default). It takes about a minute, and
fails unless the bench passes, every macro reports and the tracking held:

.. code-block:: sh

   mkdir /tmp/release_1_0
   git archive ebd487f | tar -x -C /tmp/release_1_0
   scripts/sram_access_count.sh /tmp/release_1_0
