Placed cell count
=================

``make count-cells`` (``scripts/count_cells.tcl``) sorts every cell of each
stage's database by the step of the flow that made it, taps, fill and decap
aside. The figures below are from the layout of commit 975a74d, eight
threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Synthesized logic
     - Flops
     - Clock gates
     - Synthesis buffers
     - Scan and ties
     - Port buffers
     - Repair
     - Clock tree
     - Hold
     - Antenna
     - Total
     - Cell area (um2)
   * - Floorplan (netlist with scan flops)
     - 20,440
     - 9,817
     - 174
     - 2,814
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 33,247
     - 446,008
   * - Placement
     - 20,379
     - 9,817
     - 174
     - 2,710
     - 155
     - 155
     - 6,286
     - 0
     - 0
     - 0
     - 39,676
     - 482,044
   * - Clock tree
     - 20,379
     - 9,817
     - 174
     - 2,710
     - 155
     - 155
     - 6,342
     - 2,059
     - 78
     - 0
     - 41,869
     - 513,819
   * - Global route
     - 20,371
     - 9,817
     - 174
     - 2,710
     - 155
     - 155
     - 6,556
     - 2,059
     - 662
     - 65
     - 42,724
     - 529,924
   * - Final (after detailed route and ECO)
     - 20,371
     - 9,817
     - 174
     - 2,710
     - 155
     - 155
     - 6,602
     - 2,059
     - 725
     - 194
     - 42,962
     - 532,575

"Scan and ties" counts the eight scan-output gates and the tie cells, one
for each tied pin. "Repair" counts the buffers and resized logic that
placement, global routing and the ECO add for timing and for slew, load and
fanout limits. Most of them come from the timing-driven global placement,
which buffered the window's fan-out to the engines and reported 54,298 um2
(+9.40%) of added area (``GPL-1013``).

The requirements estimate about 38,000 placed cells. The synthesized netlist
of the frozen RTL holds 33,247 cells, 87% of that estimate, and the final
layout 42,962, 13% over it. Against the netlist, the layout adds 6,602
repair cells, 2,059 clock-tree cells, 725 hold buffers, 194 antenna diodes,
155 port buffers, 145 tie cells and 8 scan gates, and repair took out 104
synthesis buffers and 69 logic cells. The count of engines was set at ten
from trial synthesis (*Engine count*) and stays so.

Release 1.1
-----------

``make count-cells`` on the layout of release 1.1 (commit cff2fe8, the same
layout as ce0c34d), eight threads. The SRAM wrappers' ten macro clock gates
raise the netlist's clock gates from 174 to 184.

.. list-table::
   :header-rows: 1

   * - Stage
     - Logic
     - Flops
     - Clock gates
     - Synthesis buffers
     - Scan and ties
     - Port buffers
     - Repair
     - Clock tree
     - Hold
     - Antenna
     - Total
     - Cell area (um2)
   * - Floorplan
     - 20,462
     - 9,817
     - 184
     - 2,891
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 33,356
     - 446,647
   * - Placement
     - 20,452
     - 9,817
     - 184
     - 2,772
     - 155
     - 154
     - 6,663
     - 0
     - 0
     - 0
     - 40,197
     - 482,972
   * - Clock tree
     - 20,452
     - 9,817
     - 184
     - 2,772
     - 155
     - 154
     - 6,714
     - 1,465
     - 106
     - 0
     - 41,819
     - 499,784
   * - Global route
     - 20,397
     - 9,817
     - 184
     - 2,768
     - 155
     - 154
     - 7,340
     - 1,465
     - 701
     - 66
     - 43,047
     - 511,548
   * - Final
     - 20,397
     - 9,817
     - 184
     - 2,768
     - 155
     - 154
     - 7,417
     - 1,465
     - 822
     - 153
     - 43,332
     - 513,347

Against release 1.0 the layout has 594 fewer clock-tree cells, and the tree
takes 16,538 um2 in place of 32,839 um2. It has 815 more repair cells and
97 more hold buffers, most of them added at global route. The cells
number 43,332, 14% over the requirements' estimate of about 38,000.
