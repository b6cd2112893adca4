Monoceros-EME integration notes
===============================

The block is delivered as a hard macro with its GDS, LEF, gate-level netlist,
Liberty timing models at the slow and fast corners, SPEF and the constraints of
each mode. It sits in the slot between the range-Doppler FFT subsystem (north)
and the tracker cluster (south). Its long edges carry no pins.

Placement and pins
------------------

Detections, ``clk``, ``rst_n`` and the test ports enter on the west edge, from
the angle-estimation engine. The point stream, the velocity result, the AHB-Lite
slave, ``hclk``, ``hresetn`` and ``irq`` leave on the east edge. Pins are on M4
and M6. Signals inside the block use M1 to M7, so the parent can route over it
on M8 and M9 only where its own power mesh allows.

Power
-----

The supply pins are the block's M9 straps (``VDD`` and ``VSS``). The parent's
mesh must land on every M9 strap. Static IR drop inside the block is held to
the specification's limit at the workload's power with 3 mW for each of the
sixteen SRAMs. Since the drops of the levels add, the parent's own share of the
supply drop must leave room for the block's measured figure in the README.
SRAM power figures are estimates, because the SRAM model has no power data.

Clocks and resets
-----------------

``clk`` (952 ps) and ``hclk`` (2.5 ns) are asynchronous. Both resets may be
asserted at any time, asynchronously, and must be held low for at least 20 ns
with both clocks running. The AHB master must wait two ``hclk`` cycles after
releasing ``hresetn`` before its first transfer, because the release passes a
two-stage synchronizer. After a core reset the block waits in the table-load
state: the host must write the 128 table entries and ``COMMAND.commit`` before
detections are accepted. The handshake outputs fall in the cycle in which their
reset arrives, so a sender never counts a beat that the block drops.

The port budgets count from the mean clock arrival at the block's registers.
The Liberty models carry the clock insertion delay, so the parent balances the
block's clock pin against its own registers with the model's latency.

Test
----

Scan is full, in eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``) on the
west edge. In shift mode ``test_mode`` and ``scan_en`` are high and both clocks
run at 10 ns. ``test_mode`` bypasses the reset synchronizers, so the resets are
controlled from their pins during test. Chains that pass from ``clk`` to
``hclk`` have a lockup latch. Scan chains invert because the scan flop has only
an inverted output; the pattern generator must allow for it.

Software
--------

A typical start sequence is: release both resets, program the configuration
registers, write the 128 weights to ``TABLE``, write ``COMMAND.commit``, enable
the interrupts and start the detection stream. To change the table later,
write ``COMMAND.open``, wait for ``STATUS`` bit 0, write the table and commit.
Configuration writes take effect at the next frame start.
