Stabilizer interface
====================

The stabilizer has four interfaces: the dilation input on the west edge,
the upsampler output on the east edge, the register port on the south edge
and the test ports beside it. This page gives what is seen at each port,
fully enough to verify the block from its pins.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 80 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``dil_valid``
     - in
     - 1
     - ``clk``
     - input beat valid
   * - ``dil_data``
     - in
     - 64
     - ``clk``
     - four samples (31:0) and their headroom (63:32)
   * - ``dil_ready``
     - out
     - 1
     - ``clk``
     - the block takes the beat, driven by a flop
   * - ``ups_valid``
     - out
     - 1
     - ``clk``
     - output beat valid, driven by a flop
   * - ``ups_data``
     - out
     - 32
     - ``clk``
     - four stabilized samples, driven by flops
   * - ``ups_ready``
     - in
     - 1
     - ``clk``
     - the upsampler takes the beat
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 20 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - transfer request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 6
     - ``reg_clk``
     - register address
   * - ``reg_wdata``
     - in
     - 16
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - transfer done, driven by a flop
   * - ``reg_rdata``
     - out
     - 16
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high, driven by flops
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``reg_clk``
     - scan chain inputs, chain 7 on ``reg_clk``
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``reg_clk``
     - scan chain outputs

Dilation input
--------------

A beat is transferred on a rising edge of ``clk`` where ``dil_valid`` and
``dil_ready`` are both high. ``dil_ready`` may be low in any cycle, and it
does not depend on ``dil_valid``. The dilation unit may hold ``dil_valid``
low in any cycle. The beat order is fixed by the field format: beat
``4k + r`` of a field is row ``r`` of block ``k``. The block takes beats up
to two blocks ahead of the one being searched.

``dil_valid`` and ``dil_data`` arrive 8.1 ns after the clock at the
dilation unit and go straight into the capture register. ``dil_ready`` must
reach the dilation unit 8.1 ns before its next clock edge.

Upsampler output
----------------

A beat is transferred on a rising edge of ``clk`` where ``ups_valid`` and
``ups_ready`` are both high. Once ``ups_valid`` is high it stays high, with
``ups_data`` unchanged, until the beat is taken. Beats leave in input
order, 2,040 per field. The upsampler may hold ``ups_ready`` low in any
cycle. A stalled output fills the output FIFO and then stops the search,
and the input backs up behind it. No data is lost or repeated.

Register port
-------------

The register port uses a four-phase handshake on ``reg_clk``:

#. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata``, and holds them until ``reg_ack`` rises.
#. The block raises ``reg_ack`` when the core has performed the access. For
   a read, ``reg_rdata`` is valid from the same edge.
#. The master lowers ``reg_req``. It may hold it high for as long as it
   likes, and ``reg_ack`` stays high meanwhile.
#. The block lowers ``reg_ack`` on the first ``reg_clk`` edge that sees
   ``reg_req`` low. The master may raise the next request on any later
   edge.

The block captures ``reg_we``, ``reg_addr`` and ``reg_wdata`` on the first
``reg_clk`` edge that sees ``reg_req`` high, which starts the transfer. A
transfer takes about seven ``reg_clk`` cycles from the request to the fall
of the acknowledge: the capture, one cycle for the request's synchronizer
and the core, two synchronizer stages back, one edge on which the read data
is taken, and one cycle each for the master's two edges.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x00
     - ``CONTROL``
     - 0 ``RESTART``
     - read, write
     - 0
     - Writing 1 makes the next field that enters the search pass through.
       The bit reads 1 until that field's first block enters the search,
       then 0. Writing 0 has no effect.
   * - 0x01
     - ``BIAS``
     - 11:0
     - read, write
     - 0
     - search bias, unsigned, subtracted from the SAD at the neighbours'
       vectors
   * - 0x02
     - ``STATUS``
     - 15:0 ``FIELDS``
     - read only
     - 0
     - count of fields, pass-through fields included, whose last block has
       been blended since the core reset, modulo 65,536
   * - 0x10 to 0x1F
     - ``GAIN0`` to ``GAIN15``
     - 7:0
     - read, write
     - 0
     - gain for ``|prev - cur|`` from ``16i`` to ``16i + 15``, in units of
       1/256

Bits that the table does not name read 0 and ignore writes. Other
addresses read 0 and ignore writes. A field uses the values that
``BIAS``, ``GAIN`` and ``RESTART`` hold when its first block enters the
search, so a write lands in the next field that starts after its
acknowledge and never inside a field. Reset gains of 0 make every field
pass through unchanged until the gain curve is written.

Colliding requests
------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A register write during a field
     - The running field keeps its settings. The first field whose first
       block enters the search after the acknowledge uses the new value. A
       write acknowledged before the first block of a field enters the
       search applies to that field.
   * - ``RESTART`` written twice before a field starts
     - One pass-through field.
   * - ``RESTART`` written in the cycle in which a field's first block
       enters the search
     - The write applies to the next field. If ``RESTART`` was already
       pending, that field passes too.
   * - Field read and write-back on one field macro
     - Never in one cycle: the slot table gives each its own cycle, and
       the wrapper's assertion fails otherwise. The read always returns the
       previous field's sample, because a word is fetched three slots
       before its block is written back.
   * - Strip write and strip read
     - Always on different strip macros in one slot. A strip word is read
       one block row after it was written.
   * - ``STATUS`` read while a field ends
     - Either count, old or new.
   * - Core reset during a register transfer not yet acknowledged
     - The transfer is held. The core performs it after the reset ends, on
       the reset values, and ``reg_ack`` then rises. A read returns the
       value after the reset. Where the core had already performed the
       transfer before the reset, the reset clears what it wrote, and the
       block takes the master's held request again once the core's
       acknowledge has fallen.
   * - Core reset after ``reg_ack`` has risen
     - ``reg_ack`` stays high until ``reg_req`` falls, and the transfer is
       not repeated. The reset then clears what the transfer wrote.
   * - Core reset while the master still holds ``reg_req`` after the
       acknowledge
     - As the row above. The next request is answered only once the core
       is out of reset.
   * - Register-port reset during a transfer, before the block has
       captured the request
     - The transfer does not happen.
   * - Register-port reset during a transfer, after the block has
       captured the request
     - The core performs it with the captured address and data, but no
       acknowledge reaches the master. The master must repeat the transfer
       if it needs the answer. A master that holds ``reg_req`` through the
       reset repeats it in this way: the block takes the request again after
       the release, and the core performs it a second time, with its own
       acknowledge.
   * - Both resets asserted during a transfer, one while the other is
       still low
     - Every register holds its reset value afterwards, whether or not
       the core performed the transfer before the reset, and no
       acknowledge reaches the master. Where the register-port reset
       asserts less than one ``reg_clk`` cycle before ``rst_n`` rises, the
       core may instead perform the transfer after its reset.
   * - Core reset while the upsampler stalls
     - The output FIFO is emptied and ``ups_valid`` falls. Beats not taken
       are lost with the rest of the field.

Reset behaviour at the ports
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - While ``rst_n`` is low
     - While ``reg_rst_n`` is low
   * - ``dil_ready``
     - 0, and 0 until the synchronizer releases
     - unchanged
   * - ``ups_valid``
     - 0
     - unchanged
   * - ``reg_ack``
     - no new acknowledge; one already raised falls when ``reg_req``
       falls
     - 0
   * - ``reg_rdata``
     - holds its value
     - 0

Each reset must be held for at least 200 ns with both clocks running. The
first ``dil_valid`` beat after ``rst_n`` rises is taken once ``dil_ready``
rises, and it is beat 0 of a new field. A request raised on the first
``reg_clk`` edge after ``reg_rst_n`` rises is served. A request raised while
``reg_rst_n`` is low and held through its release is served as well.
