r11: the first full sign-off run
================================

r11 took the changes that r10's record calls for (``scan_en`` free in the
layout, a buffer at every port, power recovered at global routing and port
registers pulled whenever the tree clocks them after the mean) through the
whole flow, and ran the whole sign-off on the result: 51 minutes on 8 jobs.
25 checks passed, among them slack in both modes at SS, TT and FF (setup
+81.3 ps at SS, hold +7.3 ps at FF), electrical, routing, LVS, IR (2.41% of
the supply), gate simulation, equivalence, power, coverage and mutants. Four
failed::

    FAIL  crossings    5 of 6 items passed
          fail reset/rst_n: hresetn reaches u_regfile.u_hypotheses.u_gate.u_cell.ENA,
          which is no flip-flop, ... and 2808 more
    FAIL  drc          3 of 5 items passed
          fail rule/M7.W.2: 9 of 'Max. horizontal width of M7 : 640nm' at (231.31, 24.27) ...
          fail rule/V6.S.1-2-3: 6466 of 'Min. spacing between V6 : 45nm' at (14.76, 24.23) ...
    FAIL  clocks       15 of 16 items passed
          fail port_skew/func/SS/clk: 0.052128 ns (at most 0.0476),
          u_point_queue.write_pointer[1]$_DFFE_PP_/CLK at 0.3423, mean 0.3944
    ERROR record       runs/signoff.csv has no row for monoceros

Crossings: the test-mode bypass of the reset synchronizers was mapped to an
OA222 whose redundant term keeps the raw reset live with ``test_mode`` low
(review case C7). The bypass now acts on the stages' asynchronous clear.

DRC: the M8 straps lay over M6 straps of the same net and were joined by
stacked vias along the whole overlap, which left M7 shapes running the wrong
way for the length of the block (the nine M7.W.2 markers, one per strap
pair) and dense V6 arrays under them. The grid now has M7 straps every
21.6 um, with M6 to M7 and M7 to M8 vias at a cut pitch of 0.078 um.

Clocks: pulling every port register that the tree clocks after the mean
overshot; after routing the point queue's write pointer sat 52 ps before the
mean at SS (5% of the period is allowed; the project aims at 30 ps). The
ECO stage now measures the port registers on the extracted wires and pulls
or delays their leaves by one buffer where they lie more than 18 ps from the
mean, and the tree stage pulls only those more than 10 ps late.

Placed cells came to 103,420 against the estimate of 85,000 (21.7% over),
84,885 of them from synthesis; the rest are hold buffers, the clock trees,
the port buffers and repair after the tree and at global routing. The sign-off power figure,
113.6 mW, holds 95.3 mW for the sixteen macros from their placeholder
Liberty and is the figure of sign-off's own gate-level workload.
