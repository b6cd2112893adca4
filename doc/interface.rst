Monoceros-EME interface
=======================

The block has two clock domains. The core clock ``clk`` (1.05 GHz, or 1.2 GHz
in the faster speed grade) runs the
streams and all processing. The fabric clock ``hclk`` (400 MHz, asynchronous)
runs the AHB-Lite slave and the configuration registers. Each clock may run
below its rated frequency while an ``hclk`` period stays shorter than sixteen
``clk`` periods, the shortest spacing of two status events of one bit at the
crossing. The data formats on the streams are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock
   * - ``hresetn``
     - in
     - 1
     - asynchronous
     - fabric reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - clk
     - detection
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - detection valid
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - last detection of the frame
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - detection accepted
   * - ``m_axis_tdata``
     - out
     - 128
     - clk
     - labeled or history point
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - point valid
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - last labeled point of the frame
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - point accepted
   * - ``res_data``
     - out
     - 128
     - clk
     - velocity result
   * - ``res_valid``
     - out
     - 1
     - clk
     - result valid
   * - ``res_ready``
     - in
     - 1
     - clk
     - result accepted
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - interrupt, level, active high
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - clk, hclk
     - scan chains (connected after synthesis)

The three streams follow AXI4-Stream rules: a transfer happens in a cycle in
which valid and ready are both high, and data and ``tlast`` stay stable while
valid is high and ready is low. The block never lowers ``m_axis_tvalid`` or
``res_valid`` before the transfer, except by reset.

Registers
---------

Addresses are byte addresses of 32-bit words. Only word transfers are
supported: an ``hsize`` other than 2, or an address that is not word aligned,
ends with an error response at every address, listed or not, has no effect
and sets no status bit. A word transfer to an address that is not listed reads
zero and ignores writes, with no wait and no error. A write-only register reads
zero, and a write to a read-only register is ignored, both without error. Bits
outside a register's listed fields read zero.

Fabric registers answer without wait states. Core registers and the weight
table are reached through a request and acknowledge handshake with the core
domain, so their transfers take wait states.

.. list-table:: Fabric registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x4D4F_4E01
     - identification
   * - 0x004
     - ``HYPOTHESES``
     - RW
     - 64
     - 6:0, hypotheses a frame (0 is taken as 1, above 64 as 64)
   * - 0x008
     - ``PASSES``
     - RW
     - 4
     - 3:0, refinement passes
   * - 0x00C
     - ``SEED``
     - RW
     - 0
     - 31:0, sampler seed
   * - 0x010
     - ``RSHIFT``
     - RW
     - 4
     - 3:0, residual shift for the weight index
   * - 0x014
     - ``MOVE_THRESHOLD``
     - RW
     - 64
     - 15:0, unsigned, LSB 1/128 m/s
   * - 0x018
     - ``PIVOT_SHIFT``
     - RW
     - 12
     - 4:0, relative pivot threshold
   * - 0x01C
     - ``T_FRAME``
     - RW
     - 3277
     - 15:0, unsigned, LSB 2^-16 s
   * - 0x020
     - ``OPTIONS``
     - RW
     - 1
     - bit 0 ``history``: emit history points
   * - 0x024
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - sticky status, see below
   * - 0x028
     - ``IRQ_ENABLE``
     - RW
     - 0
     - 5:0, one enable for each status bit

.. list-table:: Status bits (``IRQ_STATUS``)
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - ``frame``
     - a result record is taken
   * - 1
     - ``invalid``
     - a result record with the valid bit clear is taken
   * - 2
     - ``overflow``
     - a frame had more than 1,024 beats
   * - 3
     - ``field``
     - a detection was clamped at ingest
   * - 4
     - ``table``
     - a table write was refused outside the table-load state
   * - 5
     - ``core_reset``
     - a core register or the table was accessed while the core was in reset

``irq`` is high while any enabled status bit is set. Writing a one clears a
bit; a set event in the same cycle wins over the clear.

Bits 0 to 3 are set at most two ``clk`` cycles and four ``hclk`` cycles after
their event, which is the transfer of the result record, or the cycle in which
ingest writes a clamped detection to frame memory or drops a beat. The core
passes at most one event of a bit in sixteen ``clk`` cycles and merges those in
between, so an event that follows another of the same bit by less than sixteen
``clk`` cycles can take up to fifteen ``clk`` cycles more. Bits 4 and 5 are set
with the error response. ``irq`` follows an enabled bit one ``hclk`` cycle
later.

.. list-table:: Core registers and table
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x040
     - ``COMMAND``
     - WO
     - bit 0 ``open``: enter the table-load state once the current frame's result has been offered; bit 1 ``commit``: leave it
   * - 0x044
     - ``STATUS``
     - RO
     - bit 0 table-load state, bit 1 table committed since reset, bit 2 frame in progress (from its first beat until its result is offered), bit 3 result waiting
   * - 0x048
     - ``FRAME_COUNT``
     - RO
     - 15:0, frames started since the core reset
   * - 0x04C
     - ``VELOCITY_XY``
     - RO
     - last valid velocity, replaced when a valid result is offered, vx in 15:0, vy in 31:16
   * - 0x050
     - ``VELOCITY_Z``
     - RO
     - vz of the same velocity in 15:0
   * - 0x054
     - ``TURNAROUND``
     - RO
     - 15:0, largest refinement turnaround in cycles of the last frame that ran a second refinement pass (other frames leave it unchanged)
   * - 0x058
     - ``FRAME_CYCLES``
     - RO
     - 15:0, cycles from the acceptance of the first beat of the last finished frame to the offer of its result, saturating
   * - 0x400 to 0x5FC
     - ``TABLE``
     - WO
     - 7:0, weight entry (address - 0x400) / 4; reads return zero

A ``COMMAND`` write with both bits set opens the table when it is closed and
commits it when it is open. ``commit`` while closed or while an ``open`` waits
for the current frame, and ``open`` while open or already requested, have no
effect.

AHB-Lite behaviour
------------------

A transfer starts when ``hsel``, ``hready`` and ``htrans[1]`` are high. An
error response takes two cycles: ``hresp`` high with ``hreadyout`` low, then
both high. These transfers end with an error response:

* a non-word size or an unaligned address;
* any access to a core register or the table while the fabric side still
  sees the core in reset (after ``rst_n`` rises, an access before the fifth
  ``hclk`` edge can meet it, see Resets), or that the core has not answered
  when its reset reaches the fabric side;
* a table write outside the table-load state (and ``IRQ_STATUS.table`` is set).

While ``hresetn`` is low, ``hreadyout`` is high, ``hresp`` is low and no
transfer is accepted.

Resets
------

Both resets assert asynchronously and are released through a two-stage
synchronizer in their own domain. ``test_mode`` bypasses both synchronizers.
Each reset also enters the other domain through a two-stage synchronizer, for
assertion and release alike, and there it resets only that domain's end of the
crossings. Request and acknowledge toggles cross through three stages, so the
reset reaches the far end of a crossing before any toggle that it disturbed.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 20 ns and 8 cycles of the slower clock
     - clears all core state: the frame in progress, both history slots, the
       last valid velocity, the frame count and the table's committed state.
       ``s_axis_tready``, ``m_axis_tvalid`` and ``res_valid`` fall in the cycle
       the reset arrives. Fabric registers keep their values, but a status
       event may be lost when the reset follows it by less than two ``clk``
       cycles and two ``hclk`` cycles (under 8 ns at the rated clocks), or by
       up to fifteen ``clk`` cycles more when the pacing of its bit holds it
       back (see Status bits). After release the core is in the table-load
       state and accepts no detection until a commit.
   * - ``hresetn`` alone
     - 20 ns and 8 cycles of the slower clock
     - returns the fabric registers to their reset values and ends any AHB
       transfer. The core continues; a snapshot taken while the fabric side is
       in reset uses the registers' reset values. Status events in that time
       are lost.
   * - both
     - 20 ns and 8 cycles of the slower clock
     - both of the above

Each domain's reset ends at the second rising edge of its clock after the
reset pin rises. The first AHB transfer may start in the cycle after that edge;
a transfer started earlier is not seen by the block, so the master waits two
``hclk`` cycles after releasing ``hresetn``. A core register or table access
is answered normally from the fifth ``hclk`` edge after ``rst_n`` rises: the
core's reset ends, and then passes the fabric side's two-stage synchronizer.
At the rated clocks the fourth edge serves unless a synchronizer stage
resolves late, and the fifth allows for one that does. The master therefore
waits four ``hclk`` cycles after releasing ``rst_n``, and an earlier access
may end with an error and set ``IRQ_STATUS.core_reset``. When two ``clk``
periods are not shorter than an ``hclk`` period, the wait lasts until the
fourth ``hclk`` edge after the core's reset ends. The detection input needs
no such rule, because ``s_axis_tready`` stays low until the weight table is
committed.

A transfer cut by either reset is never applied after the reset ends. A table
write or command cut by ``hresetn`` may or may not have reached the core; the
order between it and the reset is free.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that can meet
     - outcome
   * - frame memory bank
     - stream read (scoring, refinement, label), sample read, ingest write
     - the stream read goes first, then the sample read; the ingest write
       waits and ``s_axis_tready`` drops for that cycle
   * - history slot
     - history pass and label pass of the same frame
     - the history pass ends before the label pass starts
   * - point stream
     - history points and labeled points
     - history points of a frame first
   * - weight table
     - table write and a frame
     - table writes only in the table-load state, which no frame's scoring or
       refinement overlaps
   * - ``COMMAND.open`` and a first beat
     - a write and a frame start
     - no frame starts after a ``COMMAND.open`` write has completed. A frame
       started before it is processed first, and the table-load state follows
       once its result has been offered
   * - configuration register and snapshot
     - a write and the snapshot of a frame start
     - the order is free: the frame takes either value, and the next frame
       takes the new one
   * - ``IRQ_STATUS``
     - a clearing write and a set event
     - the set wins
   * - a core register or table access
     - the access and a core reset
     - an access that the core answered before its reset ends normally, and
       the reset then clears its effect; one still unanswered ends with an
       error. Which of the two happens is free
