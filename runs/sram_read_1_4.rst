SRAM read on the measured views (release 1.4)
=============================================

Release 1.3's layout on the measured views
------------------------------------------

``signoff run --only timing`` of both grades on release 1.3's layout
(commit d838a12's build), with the measured views of commit 1a5dd35 and its
constraints, before any layout change:

.. code-block:: text

   stabilizer (80 MHz)
   fail slew/func/ss_100C_1v60: 204 pins over; worst u_field7.u_macro/dout0[23] 2.278 ns (at most 1.5)
   fail setup/func/ss_100C_1v60: -4.2133 ns, u_strip0.u_macro/dout0[0] to u_strip0.read_data[0]$_DFF_P_/D;
        320 of 20824 endpoints miss, by 780.8 ns in all
   fail hold/func/ff_n40C_1v95: -0.14564 ns, u_field2.data[18]$_DFF_P_/Q to u_field2.u_macro/din0[18];
        177 of 20678 endpoints miss

Every read-data flop misses setup: the read starts at the ``clk0`` fall
(6.25 ns), takes 6.68 ns to ``dout0`` at ss with the derate, and the layout
had placed the flops up to a millimetre away behind four buffers (2.73 ns),
since the kit's view gave the read 0.4 ns. The inputs' measured hold (0.15 to
0.22 ns at ff, against the kit's -0.056 ns) fails 177 macro pins, and
``dout0``'s own falling edge (1.3 ns unloaded, 2.8 ns at 30 fF) breaks the
slew limit on its long nets. Release 1.3's layout therefore does not hold
on the measured views, and release 1.4 builds a new one with the same
floorplan, pins and clock structure.

Budget of the read at 80 MHz
----------------------------

At ss the read has the low phase, 6.25 ns, less 0.375 ns of uncertainty and
0.25 ns for the 48/52 duty cycle; t_fd takes 6.35 to 6.56 ns and its derate
0.33 ns more, and the read-data flop's setup 0.44 to 0.8 ns depending on
``dout0``'s edge. About 2.2 ns must come from clocking the flops later than
``clk0``. At ff the same skew comes out of a window of t_min (1.29 ns, 1.22
after the early derate) plus the flop's negative hold, less 50 ps of
uncertainty, and delay cells scale from ss to ff by about 2.5.

Attempts
--------

Each attempt was built from synthesis to the ECO in a clone of the project
at 8 threads, and judged at the clock stage and the global route before
detailed routing (setup at ss on the 80 MHz read, worst of the layout).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Clock stage: setup, hold cells
     - Global route: setup, overflow
     - Outcome
   * - 1a
     - Three delay cells behind each read-data gate; layout closed to
       100 MHz with the read in the 80 MHz window; 45/55 duty; slew limit
       1.0 ns
     - -0.377 ns; 733 at the macro inputs
     - -0.176 ns; 2,299 tracks
     - 10,600 router violations: hold cells at the macro pins and slew
       buffers on ``dout0`` crowd the channel mouths
   * - 1b
     - Layout closed to 80 MHz, 48/52 duty, slew limit 1.5 ns, macro clock
       fed 0.7 ns early (the inputs' hold), two delay cells
     - -0.848 ns; 422
     - -0.749 ns; 626 tracks
     - routed clean; the ECO's first rounds took setup to -1.51 ns
       chasing the reads
   * - 1c
     - As 1b with four delay cells
     - -0.136 ns; 1,047
     - -0.776 ns; 1,680 tracks
     - stopped: the skew left the ff window, and hold repair put a 0.76 ns
       delay cell on ``dout0``
   * - 2a
     - As 1b, read-data flops placed at the ``dout0`` pins
     - -0.837 ns; 530
     - -0.506 ns; 622 tracks
     - stopped: the flops stand 20 to 40 um from the pins, and slew repair
       strung five or six buffers on each ``dout0`` net (1.6 ns)
   * - 2b
     - As 2a with three delay cells
     - +0.012 ns; 530
     - -0.168 ns; 543 tracks
     - routed clean; on extracted wires -0.362 ns; the ECO's setup repair
       (582 and 968 cells in two rounds) left a route whose extraction
       refused 1,671 shorts
   * - 3
     - As 2b with one buffer at each pin, the pin's net and the buffer's
       net left to no repair
     - -0.056 ns; 530
     - +0.033 ns; 362 tracks
     - routed clean; after ten ECO rounds -0.453 ns, hold +0.077 ns, 234
       limit violations (``dout0`` nets of up to 2.75 ns, which the rule
       kept from repair) and 4 clock nets over 200 ps

The release layout is attempt 3 with only the buffer's own net kept from
repair, so that slew repair can shorten a long ``dout0`` net. Its figures
are in runs/signoff_1_4.rst.

No attempt closes the 80 MHz read on extracted wires: at best it misses by
about 0.45 ns at ss. The remaining fixes in the plan's order change the
RTL's schedule (a slot table with no access right after a read, which frees
the hold window) or the macro's clock (a shorter high phase, so that the read
starts earlier), and were not tried in this release.
