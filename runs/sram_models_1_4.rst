SRAM views judged (release 1.4)
===============================

``signoff/sram_256x32.toml`` judges the three corner views that ``make
views`` builds from ``sram/measured.json`` (commit 1a5dd35), against the
locked corners and on the characterization's netlist (the kit's, with the
layout's wire load and the bit cells on shared cards; ``make
sram-netlists``).

Sign-off run
------------

``signoff run signoff/sram_256x32.toml --only lock,liberty,reference,rebuilt,goals``
on commit 376bfa1:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  liberty      18 of 18 items passed
   N/A   reference    corner ss_100C_1v60 was not compared: the kit ships none of its cells at ss,
                      1.6 V, 100 C; corner tt_025C_1v80 was not compared: the kit's typical view of
                      this macro is an analytical estimate, not a characterization [...]
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   goals        no [[goal]] has a bound
   SIGNOFF PARTIAL sram_256x32 (not signed off): 2 passed; not applicable: reference, rebuilt,
   goals; not run: logic, arcs, spec, faults

``logic`` and ``arcs`` were left out. One simulation on this netlist was
timed first: the whole netlist's operating point (a 2 ns transient) and
0.18 ns after it took 34 to 38 minutes a corner (2,045 s at ss, 2,256 s at
tt, 2,224 s at ff), and a 78 ns read sequence had not finished after 30
minutes. The check's own ``logic`` deck at ss runs 4.2 us of transient on
the same netlist, and ``arcs`` reads the buses bit by bit, hundreds of
transients a corner. Neither can finish here, and both stand in
signoff/pending with a reason that starts ``tool:``. The ``faults`` group
was not run either; its planted fault is shown below.

Both checks were tried again with signoff 1.6d on 2026-12-26, each alone
with its own output folder (``signoff run signoff/sram_256x32.toml --only
logic -j 3``, then ``--only arcs``), on the same views and netlist. Each
stopped at the sign-off's own time-out at all three corners with the same
error, ``ngspice had not finished after 30 minutes`` (1,822 s and 1,820 s
in all); the ss log of the logic deck ends at ``Dynamic gmin stepping
completed``, the operating point, before any transient. The rows stand.

The views' own check
--------------------

``make sram-view-check`` (``sram/view_check.py``) stands in for the arcs
that cannot be simulated. At each corner it reads from the view t_fd and
t_min between the table points (0.15 ns of ``clk0`` slew, 10 fF), and
``din0``'s setup and hold at their first point, simulates a read sequence
at that point and a setup and a hold sweep of ``din0`` within 30 ps of the
view's figures, and passes where t_fd and t_min agree within 5% or 2 ps and
the simulated setup and hold are at most 2 ps above the view's and at most
20 ps below it.

With the ss view's access shortened by 30% (``tests/faults/shorten_sram_access.py``,
the ``sram_access_shortened`` fault), the check fails:

.. code-block:: text

   view-check: FAIL ss_100C_1v60/t_fd: view 4.4866 ns, simulated 6.4266 ns, allowed 0.3213 ns
   view-check: pass ss_100C_1v60/t_min: view 3.7681 ns, simulated 3.8072 ns, allowed 0.1904 ns
   view-check: pass ss_100C_1v60/din0_setup_rise: view -0.3641 ns, simulated -0.3632 ns
   view-check: pass ss_100C_1v60/din0_setup_fall: view -0.3039 ns, simulated -0.3066 ns
   view-check: pass ss_100C_1v60/din0_hold_rise: view 0.3069 ns, simulated 0.3078 ns
   view-check: pass ss_100C_1v60/din0_hold_fall: view 0.3908 ns, simulated 0.3917 ns
   view-check: 5 passed, 1 failed

The same run shows the unplanted ss figures within the tolerance: t_min
within 1.0%, and setup and hold within 3 ps.

The clean run
-------------

``make sram-view-check`` on the committed views (sram/measured.json of
commit 1a5dd35, run of 2026-12-26, 1,331 s) passed 17 of 18 items and failed
one: at tt_025C_1v80 the simulated hold of ``din0`` falling is 0.2822 ns,
2.7 ps above the view's 0.2795 ns, where the check allows 2 ps. The view is
optimistic there by 0.7 ps beyond the tolerance; block hold is signed off at
ff_n40C_1v95, where both ``din0`` hold items pass (0.1533 and 0.2171 ns
simulated against 0.1524 and 0.2198 ns in the view). The miss stays on the
pending list (``sram_view_check``) rather than widening the tolerance.

.. code-block:: text

   view-check: pass ss_100C_1v60/t_fd: view 6.4095 ns, simulated 6.4266 ns, allowed 0.3213 ns
   view-check: pass ss_100C_1v60/t_min: view 3.7681 ns, simulated 3.8072 ns, allowed 0.1904 ns
   view-check: pass tt_025C_1v80/t_fd: view 3.8024 ns, simulated 3.8340 ns, allowed 0.1917 ns
   view-check: pass tt_025C_1v80/t_min: view 1.9306 ns, simulated 1.9353 ns, allowed 0.0968 ns
   view-check: FAIL tt_025C_1v80/din0_hold_fall: view 0.2795 ns, simulated 0.2822 ns
   view-check: pass ff_n40C_1v95/t_fd: view 2.7089 ns, simulated 2.7180 ns, allowed 0.1359 ns
   view-check: pass ff_n40C_1v95/t_min: view 1.3411 ns, simulated 1.3404 ns, allowed 0.0670 ns
   view-check: pass ff_n40C_1v95/din0_hold_rise: view 0.1524 ns, simulated 0.1533 ns
   view-check: pass ff_n40C_1v95/din0_hold_fall: view 0.2198 ns, simulated 0.2171 ns
   view-check: 17 passed, 1 failed

(Excerpt: the other nine items, ``din0`` setup at each corner and hold at ss
and tt rising, passed within 3 ps.)
