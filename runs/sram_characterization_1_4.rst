SRAM macro characterization (release 1.4)
==========================================

The kit's 256 x 32 macro was simulated with ngspice on the kit's SPICE
netlist and device models at the block's three corners. ``make
sram-characterize`` runs every deck of this record and writes
``sram/measured.json``, from which ``sram/liberty.py`` builds each corner's
view. The figures below come from the runs of 2026-12-25 and 26 on
commit ba7c415 and its successors in this release; each deck's run time is
in the table of runs at the end.

The committed ``sram/measured.json`` was not written by one ``make
sram-characterize`` run: its steps ran as separate runs of
``sram/characterize.py`` (constraint sweeps; read grid; energy and port 1;
pulse widths; the second low-phase deck at ss; leakage), and the file was
assembled from their results by the script's ``--measured`` step. The make
target runs the same steps with the same decks in one folder; it also
searches the ff phases, which the committed file takes from ss.

Netlist and its basis
---------------------

Every deck simulates the kit's netlist with two additions and one
substitution, all written at run time into the build:

* The layout's wire load. ``make sram-wire-load`` extracts the macro's
  layout with Magic (C only, coupling counted to ground) and writes
  ``sram/wire_load.json``. Each net class gets its mean wire capacitance and
  the drawn junction capacitance that the kit's netlist leaves out (its bit
  cells have zero junction area), taken as the mean over 0 V and the supply.

  .. list-table::
     :header-rows: 1

     * - Net class
       - Wire (fF)
       - Junctions added (fF)
       - Load in the decks (fF)
     * - port-0 bit line ``bl_0`` / ``br_0``
       - 88.7 / 105.1
       - 10.7
       - 99.4 / 115.8
     * - port-1 bit line ``bl_1`` / ``br_1``
       - 130.9 / 92.4
       - 20.0
       - 150.9 / 112.4
     * - word line ``wl_0`` / ``wl_1``
       - 107.2 / 107.7
       - 4.4
       - 111.6 / 112.1
     * - replica bit lines, port 0 / port 1
       - 106.3 / 149.4
       - 9.6 / 18.9
       - 116.0 / 168.3
     * - ``dout0`` inside the macro
       - 7.9
       - 0.6
       - 8.6
     * - ``clk_buf0``
       - 238.7
       - 30.2
       - 268.9

  Edge rows and columns lie within 0.2% of the inner ones, so one figure
  serves each class. The extraction has no resistance.
* The bit cells' devices on shared model cards. The kit's latch models sit
  inside a subcircuit whose card depends on the device size through
  mismatch terms, so ngspice copies the card for each of the 137,000 bit-cell
  devices and its input stage slows with the square of their number (a read
  at tt had not started after 16 minutes). With mismatch off
  (``MC_MM_SWITCH = 0`` in every corner library) those terms are zero, and
  the same cards are written once, outside the subcircuit. A replica
  column with a bit cell, simulated on both, gave the same bit-line
  discharge time to seven digits (1.135224 ns).
* Rows a deck does not drive are lumped. The reduced netlist keeps the
  rows that a deck reads or writes whole, and on every other row keeps
  only the devices that touch the bit lines, lumped per column and stored
  value with their multiplier: their junction load and leakage stay, while
  their word lines stand low. The replica and dummy columns and rows and the
  whole periphery stay as drawn.

The operating point is found by a short transient (2 ns at 10 ps), since
Newton's method fails on the idle port's floating bit lines and falls back
to gmin stepping, which took over ten minutes on the reduced netlist. Such
an operating point sets no node, so every deck first writes each word it
reads and clocks port 1 once, deselected, early in its first cycle (the
port-1 record below shows why the block now does the same).

What the decks measure
----------------------

* **Read** (``read_<corner>_s<clk0 slew>_c<dout0 load>``). Three words are
  written, then read in the slot table's orders: ``0x54`` holding
  ``0x5A5AA5A5``, its partner column ``0x55`` holding the inverse (address
  step 15 flips ``addr0[0]``), and ``0x73`` in the same column (step 30).
  t_fd is the time from the ``clk0`` fall (50%) to ``dout0`` at 50%, the
  worst over the 16 bits that rise. t_min is the time from the next rise to
  the first ``dout0`` change, the earliest over the bits that fall, for the
  partner-column and the same-column order. The high phase is 4.5 ns and
  the low phase 10 ns, so that t_fd is measured whole; the read energy is
  the supply's charge over the high and the low phase of the second read.
* **Setup and hold** (``setup|hold_<corner>_t<input slew>``). These decks
  judge the input flops alone, on an input-stage netlist: port 0's control
  logic and its 46 input flops with the whole load of ``clk_buf0``, the bank
  left out and the replica bit line held at the supply. An input passes
  when its flop takes the new value within 10% of its clock-to-q with the
  input settled long before, and keeps it. Every bit of a bus and every test
  cycle get their own offset, and a restore cycle with wide margins follows
  each test, so four decks narrow each bound to under 2 ps for the buses
  and 5 ps for ``csb0`` and ``web0``. ``clk0``'s slew is 0.15 ns; the
  input's is 0.1 and 1.0 ns, the widest that the layout shows at the pins
  (0.80 ns at ``u_strip0`` ``din0[4]`` in release 1.3).
* **Write and deselected energy** (``energy_<corner>``), with a masked
  write read back, and the capacitance of ``csb0``, ``web0`` and
  ``wmask0``.
* **Pulse widths** (``pulse_<high|low>_<corner>``). The high test repeats
  reads after a high phase of one width and passes when t_fd stays within
  10% of a read after a wide phase. The low test reads and writes with a
  low phase of one width and passes when the read's data stands at
  ``dout0`` at the time a wide-phase read settles (even after the next rise,
  which shows that the sense amplifiers resolved in time) and the write
  reads back.
* **Leakage** (``leakage_<corner>``), on the whole netlist, from the supply
  just after the operating point, before any edge.

Results
-------

.. list-table:: Read, reduced netlist (ns)
   :header-rows: 1

   * - Corner
     - ``clk0`` slew
     - Load
     - t_fd
     - t_min, partner
     - t_min, same column
     - ``dout0`` rise / fall slew
   * - ss_100C_1v60
     - 0.05
     - 2 fF
     - 6.350
     - 3.455
     - 4.508
     - 0.99 / 1.27
   * - ss_100C_1v60
     - 0.05
     - 30 fF
     - 6.498
     - 4.440
     - 5.497
     - 1.06 / 2.77
   * - ss_100C_1v60
     - 0.40
     - 2 fF
     - 6.411
     - 3.566
     - 4.617
     - 0.99 / 1.27
   * - ss_100C_1v60
     - 0.40
     - 30 fF
     - 6.558
     - 4.551
     - 5.607
     - 1.06 / 2.77
   * - tt_025C_1v80
     - 0.05
     - 2 fF
     - 3.757
     - 1.808
     - 2.650
     - 0.82 / 0.50
   * - tt_025C_1v80
     - 0.40
     - 30 fF
     - 3.916
     - 2.238
     - 3.111
     - 0.86 / 1.14
   * - ff_n40C_1v95
     - 0.05
     - 2 fF
     - 2.670
     - 1.288
     - 1.741
     - 0.66 / 0.26
   * - ff_n40C_1v95
     - 0.40
     - 30 fF
     - 2.806
     - 1.473
     - 1.969
     - 0.72 / 0.58

No read of a 0 following a 1 in the partner column rose at ``dout0``: the
sense amplifier's reset after the rise drives every bit low first, so the
rising table of the views' rise-edge arc repeats the falling one. ``dout0``
falls after each rise of ``clk0`` whatever the next access, and rises only
after the next fall, so the falling-edge arc's fall table repeats t_fd as a
bound.

.. list-table:: Setup and hold at the ``clk0`` rise, input-stage netlist (ps; rise / fall of the input)
   :header-rows: 1

   * - Corner, input slew
     - Setup, ``addr0``, ``din0``, ``wmask0``
     - Setup, ``csb0``, ``web0``
     - Hold, ``addr0``, ``din0``, ``wmask0``
     - Hold, ``csb0``, ``web0``
   * - ss, 0.1 ns
     - -361 .. -364 / -303 .. -304
     - -359 .. -360 / -303
     - 307 / 391 .. 392
     - 308 .. 310 / 390
   * - ss, 1.0 ns
     - -182 .. -186 / -190
     - -182 .. -185 / -189
     - 196 .. 198 / 222 .. 225
     - 196 / 222 .. 224
   * - tt, 0.1 ns
     - -259 .. -261 / -199 .. -206
     - -260 / -201 .. -209
     - 203 .. 210 / 273 .. 280
     - 212 / 281 .. 283
   * - tt, 1.0 ns
     - -155 .. -157 / -102
     - -157 / -101
     - 105 .. 108 / 174
     - 105 / 174 .. 176
   * - ff, 0.1 ns
     - -201 .. -203 / -147 .. -151
     - -202 / -152
     - 151 .. 152 / 214 .. 220
     - 154 / 213
   * - ff, 1.0 ns
     - -141 .. -145 / -51 .. -54
     - -140 .. -150 / -53 .. -56
     - 47 .. 58 / 177 .. 192
     - 56 / 178 .. 181

Setup is negative and hold positive because the macro's inputs are timed
to ``clk0`` at its pin while its flops take them at ``clk_buf0``, behind the
macro's own clock buffer and its 269 fF.

.. list-table:: Energy (pJ a cycle, high phase + low phase) and pin capacitance
   :header-rows: 1

   * - Corner
     - Read
     - Write
     - Deselected, clocked
     - Inputs (fF)
   * - ss_100C_1v60
     - 24.1 + 6.3
     - 24.3 + 8.4
     - 4.1 + 2.2
     - 2.6 to 3.0
   * - tt_025C_1v80
     - 31.9 + 7.4
     - 32.0 + 10.6
     - 5.5 + 2.8
     - 2.5 to 3.6
   * - ff_n40C_1v95
     - 38.2 + 9.5
     - 37.8 + 15.4
     - 6.6 + 4.0
     - 2.4 to 4.0

The kit's typical view gives 9.6 pJ on every edge whatever the select
(19.2 pJ a cycle); at tt the measured read is 39.3 pJ, the write 42.6 pJ and
a deselected clocked cycle 8.3 pJ (review K1 had estimated 5.4 pJ from the
port-0 control and flops alone).

.. list-table:: Minimum clock phases and leakage
   :header-rows: 1

   * - Corner
     - High phase (precharge)
     - Low phase (read and write)
     - Leakage
   * - ss_100C_1v60
     - 2.0 ns (fails at 1.6 ns)
     - 5.56 ns (fails at 5.38 ns), from a second search at 0.18 ns steps
       after the first placed it between 5.2 and 6.1 ns
     - 0.050 mW
   * - tt_025C_1v80
     - 1.5 ns (fails at 1.2 ns)
     - 3.3 ns (fails at 2.7 ns)
     - 0.109 mW
   * - ff_n40C_1v95
     - the ss figure, 2.0 ns
     - the ss figure, 5.56 ns
     - 0.528 mW

After the views were built, the ff searches ended: the high phase passes at
1.0 ns and fails at 0.8 ns; the low phase's deck failed its own check (the
reads after a wide phase came back wrong at ff), so it gave no figure. The
views keep the ss bounds at ff for both phases.

The pulse widths are the least width that passed in a search of four
points, so each is high by up to the search's step (0.4 ns for the high
phase, 0.6 ns for the low phase at tt, 0.18 ns at ss). Every stage of the
macro is slower at ss, so the ss figures bound the ff ones, whose searches
had not finished when the views were built; ``sram/measured.json`` says
which figures are bounds. At the low phase's limit the read fails, not the
write: the sense amplifiers have not resolved when the next rise ends the
sense enable. The views carry these figures as the macro clock's minimum
pulse widths: at 80 MHz the low phase (6.0 ns at a 48% duty) clears 5.56 ns
at ss; at 100 MHz (4.8 ns) it does not, which is one more reason the
100 MHz grade is not met at ss with this macro.

Leakage is the reduced netlist's supply current after 60 ns with the clock
low, plus 8,192 times one bit cell's latch, which the lumped rows leave out
(40 to 60 pW a cell). The reading just after the transient operating point
is not settled (5.3 mW at ss, 12.3 mW at ff on the whole netlist, in runs of
34 to 38 minutes), so it was not used. The corners order as ff above tt
above ss, which the process's threshold shift explains only in part; the
figures are small against a read's 30 to 48 pJ at 80 MHz.

Comparison with the kit's typical view
--------------------------------------

.. list-table:: tt_025C_1v80
   :header-rows: 1

   * - Figure
     - Kit's view
     - Measured
   * - ``clk0`` fall to ``dout0``
     - 0.339 to 0.484 ns, equal for every input slew
     - 3.76 to 3.92 ns
   * - ``dout0`` change after the next rise
     - not in the view
     - 1.81 ns (partner column), 2.65 ns (same column)
   * - Setup, every input
     - 0.103 ns
     - -0.26 to -0.10 ns
   * - Hold, every input
     - -0.056 ns
     - 0.10 to 0.28 ns
   * - Clock energy
     - 9.6 pJ each edge, any select
     - see the energy table

The views follow the measurements. The kit's view times the read about ten
times too fast and the inputs' hold with the wrong sign.

Port 1 left in its power-up state
---------------------------------

The wrapper tied ``clk1`` low and ``csb1`` high, so port 1's flops never
load and keep their power-up state. The port-1 deck (``port1_<corner>``)
clocks port 1 once with ``csb1`` low on row 42, which leaves that row's
port-1 word line on for the rest of the deck (it stays at 1.595 V at ss and
1.941 V at ff), waits 100 ns so that the row's cells pull port 1's bit lines
to where they would stand (0 V and 0.84 V at ss, 0 V and 1.34 V at ff at the
write), then writes and reads back row 42 and a control row 21, each from its
inverse.

.. list-table::
   :header-rows: 1

   * - Corner
     - Row
     - Data read back
     - t_fd
     - Written cell crosses half supply after the fall
   * - ss_100C_1v60
     - stuck (42)
     - right
     - 6.455 ns
     - not within the cycle
   * - ss_100C_1v60
     - control (21)
     - right
     - 6.281 ns
     - 3.49 ns
   * - ff_n40C_1v95
     - stuck (42)
     - right
     - 2.667 ns
     - 4.29 ns
   * - ff_n40C_1v95
     - control (21)
     - right
     - 2.680 ns
     - 1.49 ns

The stuck row's read is 0.17 ns slower at ss, and its written cell flips
three times slower at ff and does not cross half supply within the cycle at
ss, since port 1's access device holds it against its own bit line. The
wrapper now clocks port 1 while the core is in reset, so that its flops
load ``csb1`` high (``rtl/sram_256x32.sv``).

Read after a short high phase
-----------------------------

The 100 MHz grade runs ``clk`` at 38/62, so the macro precharges for 3.6 ns
at the worse phase, less than the 4.5 ns of the read decks. The step
``short_high`` of ``sram/characterize.py`` runs the read deck at each grid
point with a 3.5 ns high phase before every read and the same 10 ns low
phase (run of 2026-12-26, ss and tt, six decks side by side, 720 to 825 s
each; ff was not run, since hold does not depend on the high phase and
every stage is faster there).

.. list-table::
   :header-rows: 1

   * - Corner, ``clk0`` slew, ``dout0`` load
     - t_fd after 4.5 ns
     - t_fd after 3.5 ns
     - Change
   * - ss, 0.05 ns, 2 fF
     - 6.350 ns
     - 6.341 ns
     - -9.3 ps
   * - ss, 0.05 ns, 30 fF
     - 6.498 ns
     - 6.488 ns
     - -9.4 ps
   * - ss, 0.4 ns, 2 fF
     - 6.411 ns
     - 6.395 ns
     - -16.0 ps
   * - ss, 0.4 ns, 30 fF
     - 6.558 ns
     - 6.542 ns
     - -15.7 ps
   * - tt, all four points
     - 3.757 to 3.916 ns
     - 3.757 to 3.916 ns
     - -0.1 to +0.3 ps

t_min after the next rise changed by less than 1 ps. The views' t_fd
therefore bounds a read after any high phase from 3.5 ns up.

What was not run
----------------

* The agreement of the reduced netlist with the whole one. The whole
  netlist took 34 to 38 minutes for its operating point alone (2 ns of
  transient and 0.18 ns after it), and a read sequence of 78 ns on it had
  not finished after 30 minutes on four tries, two of which the machine's
  memory limit ended.
  The rule that a reduced netlist serves only where it agrees with the whole
  one within 1% or 2 ps on t_fd, t_min, one setup, one hold and the read
  energy at all three corners is therefore not met, and every figure above
  rests on the reduced netlist (the lumped rows) or the input stage. This is
  open in signoff/pending.
* Setup and hold were judged on the flops' slave node with a 10% push-out
  rule, not by a read after a write at each offset.
* The read was measured on words of rows 42 and 57 only; the kit's netlist
  has no wire resistance, so no row or column is slower than another in it.
