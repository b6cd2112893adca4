r14 and r15: SRAM power grid, threshold voltages after routing, port registers
==============================================================================

r13 failed sign-off on two items and left two project targets open:

- IR drop on VDD was 3.06% (19.3 mV) at the east history macro;
- three pins of the ``test_mode`` net were over the 0.32 ns slew limit at SS
  (worst 0.3325 ns);
- idle standard-cell power was 18.6% of the full load against 15%, with
  27,236 SLVT cells leaking most of it;
- port registers lay up to 39.6 ps from the mean arrival at SS against the
  plan's 30 ps.

Causes and fixes
----------------

Each SRAM takes its current through its M4 rails. With M7 straps only every
21.6 um the current ran along the M6 straps for up to 11 um before it
reached M7, and the east macro had no M9 strap within 17 um. The SRAM grid
now has its own M5 and M6 straps every 2.7 um and M7 straps every 5.4 um,
joined to M8, and the M9 straps stand 21.28 um apart in 22 pairs. Before the
run, the layout tool's grid analysis compared the grids on r13's placement
(each macro at 5.96 mW, the cells' power spread by area): 37.4 mV worst drop
for r13's grid, 25.1 mV with M7 straps every 10.8 um in the logic, 21.5 mV
with M7 straps every 5.4 um over the macros, and 15.5 mV with the grid that
was kept, which leaves the logic's M7 tracks as they were. These figures
are relative; sign-off read 19.3 mV on r13.

The layout tool treats a net under case analysis as constant, so its repair
never saw the slews of the ``test_mode`` net (0 ps at the inverter's output
in its reports, 354 ps with the case analysis removed). Sign-off reads the
slews with the modes' constants left aside.

Setup repair after the tree aims at a pessimistic estimate of sign-off,
about 90 ps worse than sign-off's reading on r13, so many SLVT cells sit on
paths with slack. The new stage ``make vt`` (``flow/vt_swap.tcl``) times the
ECO's database with that estimate off, gives each SLVT cell outside the
clock network its LVT twin from 300 ps of setup slack down to 35 ps, batch
by batch, and gives back the cells on any path that falls under 25 ps. It
then times the test nets too and gives a faster twin to each driver whose
slew is over 90% of the limit. No wire changes. In r15 it took 21,301 cells
to LVT and two drivers to a faster twin in 40 s::

    vt: start, setup 96.7 ps, hold 8.3 ps
    vt: above 140 ps, 14333 cells to LVT, 312 given back, setup 29.2 ps
    vt: above 35 ps, 1187 cells to LVT, 1126 given back, setup 25.1 ps
    vt: 21301 cells to LVT, 2 drivers faster; setup 25.2 ps, hold 8.3 ps;
        cells SLVT 2465, LVT 46247, RVT 58940

In r14, with the ECO's two rounds of port-register correction, the gated
group of the input skid buffer stayed 52.6 ps late at SS (sign-off allows
47.6 ps). Each round moves a gated group by one buffer level, and four
rounds took the worst port register from +85.2 ps through +74.0 and +47.6
to +22.7 ps. r15 is r14 with four rounds.

Results
-------

r14 is the flow of c8ee94b, r15 that of 47b5af6, both on the RTL of
a40cf3f. Sign-off's figures for r14 come from a run of the ``slack``,
``electrical`` and ``ir`` checks alone; those for r15 from the full run at
2a02860 below.

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r14
     - r15
   * - IR drop VDD / VSS (sign-off)
     - 3.06% / 1.97%
     - 1.79% / 1.13%
     - 1.79% / 1.13%
   * - worst slew at SS (sign-off)
     - 0.3325 ns, 3 pins over
     - 0.2474 ns
     - 0.2476 ns
   * - setup / hold, func (sign-off)
     - +104.1 ps SS / +5.5 ps FF
     - +30.0 ps SS / +8.2 ps FF
     - +29.9 ps SS / +8.2 ps FF
   * - port registers from the mean, SS / FF (clock report)
     - 39.6 / 29.6 ps
     - 52.6 / 27.2 ps
     - 22.8 / 27.1 ps
   * - full / partial / idle power at SS (power script)
     - 25.07 / 5.39 / 4.65 mW
     - 22.28 / 3.51 / 2.75 mW
     - 22.42 / 3.52 / 2.75 mW
   * - idle / full
     - 18.6%
     - 12.3%
     - 12.2%
   * - SLVT cells
     - 27,236 (26.0%)
     - 2,471 (2.36%)
     - 2,465 (2.35%)
   * - global-route overflow
     - 298 edges
     - 353 edges, none short of tracks
     - 353 edges, none short of tracks

On 8 threads r14 took 16 minutes from synthesis to the GDS; r15, which
started from r14's tree, spent 245 s in global routing, 92 s in detailed
routing, 281 s in the ECO stage, 40 s in the threshold-voltage stage and 23 s
in the final stage.

Sign-off of r15
---------------

The whole sign-off ran on r15 from a clean clone of 2a02860 in 50 minutes
on 8 jobs and passed (``--record`` wrote ``signoff.csv``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 81 s
    PASS  design       14 of 14 items passed, 107 s
    PASS  placement    4 of 4 items passed, 108 s
    PASS  structure    7 of 7 items passed, 118 s
    PASS  bench        14 of 14 items passed, 160 s
    PASS  grid         7 of 7 items passed, 191 s
    PASS  coverage     3 of 3 items passed, 283 s
    PASS  crossings    6 of 6 items passed, 320 s
    PASS  equiv        6 of 6 items passed, 684 s
    PASS  lvs          7 of 7 items passed, 732 s
    PASS  macros       7 of 7 items passed, 845 s
    PASS  electrical   13 of 13 items passed, 1452 s
    PASS  parasitics   3 of 3 items passed, 1458 s
    PASS  slack        42 of 42 items passed, 1466 s
    PASS  corners      11 of 11 items passed, 1468 s
    PASS  rtl          7 of 7 items passed, 1807 s
    PASS  gatesim      20 of 20 items passed, 1827 s
    PASS  power        4 of 4 items passed, 2054 s
    PASS  ir           2 of 2 items passed, 2329 s
    PASS  routing      6 of 6 items passed, 2612 s
    PASS  drc          3 of 3 items passed, 2791 s
    PASS  exceptions   3 of 3 items passed, 2914 s
    PASS  constrained  19 of 19 items passed, 2915 s
    PASS  clocks       16 of 16 items passed, 2915 s
    PASS  sdc          21 of 21 items passed, 2916 s
    PASS  mutants      2 of 2 items passed, 2990 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS monoceros: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its other figures: setup +169.8 ps at TT and +240.1 ps at FF, hold +22.2 ps
at SS and +13.5 ps at TT; port registers within 24.8, 27.9 and 29.7 ps of
the mean at SS, TT and FF; 105,012 placed cells (83,993 from synthesis),
17,290 um2 of standard cells, utilization 68.0%; 764,615 um of signal wire;
clock latency 401.4 ps at SS and 28.4 ps of clock slew; mutants 26 of 30
and 19 of 20 with the bench of that commit.

A second whole sign-off ran on the same layout from a clean clone of
75a989a, whose bench has the fabric-reset check of 117a9ec, in 46 minutes on
8 jobs. It also ended in SIGNOFF PASS (28 passed), with the same layout
figures and 27 of 30 and 19 of 20 mutants caught; the survivors are those of
solver.sv:55, sampler.sv:222, frame_memory.sv:62 and sequencer.sv:548.
``signoff.csv`` holds the figures of this run.
