Register port reset crossing
============================

Runs of the register port's mend (finding C-1 of ``doc/design_review.rst``),
on the RTL of the commit that adds this record and on the register port of
the commit before it (the pre-mend RTL, ``tests/faults/acknowledge_reset_race.patch``).

Reset race bench
----------------

``make reg-reset-race`` (``tests/reg_reset/``): eight runs of 70 edges each
(56 ``clk`` and 14 ``reg_clk`` edges from the cut request to past the next
transfer's held request), each reset at the 200 ns minimum.

.. list-table::
   :header-rows: 1

   * - Run (reset, cut transfer, ``reg_clk`` after ``clk``)
     - Mended RTL
     - Pre-mend RTL
   * - Core, write, 20 ps
     - RACE PASS: 16 edges with registers that race, 94 split lanes
     - RACE FAIL: ``read 3 of 01 returned 0123, acknowledged after the
       reset, expected 0000`` (the ``BIAS`` write repeated after the reset)
       and ``read 4 of 10 returned 0000 ... expected 0055`` (the next write
       lost)
   * - Core, write, 3 ns
     - RACE PASS: 8 edges, 82 split lanes
     - RACE FAIL: the same two outcomes
   * - Core, read, 20 ps
     - RACE PASS: 17 edges, 121 split lanes
     - RACE FAIL: ``reg_ack`` over read data not loaded (0x0000) or half
       loaded (0x0001, 0x00AA), and the next write lost
   * - Core, read, 3 ns
     - RACE PASS: 9 edges, 97 split lanes
     - RACE FAIL: the same splits
   * - Register port, write, 20 ps and 3 ns
     - RACE PASS: 14 and 7 edges, 84 and 77 split lanes
     - RACE PASS
   * - Register port, read, 20 ps and 3 ns
     - RACE PASS: 14 and 7 edges, 84 and 77 split lanes
     - RACE PASS

In the mended RTL the registers that race under the core reset are the first
stage of the acknowledge synchronizer, ``reg_ack`` on its own edge,
``reg_rdata`` on the edge before, and, on the core's load edge of a cut
read, ``read_data``; under the register-port reset, ``port_request`` and
``done``. Every split ends as the interface description allows. Each run
takes 5 to 7 seconds. The masters of all lanes drop the request at lane b's
register-port reset, so that only the block sees the race; a master that
drops its request on its own, out of step with the clock, is outside the
handshake.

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

The reset race bench was widened after a review of the mend: register-port
reset lanes, a master that holds ``reg_req`` for three edges after the
acknowledge, and resets at the 200 ns minimum instead of 251 ns. The review
also found that a core reset of 137.5 ns or less can let an acknowledge
already in the synchronizer through after the release (the minimum is
200 ns), and that a master holding ``reg_req`` through a register-port
reset has its transfer performed twice, as before the mend; both are now in
the specification and the interface description.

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

Crossing check without the old entry
------------------------------------

The sign-off's crossing check was run once on the pre-mend RTL's routed
netlist (``signoff run signoff/stabilizer.toml --only crossings``, own
``--out``, on a scratch copy whose configuration read the routed DEF and
left out the reset entry from ``u_core_reset.stage2`` to the acknowledge
synchronizer). It flags the path:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 44 s
           fail unlisted/func: 2 crossings with no [[crossing]] entry: u_core_reset.stage2 (clk)
           to u_reg_port.u_acknowledge_sync.stage2 (reg_clk). Mend the design, or list them
             scheme = "reset"; from = ["u_core_reset.stage2"]

On the mended RTL that entry is gone: the core reset reaches the ``reg_clk``
side only at ``reg_ack``'s set and ``reg_rdata``'s load, listed as scheme
``other`` with the reason the bench above checks.
