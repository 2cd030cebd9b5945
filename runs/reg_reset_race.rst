Register port reset crossing
============================

Runs of the register port's mend (finding C-1 of ``doc/design_review.rst``),
on the RTL of the commit that adds this record and on the register port of
the commit before it (the pre-mend RTL, ``tests/faults/acknowledge_reset_race.patch``).

Reset race bench
----------------

``make reg-reset-race`` (``tests/reg_reset/``), four runs of 50 edges each.

.. list-table::
   :header-rows: 1

   * - Run
     - Mended RTL
     - Pre-mend RTL
   * - Cut write, ``reg_clk`` 20 ps after ``clk``
     - RACE PASS: 8 edges with registers that race, 62 split lanes
     - RACE FAIL, 4 faults: at ``clk`` edge 20 (``reg_ack`` and
       ``port_request`` race) a lane with ``reg_ack`` high and
       ``port_request`` still set ends with ``BIAS`` 0x123 (the write
       repeated after the reset) and ``GAIN0`` 0x000 (the next write lost)
   * - Cut write, 3 ns after
     - RACE PASS: 4 edges, 56 split lanes
     - RACE FAIL, 2 faults: the same split at ``reg_clk`` edge 5
   * - Cut read, 20 ps after
     - RACE PASS: 9 edges, 77 split lanes
     - RACE FAIL: lanes with ``reg_ack`` high over read data that was not
       loaded (0x0000), half loaded (0x0001, 0x00AA), or with the next
       write lost
   * - Cut read, 3 ns after
     - RACE PASS: 5 edges, 65 split lanes
     - RACE FAIL: the same splits at ``reg_clk`` edge 5

In the mended RTL the registers that race are the first stage of the
acknowledge synchronizer, ``reg_ack`` on its own edge, ``reg_rdata`` on the
edge before, and, on the core's load edge of a cut read, ``read_data``;
every split of them ends as the interface description allows. Each run
takes about 4 seconds.

Locked bench and mutants
------------------------

``signoff run signoff/stabilizer.toml --only lock,design,bench,coverage,mutants``
(own ``--out``) on the mended RTL: lock 3 of 3, design 14 of 14, bench 16 of
16, coverage 3 of 3 (lines 100.0%, branches 99.3% by the design's own
bench), mutants 2 of 2. One control mutant of the new logic survives:
``port_request`` stuck at 1 in ``take`` (``rtl/reg_port.sv``), which loads
``reg_rdata`` on a synchronized acknowledge with no request. Such an
acknowledge comes only after a register-port reset has withdrawn the
request, and then within the reset, which holds ``reg_rdata`` at 0; a reset
shorter than the 200 ns minimum would show it. No test within the
interface's rules catches it, and it stays a listed survivor.

An earlier form of the mend (the acknowledge synchronizer without reset and
nothing else) failed the locked bench: in ``both_resets`` a core reset 7 to
37 ns after a ``reg_clk`` edge let an acknowledge already in the
synchronizer rise while ``rst_n`` was low. A synchronizer alone cannot stop
it within the rest of that period, so the mend stops ``reg_ack`` and the
read data's load with the core reset itself, each at one flop on its own
edge. A second form, with ``port_request`` withdrawn one edge after
``reg_ack``, failed ``reg_reset`` and ``both_resets``: back-to-back
transfers were captured one edge late, after the bench's register-port
reset meant for the captured request.
