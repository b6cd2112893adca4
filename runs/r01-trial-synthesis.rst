r01: trial synthesis and the choice of LANES
============================================

The first synthesis of the whole design at LANES = 8 gave 82,088 cells, 22,049
of them flip-flops, and 24,439 um2 with the sixteen macros. That is well under
the machine's fit of about 110,000 synthesized cells in one level, and near the
85,000-cell estimate once repair, the clock tree and hold buffers are added.

LANES is not free to move towards the estimate. The frame period for N = 1,024,
H = 64 and K = 4 is about N (ceil(H / LANES) + K + 2), which stays under the
14,500-cycle limit only with ceil(64 / LANES) <= 8, so LANES = 8 is the
smallest size that meets throughput. A larger array adds about 4,800 cells a
lane and buys nothing at H = 64. LANES stays at 8.

The worst unplaced paths were the register file's crossings, timed as ordinary
paths because the crossing exceptions matched no register name, and the
handshake-qualified outputs ``hresp`` and ``hreadyout`` timed against the core
clock. Both were constraint faults, fixed in r02.
