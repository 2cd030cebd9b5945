SRAM macro characterization (release 1.5)
==========================================

Release 1.5 measures the kit's 256 x 32 macro again at the block's three
corners, at the clock waveforms the two grades give it, on a netlist that now
carries the control nets' wire load and a bound for the word-line and
bit-line resistance, and compares the reduced netlist with the whole one.
The decks and drivers are ``sram/characterize.py`` (read grid, bounds and
the measurements file ``sram/measured_1_5.json``), ``sram/whole.py`` (restarted runs, the whole netlist
and its comparison) and ``sram/view_check.py`` (the views' one-sided check).
Every figure below comes from runs of 2026-12-26 on commits a93a123 and its
successors, named in each table; the run folders are under ``build/sram``.
The layout flow still reads release 1.4's ``sram/measured.json``: a
placement on the new views stopped the equivalence step's merge of clock-gate
copies (runs/signoff_1_5.rst), so the flow moves to them with the layout
that closes on them.
The committed ``sram/measured_1_5.json`` was assembled by the script's
``--measured`` step from the result files of these runs and of release
1.4's (``--earlier``), not by one ``make sram-characterize`` run, which runs
every step in one folder. Release 1.4's record (runs/sram_characterization_1_4.rst) keeps the figures
this release did not measure again: setup and hold of the inputs, the write
and deselected energy, leakage, the port-1 decks and the high-phase widths.

The read decks
--------------

A read deck now runs the sequence that the slot table makes, at the grade's
own waveform at the read's worse end of its duty tolerance:

.. list-table::
   :header-rows: 1

   * - Grade
     - High phase before each read
     - Low phase (read) to the next rise
   * - 80 MHz
     - 6.5 ns
     - 6.0 ns
   * - 100 MHz
     - 4.0 ns
     - 6.0 ns

The deck starts every node at 0 V except the storage nodes of every whole
cell, which start at the words' contents (``0x54`` holds ``0x5A5AA5A5``,
its partner column ``0x55`` the inverse, ``0x73`` the pattern, every other
word 0), and lets the periphery settle for 2 ns. The reduced and the whole
netlist take these contents from the same map; on the reduced netlist the
lumped rows carry them as stored values. A deselected cycle then clocks
port 1, a read of a word of zeros (``0x10``) precharges the bit lines, and
the measured pair follows back to back: ``0x54``, then ``0x55``, then the
rise of an access to ``0x73``. t_fd is taken from the ``clk0`` fall to
``dout0`` at half supply on every bit that reads a one, t_min from the next
rise to the first bit that leaves a one (partner column after the first
read, same column after the second).

A read is judged right when every zero stays under 10% of the supply from
0.3 ns before the next rise to 1 ns after it, and every one reaches 90%
before the next rise's reset takes it below half (the valid window, which is
positive on every read below). At both grades the next rise comes before
``dout0`` settles at ss (t_fd 6.3 to 6.6 ns against a 6.0 ns low phase): the
sense amplifiers fire just before the rise, ``dout0`` finishes its swing
after it, and the read holds until the reset t_min later.

**Initial state.** Before the first read's rise every deck writes all node
voltages and fails unless every storage node of a whole cell lies within
10% of the rail its contents give and the supply current lies within twice
the corner's settled leakage (0.0496, 0.109 and 0.528 mW). The check is
made after the read of zeros, not before the first edge: before any
precharge the bit lines stand at 0.2 to 0.4 V and ``dout0`` at 0.4 V, and
the periphery then draws 0.75 to 0.88 mA at ss whatever the cells hold
(deck ``uic_ss`` below). No deck of this release failed the check.

.. list-table:: State check at the first read (reduced netlist, 80 MHz, 0.06 ns, 4 fF)
   :header-rows: 1

   * - Corner
     - Storage nodes on their rail
     - Supply
     - Limit
   * - ss_100C_1v60
     - 384 of 384
     - 13.3 uA
     - 62.0 uA
   * - tt_025C_1v80
     - 384 of 384
     - 10.0 uA
     - 121.2 uA
   * - ff_n40C_1v95
     - 384 of 384
     - 7.8 uA
     - 541.4 uA
   * - ss, whole netlist
     - 16,384 of 16,384
     - 13.4 uA
     - 62.0 uA

Release 1.4's decks let the simulator's transient operating point set the
periphery, which does not keep initial conditions: a first try with them
left both storage nodes of the read cells at 0.66 V, and the first read
returned the cells' wrong resolution.

**Simulator tolerance.** The decks run at a relative tolerance of 1e-4 and a
largest time step of 0.05 ns. At the default 1e-3 the same deck moved by
tens of picoseconds, and a run restarted at a quiet instant read 10.6 ps
faster than the unsplit run:

.. list-table:: The same deck at both tolerances (reduced netlist, 80 MHz, 0.06 ns, 4 fF, no control-net load)
   :header-rows: 1

   * - Corner
     - t_fd, 1e-3 / 1e-4
     - t_min partner, 1e-3 / 1e-4
     - t_min same column, 1e-3 / 1e-4
     - Run time
   * - ss
     - 6.3758 / 6.3453 ns
     - 3.6778 / 3.6784 ns
     - 4.0891 / 4.0727 ns
     - 469 / 703 s
   * - tt
     - 3.7832 / 3.7246 ns
     - 1.8263 / 1.8190 ns
     - 2.6655 / 2.6485 ns
     - 465 / 802 s
   * - ff
     - 2.6808 / 2.6235 ns
     - 1.3009 / 1.2845 ns
     - 1.7517 / 1.7474 ns
     - 965 / 1,010 s

The looser tolerance made t_fd 30 to 59 ps longer (pessimistic) and t_min
up to 16 ps longer at ff (optimistic for hold). Release 1.4's figures were
all taken at 1e-3.

Restarted runs
--------------

A run is split at quiet instants: 0.3 ns before a ``clk0`` fall, when the
bit lines are precharged and ``dout0`` has settled after the rise's reset.
The simulator writes every node's voltage there (``wrnodev``) and the next
run starts from them with no operating point. The layout's net names in the
kit's netlist end in ``#``, which the simulator leaves out of such a file,
so the decks rename them (``_h``); before that, every input flop lost its
state at the restart.

.. list-table:: Split check, reduced netlist at ss (80 MHz, 0.06 ns, 4 fF, no control-net load, tolerance 1e-4)
   :header-rows: 1

   * - Figure
     - Unsplit (quiet_ss, 703 s)
     - Restarted once (split_ss_a, 209 s)
     - Restarted twice (split_ss_b, 232 s)
   * - t_fd, first read
     - 6.3453 ns
     - 6.3439 ns (-1.4 ps)
     -
   * - t_min, partner
     - 3.6784 ns
     - 3.6790 ns (+0.6 ps)
     -
   * - Energy, one period
     - 26.918 pJ
     - 26.940 pJ (+0.08%)
     -
   * - t_fd, second read
     - 6.3455 ns
     -
     - 6.3417 ns (-3.8 ps)
   * - t_min, same column
     - 4.0727 ns
     -
     - 4.0753 ns (+2.6 ps)

One restart repeats the unsplit figures within 2 ps and 0.1%; the second
misses the 2 ps aim by 1.8 ps on t_fd and 0.6 ps on t_min. The comparison
below therefore sets each whole-netlist segment against the reduced netlist
restarted at the same instants, so that the restarts enter both alike. At
the default tolerance one restart moved t_fd by 10.6 ps and two moved t_min
by 13.0 ps.

The whole netlist
-----------------

The whole netlist (all 128 rows whole, 8,192 cells) starts from the reduced
netlist's state at the first read's quiet instant, with every cell the
reduced netlist lumps set to its contents; its own state check then passes
(16,384 storage nodes, 13.4 uA at ss). Its first segment holds the first
read, the partner's t_min and one period's energy; the second holds the
partner's read and the same-column t_min.

.. list-table:: Profile and memory
   :header-rows: 1

   * - Run
     - Simulator threads
     - Tolerance
     - Wall time
     - Rate
     - Peak memory
   * - profile_ss_t8, 2 ns from the quiet instant, beside one reduced deck
     - 8
     - 1e-3
     - 929 s (about 390 s of it reading the netlist)
     - 7.7 ns/h overall, 12.5 ns/h after reading
     - 5.4 GB
   * - profile_ss_t4, 2 ns, beside seven other runs
     - 4
     - 1e-4
     - 1,236 s
     - 5.8 ns/h overall
     - 5.4 GB
   * - whole_ss_a, 12.6 ns, beside seven other runs
     - 1
     - 1e-4
     - 3,886 s
     - 11.7 ns/h
     - 5.4 GB
   * - reduced decks, any
     - 1
     - 1e-4
     - 300 to 1,010 s
     -
     - 5.2 GB

The simulator used about 1.1 cores at 8 threads and read no faster, so the
whole-netlist segments run at one thread each. Memory is set by the device
models, not the netlist: a reduced deck takes 5.2 GB and the whole one
5.4 GB, which limits the machine (47 GB) to eight decks side by side. Two
of the profile's points were not taken alone: the 4-thread run had
seven others beside it and the 1-thread run was stopped to make room for the
read grid, and the 8-thread run was at the default tolerance. The thread
comparison is therefore indicative only.

.. list-table:: Whole against reduced, both restarted at the same instants (80 MHz, 0.06 ns, 4 fF, no control-net load)
   :header-rows: 1

   * - Corner, figure
     - Reduced
     - Whole
     - Difference
   * - ss, t_fd first read
     - 6.3439 ns
     - 6.3439 ns
     - -0.02 ps
   * - ss, t_min partner
     - 3.6790 ns
     - 3.6804 ns
     - +1.4 ps (later, so not worse)
   * - ss, energy one period
     - 26.940 pJ
     - 26.944 pJ
     - +0.02%
   * - ss, t_fd second read (second segment)
     - 6.3417 ns
     - 6.3416 ns
     - -0.05 ps
   * - ss, t_min same column (second segment)
     - 4.0753 ns
     - 4.0754 ns
     - +0.04 ps (later)

.. list-table:: Whole against reduced at ff (the same restart, first segment)
   :header-rows: 1

   * - Figure
     - Reduced (split_ff_a, 322 s)
     - Whole (whole_ff_a)
     - Difference
   * - t_fd, first read
     - 2.62775 ns
     - 2.62776 ns
     - +0.01 ps
   * - t_min, partner
     - 1.28443 ns
     - 1.28444 ns
     - +0.01 ps
   * - Energy, one period
     - 47.104 pJ
     - 47.106 pJ
     - +0.003%

At both corners compared, the whole netlist reads as the reduced one does,
within 1.4 ps and 0.02%, and is never worse by more than the restarts'
own error; the views carry the whole netlist's ratio where it is worse at
all (energy at ss, x 1.0002; t_fd at ff, x 1.000004). The simulator
repeats itself exactly at one thread: the grid deck at ss, 80 MHz, 0.06 ns
and 4 fF, run a second time (``char15repeat``, 492 s), gave the same t_fd,
both t_min and the energy to the last printed digit (1 fs, 0.1 fJ), so any
figure of the whole netlist that is worse at all counts as worse. The second segment at ss
(whole_ss_b, 3,107 s) agrees too. Not compared in this release: the
second segment at ff, and the tt corner: its first segment was stopped
twice, once to free a slot for the read grid and once because at its rate
(0.88 ns in 10 minutes after reading the netlist) it would not have ended
within the session (its reduced counterpart, split_tt_a, is done:
3.7251 ns, 1.8190 ns, 38.727 pJ), and one setup and one hold on the whole
netlist. These runs carry no control-net load on either netlist, since
they started before it was added. ``sram/corrections.json`` holds the
comparison (``python3 sram/whole.py compare``), and the
``sram_reduced_netlist`` row stays in signoff/pending.

The read grid
-------------

Every grid point is a run restarted at the quiet instant before the first
read's rise, from the state that one unsplit run of the grade and corner
(``prefix_<grade>_<corner>``) leaves there; a read of zeros with a wide low
phase comes first in that run, so that the instant is quiet at both grades.
The grid spans ``clk0`` slews of 0.02 to 0.30 ns and ``dout0`` loads of 1.5
to 30 fF, with 0.06 ns and 4 fF inside the layout's range (0.031 to
0.076 ns and 3 to 4 fF at the ten macros in release 1.4's final layout).
Every deck here carries the control nets' wire load (below); the tables give
the 80 MHz waveform.

.. list-table:: ss_100C_1v60, 80 MHz: t_fd / t_min partner / t_min same column (ns)
   :header-rows: 1

   * - ``clk0`` slew
     - 1.5 fF
     - 4 fF
     - 10 fF
     - 30 fF
   * - 0.02 ns
     - 6.403 / 3.844 / 3.973
     - 6.417 / 3.947 / 4.076
     - 6.449 / 4.174 / 4.305
     - 6.553 / 4.842 / 4.976
   * - 0.06 ns
     - 6.415 / 3.854 / 3.983
     - 6.429 / 3.957 / 4.087
     - 6.461 / 4.185 / 4.315
     - 6.570 / 4.853 / 4.986
   * - 0.12 ns
     - 6.431 / 3.874 / 4.005
     - 6.448 / 3.977 / 4.107
     - 6.478 / 4.205 / 4.336
     - 6.584 / 4.874 / 5.006
   * - 0.3 ns
     - 6.464 / 3.929 / 4.067
     - 6.478 / 4.031 / 4.169
     - 6.510 / 4.259 / 4.399
     - 6.614 / 4.928 / 5.069

.. list-table:: tt_025C_1v80, 80 MHz: t_fd / t_min partner / t_min same column (ns)
   :header-rows: 1

   * - ``clk0`` slew
     - 1.5 fF
     - 4 fF
     - 10 fF
     - 30 fF
   * - 0.02 ns
     - 3.761 / 1.944 / 2.595
     - 3.770 / 1.985 / 2.638
     - 3.792 / 2.077 / 2.734
     - 3.870 / 2.356 / 3.021
   * - 0.06 ns
     - 3.771 / 1.952 / 2.603
     - 3.780 / 1.993 / 2.647
     - 3.802 / 2.085 / 2.742
     - 3.881 / 2.365 / 3.030
   * - 0.12 ns
     - 3.785 / 1.966 / 2.616
     - 3.795 / 2.006 / 2.658
     - 3.817 / 2.098 / 2.755
     - 3.892 / 2.377 / 3.041
   * - 0.3 ns
     - 3.809 / 1.984 / 2.635
     - 3.818 / 2.024 / 2.677
     - 3.843 / 2.116 / 2.773
     - 3.918 / 2.396 / 3.061

.. list-table:: ff_n40C_1v95, 80 MHz: t_fd / t_min partner / t_min same column (ns)
   :header-rows: 1

   * - ``clk0`` slew
     - 1.5 fF
     - 4 fF
     - 10 fF
     - 30 fF
   * - 0.02 ns
     - 2.644 / 1.347 / 1.719
     - 2.651 / 1.366 / 1.741
     - 2.672 / 1.408 / 1.790
     - 2.737 / 1.540 / 1.935
   * - 0.06 ns
     - 2.656 / 1.353 / 1.726
     - 2.662 / 1.372 / 1.748
     - 2.683 / 1.414 / 1.795
     - 2.750 / 1.546 / 1.941
   * - 0.12 ns
     - 2.667 / 1.356 / 1.729
     - 2.675 / 1.373 / 1.750
     - 2.694 / 1.415 / 1.797
     - 2.758 / 1.547 / 1.943
   * - 0.3 ns
     - 2.695 / 1.357 / 1.730
     - 2.702 / 1.376 / 1.751
     - 2.718 / 1.418 / 1.799
     - 2.785 / 1.551 / 1.945

At 0.06 ns and 4 fF the same deck without the control-net load read 6.3453
and with it 6.4287 ns at ss: the load is 83 ps of the increase over
release 1.4's table (6.362 ns at this point, read between its points).

**The 100 MHz waveform.** The 100 MHz grade was simulated at the first row
of the grid at ss, at one point at tt and at five points at ff (the four
corners of the grid and 0.06 ns, 4 fF). Against the 80 MHz waveform at the
same points its t_fd is 1.4 ps shorter to 3.7 ps longer, and its t_min
1.4 ps earlier to 1.0 ps later:

.. list-table::
   :header-rows: 1

   * - Corner, points
     - t_fd, 100 MHz less 80 MHz
     - t_min, 100 MHz less 80 MHz
   * - ss, 4 points (0.02 ns, 1.5 to 30 fF)
     - +0.9 to +2.9 ps
     - -1.4 to -0.6 ps
   * - tt, 1 point (0.02 ns, 1.5 fF)
     - -1.4 ps
     - 0.0 ps
   * - ff, 5 points
     - -0.6 to +3.7 ps
     - -0.1 to +1.0 ps

So the shorter high phase no longer reads faster, as it did on release
1.4's decks (9 to 16 ps at ss): with the control nets loaded the
precharge, not the sense, sets the difference. Both grades take one set of
views at the worse of the two: where the 100 MHz grade was not simulated,
the table takes the 80 MHz figure moved by the most that 100 MHz was worse
at any point of any corner (+3.7 ps on t_fd, -1.4 ps on t_min, and the
slews likewise). A read after a 3.6 ns high phase, the shortest the 100 MHz clock gives
(step ``trend``, one unsplit deck at ss, 0.06 ns and 4 fF, 2,089 s), took
6.4275 ns, and the same deck with the grade's 4.0 ns high phase 6.4316 ns
(784 s): the shorter precharge reads 4.1 ps faster, so the 4.0 ns figure
bounds the 100 MHz grade. Against the 80 MHz grid point there (6.4287 ns,
a restarted run) the unsplit 100 MHz deck is 2.9 ps slower, within the
+3.7 ps that the stand-in adds.

**Between the points.** A read in the middle of a square of the grid was
simulated for the four squares that hold the layout's point at each corner
(80 MHz). The table's entries at the square's corners are raised (t_fd) or
lowered (t_min) by the most the middle read was worse than the table's
interpolation there, and a square not simulated takes the largest excess
of its corner. At the middle of each square the 80 MHz read came
up to 2.3 ps slower (t_fd) and up to 0.6 ps earlier (t_min) than the
interpolation of the 80 MHz points:

.. list-table:: Middle read less the interpolation of its square's corners, 80 MHz
   :header-rows: 1

   * - Middle
     - ss: t_fd, t_min
     - tt: t_fd, t_min
     - ff: t_fd, t_min
   * - 0.04 ns, 2.75 fF
     - +2.1, +1.7 ps
     - -0.3, +1.0 ps
     - +0.6, -0.6 ps
   * - 0.04 ns, 7 fF
     - +1.5, +3.0 ps
     - +2.3, +0.6 ps
     - +1.8, -0.6 ps
   * - 0.09 ns, 2.75 fF
     - +1.0, -0.2 ps
     - +0.8, +1.1 ps
     - +0.8, -0.3 ps
   * - 0.09 ns, 7 fF
     - +0.3, +1.6 ps
     - +1.3, +1.7 ps
     - -1.1, +0.2 ps

The tables, which carry the worse grade at each point (the 100 MHz figure,
or the 80 MHz one moved by +3.7 ps), lie above every middle read, so the
excess the generator adds came out 0 at every square. The five outer squares
were not simulated between their points; they take the largest excess of
the four (0). That the grade's shift also covers a 100 MHz middle read was
not simulated.

**Read energy.** Per grade at 0.06 ns and 4 fF (pJ, high phase + low
phase):

.. list-table::
   :header-rows: 1

   * - Corner
     - 80 MHz
     - 100 MHz
     - Release 1.4 (4.5 ns high, 10 ns low)
   * - ss_100C_1v60
     - 23.5 + 4.8
     - not simulated at this point
     - 24.1 + 6.3
   * - tt_025C_1v80
     - 32.0 + 7.7
     - not simulated at this point
     - 31.9 + 7.4
   * - ff_n40C_1v95
     - 38.8 + 9.6
     - 38.1 + 9.7
     - 38.2 + 9.5

The views take the higher grade's figure at each corner.


Wire load and resistance
------------------------

``make sram-wire-load`` now also extracts port 0's sense enable, precharge
enable and column selects, and the decks load them as the other classes
(``sram/wire_load.json``):

.. list-table::
   :header-rows: 1

   * - Net
     - Wire (fF)
     - Junctions added (fF)
     - Load in the decks (fF)
   * - ``s_en0``
     - 99.4
     - 13.7
     - 113.1
   * - ``p_en_bar0``
     - 84.9
     - 9.1
     - 93.9
   * - ``sel0_0``, ``sel0_1`` (class mean)
     - 58.4
     - 2.4
     - 60.8

This load alone made the read 83 ps slower at ss (6.3352 against
6.4186 ns at 0.02 ns and 4 fF, 100 MHz, the same deck without and with it).

``sram/wire_resistance.py`` traces a port-0 word line (met2, 0.24 um wide,
204.8 um from the driver's via to the far column) and both bit lines of a
column (met1, 0.18 um, 261 and 266 um from the column multiplexer to the far
row) in the macro's layout, and takes the sheet resistance from the kit's
metal resistor models at each corner's temperature (``sram/wire_resistance.json``).
The models narrow a wire by 0.039 um, which gives 20 to 28% more resistance
than the drawn width.

.. list-table:: Far bit: word line plus the slower bit line, Elmore delay (ps)
   :header-rows: 1

   * - Corner
     - Word line (ohm)
     - Bit line (ohm)
     - Cells spread along the wire
     - Cells lumped at the far end (taken)
   * - ss_100C_1v60
     - 154
     - 291
     - 29.8
     - 36.3
   * - tt_025C_1v80
     - 125
     - 234
     - 24.0
     - 29.3
   * - ff_n40C_1v95
     - 98
     - 185
     - 19.0
     - 23.1

The views add the lumped figure to t_fd at each corner. Resistance cannot
shorten t_min, so t_min takes nothing. The replica bit line's resistance,
which sets the sense enable's timing, was not bounded; vias and the wire
from the column multiplexer to the sense amplifier are left out.


The view check
--------------

``sram/view_check.py`` simulates each corner's read afresh, unsplit from
power-up, at three points (0.06 ns and 4 fF on the grid; 0.0333 ns and
2.3 fF, and 0.08 ns and 5.5 fF between points the generator never
simulated) at both grades' waveforms, and ``din0``'s setup and hold at
every corner, and judges the views one-sided: a view may be pessimistic by
up to 5% (20 ps on setup and hold), never optimistic by more than 2 ps.
The simulated t_fd has the far bit's wire delay added, which the views
carry and the simulated netlist, having no wire resistance, leaves out.

The first judging (``build/sram/view_check15``, 24 simulations, six side by
side, one of them run again after the machine's memory ended it) passed 47
of 48 items: ``din0``'s setup of a rising input at ss came 2.7 ps above the
view, which took release 1.4's sweep bound moved out by the 2 ps
resolution, since the fresh sweep puts other bits on other cycles. The
outward margin of every setup and hold is now 5 ps; judged again on the
same simulations (``--reuse``), every item passes, 48 of 48, with t_fd
pessimistic by 0.2 to 8 ps and t_min by 0.6 to 5.5 ps. A copy of the ss
view with the read access 10 ps shorter (``tests/faults/sram_view_optimistic.py``)
fails six items (optimistic by 4.1 to 6.8 ps), so the check sees such a
view.

The ff low phase
----------------

The low-phase deck now judges its wide-phase reference reads at the end of
their low phase and each narrow-phase read just before the earliest change
after the next rise (release 1.4's least t_min at the corner less 0.1 ns:
3.35, 1.70 and 1.18 ns), as review finding U-5 asks. With that rule the
searches were run again (``build/sram/char15pulse``, release 1.4's deck
otherwise, one deck of four widths each):

.. list-table::
   :header-rows: 1

   * - Corner
     - Low phase: passes / fails
     - High phase: passes / fails
     - Run time (low, high)
   * - ss_100C_1v60
     - 6.1 / 5.2 ns (first deck; release 1.4's second deck gave 5.56 /
       5.38 ns, which the views keep)
     - 2.0 / 1.6 ns
     - 1,695 s, 1,450 s
   * - tt_025C_1v80
     - 3.3 / 2.7 ns
     - 1.5 / 1.2 ns
     - 1,486 s, 1,185 s
   * - ff_n40C_1v95
     - 2.2 / 1.8 ns
     - 1.0 / 0.8 ns
     - 3,490 s, 2,315 s

At ff every wide-phase reference read now comes back right, so the search
runs to its end. Release 1.4's wrong reads came from the judging instant:
the deck read the data 2.8 ns after the fall, which at ff lies 82 ps after
the slowest bit's half-supply point at the grid's light corner and before
it at its heavy corner (t_fd 2.67 to 2.81 ns in release 1.4's table), while
``dout0`` takes 0.66 to 0.72 ns from 10% to 90%, so the data was judged on
its edge. No read of the macro was wrong under a waveform the block
produces. The views take the ff low phase as measured (2.2 ns, in place of
the ss bound) and the ff high phase as measured (1.0 ns). The figures are
high by up to the search's step (0.4 to 0.9 ns). The second ss deck at
0.18 ns steps was stopped unfinished, so that no run was left to the end of
the session.

What was not run
----------------

* The second whole-netlist segment at ff, the whole netlist at tt, and
  setup and hold on the whole netlist.
* The second low-phase deck at ss with the new judging.
* The 100 MHz grade at most grid points of tt and ff, which stand in from
  the 80 MHz figures as above.
* Setup and hold of the inputs, write and deselected energy, leakage, pin
  capacitance and the port-1 decks are release 1.4's figures (setup and
  hold now moved out by the sweep's resolution, 2 ps on the buses and 5 ps
  on ``csb0`` and ``web0``), measured without the control-net load and at
  the default tolerance.
* The profile alone on the machine at 1, 4 and 8 threads: see above.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run (folder under build/sram)
     - Decks
     - Time each
   * - ``whole/quiet_<corner>``: unsplit reduced read, 80 MHz
     - 3
     - 703 to 1,010 s
   * - ``whole/split_ss_a``, ``split_ss_b``, ``split_ff_a``
     - 3
     - 209 to 322 s
   * - ``whole/whole_ss_a``, ``whole_ff_a``: whole netlist, first segment
     - 2
     - 3,886 s (ss), 6,524 s (ff)
   * - ``whole/profile_ss_t8``, ``profile_ss_t4``
     - 2
     - 929, 1,236 s
   * - ``char15*/prefix_<grade>_<corner>``
     - 6
     - 305 to 453 s
   * - ``char15*/pair_*``: grid points, restarted
     - 64 at 80 MHz, 10 at 100 MHz
     - 404 to 704 s
   * - ``char15between/between_*``
     - 12
     - 414 to 657 s

Each ran at one simulator thread with up to eight runs side by side.
