Whole sign-off of release 1.4
=============================

Both grades were signed off on the SRAM views measured at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95 (runs/sram_characterization_1_4.rst), on a
layout rebuilt for them. Each run below is ``make signoff
SIGNOFF_ARGS=--record`` with ``THREADS=8``: it rebuilds the layout and the
hand-off views, runs the sign-off of the 80 MHz and then the 100 MHz
configuration, and the project's own checks.

Run A: commit 5bf56bf
---------------------

The first whole run on the measured views. 80 MHz: SIGNOFF FAIL, 29 groups
passed, ``clocks`` and ``electrical`` failed. 100 MHz: SIGNOFF FAIL, 26
passed, ``slack``, ``clocks`` and ``electrical`` failed. Own checks 5 of 6
(``check-clocks`` failed).

.. list-table::
   :header-rows: 1

   * - Figure
     - 80 MHz (``signoff/stabilizer.toml``)
     - 100 MHz (``signoff/stabilizer_100mhz.toml``)
   * - Setup at ss_100C_1v60
     - +0.087 ns, ``u_field2.u_macro`` (``clk0`` fall) to
       ``u_field2.read_data[8]``; the next two are read paths of the same
       macro at +0.195 and +0.203 ns
     - -1.113 ns on the same path; 464 of 20,855 endpoints miss (289.2 ns
       in all): the 320 reads, and 144 core paths down to -0.872 ns
       (``u_sequencer.slot_cycle`` to ``u_window.prev_row``, the blend band
       and the minimum select), since the layout is now repaired to the
       80 MHz period
   * - Hold at ff_n40C_1v95
     - +0.088 ns, ``u_window.g_column[3].words[247]`` to
       ``g_column[2].words[247]`` (window shift)
     - the same
   * - Minimum pulse width
     - met
     - ``clk0`` of each macro: -0.604 ns at ss and -0.602 ns at ff (the low
       phase of 4.8 ns against the measured 5.56 ns at ss, which the fast
       view also carries since the ff search had not finished)
   * - Slew
     - 70 pins over the block's 1.5 ns, all ``dout0``; worst
       ``u_field2.u_macro/dout0[19]`` 2.125 ns at ss (func and shift)
     - the same
   * - Port skew in shift
     - 2.524 ns against 1.5 ns: ``u_field5.read_data[31]`` ended a scan
       chain, so a flop clocked 2.5 ns late on purpose was a port register;
       8 of 120 port registers over
     - the same
   * - Power on the workload
     - 108.92 mW
     - 135.82 mW
   * - Cells, cell area
     - 41,270 synthesized; 550,647 um2
     - the same

The slew misses were the read buffers' distance from their pins: the
legalizer had put buffers in crowded rows 25 to 47 um from ``dout0``, and the
net's 20 fF of wire slowed the macro's own falling edge (1.27 ns unloaded at
ss). The own clock check failed on 16 pins of 6 nets at ss: the port-1 gates
(``u_field4`` and the copies of ``u_field0``'s, 324 and 349 ps at ``GCLK``) and
one read delay cell's copy in ``u_field2`` (227 ps). The sign-off's own
clock-slew item passed, since none of these pins is a register's clock pin.

Commit 7ee99ad fixed each read buffer on the free spot nearest its pin before
legalization and kept the read-data flops off the chains' ends; commit
9d5c0ee made the bench fail the two port-1 gate mutants that had survived in
run A's control draw (94 and 109).

Run B: commit 40e57a5 (stopped)
-------------------------------

The layout with the read buffers fixed at their pins. The run was stopped
after the groups of the 80 MHz configuration that finish first, since three
of them failed:

* ``lock`` failed: commit 9d5c0ee had added a port-1 check to the SRAM
  simulation model, which is one of the locked files. Commit 2350cf9 takes
  it back; the two mutants stay listed as survivors.
* ``electrical`` passed 13 of 13: no ``dout0`` over the slew limit (70 pins
  in run A).
* ``slack`` failed at tt_025C_1v80: hold -0.016 ns on
  ``u_field2.u_macro/dout0[15]`` to ``u_field2.read_data[15]``, in func and
  shift; setup and hold at ss and ff passed. The flow repaired hold at ss
  and ff only, and the read's hold window is narrowest at tt.
* ``clocks`` failed: port skew in shift 2.697 ns at ss and 1.543 ns at tt
  against 1.5 ns, ``u_field5.read_data[4]`` at the end of scan chain 1. The
  chains' stitching had matched the read-data flops' names without the
  escaped brackets that the database keeps, so it kept none of them off the
  ends.
* ``bench`` 16 of 16, ``mutants`` 2 of 2, ``sdc``, ``constrained`` and
  ``exceptions`` passed.

Commit e8aa779 times hold at the typical corner in every stage of the flow
and matches the read-data flops by their escaped names.
