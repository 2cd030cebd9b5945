Release 1.1 timed at 10 ns
==========================

What was run
------------

The release 1.1 layout (RTL and flow of commit cff2fe8; the final layout of
``make final`` in a work tree at c2baf42, whose RTL, constraints and flow
equal cff2fe8's: 43,332 placed cells, 513,347 um2) was timed with the 100 MHz
grade's constraints, unchanged:

- ``signoff run`` with the 100 MHz configuration (``signoff/stabilizer_100mhz.toml``,
  which includes the locked 100 MHz limits), ``--only timing``, on a copy of
  that layout. It extracts the parasitics and times both modes at all three
  corners.
- ``make endpoint-families`` (``scripts/endpoint_families.tcl``) on the same
  run's DEF and ss_100C_1v60 parasitics, with ``constraints/func_100mhz.sdc``.
  It takes every failing setup endpoint of ``func`` at ss with its worst path
  and puts it in one stage family, by the startpoint and endpoint (rules in
  the script). It stops if any failing endpoint is left out of the families.

Sign-off's result
-----------------

::

   FAIL  slack        43 of 45 items passed
         fail setup/func/ss_100C_1v60: -2.0846 ns (at least 0), u_array.select_current[80]$_DFF_P_/Q
              to u_array.g_engine[1].u_engine.difference[87]$_DFF_P_/D; 1560 of 20280 endpoints miss, by 1206 ns in all
         fail output_setup/func/ss_100C_1v60: -0.83961 ns (at least 0), u_output.ups_data[26]$_DFFE_PP_/Q
              to ups_data[26]; 5 of 51 endpoints miss, by 2.148 ns in all
   PASS  clocks, constrained, exceptions, sdc, electrical, corners, parasitics
   figures: period_ns=10 setup_slack_ns=-2.0846 hold_slack_ns=0.094902

Hold (+0.095 ns at ff) and the shift mode (+4.92 ns) do not depend on the
period and pass.

Failing endpoints by stage family
---------------------------------

The script counts 1,569 failing endpoints (sign-off's two items count 1,565;
the script also counts the four register-port and reset ends that sign-off
reports in other groups). Depth is the number of cells between the launching
and the capturing cell on the family's worst path, and how many of those are
buffers or inverters.

.. list-table::
   :header-rows: 1

   * - Family
     - Endpoints
     - Worst (ns)
     - Median (ns)
     - Worse than -1 ns
     - Depth (buffers)
     - Started by
   * - Difference adders (engine ``difference``)
     - 1,084
     - -2.085
     - -0.846
     - 389
     - 18 (4)
     - 988 from the current-block broadcast ``select_current``, 96 from ``reference``
   * - Row sums (engine ``partial``)
     - 104
     - -1.351
     - -0.832
     - 20
     - 10 (0)
     - ``difference``
   * - Totals (engine ``sad``)
     - 33
     - -1.747
     - -1.220
     - 19
     - 12 (0)
     - ``partial``
   * - Minimum select and bias resolution (``u_min``)
     - 68
     - -1.249
     - -0.605
     - 12
     - 27 (9)
     - 39 from engine ``sad``, 15 from ``group_best``, 10 from ``left_vector``, 4 from the bias
   * - Blend band and gain limit (``difference_q``, ``limit_q``)
     - 29
     - -1.632
     - -1.136
     - 21
     - 29 (6)
     - ``u_window.prev_row``
   * - Gain product (``product_q``)
     - 20
     - -2.058
     - -1.349
     - 15
     - 18 (1)
     - ``limit_q``
   * - Broadcast: engine reference select (``reference``)
     - 113
     - -0.812
     - -0.188
     - 0
     - 21 (15)
     - the slot cycle ``u_sequencer.slot_cycle``
   * - Ports
     - 46
     - -1.430
     - -0.364
     - 3
     - 15 (8)
     - 39 from ``ups_ready``, 7 from ``ups_data`` registers
   * - Clock gating (gate enables)
     - 3
     - -1.370
     - -0.493
     - 1
     - 21 (13)
     - ``left_vector``, ``search_x``, ``sad_cycle``
   * - Others
     - 69
     - -1.381
     - -0.281
     - 8
     - 26 (14)
     - 44 from ``slot_cycle`` to ``u_window.prev_row``, 20 from ``u_min.best`` through the
       final key compare to the vector line, 5 from the neighbours' choices
   * - SRAM paths, blend rounding sum
     - 0
     - 
     - 
     - 
     - 
     - 

Reading
-------

- Every arithmetic stage built to the 80 MHz rule misses at 10 ns, not only
  the worst path (finding S-1): the difference adders, row sums, totals, the
  minimum select's compares, the blend's band and gain limit and the gain
  product, with 1,357 of the 1,569 endpoints. Their worst paths are ripple
  chains of the smallest full adder (``fa_1``, about 1.0 ns each at ss) or of
  ``o21ai``/``a21oi`` pairs in the comparators.
- The worst path (10.93 ns from clock pin to data pin at 80 MHz, here the
  same path) runs 0.74 ns of clock-to-output, 1.56 ns on the broadcast of the
  current block (three buffers of fan-out 6 to 9 and the adder's first gate), 7.01 ns in the ripple
  carry of the difference adder and its select, and 1.62 ns of final gates.
  Its launch clock arrives 3.43 ns after the edge and its capture clock
  2.99 ns after it: 0.44 ns of the register spread lies on this path, since
  the broadcast registers sit on a later branch than the engines' registers.
- The broadcast families (reference select, 113 endpoints, and the window's
  previous-row select, 44) miss by less than 1 ns, and most of their depth
  is buffers (15 of 21): the slot cycle fans out from the sequencer to every
  engine's reference multiplexers.
- The port family is the upsampler's ready: ``ups_ready`` enables the load of
  the 32 ``ups_data`` registers and steps the output FIFO's count. At 10 ns
  it has 10.0 - 5.6 - 0.375 ns less the flop's setup, so the load enable's
  buffer tree and its wire from the east edge bind. Seven ``ups_data``
  registers miss their 5.6 ns output budget for the same reason.
- SRAM paths and the blend's rounding sum pass.

The stage budget at 10 ns that follows is in the specification, section
"Timing", and the rebuilt arithmetic in the specification's section
"Arithmetic structures".
