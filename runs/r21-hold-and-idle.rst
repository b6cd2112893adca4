r21 to r36: hold buffers, idle power and pins in bit order
==========================================================

Release 1.0 (run r19) held 11,212 hold buffers, 10.5% of its 106,533
standard cells, and met the idle limit by 0.45 points. These runs keep the
RTL of 2ee15fd and the frozen outline, find the causes on r19's routed
database, and change the flow's scripts at those causes. Run r32 is the
layout of the first release 1.1 candidate, which sign-off passed and which one
project check, the views check's budget of the detection inputs, failed. Run
r36 is the layout of release 1.1.

Diagnosis on run r19
--------------------

The cell report (``make cell-report``) and the hold report (``make
hold-report``, FF loaded alone on r19's extracted parasitics) gave the hold
buffers by endpoint class and by the stage that added them:

.. list-table:: Hold buffers of run r19
   :header-rows: 1

   * - endpoint class
     - tree
     - global routing
     - ECO
     - all
   * - SRAM inputs
     - 35
     - 2
     - 12
     - 49
   * - scan inputs (SI, lockup D)
     - 800
     - 1,435
     - 411
     - 2,646
   * - port inputs
     - 435
     - 103
     - 2
     - 540
   * - other
     - 3,836
     - 3,354
     - 787
     - 7,977
   * - all
     - 5,106
     - 4,894
     - 1,212
     - 11,212

For each run of hold buffers the report times the worst FF hold path through
it and takes the launching and capturing registers' clock branches. The
"other" class sat mostly on paths with no skew against hold: one gate to one
gate (2,009 buffers, capture 23.3 ps before launch on average), two gates to
an SRAM (1,168, 34.4 ps before), three gates to three gates (885, 0.9 ps
after). The estimated slack without its buffers (slack now less their cell
and wire delays) was at least 22.9 ps with them in place on every "other" run
and 0 ps or more without them on all but 245 of its runs. By that estimate,
10,557 of the 11,212 buffers could go with every path at 0 ps or more, and
10,257 with 5 ps. Removing 644 buffers of 401 sampled runs for real read on
average 2.7 ps better than the estimate, between -26 and +26 ps on single
paths.

The cause was the timing the repairs read. The tree, global-routing and ECO
stages repaired hold under the layout's sign-off estimate, whose coupling
term hastens early edges. On run r21's routed database with FF alone, the
endpoints' hold slack read 10.5 ps worse on average with the estimate on
(7.3 ps at the median, 27.1 ps at the 95th percentile, 64 ps at most), and the
worst endpoint read -15.4 ps against +9.3 ps without it. With both corners
loaded and the estimate off, the worst hold read the same +9.3 ps as with FF
alone. Sign-off read r19's hold 0.5 ps below the router's own extraction.

Clock arrivals on r19 (midway between early and late) spread over 106.5 ps at
SS across the registers alone, which is close to the 113 ps of skew that
sign-off reports. The SRAM clock pins led the register mean by 43.6 to
116.1 ps at SS (planned 60 ps) and widened the spread by 93.0 ps. The port
registers added 2.2 ps at SS. The means of the gated and ungated groups lay
within 58.7 ps of each other at SS, and most of the spread was inside the gate
groups (102 ps inside the one-gate group). At FF the SRAM inputs kept 65 to
110 ps of hold slack, and the read data, which leave the macro 196 ps after
its clock at the earliest, kept 93 to 118 ps.

The power breakdown (added to ``make power``) split r19's idle window of
2.656 mW at SS into 1.153 mW of leakage (43%) and 1.503 mW of clock network
(57%). The largest terms were the 141 repeaters of the ungated ``clk`` trunk
(1.119 mW, 42%), SLVT register leakage (0.234 mW, 8.8%, from 1,175 SLVT
registers), the clock pins of the 196 ungated registers (0.214 mW), and LVT
and SLVT logic leakage (0.182 and 0.163 mW). Hold buffers leaked 0.037 mW.

Fixes
-----

Each fix is a commit of its own, with the run that judged it.

- Hold repaired once (r21). The tree and global-routing stages repair no
  hold. A hold stage after global routing repairs it with FF loaded alone and
  the estimate off, with a 5 ps margin: on r21 the global routes read hold
  within 3.3 ps of the extracted wires at 99 of 100 endpoints, and sign-off
  reads 0.5 ps below the extraction. It uses the RVT delay cells (HB), about
  three times the delay of the smallest RVT buffer at FF, and keeps their
  slews under 40 ps at FF. The ECO repairs setup at SS alone and then hold at
  FF alone (eco_hold stage, 1 ps margin). The threshold-voltage stage times SS
  alone. From r29 the hold stage first removes the hold buffers that the tree
  stage's setup repair adds on its own under the estimate (911 in r30).
- Scan chains by clock gate (r21). Each chain takes whole gates and each run
  of four neighbouring gates latest clock first. Links between gates fell
  from 3,163 to 1,370, and scan-input hold buffers from 2,646 to 228 (r30).
- SRAM clock lead from need (r23). After a first tap at the planned lead the
  tree stage reads each macro's input hold slack at SS and FF and keeps a
  lead that leaves 20 ps. Every macro needed 0 to 6 ps in r23 and none in
  r30, so the macros are now tapped for the register mean. With the step of
  one tree level they still lead by 23.9 to 68.5 ps at SS and 11.4 to 41.6 ps
  at FF in r30 (r19: 43.6 to 116.1 and 19.2 to 74.7 ps); their inputs take one
  hold buffer and their read data none.
- Threshold voltages (r28c). Registers are swapped too, since their own clock
  pin no longer excludes them. Each threshold's cells go in four interleaved
  parts on fresh slacks. SLVT cells fell from 3,770 (r27) to 1,827.
  From r35 a batch that leaves a path under the floor also gives back the
  drivers of that path's side inputs before it gives back the rest by tenths.
  r33's stage started at +66.1 ps, its SLVT parts took the worst slack to
  24.95 ps, between the limit (24.9 ps) and the floor (25 ps), and each LVT
  part then moved paths by a few hundredths of a picosecond through cells on
  none of their nets, since the timer carries the worst slew of a cell's
  inputs to its output; read with prints in the stage (r35), the path and
  load reaches found nothing to give back, and the tenths returned 32,036 of
  32,046 LVT cells. With the side inputs' drivers in reach the stage keeps
  44,195 one-step swaps (r33: 25,181), LVT cells fall from 41,491 to 22,477, and idle
  leakage from 1.025 to 0.802 mW.
- Pins by interface (r21, r30). Each interface has its own span of its edge
  with bit 0 south. With ``clk`` near the south end of the west edge
  (r21 to r29) the trunk grew to 203 buffers; with the clock and reset span at
  the middle of the band (r30) it has 122.

Runs
----

Figures are the flow's own unless marked: the route check's slack in a
session of one corner, the cell report, and ``make power`` at SS on the
routed netlist.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold buffers
     - standard cells
     - setup SS (ps)
     - hold FF (ps)
     - result
   * - r21
     - hold once, chains by gate, first pin spans
     - 1,847
     - 97,292
     - +25.0
     - +9.2
     - the threshold-voltage stage first stopped at 22.6 ps, under its floor,
       then closed once it gave back the loads of late nets
   * - r22
     - hold margin 5 ps, pins as committed before r30
     - 1,980
     - 97,401
     - +25.1
     - +8.1
     - kept as the base of r25
   * - r23
     - SRAM lead from need
     - 2,217
     - 97,761
     - +24.7
     - +7.5
     - an HB1 cell drove a 12.8 fF net with a 293 ps slew at SS and took
       330 ps from a late path under the estimate, so the stage swapped
       little (SLVT 4,208)
   * - r24, r25
     - HB slews under 40 ps at FF, with (r24) and without (r25) the SRAM
       change
     - 2,279, 1,984
     - 97,822, 97,380
     - +25.3 (the stage's own reading), +25.2
     - not read, +7.9
     - batches of the threshold-voltage stage given back whole, 22,943 and
       30,027 cells swapped; r24's build was then reused for r27
   * - r26
     - r24 with the estimate off for every repair
     - not counted
     -
     - -32.3
     - +6.9
     - not kept: the stream inputs' paths missed, because the estimate also
       sets the virtual clocks' latency
   * - r27
     - r24, the stage's rest given back a tenth at a time
     - 2,279
     - 97,822
     - +25.0
     - +7.5
     - 25,716 cells swapped
   * - r28a, r28b
     - registers swapped too; r28b reads every late endpoint
     - 2,279
     - 97,822
     - +25.2
     - +9.9
     - SLVT 2,944; idle power 15.15% (r28a), over the limit; r28b gave the
       same counts and was not checked further
   * - r28c
     - four parts a threshold
     - 2,279
     - 97,822
     - +24.9
     - +10.3
     - SLVT 1,827; power 18.046, 3.359, 2.626 mW (idle 14.55%)
   * - r29
     - earlier hold buffers removed at the hold stage
     - 1,493
     - 97,001
     - +24.9
     - +2.1
     - power 18.057, 3.371, 2.640 mW (idle 14.62%); the trunk had 203
       buffers
   * - r30
     - clock and reset pins at the middle of the west band
     - 1,364
     - 96,929
     - +23.3
     - +10.3
     - power 17.443, 3.028, 2.316 mW (idle 13.28%); sign-off's electrical
       check failed on ``port_buffers``: the placement's setup repair had
       taken out ``haddr[2]``'s port buffer
   * - r31
     - r30 with the hold repair leaving ends that meet its margin unpadded
     - 833
     - 96,451
     - -10.3
     - +9.4
     - not kept: the hold stage left narrow ends unpadded, the ECO's FF
       session added 616 HB cells after routing without the 40 ps slew
       bound, and setup missed at SS
   * - r32
     - r30 with every input port buffered after the placement's repairs,
       built in a fresh clone of 272b637 from r30's build folder
     - 1,359
     - 96,848
     - +22.0
     - +8.0
     - the release 1.1 candidate: SIGNOFF PASS, the views check failed on the
       detection inputs' budget (-2.6 ps at SS on ``s_axis_tdata[3]``)
   * - r33
     - r32 from the hold stage on, with HB1 alone for hold (601893a)
     - 1,631
     - 97,123
     - +25.0
     - +9.4
     - views check PASS, detection inputs +55.4 ps at SS (setup 102.8 ps from
       ``clk``); power 17.528, 3.050, 2.335 mW (idle 13.32%)
   * - r34
     - the head a36c472 (flow of 601893a) built in a fresh clone from an empty
       build folder
     - 1,631
     - 97,123
     - +25.0
     - +9.4
     - DEF, netlist and parasitics equal to r33's; ``make signoff
       SIGNOFF_FLAGS=--record``: SIGNOFF PASS and every project check
       passed; its LVT passes of the threshold-voltage stage gave back 32,036
       of 32,046 cells, so r35 followed
   * - r35
     - r34's build from the threshold-voltage stage on, the side inputs'
       drivers given back before the tenths (7f70b9d), with prints of each
       reach
     - 1,631
     - 97,123
     - +25.0
     - +8.0
     - LVT cells 41,491 to 22,477; power 17.076, 2.816, 2.110 mW (idle
       12.35%); views check PASS, detection inputs +41.2 ps
   * - r36
     - 3f9b33a built in a fresh clone from an empty build folder
     - 1,631
     - 97,123
     - +25.0
     - +8.0
     - release 1.1: DEF, netlist and parasitics equal to r35's; SIGNOFF PASS
       with ``--record`` and with ``--release``, every project check passed

Release 1.0 against release 1.1
-------------------------------

Release 1.0 is run r19 and release 1.1 run r36. Timing, IR drop, port skew
and utilization are sign-off's, from each release's own run; cells, hold
buffers and power are the cell report's and ``make power``'s, from the
project checks of each release's ``make signoff``.

.. list-table:: Cells by stage (standard cells after each stage)
   :header-rows: 1

   * - stage
     - r19
     - r36
   * - synthesis
     - 83,980
     - 83,980
   * - placement
     - 90,916
     - 90,801
   * - clock tree
     - 100,356
     - 95,982
   * - global routing
     - 105,076
     - 95,854
   * - hold
     -
     - 96,646
   * - ECO
     - 106,533
     - 97,123
   * - ECO hold
     -
     - 97,123

By cause in r36's routed block: synthesis 82,046, placer buffering 4,549,
setup buffers 2,418, rebuilt logic 2,144, clock trees 1,962 (``clk`` 1,864,
``hclk`` 82, SRAM taps 16), hold buffers 1,631, ``scan_en`` tree 1,246, design
repair and tie cells 664, port buffers 457 and lockup latches 6. The
standard-cell area is 16,591.9 um2 against 17,429.1 um2.

.. list-table:: Hold buffers by endpoint class
   :header-rows: 1

   * - class
     - r19
     - r36
   * - SRAM inputs
     - 49
     - 0
   * - scan inputs
     - 2,646
     - 253
   * - port inputs
     - 540
     - 239
   * - other
     - 7,977
     - 1,139
   * - all
     - 11,212
     - 1,631

By stage, r19's came from the tree (5,106), global routing (4,894) and the
ECO (1,212). In r36 the hold stage added all 1,631, after removing the 839
that the tree's and global routing's setup repairs had added; the ECO's setup
and FF sessions added none. Of the "other" class, 480 sit between registers
under three gates on paths that the hold report estimates at 21.7 ps without
them, the narrow ends that the repair pads by default (r31 tried without that
padding and was not kept), and 418 behind the stream inputs, which need them
(-22.5 ps without). With HB1 alone a stream input's endpoint sits behind 3.2
hold buffers on average (1.1 in r32 with the larger delay cells).

.. list-table:: Standard-cell power at SS on the routed netlist (mW)
   :header-rows: 1

   * - window
     - r19
     - r36
   * - full load
     - 18.257
     - 17.076
   * - partial
     - 3.408 (18.67%)
     - 2.816 (16.49%)
   * - idle
     - 2.656 (14.55%)
     - 2.110 (12.35%)
   * - idle leakage
     - 1.153
     - 0.802
   * - idle ``clk`` trunk repeaters
     - 1.119 (141 cells)
     - 0.915 (122 cells)
   * - idle clock pins of ungated ``clk`` registers
     - 0.214
     - 0.203

Every pin and every clock pin took its activity from the simulation in each
window of both runs (411,432 pins and 28,943 clock pins in r36). The largest
idle terms of r36 are the ``clk`` trunk repeaters (43.4%), the clock pins of
the ungated registers (9.6%), LVT logic leakage (0.199 mW, 9.4%), the
``hclk`` trunk repeaters (5.9%) and SLVT logic leakage (0.104 mW, 4.9%).
SLVT cells number 1,623 (3,692 in r19), and SLVT register leakage fell from
0.234 to 0.016 mW. Before the threshold-voltage fix (r33, r34) idle leakage
was 1.025 mW and idle power 13.32% of full load.

.. list-table:: Sign-off's timing, IR drop and port skew
   :header-rows: 1

   * - figure
     - r19
     - r36
   * - setup func SS / TT / FF (ps)
     - +29.1 / +181.3 / +227.6
     - +26.8 / +168.6 / +239.5
   * - setup shift SS / TT / FF (ns)
     - +4.34 / +4.48 / +4.56
     - +4.43 / +4.57 / +4.64
   * - hold SS / TT / FF, both modes (ps)
     - +21.8 / +12.0 / +4.7
     - +22.3 / +13.8 / +8.0
   * - IR drop VDD / VSS
     - 1.29% / 1.15%
     - 1.10% (6.9 mV) / 1.15% (7.2 mV)
   * - port registers from the mean, SS / TT / FF (ps)
     - 45.2 / 43.1 / 42.6
     - 22.2 / 19.0 / 17.3
   * - utilization after routing
     - 68.5%
     - 66.5%

.. list-table:: Port paths: worst setup slack at SS and hold slack at FF (ps, ``make port-report``)
   :header-rows: 1

   * - interface
     - r19 setup
     - r36 setup
     - r19 hold
     - r36 hold
   * - stream in
     - +74.1
     - +28.0
     - +25.1
     - +15.7
   * - stream out
     - +46.7
     - +28.2
     - +31.0
     - +20.0
   * - result
     - +52.8
     - +141.0
     - +25.1
     - +20.0
   * - AHB
     - +538.9
     - +675.9
     - +40.7
     - +20.3
   * - interrupt
     - +994.3
     - +1,073.3
     - +115.2
     - +77.9
   * - scan
     - +120.2
     - +36.9
     - +34.6
     - +20.4

The stream inputs hold the block's worst setup paths at SS after the lanes'
(``s_axis_tdata[45]`` into ``u_ingest``), and the stream, AHB and scan paths
lost setup or hold slack against r19 while keeping both positive; the port
paths' hold at FF is lower in r36 than in r34 (stream inputs +30.8 ps), whose
threshold-voltage stage had swapped fewer cells. The clock report of r36
puts every port register within 21.9 ps of the mean arrival at SS and
16.3 ps at FF (r19: 32.0 and 31.8 ps), so the plan's 30 ps is met and the
pending row ``port_register_spread`` is closed. Clock arrivals at the
registers spread over 46.3 ps at SS and 38.9 ps at FF (r19: 106.5 and
75.5 ps).

CI, which runs every layout stage to the GDS beside the function checks,
took 1,259 s (21.0 minutes) on a36c472, whose flow differs from the release's
only in the threshold-voltage stage's give-back; release 1.0's took 36
minutes. CI's time on the release commit is read at the stop that lands it. In r34's clean build the layout stages took 9.9 minutes
(synthesis 17 s, placement 41 s, tree 183 s, global routing 64 s, hold 12 s,
routing 35 s, ECO 121 s, ECO hold 21 s, threshold voltages 77 s, final 16 s)
against 22.6 minutes for r19 (tree 423 s, global routing 149 s, routing
120 s, ECO 577 s), whose ECO spent most of its time routing the hold buffers
that it added. r36's clean build took 13.2 minutes while another sign-off ran
beside it.

Not checked or still weak
-------------------------

- The hold stage's larger delay cells at the stream inputs cost the SS model
  of r32 up to 160.2 ps of input setup (51.0 ps in r19), and the views check
  failed the detection inputs' budget by 2.6 ps. With HB1 alone the worst
  margin is +55.4 ps in r34 and +41.2 ps in r36, whose threshold-voltage
  stage slows more cells on those paths.
- The hold report's count of unneeded buffers is an estimate that leaves the
  wire changes out. By it, r36 still holds about 1,200 hold buffers that FF
  timing on its extraction would not need (1,198 at a floor of 5 ps).
- The tree stage's setup repair adds hold buffers of its own under the
  estimate; the hold stage now removes them, but its repair still pads narrow
  ends.
- The ECO's FF session has no slew bound on the HB cells that it adds
  (r31 showed what that costs when it adds many; r36's session added none).
- The SRAM lead is computed on placement estimates at the tree stage.
- The threshold-voltage stage's SLVT parts can take the worst slack to within
  0.1 ps of the floor, and the LVT parts then keep only what the path, load
  and side-input reaches give back; r36's LVT parts still returned 9,203 of
  33,464 cells, most of them in the lowest band (35 ps and up).
