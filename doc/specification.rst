Rear-layer stabilizer specification
===================================

The rear-layer stabilizer removes halo flicker from the rear (luminance)
cell of the dual-cell broadcast monitor processor. For every field it
finds one motion vector for each 4x4 block against the previous stabilized
field, blends the motion-compensated previous block into the current one,
sends the result to the upsampler and writes it back as the reference for
the next field. The block is implemented flat as ``stabilizer`` on
sky130hd, with ten ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros, as one
layout signed off in two speed grades: 80 MHz, the product's, and 100 MHz
(section "Speed grades").

This document is the reference for the RTL, the reference model and the
testbench. The RTL is frozen at ten engines with the column-run candidate
assignment; a later RTL change needs a reason from a report, a review or a
failing test. Port timing, the register map and the outcome of colliding
requests are in the interface description. The review findings and the
tests that cover them are in the design review record.

Field format
------------

A field is 120 x 68 samples of 8 bits, one sample per 16x16 panel pixels.
It is sent as 510 blocks of 4x4 samples in raster order, 30 blocks per
block row and 17 block rows. Block ``(bx, by)`` covers samples
``x = 4bx .. 4bx+3`` and ``y = 4by .. 4by+3``. A block is sent as four
beats, one block row per beat, top row first.

.. list-table:: Input beat (``dil_data``)
   :header-rows: 1

   * - Bits
     - Content
   * - 7:0, 15:8, 23:16, 31:24
     - samples ``x = 4bx .. 4bx+3`` of row ``y``, leftmost in 7:0
   * - 39:32, 47:40, 55:48, 63:56
     - headroom of the same four samples, in the same order

An output beat (``ups_data``) carries the four stabilized samples of one
block row in the order of bits 31:0 of the input beat. Output blocks leave
in input order, so a field is 2,040 beats each way.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Input buffer
     - Capture register at the west edge, loaded every cycle, and a FIFO
       of eight beats (two blocks). ``dil_ready`` is driven by a flop.
   * - Sequencer
     - Block slot counter, block, row and field counters, the memory slot
       table, the first-block tag and the per-field settings.
   * - Search window and loader
     - Five word columns of 12 rows (20 x 12 samples), a staging column
       that the loader fills during the slot and a retired column that
       keeps the column shifted out for one more slot.
   * - SAD array and minimum select
     - ``ENGINES`` engines, each one 16-sample SAD per cycle, followed by
       the minimum over the engines, the running minimum of the block and
       the biased comparison.
   * - Vector line
     - The final vectors of the previous block row (30 entries) and of the
       left neighbour.
   * - Blend
     - One block row per cycle, out of the compensated block and the
       current block, with a per-sample gain.
   * - Output buffer
     - FIFO of eight block rows, outputs from flops.
   * - Register port
     - Four-phase request and acknowledge on ``reg_clk``, registers on
       ``clk``.
   * - Field and strip memory
     - Ten ``sram_256x32`` wrappers, each with its own port registers,
       read-data flop and a clock gate that clocks the macro only in the
       cycles that access it.

Motion search
-------------

The search range is -8 to +8 samples horizontally (``dx``) and -4 to +4
vertically (``dy``), 153 candidates. Candidate ``n`` stands for

.. math::

   n = 17\,(dy + 4) + (dx + 8), \qquad 0 \le n \le 152

so ``n = 76`` is the zero vector. The reference block of a candidate is
the 4x4 block of the previous stabilized field at ``x + dx``, ``y + dy``.
A candidate whose reference block reaches outside the field
(``4bx + dx < 0``, ``4bx + dx + 3 > 119``, ``4by + dy < 0`` or
``4by + dy + 3 > 67``) is excluded. The zero vector is never excluded.

The SAD of a candidate is the sum over the 16 samples of
``|current - reference|``, 12 bits unsigned. A block takes
``P = ceil(153 / ENGINES)`` search cycles. The candidates are taken in
column order, ``dx`` outer and ``dy`` inner, and each engine takes a run
of ``P`` of them: engine ``e`` evaluates in search cycle ``c`` the
candidate at position ``i = e * P + c`` of that order, with

.. math::

   dx = \lfloor i / 9 \rfloor - 8, \qquad dy = (i \bmod 9) - 4

Each engine then reads at most six of the window's 20 sample columns,
which keeps the select network's wires short. The order of evaluation is
not the order of ``n``, so every comparison that decides a tie compares
``n`` itself. ``P`` is the block
slot length: 20 cycles for the planned eight engines, 22 for seven and 16
for ten. The design has ten engines. Trial synthesis gave 33,000 placed
cells at eight engines and 36,900 at ten, and ten comes nearest the
planned 38,000, so ``P = 16``.

Bias and tie-break
~~~~~~~~~~~~~~~~~~

The cost of a candidate is its SAD less the search bias ``BIAS`` where the
candidate equals the final vector of the left neighbour ``(bx-1, by)`` or
of the upper neighbour ``(bx, by-1)``. The bias is subtracted once, also
where both neighbours have that vector. A neighbour counts only where it
exists in the same field (``bx > 0`` for the left one, ``by > 0`` for the
upper one) and its vector is not excluded for the current block. The cost
is signed. The winner is the candidate of lowest cost, and of equal costs
the one of lowest ``n``.

The left neighbour's vector is final only some cycles into the current
block's search, so the array does not apply the bias candidate by
candidate. It keeps the lowest unbiased SAD with its ``n`` (lowest ``n`` on
ties), holds the SADs of the first search cycles until the left vector is
known, and captures the SADs at the left and upper vectors. After the last
candidate it makes one comparison between three entries, ordered by cost
and then by ``n``:

* the lowest unbiased SAD and its ``n``
* the left vector's SAD less ``BIAS`` and its ``n``, where it counts
* the upper vector's SAD less ``BIAS`` and its ``n``, where it counts

The result equals the lowest biased cost over all candidates with the
lowest-``n`` tie-break. The unbiased entry can only stand for a candidate
that is not a neighbour's vector or that ties with its own biased entry,
so it never wins with too high a cost.

Blend
-----

For each sample of the block, with ``cur`` the current sample, ``hr`` its
headroom and ``prev`` the sample of the previous stabilized field at the
winning vector:

.. math::

   d &= prev - cur \qquad (-255 \ldots 255) \\
   g &= \min(\mathrm{GAIN}[\,|d| \gg 4\,],\ hr) \qquad (0 \ldots 255) \\
   out &= cur + \left\lfloor \frac{g \cdot d + 128}{256} \right\rfloor

The floor is an arithmetic shift right by 8 of the 17-bit signed sum. The
result always lies between ``cur`` and ``prev``, so it needs no clipping.
``GAIN`` is the gain curve of 16 entries of 8 bits, one for each range of
16 values of ``|d|``. A gain of 256 would be a full copy of the previous
field and is not available, so a static scene converges on the previous
field but never replaces the current one.

First field and pass-through
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first field after a core reset, and the first field that enters the
search after ``CONTROL.RESTART`` is written, passes through: every output
sample equals its current sample, and the field is written back as the
reference for the next one. The search still runs in a pass-through
field, but its vectors are used by nothing.

Per-field settings
~~~~~~~~~~~~~~~~~~

Every block of a field uses one set of settings: ``BIAS``, ``GAIN`` and
the pass-through flag. They are the values held by the registers when
the field's first block enters the search (slot cycle 0 of its slot). The
first block carries a tag through the pipeline. The tag copies the
settings into a field copy at search entry, and the field copy moves into
the resolution stage (``BIAS``) and into the blend stage (``GAIN``,
pass-through) when the tagged block reaches each of them. With fields back
to back, the last block of a field is resolved and blended while the next
field's first block is searched, and it still uses its own field's
settings.

Memory organisation
-------------------

The previous stabilized field is stored in place: as each block is
blended, its result overwrites its reference in the field memory. A word
holds four samples of one block row (one word column ``w = x div 4``), in
the byte lanes of the input beat.

.. list-table:: Memory map
   :header-rows: 1

   * - Memory
     - Macro
     - Byte lane
     - Address
   * - Field sample ``(x, y)``
     - F\ ``m``, ``m = 2 (y mod 4) + (w mod 2)``
     - ``x mod 4``
     - ``(y div 4) * 15 + (w div 2)``, 0 to 254
   * - Strip word of row ``y``, word column ``w``
     - S\ ``((y div 4) mod 2)``
     - ``x mod 4``
     - ``(y mod 4) * 30 + w``, 0 to 119

F0 to F7 are ``u_field0`` to ``u_field7`` and S0, S1 are ``u_strip0`` and
``u_strip1``. Address 255 of the field macros and addresses 120 to 255 of
the strip macros are never used.

The strip holds the old rows of the previous block row. While block row
``R`` is searched, rows ``4R-4`` to ``4R-1`` of the field memory already
hold the current field's output, and their old values are read from the
strip instead. The loader writes rows ``4R`` to ``4R+3`` of each column it
fetches into strip S\ ``(R mod 2)`` before they are overwritten, and reads
rows ``4R-4`` to ``4R-1`` from strip S\ ``((R-1) mod 2)``.

For comparison, the withdrawn 512-word banking held the field in four
macros (macro ``y mod 4``, address ``(y div 4) * 30 + w``) and the strip
in one macro with a half for each parity of ``R``. The 256-word banking
splits each field macro by word-column parity and the strip macro by
half. Access cycles, the slot table and the read stage are the same in
both, so the figures derived below hold for both.

Search window
~~~~~~~~~~~~~

For block ``(bx, by)`` the window holds word columns ``bx-2`` to ``bx+2``
(positions 0 to 4) of rows ``4by-4`` to ``4by+7`` (window rows 0 to 11).
Candidate ``(dx, dy)`` reads window rows ``dy+4`` to ``dy+7`` and window
sample columns ``dx+8`` to ``dx+11``. At the end of the slot the window
shifts by one column: position 0 moves into the retired column, position
``i`` into ``i-1``, and the staging column into position 4.

The loader fetches one column per slot, the one that enters position 4 at
the end of the slot: word column ``bx+3`` of block row ``by``. For the last
three blocks of a row (``bx+3 >= 30``) it fetches word column ``bx-27`` of
block row ``by+1`` instead, and after the last block row of a field the
columns 0 to 2 of block row 0 of the next field. Those columns land in
window positions that the current block treats as outside the field, and
they are in place when the next row starts. A column fetched for block row
``R`` holds rows ``4R-4`` to ``4R+7`` of that column.

The blend of block ``k`` runs in the slot after its search, once the window
has shifted. The compensated block then lies in the retired column and
positions 0 to 3. This covers ``dx`` from -8 to -5, which needs word column
``bx-2``, also at the end of a block row, where positions 0 and 1 still
hold columns 28 and 29 of the finished row.

Block slot and slot table
-------------------------

The sequencer runs in slots of ``P`` cycles, numbered 0 to ``P-1``. A slot
is one of two kinds:

* A search slot starts when a whole block is in the input FIFO and the
  output FIFO can take the four rows of a block that waits for its blend.
  It moves the block out of the input FIFO, searches it, fetches the next
  column and shifts the window at its end. It also resolves, blends and
  writes back the block searched in the slot before, if that block has not
  been blended yet.
* A drain slot starts when a block waits for its blend, no whole block is
  in the input FIFO, and the output FIFO has room. It resolves, blends and
  writes back that block and does nothing else: no fetch, no shift.

With neither condition met the sequencer waits, and checks again in every
cycle. A slot always runs to its end.

The table gives the cycles of one slot at ``P = 16``. The cycle of a memory
access is the cycle in which the request leaves the sequencer. The
wrapper's port register takes it at the end of that cycle, the macro
registers it one cycle later, and the read-data flop takes ``dout0`` at the
end of the cycle after that. Read data is therefore usable three cycles
after the request cycle.

.. list-table:: Slot table (``P = 16``)
   :header-rows: 1

   * - Cycle
     - Search of block ``k``
     - Resolution and blend of block ``k-1``
     - Memory
   * - D
     - ``block_pop``, search register loads at the end of D
     - blend register loads at the end of D
     -
   * - 0
     - settings into the field copy (first block of a field)
     -
     - field reads, rows ``4R`` to ``4R+3`` (four macros); strip read,
       row ``4R-4``
   * - 1
     -
     -
     - field reads, rows ``4R+4`` to ``4R+7``; strip read, row ``4R-3``
   * - 2, 3
     -
     -
     - strip reads, rows ``4R-2``, ``4R-1``
   * - 3 to 6
     - staging rows load from the read-data flops
     - last SADs, running minimum, biased costs
     -
   * - 4 to 7
     -
     -
     - strip writes, rows ``4R`` to ``4R+3``
   * - 6
     -
     - three-entry comparison, the vector is final at the end of the
       cycle
     -
   * - 7 to 10
     -
     - compensated row ``r`` registered in cycle ``7+r``
     -
   * - 8 to 14
     -
     - blend, row ``r`` in at ``8+r`` and out at ``11+r``
     -
   * - 11 to 14
     -
     - output FIFO push of row ``r`` at ``11+r``
     - write-back of row ``r`` into F\ ``2r + (bx mod 2)`` at ``11+r``
   * - 0 to 15
     - select register, the ten candidates of search cycle ``c`` at the
       end of cycle ``c``; SAD at the end of ``c+3``; running minimum at
       the end of ``c+6``
     -
     -
   * - 15
     - window shift, staging column into position 4
     -
     -

Cycle D is the cycle in which the sequencer chooses the slot: the last cycle
of the slot before, or an idle cycle. A search slot needs output room only
where a block waits for its blend, because a search slot pushes rows only
for that block.

Reads that fall outside the field (rows ``4R-4`` to ``4R-1`` for ``R = 0``,
rows ``4R+4`` to ``4R+7`` for ``R = 16``) are not issued. Per slot a field
macro sees at most three accesses (two fetch reads and one write-back) and
a strip macro four, each in its own cycle. Every wrapper carries an
assertion that fails when a read and a write request meet in one cycle.

The write-back and the strip writes must fall inside the slot for every
legal ``ENGINES``, which an elaboration check in the package holds. The
cycle numbers above are also held by the RTL's own assertions and by the
bench's figures.

Throughput and field latency
----------------------------

With the input never empty and the output never stalled, every slot is a
search slot and an output block leaves every ``P`` cycles. The bench's
figure ``block_cycles`` is the largest interval between the first beats of
two consecutive output blocks in its sustained workload, and must equal
``P`` (16 cycles at ten engines).

The field latency is the number of cycles from the cycle in which the last
input beat of a field is accepted to the cycle in which the last output
beat of that field is sent. Under a sustained, back-pressured input, the
input FIFO is full when the last beat arrives, so the last block waits
behind one block. The derivation and its figure are given in the section
*Latency derivation*, and the bench's figure ``field_latency_cycles`` must
equal it. The budget is 12,800 cycles (160 us).

Latency derivation
~~~~~~~~~~~~~~~~~~

Take a sustained, back-pressured input and an upsampler that never
stalls. The input FIFO then holds two blocks when a search slot starts, the
pop frees four entries, and ``dil_ready`` is high in cycles 0 to 3 of every
slot. The beats of block ``j+2`` are therefore accepted in cycles 0 to 3 of
the slot that searches block ``j``.

For the last block ``k`` of a field, the last beat is accepted at the end of
cycle 3 of the slot that searches block ``k-2``. Block ``k-1`` is searched
in the next slot and block ``k`` in the one after. Block ``k`` is resolved
and blended in the slot after its search, whose row 3 is pushed into the
output FIFO in cycle 14 and sent in cycle 15. The latency is therefore

.. math::

   L = (P - 3) + P + P + 15 = 3P + 12

which is 60 cycles at ``P = 16`` (0.75 us), far inside the budget of
12,800 cycles. It is 78 at seven engines, 72 at eight and 63 at nine.

The derivation uses only the slot length, the slot table and the read
stage, which are the same for the 512-word banking. Its figures for the block rate
(``P`` cycles) and the field latency (``3P + 12`` cycles) are therefore the
same, and the bench checks that the 256-word banking gives exactly 16 and
60.

When no slot runs beyond cycle ``a + 2``, for example with every block at
least ``2P`` cycles after the one before, the last block's last beat,
accepted in cycle ``a``, gives the last output beat in cycle
``a + P + 18``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 12.5 ns (80 MHz grade) or 10.0 ns (100 MHz grade)
     - everything but the register port's ``reg_clk`` side
   * - ``reg_clk``
     - 50 ns, asynchronous to ``clk``
     - register port request, acknowledge and read data

``reg_clk`` may stop while no register transfer is in progress and neither
reset is asserted; the core does not need it.

Both resets assert asynchronously and are released through two-flop
synchronizers in their own domain. In ``test_mode`` the synchronizers are
bypassed and the reset pins drive the flops directly, so scan can control
them.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the whole ``clk`` domain: FIFOs, window, pipelines,
counters and registers. ``dil_ready`` and ``ups_valid`` are low while it is
asserted and until the first cycle after the synchronizer releases it. The
partial field is dropped: the next beat accepted is beat 0 of block 0 of a
new field, and that field passes through. No port marks the start of a
field, so the dilation unit and the upsampler must restart their fields
with ``rst_n``. The ``reg_clk`` side runs on: the core reset clears none of
its flops, and reaches it only where it stops ``reg_ack`` from rising and
``reg_rdata`` from loading. These two decisions fall on different edges, so
a reset that asserts near either edge cannot leave ``reg_ack`` high over
read data that it cut, nor a finished transfer still requested. A register
transfer that the core reset cuts is described in the interface
description.

The field and strip memories are not cleared, and their contents are
undefined after a core reset. A reset that asserts while an access is under
way can cut the macro's clock pulse short and write a word that no request
named. Nothing uses such a word, since the pass-through field that follows
the reset uses none of the data that it reads, and rewrites the field and
strip words before the next field reads them.

Register-port reset (``reg_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register-port reset clears the ``reg_clk`` side of the register port:
``reg_ack`` and ``reg_rdata`` at once, and the handshake's state on the
next ``reg_clk`` edge, so that the decision to start a transfer changes only
at edges. The acknowledge synchronizer is not cleared: it follows the
core's acknowledge. The core runs on, with its
registers unchanged. The flops that hold the transfer's address, write
enable and data are not cleared by it.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 200 ns, which is four ``reg_clk``
cycles and 16 ``clk`` cycles, with both clocks running. The four
``reg_clk`` cycles let the register port withdraw or finish a transfer
cut by the reset (two synchronizer stages each way). A core reset must also
outlast an acknowledge already in the acknowledge synchronizer, which the
block stops only while ``rst_n`` is low; a reset of under three
``reg_clk`` cycles can let it through after the release, and the 16 ``clk``
cycles cover the core's reset synchronizer and the request synchronizer
with margin.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``reg_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 12.5 ns or 10.0 ns, by grade
     - 50 ns
     - 0
     - 0
   * - ``shift``
     - 50 ns
     - 50 ns
     - 1
     - 1

Every flop is on one of eight scan chains (``scan_in[7:0]``,
``scan_out[7:0]``). Chains 0 to 6 hold the ``clk`` flops and chain 7 the
``reg_clk`` flops, stitched by location, so no chain crosses a clock
domain and none needs a lockup latch. No chain ends on a synchronizer's
first stage. The RTL declares the scan ports and ties ``scan_out`` low; the
chains are stitched in the layout. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` cells behind the ``clock_gate`` wrapper, with
their test enable on ``scan_en``.

Floorplan
---------

The die is a 3:2 rectangle, long sides north and south, and the core lies
about 20 um inside it on every side. The margin carries the tie wires of
the SRAMs' unused port 1, whose pins face the core edge. The outline is
derived from the synthesized netlist of the frozen RTL with scan flops,
and is fixed with it.

The die height ``h`` follows from the core area ``A`` and the margin
``m`` = 20 um, since the core is ``(1.5 h - 2m) x (h - 2m)``. The core
width is then rounded to four macros and three channels on the site grid,
the die height is set to two thirds of the die width, and the core height
is rounded to the nearest whole row. The die starts at the origin, and the
core lies on the 0.46 um site grid and the 2.72 um row grid inside it, so
each margin is within half a row of 20 um.

.. list-table:: Outline derivation
   :header-rows: 1

   * - Quantity
     - Value
   * - Macro area, ten macros of 479.78 x 397.5 um
     - 1,907,126 um2
   * - Standard-cell area with scan flops
     - 446,008 um2
   * - Core area ``A``, macros plus cells at 46% utilization
     - 2,876,709 um2
   * - Die height from ``(1.5 h - 40) (h - 40) = A``
     - 1,418.20 um
   * - Channel between field macros, ``(1.5 h - 40 - 4 x 479.78) / 3`` on the 0.46 um site grid
     - 56.12 um
   * - Core width, ``4 x 479.78 + 3 x 56.12``
     - 2,087.48 um
   * - Die, width x height
     - 2,127.48 x 1,418.32 um (1.5000 to 1, 3,017,447 um2)
   * - Core height, ``1418.32 - 40`` rounded to whole 2.72 um rows
     - 1,379.04 um (507 rows)
   * - Margins, west, south, east and north
     - 20.24, 19.04, 19.76 and 20.24 um
   * - Standard-cell utilization of the frozen cell area
     - 45.9%
   * - Central band, ``1379.04 - 2 x 397.5``
     - 584.04 um
   * - Gap below and above each strip macro, ``(584.04 - 479.78) / 2`` on the row grid
     - 51.30 um and 52.96 um

Utilization is the standard-cell area, taps, fill and decap aside, over
the core area less the macros' area. Sign-off's own utilization figure
counts the macros as well, so it reads about 82%.

.. list-table:: Macro placement
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
     - Pins face
   * - F0, F2
     - north row, first and third from the west
     - MY
     - south, control pins east
   * - F1, F3
     - north row, second and fourth
     - R0
     - south, control pins west
   * - F4, F6
     - south row, first and third
     - R180
     - north, control pins east
   * - F5, F7
     - south row, second and fourth
     - MX
     - north, control pins west
   * - S0
     - west end of the central band
     - R90
     - east, control pins south
   * - S1
     - east end of the central band
     - R270
     - west, control pins north

The field macros lie flush with the core's north and south edges, and the
strip macros flush with its west and east edges, so no short row forms
beside them. Cells beside the outer sides of the strip macros could reach
the band only through the gaps, so the band takes that area instead. Every
field macro's port-0 control pins face a channel, and the strip macros'
control pins face a gap (S0's the gap below it, S1's the gap above it). Of
the strip macros' port-1 pins, ``clk1`` and ``addr1[0]`` face the core
edge, ``csb1`` and ``addr1[3:1]`` face the other gap and ``addr1[7:4]``
face the band, and their tie cells stand in the gap rows and the band. The
first and third channels of each row carry the control pins of two macros,
and the middle channel carries none. Rows run through the channels and the
gaps beside the strip macros, but soft blockages keep the global placer
out of them, so they carry mainly wires. Only cells that belong beside a
pin stand there: the read-data flops next to the corner macros' ``dout0``
pins, tie cells, the buffers and capture flops of the south-edge ports,
and the clock trunk's buffers in the south row's middle channel. The
search window and the SAD array fill the middle of the band, with the
window's words and the engines in column order (engine 0 and word 0 at the
west in the release 1.2 layout; the placer chooses the direction). The
port registers and read-data flops sit along the macros' pin edges. In
the release 1.2 layout the input buffer, block register and blend sit at
the west of the band beside S0, and the minimum select, vector line and
output buffer at its east end beside S1, next to the ``ups_*`` pins.

Every engine's select stage decodes the slot cycle. From release 1.3 the
sequencer keeps a register copy of the slot cycle and of the search flag
for each of three engine groups (engines 0 to 2, 3 to 6 and 7 to 9), which
follows the same updates in every cycle, and each group decodes its own
copy. The groups' borders fall on the lines near x = 800 and 1,300 um that
the global route crowds, where the decode that synthesis had shared across
all ten engines made about 200 of the nets crossing the band. An
assertion in the sequencer holds every copy to the original.

``dil_*`` pins lie on the west edge, split between the heights of the two
gaps beside S0. ``ups_*`` pins lie on the east edge, split the same way
between the gaps beside S1. The register port, scan, ``test_mode``, both
clocks and both resets lie on the south edge in the south row's middle
channel and the margin beside it. From release 1.1 on, every signal pin
keeps its shape and position: the pin plan (``flow/stabilizer/pins.tcl``,
written by ``make pin-plan`` from release 1.1's abstract) draws each pin
at the floorplan, the floorplan check holds the placed and the final
layout's signal pins to it, and ``make check-pin-plan`` holds the committed
abstract to it. The supply pins are the met5 strap ends, which the grid
places. Release 1.1 had moved 123 of the 165 pins of release 1.0 within
their edge regions, because the pin placer then ordered them by the
netlist. A port added or removed later fails the floorplan until the pin
plan is extended by hand and the change is given to integration as a new
abstract.
Signals route on met1 to met4. The power grid has met1 rails on the rows,
met4 straps over the rows and met5 straps across the die, joined to the
field macros' met4 rings and laid over the rotated strip macros' rings.
Power enters at the met5 strap ends on the west and east edges, so nearly
all of the static drop lies on met5.

The met4 straps of each net stand 108.56 um apart, 1.6 um wide. Each strap
reaches the rails through a via stack at every row, and the stack's met2
and met3 pads cut the band's horizontal tracks, so the straps are no
denser than the rails need. A rail is shared by two rows, 5.44 um of
height, and carries about 0.19 uA/um (50 mW of logic over about 0.8 mm2
at 1.8 V). Fed from both ends over 108.56 um it drops about 0.07 mV on
its 0.26 ohm/um, and each via stack carries about 20 uA, against 0.29 mA
for one via1 cut. A channel that holds a strap of one net only gets a
strap of the other from the grid generator's channel repair. The met5
straps are 1.6 um wide and alternate between the nets every 13.485 um,
a pitch chosen so that a ground strap runs along the south ground ring and
a power strap along the north power ring of each turned strip macro, whose
met4 rings run east to west.

The cells fill about 46% of the core less the macros, but the channels
and gaps hold no logic, so the placer sees about 59% of the area it may
use, and about 87% once the padding of the window and the engines and the
buffers of placement are counted. These figures are those of the outline's
derivation. In release 1.2 the routed cells take 553,552 um2, about 57% of
the core less the macros, after the rebuilt arithmetic and the repair at
10 ns (*Whole sign-off of release 1.2*).

Clocking
--------

``clk`` enters at the south centre. A trunk of five ``clkinv_16`` stages,
none more than 200 um apart, runs from the pin north through the south
row's middle channel to the centre of the band. From there an H-tree of
five inverter levels spreads along the band's centre line to four taps,
an eighth of the cell width either side of the quarter points of the cells
between the strip macros (x = 418 to 1,710 um). Every branch from the
centre to a tap has the same cells and lengths, 323 um and then 161 um, so
the taps are clocked together, and every inverter drives one stretch of at
most 161 um or its neighbour. The trunk and the H-tree are placed by the
clock stage, held as placed, and route with a rule of double width and
spacing.

The placer stands a clock gate beside its enable logic, while the
registers it gates can spread over half the band (the window's column
gates drive 384 registers each). Right after global placement, every gate
on ``clk`` other than the SRAMs' gates is therefore copied for each group of
at most 40 of its registers within 150 um, and each copy stands at its
group's centre with the gate's own clock, enable and test enable. In the
release 1.3 layout 173 gates have 393 copies. Each register and gate copy
hangs on the tap nearest to it along the band, and the tree builder builds
the rest of the tree from the four taps. It balances the branches behind
the gates against the free registers, and every gate on ``clk`` is the
strongest gate cell (``sdlclkp_4``), held at that strength while the tree
is built. The clock nets above the leaves route on met3 and met4, where a
wire has about a fifth of the resistance of met1 and met2; the leaf nets
route with the signals at default width. ``reg_clk`` has its own small
tree behind a root buffer at its pin.

The clock pin of each SRAM is driven by its wrapper's macro clock gate,
which the clock stage turns into an ``sdlclkp_4`` and stands beside the
pin. The gate is fed from the tree net within 150 um (300 um where none
stands that near) whose arrival, plus the gate's own delay, comes closest
to the mean arrival at the wrapper's other registers. It passes an edge
only in a cycle in which the wrapper's request register holds a read or a
write. The macro gates its word lines, precharge, sense amplifiers and
write drivers with the registered chip select, but its clock buffer and
its 46 port-0 input flops switch on every edge, selected or not. At ten
engines and on the sustained workload a field macro is selected in about
9% of the cycles and a strip macro in about 25%. ``dout0`` keeps its value
while the clock stands, and the read-data flop takes it only after a read.
In ``shift`` mode ``scan_en`` opens the gate.

The clock stage feeds each macro's gate from a tree net whose arrival comes
0.7 ns (at ss, on the placement estimate) before the mean of its wrapper's
registers. The macro's inputs must hold for up to 0.39 ns after the ``clk0``
rise at ss, and the advance keeps those paths clear of hold cells at the
crowded pin edges. The wrapper's port 1 is clocked by a gate of its own that
passes the clock only while the core is in reset, so that port 1's flops load
``csb1`` high. Left at their power-up state they could hold a port-1 word
line on, which slowed that row's read by 0.17 ns at ss and its write three
times at ff (runs/sram_characterization_1_4.rst). Reset asserting just before
a rise can cut a narrow pulse on ``clk1``; the full pulses that follow while
reset is held load the flops again. The clock stage stands this gate beside
the ``clk1`` pin and types its net as a clock.

.. list-table:: Clock tree at ss_100C_1v60, routed (release 1.3, commit 56173c0; arrival midway between early and late, on the flow's final extraction)
   :header-rows: 1

   * - Part
     - Depth
     - Delay
   * - Trunk and H-tree, pin to a tap's output
     - ten inverters
     - about 1.65 to 1.75 ns
   * - Tap to a register
     - a buffer of the taps' split, the tree builder's buffers, the gate
       copy and any buffers behind it
     - about 1.1 to 1.7 ns
   * - Insertion
     -
     - 2.85 to 3.37 ns, mean 3.10 ns

The registers spread over about 0.52 ns at the slow corner (0.64 ns in
release 1.2): the tree builder balances the branches behind the gate copies
against the free registers on its placement estimate only, each tap's
subtree has its own depth, and the ECO's slew repair adds about 0.1 ns
(runs/clock_route_1_3.rst). The specification's target of 0.3 ns is not
met and is on the pending list.

The closing ECO then moves some leaves later on purpose. Where an engine's
adder path misses setup because its launching registers sit on another tap
than the capturing ones, the capturing leaf's buffer or clock gate takes a
weaker drive or a delay cell in front of it, as far as the worse of setup
into and out of its registers gains, while hold into them, the clock's
slew and the port registers keep their margins. Read clocks and crossings
are left alone. Up to 64 leaves move, by up to about 0.75 ns
(runs/signoff_1_5.rst).
The port budgets count from the mean clock arrival at the registers, so
the registers on port paths must stay within 3% of the period or 500 ps of that mean, as
sign-off allows with macros.

At ss_100C_1v60 a path of the 80 MHz grade has 12.5 ns less 0.375 ns of
uncertainty, about 0.5 ns of data-path derate and 0.25 ns of clock-path
derate, 1.25 ns of scan flop clock-to-output and setup and about 0.5 ns of
skew, which leaves about 9.6 ns of logic and wire per stage.

At 10.0 ns (the 100 MHz grade) the same terms leave much less. The
uncertainty (0.375 ns), the flop's clock-to-output and setup (1.25 ns) and
the skew (about 0.4 to 0.5 ns) do not shrink with the period, and the
derate shrinks only with the path: 10.0 less 0.375, about 0.4 of derate,
1.25 and about 0.4 of skew leaves about 7.6 ns of logic and wire a stage,
five to six full-adder delays at ss (a ``fa_1`` carry takes about 1.0 ns
there). The stage budget at 10 ns is therefore:

.. list-table::
   :header-rows: 1

   * - Term at ss_100C_1v60
     - 80 MHz
     - 100 MHz
   * - Period
     - 12.5 ns
     - 10.0 ns
   * - Setup uncertainty
     - 0.375 ns
     - 0.375 ns
   * - Data-path derate (5% of the path)
     - about 0.5 ns
     - about 0.4 ns
   * - Scan flop clock-to-output and setup
     - 1.25 ns
     - 1.25 ns
   * - Register spread on the path
     - about 0.5 ns
     - about 0.4 ns
   * - Logic and wire left for a stage
     - about 9.6 ns
     - about 7.6 ns

Every stage built to the 80 MHz rule was at or over 7.6 ns: timed with the
10 ns constraints, release 1.1 missed on 1,569 endpoints in every
arithmetic family (the record of that run lists them by family). The
arithmetic is therefore built of shallow structures (section "Arithmetic
structures"), whose depth grows with the logarithm of the width.

SRAM read timing
~~~~~~~~~~~~~~~~

The macro takes its address at the ``clk0`` rise, precharges in the high
phase, and reads in the low phase: ``dout0`` settles t_fd after the fall and
holds until t_min after the next rise. The figures of the views, bounds
over the grid of ``clk0`` slews and ``dout0`` loads at both grades'
waveforms (runs/sram_characterization_1_5.rst, ``sram/measured_1_5.json``), are:

.. list-table::
   :header-rows: 1

   * - Corner
     - t_fd after the fall
     - t_min after the next rise
     - Minimum high phase
   * - ss_100C_1v60
     - 6.44 to 6.66 ns
     - 3.84 ns
     - 2.0 ns
   * - tt_025C_1v80
     - 3.79 to 3.95 ns
     - 1.94 ns
     - 1.5 ns
   * - ff_n40C_1v95
     - 2.67 to 2.81 ns
     - 1.35 ns
     - 1.0 ns

t_fd includes the far bit's word-line and bit-line delay (36, 29 and 23 ps)
and the control nets' wire load, which release 1.4's figures (6.35 to
6.56 ns at ss) left out. At both grades the next rise comes before
``dout0`` has settled at ss, and the read holds until the reset t_min
later.

The read therefore has the low phase less its uncertainty, not the period.
The block needs a low phase of at least 6.0 ns at ``clk`` in either grade:
at 80 MHz the clock runs at 50/50 and at 100 MHz at 38/62, each within 2
points, and the constraints time the paths from a fall to a rise at the
worse phase (6.25 ns less 0.25 ns, and 6.2 ns less 0.2 ns). Less 0.375 ns of
uncertainty this leaves 5.6 ns in both grades, while t_fd alone takes 6.5 ns
at ss. The read-data flops take the difference from the hold window. They
stand at the ``dout0`` pins, and their clock runs through three delay cells
behind their gate (about 2.3 ns at ss and 0.9 ns at ff); with the macro
clock's advance the read has about 2.6 ns more at ss. At ff the window is
t_min (1.35 ns, less 5% derate) plus the flop's negative hold, less the
50 ps of uncertainty, and the skew of about 1.2 ns stays inside it. On the
release 1.5 views the release 1.4 layout keeps +0.183 ns of read setup at
ss, under the 80 MHz grade's +0.20 ns target, while the reads' hold at ff
gained about 60 ps; the read-data clock delay has to move later by about
20 ps at ss to meet both (runs/signoff_1_5.rst).

A 38/62 clock shortens the precharge to 3.6 to 4.0 ns. With the control
nets loaded, a read after a 4.0 ns high phase settles up to 3.7 ps later
than after 6.5 ns, and the views take the worse grade at every point. The
macro's minimum high phase (2.0 ns at ss) leaves room below that.

The paths that the read-data flops launch give up the skew. The layout is
repaired to the 100 MHz period, whose bounds hold the 80 MHz ones, so those
paths keep their slack at 80 MHz.

The macro's measured energy at tt is 39.7 pJ a read at the 80 MHz
waveform, 42.6 pJ a write and 8.3 pJ a deselected cycle that is clocked. The wrapper's gate clocks the
macro only in cycles that access it. Sign-off takes these figures from the
views; the IR-drop analysis keeps the 5 mW (6.25 mW) a macro that the
specification sets.

Clock slew aim
~~~~~~~~~~~~~~

Sign-off holds the slew at every register clock pin to 150 ps at
tt_025C_1v80. The tree is built and timed at ss_100C_1v60, where the same
net switches slower. On the routed layout of release 1.0 the slew at a
register clock pin was 1.34 to 1.79 times as large at ss as at tt (median
1.63), and at the output of a tree cell 1.52 to 2.03 times. An aim of
200 ps at ss therefore keeps every register clock pin under 150 ps at tt
even at the smallest ratio seen, and about 25 ps under it at the median.

The registers themselves need less. For every 100 ps of clock slew a scan
flop's clock-to-output grows by about 46 ps at ss and 17 ps at ff, its
setup time falls by 17 to 28 ps at ss, and its hold time grows by 15 to
23 ps at ss and 1 to 10 ps at ff. Between the 80 to 100 ps at which the
release 1.0 tree clocked most registers and 200 ps, a register-to-register
path loses 32 to 35 ps of setup slack at ss, and hold at ff moves by a
few picoseconds either way, since the longer clock-to-output of the
launching flop offsets the capturing flop's longer hold time. Both fit in
the slack that the layout keeps at ss and ff.

From release 1.3 on, the limit is part of the constraints: every mode
(the functional mode of both grades and ``shift``) sets
``set_max_transition 0.2 -clock_path`` on all clocks, and ``make
check-clocks`` fails on any pin of a tree over it, at every corner and
mode: buffers, inverters, gates, and register and macro clock pins. The
tree builder is given 180 ps. The ECO rounds on the extracted wires hold
every clock net under 190 ps at ss, a margin for the difference between
the flow's extraction and sign-off's. A net over it gets the next stronger
driver of its kind; where the driver is already the strongest, a copy of
it stands beside it and takes the half of the loads on its side, so no
branch gets deeper; a lone load and its driver are brought together. The
taps are held to 160 ps, since the copies on their nets add to their load,
and are mended only all together, so that the H-tree's branches stay
equal: first each tap's loads are halved three times and each eighth gets
a buffer halfway to it, then, if a tap is still near the limit, every tap
gets a copy beside it.

Sign-off's extraction reads the longest clock wires slower than the
flow's: on the layout of commit 9acbd73 it read the pins of nets that reach
more than 200 um from their driver up to 19.5 ps slower at ss, against at
most 10.7 ps for nets within 200 um, and one branch that the flow had left
at 189 ps broke the limit at 202 ps. The closing ECO therefore holds a clock
buffer's net that reaches farther than 200 um to 180 ps, before its setup
pass: the buffer takes the next stronger cell of its kind, or, where it is
already the strongest, a copy beside it takes the loads beyond the widest
gap between them, so that each drives the wire to one group. A copy adds a
load to the net above, so a net whose driver's input net has less than
14 ps of room under its own aim is left as it is and named in the log.
``make check-clocks-signoff-extraction`` runs the clock check again on the
parasitics of the last whole sign-off run, since the sign-off command's own
slew check holds clock pins only to the general limits.


Arithmetic structures
---------------------

Each arithmetic stage is written as a structure whose depth grows with the
logarithm of its width, and gives exactly the result of the plain operator
it replaces; the registers, their names and the pipeline are those of
release 1.1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Operation
     - Structure (unit)
   * - Engine difference
     - ``|current - reference|``, 8 bits
     - ``abs_difference``: one Sklansky prefix tree over ``a + ~b`` gives the
       carries for a carry in of 0 and of 1; the carry out with 1 tells
       ``a >= b`` and picks ``x + 1`` or ``~x``
   * - Engine row sum, total
     - four 8-bit words into 10 bits; four 10-bit words into 12 bits
     - ``sum_of_four``: two rows of carry-save full adders, then one prefix
       adder (``prefix_adder``)
   * - Minimum select, entry pick
     - lower of two entries by sum, then candidate index
     - ``entry_pick``: sum and index compared as one 21-bit word by a
       prefix comparator (``prefix_compare``), a tree of (less, equal) pairs
   * - Minimum select, costs
     - SAD less bias, 13 bits
     - ``prefix_adder`` on ``sad + ~bias + 1``
   * - Minimum select, final compare
     - three 22-bit key compares
     - three ``prefix_compare`` side by side
   * - Blend band and limit
     - signed ``previous - current``, its magnitude, the band's gain, the
       lower of gain and headroom
     - ``abs_difference`` for both, ``prefix_compare`` for the limit
   * - Blend gain product
     - low 16 bits of a signed 9-bit difference times the 8-bit limit
     - ``gain_product``: eight partial-product rows in the form
       ``{~(d[8] & l[j]), d[7:0] & l[j]}`` with one constant word for
       their sign corrections (``2^8`` modulo ``2^16``), four levels of
       carry-save rows, then one 16-bit prefix adder

``make arithmetic-check`` holds each unit against its operator, over every
input of the 8-bit units and of the gain product and random words for the
wider ones; ``make equivalence-previous`` proves the placed netlist equal
to release 1.1's RTL, register for register.

Speed grades
------------

One RTL, one layout and one set of views (GDS, LEF, Liberty, netlist and
parasitics) are signed off twice. A grade is a bin of the same die:
integration picks it by its clock and that grade's constraints.

.. list-table::
   :header-rows: 1

   * - Item
     - 80 MHz grade (product)
     - 100 MHz grade
   * - ``clk`` period in ``func``
     - 12.5 ns
     - 10.0 ns
   * - Setup and hold uncertainty
     - 0.375 ns, 0.05 ns
     - 0.375 ns, 0.05 ns
   * - ``dil_valid``, ``dil_data`` input and ``dil_ready`` output delay
     - 8.1 ns
     - 6.5 ns (35% of the period left inside the block)
   * - ``ups_*`` both ways
     - 5.6 ns
     - 5.6 ns (the upsampler's own budget, given in ns)
   * - Register crossing and reset release bound
     - 12.5 ns
     - 10.0 ns (one core period)
   * - ``reg_*``, ``scan_*``, shift clocks
     - 20 ns of a 50 ns clock
     - unchanged
   * - SRAM power for IR drop
     - 5 mW a macro
     - 6.25 mW a macro
   * - Functional SDC
     - ``constraints/func.sdc``
     - ``constraints/func_100mhz.sdc``
   * - Sign-off configuration
     - ``signoff/stabilizer.toml``
     - ``signoff/stabilizer_100mhz.toml``

Each grade's functional SDC sets ``core_period``, ``dilation_delay`` and
``crossing_bound`` and sources the shared functional constraints; the
shift SDC is one for both grades. Up to release 1.3 the layout was closed
to the 100 MHz bounds; from release 1.4, timed on the measured SRAM views,
it is repaired to the 80 MHz period, since the macro's read does not fit the
100 MHz low phase (section "SRAM read timing"). Block rate (16 cycles) and field
latency (60 cycles) are cycle counts and the same in both grades: 0.6 us of
latency at 100 MHz, far inside the upsampler's 160 us.
