r05 to r09: the clock tree and the hold it cost
===============================================

The first clock tree was built on the placed database of r04 with the SRAM
clock pins taken off, the pins then joined to the nearest ungated leaf net,
and setup and hold repaired at SS and FF with a hold margin of 15 ps. The
tree itself was sound (latency 435 to 452 ps at SS, 16.5 ps of skew by the
tree builder), but hold repair added 18,236 buffers and stopped at -165 ps.
The worst paths ended on the SRAM write data::

    u_ingest.main_data[56]/CLK          255.2   (FF, behind two clock gates)
    u_frame_memory...u_macro/wd_in[3]   289.4   arrival
    u_frame_memory...u_macro/clk        420.1   164 ps of wire, 370 ps slew
    slack                              -165.0

The nearest leaf lay up to 86 um from the macro's clock pin, so the leaf net
took the wire. r06 gave each macro a buffer of its own beside the pin, fed
from the net above a leaf. The macros then came 50 to 80 ps after the
registers that write them, against 50 ps of hold at every SRAM input, and
hold repair still used 17,720 buffers.

Two causes remained. The scan chains had been stitched before the tree, so
successive flops of a chain sat on different leaves and branches (580 SI
pins missed hold before repair), and with the chains cut into slices along
the block, the eastern chains began 400 um from ``scan_in`` on the west
edge (-143 ps on the scan input paths). In r07 and r08 the chains are
stitched again after the tree, leaf by leaf, and each chain takes a band of
the block from south to north, running east along its lower half and back
west along its upper half, so that both ends lie at the scan ports. The
macro buffers now take the tree at the level whose arrival is 60 ps ahead of
the mean register arrival, and climb one more level while the macro is still
late (353 ps against a register mean of 413 ps at SS).

The tree builder's log then showed that 6,548 of 7,945 endpoints met hold
and were padded only for the margin, which the sign-off estimate already
includes. Without the margin (r08), hold repair took 3,956 buffers, and the
worst hold was -51.7 ps on the detection inputs::

    s_axis_tdata[50] -> u_ingest.skid_data[47]/D   arrival 274.5 (FF)
    capture clock 294.9, mean arrival 245.0         slack -36.0

The input registers sat 30 to 50 ps after the mean arrival that the port
budgets count from. In r09 every port register that the tree clocks more
than 15 ps after the mean takes its leaf buffer's input one buffer further
up (38, 23 and 5 leaves in three rounds).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold buffers
     - WNS (ps)
     - hold (ps)
   * - r05
     - SRAM pins on the nearest leaf, hold margin 15 ps
     - 18,236
     - -165 (after repair)
     - -165
   * - r06
     - a buffer for each SRAM
     - 17,720
     - -79 (after repair)
     - -79
   * - r07
     - chains stitched leaf by leaf, in slices along the block
     - 11,069
     - -104
     - +0.8
   * - r08
     - chains in bands with a turn, SRAMs 60 ps early, no hold margin
     - 3,956
     - -6.1
     - -51.7
   * - r09
     - port registers pulled toward the mean arrival, then global route
     - 3,379 at the tree, 2,217 at global route
     - +0.8 at global route
     - +0.1 at global route

Figures are from the flow's own timing at the tree stage (placement
estimates, SS for setup and FF for hold, with the sign-off estimate on). r09
continued through global and detailed routing as r10.
