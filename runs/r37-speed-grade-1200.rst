r37 to r46: the 1.2 GHz grade
==============================

The 1.2 GHz grade is the same RTL (2ee15fd), outline and testbench as release
1.1, closed at a core period of 833 ps. Its constraints differ only in that
period and in the core-clock ports' budgets, which keep the neighbours'
shares of the period (377 ps in, 333 ps out). ``GRADE=1200`` selects it in
the flow and ``signoff/monoceros_1200.toml`` judges it. Every figure below is
at SS (0.63 V, 100 C) unless marked FF.

Diagnosis at 833 ps
-------------------

Run r37 synthesized the frozen RTL at 833 ps and placed it with the scan
flops, clock gates, OCV and uncertainties in, as for the 1.05 GHz grade, and
then ran the unchanged flow to the end. ``make path-classes`` read the worst
setup path of each class on the placed database (ideal clocks, placement
parasitics, the timer's own reading):

.. list-table:: Worst paths by class after placement, run r37 (ps)
   :header-rows: 1

   * - class
     - slack
     - stages
     - wire share
     - cells LVT / RVT / SLVT
     - slack with the path's cells all LVT
     - all SLVT
   * - SRAM read data
     - +467.5
     - 0
     - 18.2%
     - 0 / 1 / 0
     - +479.9
     - +483.2
   * - lane multipliers
     - +7.1
     - 20
     - 0.3%
     - 6 / 1 / 15
     - -99.4
     - +31.1
   * - clock-gate enables
     - +254.7
     - 9
     - 14.0%
     - 3 / 2 / 6
     - +245.7
     - +342.8
   * - solver
     - -16.8
     - 24
     - 0.4%
     - 11 / 1 / 14
     - -96.2
     - +27.1
   * - reweighting products
     - +4.0
     - 16
     - 0.6%
     - 8 / 1 / 9
     - -74.5
     - +82.2
   * - reweighting 48-bit accumulator
     - +8.8
     - 25
     - 0.5%
     - 9 / 1 / 17
     - -92.4
     - +71.4
   * - broadcast into the lanes
     - +70.6
     - 17
     - 3.8%
     - 10 / 5 / 4
     - +85.2
     - +218.5
   * - core-clock ports
     - +41.4
     - 9
     - 1.9%
     - 3 / 2 / 5
     - +29.7
     - +101.8
   * - other (sampler)
     - +1.0
     - 23
     - 0.4%
     - 12 / 1 / 12
     - -70.4
     - +76.9

The paths are deep (16 to 25 stages) and short in wire, so the period is
spent in cells, and the cells are mostly the smallest drives (x1 and x2). The
operand isolation of the lanes is AND logic in front of the partial-product
registers and has no registers of its own, so it lies inside the multiplier
class. The broadcast's worst path comes from the configuration registers,
not from the detection stream, which moves one lane a cycle.

Synthesis and the placement's repair already put 13.4% of the cells on SLVT.
Only 4 endpoints missed, by 16.8 ps at most, and their 36 cells would take the
share to 13.4%, far inside the specification's 35% cap. Every class reaches
positive slack with its worst path all SLVT, and LVT alone reaches none of
the four arithmetic classes. No class needs more than threshold voltage and
the repairs' sizing, so the RTL stays frozen.

The first layout, run r37, missed at the ports instead. The route check read
-1.9 ps at SS on a detection input (``s_axis_tdata[2]`` to
``u_ingest.main_data[52]``), and the clock report put the input registers
42.7 ps after the mean arrival, past the plan's 30 ps and near sign-off's
5% of the period (41.7 ps).

Fixes
-----

**Port-register pulls (run r39).** After the tree, a port register clocked
more than 15 ps after the mean takes its leaf buffer one level higher. At
833 ps the tree's mean arrival is lower than at 952 ps, and two rounds of
pulls hung 18 leaf buffers of the input registers on the output of their
clock gate ``u_ingest.u_cg_input``. Its routed slew of 109 ps clocked the
far registers late, and their hold cells at the detection inputs took the
long input paths past their budget. A pull now goes only onto a net that
drives fewer than eight cells. Run r39 met the route check with +23.8 ps
setup at SS and +9.1 ps hold at FF, with its port registers within 25.4 ps
of the mean. The 1.05 GHz grade never reaches the bound.

**Pins (runs r41 to r46).** r39's abstract differed from release 1.1's in two
pins: the pin placer put ``clk`` and ``rst_n`` on M6 instead of M4, in the
same 2 um span. Run r41 held both at release 1.1's spots. The abstract then
matched release 1.1's byte for byte (run r44), but the placement moved enough
that the tree builder balanced the ungated ``clk`` tree with 16 levels and
231 trunk repeaters against r39's 113, and the idle power rose to 16.8% of the
full load. The pins were left to the pin placer again (run r46), and the two
pins on M6 are the grade's one difference from release 1.1's abstract.

**Hold cells on the port nets (run r43).** The hold stage repairs at the fast
corner alone, where setup has room to spare. In r41 it put three hold cells
on a detection input's net before its port buffer and two more behind it, and
the input missed its budget by 14.8 ps at SS. At the 1.2 GHz grade the port
nets are now kept from the hold repairs, which pad the branches behind the
port buffers instead. Run r43 still missed by 8.6 ps, through hold cells that
the long paths share with the short ones.

**Surplus hold cells (run r44).** On the routed wires of r43, most of the
hold stage's 1,898 cells left 10 to 25 ps more hold slack at FF than their own
delay, because the stage pads on the global routes with a 5 ps margin. At the
1.2 GHz grade the last hold stage now takes out, one at a time and most to
spare first, every hold cell that leaves 5 ps of hold slack beyond its delay,
reading the slack again after each removal, routes the rejoined nets again
and repairs what is left at a 1 ps margin. In r44 it took out 1,492 of 1,888
cells, and the detection inputs met their budget.

**Threshold voltages (runs r44 and r46).** The threshold-voltage stage of the
1.2 GHz grade keeps 15 ps of setup slack instead of 25 ps and tries SLVT and
LVT cells down to 25 ps of slack, because the SLVT cells on paths with 15 to
35 ps to spare took r39's idle power past 14% of the full load. SLVT stays
where a path needs it: the cells of the deep arithmetic paths of the lanes,
the solver, the reweighting products and accumulator, and the labeler's
residual, which the class table shows at 15 ps.

Results
-------

Run r47 is the clean build of 0336fa9 at ``GRADE=1200`` in a fresh clone.
Its sign-off failed the electrical check by 3.7 ps of slew behind a port
buffer that the ECO's hold repair had made a delay cell (see the record of
runs r49 to r53). Run r54 is r47 rebuilt from the hold stage on, with the
input ports' buffers held in both hold sessions, and it is release 1.2's
1.2 GHz layout: its placement, tree and global routes are r47's. Run r48 is
the 1.05 GHz grade's clean build, equal to run r36 byte for byte. Both were
signed off in one clone at the release's commit. Sign-off's figures are the
worst over both modes; the rest come from the project checks, from ``make
power``, ``make port-report`` and ``make path-classes``.

.. list-table:: The 1.2 GHz grade against the 1.05 GHz grade
   :header-rows: 1

   * - figure
     - 1.05 GHz (r48, as r36)
     - 1.2 GHz (r54)
   * - standard cells after routing, from synthesis
     - 97,123, 83,980
     - 101,059, 85,522
   * - cells SLVT / LVT / RVT, taps apart
     - 1,623 / 19,914 / 75,586
     - 4,190 / 24,532 / 72,337
   * - cells added at placement / tree / global routing / hold / ECO / last hold stage
     - 7,458 / 7,351 / 549 / 1,631 / 477 / 0 (removed 637 / 2,170 / 677 / 839 / 0 / 0)
     - 8,554 / 10,757 / 1,095 / 1,352 / 166 / 858 (removed 1,016 / 3,673 / 838 / 825 / 0 / 893)
   * - hold buffers (SRAM, scan, port, other inputs)
     - 1,631 (0, 253, 239, 1,139)
     - 1,318 (4, 214, 298, 802)
   * - utilization after routing
     - 66.5%
     - 67.5% (65.01% at placement)
   * - setup, func, SS / TT / FF (ps)
     - +26.8 / +168.6 / +239.5
     - +17.6 / +134.3 / +195.1
   * - setup, shift, SS / TT / FF (ns)
     - +4.43 / +4.57 / +4.64
     - +4.50 / +4.61 / +4.68
   * - hold, both modes, SS / TT / FF (ps)
     - +22.3 / +13.8 / +8.0
     - +24.8 / +15.4 / +9.4
   * - port-path setup at SS: stream in, stream out, result, AHB, scan (ps)
     - +28.0, +28.2, +141.0, +675.9, +36.9
     - +14.1, +14.1, +92.5, +649.7, +41.6
   * - port-path hold at FF: stream in, stream out, result, AHB, scan (ps)
     - +15.7, +20.0, +20.0, +20.3, +20.4
     - +28.4, +33.8, +32.1, +15.7, +23.8
   * - port registers from the mean, SS / TT / FF (ps)
     - 22.2 / 19.0 / 17.3
     - 26.8 / 20.8 / 18.1
   * - IR drop VDD / VSS
     - 1.10% / 1.15%
     - 1.39% / 1.38%
   * - full / partial / idle power at SS (mW)
     - 17.076 / 2.816 / 2.110
     - 19.911 / 3.548 / 2.738
   * - partial and idle against full
     - 16.49%, 12.35%
     - 17.82%, 13.75%
   * - idle: leakage, clock network, ``clk`` trunk repeaters
     - 0.802, 1.308, 0.915 mW (122 cells)
     - 1.169, 1.568, 1.176 mW (113 cells)
   * - energy of one full-load frame (14,126 cycles), standard cells
     - 229.6 nJ (13.45 us)
     - 234.3 nJ (11.77 us)
   * - flops behind clock gates, SLVT share
     - 98.85%, 1.67%
     - 98.85%, 4.15%

The ports take the grade's 53 ps smaller budgets and the 119 ps shorter
period, so their setup slack is the smallest, and the reweighting, solver,
lane and labeler paths end at the threshold-voltage stage's 15 ps floor.
Worst paths by class after routing (``make path-classes``, the timer's own
reading at SS), with the placement's reading of run r37 for the grade before
any fix:

.. list-table:: Worst setup slack by class, 1.2 GHz grade (ps)
   :header-rows: 1

   * - class
     - r37 placed
     - r37 routed
     - r54 routed
     - r54 with the path all SLVT
   * - SRAM read data
     - +467.5
     - +511.1
     - +501.8
     - +516.6
   * - lane multipliers
     - +7.1
     - +24.2
     - +15.1
     - +53.0
   * - clock-gate enables
     - +254.7
     - +25.6
     - +68.3
     - +280.3
   * - solver
     - -16.8
     - +25.0
     - +15.0
     - +43.5
   * - reweighting and its accumulator
     - +4.0, +8.8
     - +25.0, +25.1
     - +15.0, +15.0
     - +97.6, +173.5
   * - broadcast into the lanes
     - +70.6
     - +25.1
     - +18.8
     - +235.9
   * - core-clock ports
     - +41.4
     - -1.9
     - +14.1
     - +106.2
   * - other
     - +1.0 (sampler)
     - +25.1 (sampler)
     - +15.0 (labeler)
     - +209.2

The energy figures are the full-load power times one frame period of 14,126
cycles at each grade's period. The 1.2 GHz grade spends 2.0% more
energy on a frame, mostly in the setup repairs' extra cells and its SLVT
leakage, and finishes it 12.5% sooner.


What was not run or not met
---------------------------

- The 1.2 GHz grade's first ``--release`` run failed ``record``, whose rows
  the recorded run beside it was still writing; the second passed (see the
  release record).
- The 1.2 GHz grade's placement reaches 65.01% utilization, over the
  placement check's 65%, the one project check that failed for the grade;
  three attempts (runs r49 to r53) are in their own record, and the item is
  in ``signoff/pending``.
- ``clk`` and ``rst_n`` lie on M6 instead of M4 (runs r41 to r44 held them and
  lost the idle target through the clock tree).
- The threshold-voltage stage's floor and the hold settings were judged on
  a few layouts (r44, r46, r47, r54), and a small change of the placement
  can move the ungated tree's size by a factor of two (r39 against r41) or
  put port registers 38 ps from the mean (r53).
- Runs r37 to r46 were judged by the route check and, for r39, by sign-off's
  timing checks alone; r47, r48 and r54 had the whole sign-off, and r47
  failed it (electrical).
