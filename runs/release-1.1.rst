Release 1.1
===========

Release 1.1 is commit 3f9b33a, with the layout of run r36: the flow of
7f70b9d on the RTL of 2ee15fd, the frozen outline and the testbench of
release 1.0, with the views in ``views/`` that ``make views`` wrote from that
layout. Both runs below were made in fresh clones with an empty ``HOME``: a
clone of 7f70b9d built every stage and view from an empty build folder, and a
fresh clone of 3f9b33a (the same flow, with those views committed) ran the
sign-off on that build, where every stage hash was unchanged. Its routed
DEF, netlist and parasitics equal run r35's byte for byte.

Sign-off of ``make signoff SIGNOFF_FLAGS=--record``
---------------------------------------------------

``signoff run signoff/monoceros.toml -j 8 --record``, the check lines and the
verdict; it wrote run r36's figures to ``runs/signoff.csv``, which the
repository now keeps::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 72 s
    PASS  size         2 of 2 items passed, 74 s
    PASS  placement    4 of 4 items passed, 105 s
    PASS  structure    7 of 7 items passed, 116 s
    PASS  grid         7 of 7 items passed, 178 s
    PASS  bench        15 of 15 items passed, 184 s
    PASS  macros       7 of 7 items passed, 274 s
    PASS  coverage     3 of 3 items passed, 286 s
    PASS  crossings    6 of 6 items passed, 352 s
    PASS  parasitics   3 of 3 items passed, 779 s
    PASS  electrical   13 of 13 items passed, 780 s
    PASS  slack        42 of 42 items passed, 799 s
    PASS  lvs          7 of 7 items passed, 805 s
    PASS  corners      11 of 11 items passed, 805 s
    PASS  equiv        6 of 6 items passed, 904 s
    PASS  power        4 of 4 items passed, 1871 s
    PASS  rtl          7 of 7 items passed, 2123 s
    PASS  exceptions   3 of 3 items passed, 2212 s
    PASS  constrained  19 of 19 items passed, 2214 s
    PASS  clocks       16 of 16 items passed, 2214 s
    PASS  sdc          21 of 21 items passed, 2216 s
    PASS  routing      6 of 6 items passed, 2397 s
    PASS  gatesim      22 of 22 items passed, 2432 s
    PASS  ir           2 of 2 items passed, 2444 s
    PASS  drc          3 of 3 items passed, 2825 s
    PASS  mutants      2 of 2 items passed, 3013 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS monoceros: 29 passed; not applicable: frozen, antenna, levels, faults, record

Project checks of the same run
------------------------------

Lines of the project checks that followed it. Each check's fault case also
failed, as it must, ``make equiv-final`` ended in exit 0 with the equivalence checker's
verdict EQUIVALENT, and make reported no failed target::

    floorplan check: passed
    route check: passed
    PASS route_setup_slack: worst setup slack 25.001 ps at SS
    PASS route_hold_slack: worst hold slack 22.461 ps at SS
    PASS route_setup_slack: worst setup slack 243.237 ps at FF
    PASS route_hold_slack: worst hold slack 8.049 ps at FF
    reset-fourstate rtl: PASS in 0.2 s (log build/sim/reset_rtl/sim.log)
    reset-fourstate synth.v: PASS in 1.2 s (log build/sim/reset_gate/sim.log)
    scan-shift final.v: PASS in 3.1 s (log build/sim/scan_shift/sim.log)
    power: workload 411432 of 411432 pins from the simulation (100.00%), 28943 of 28943 clock pins (100.00%)
    power: partial 411432 of 411432 pins from the simulation (100.00%), 28943 of 28943 clock pins (100.00%)
    power: idle 411432 of 411432 pins from the simulation (100.00%), 28943 of 28943 clock pins (100.00%)
    PASS partial/workload standard-cell power 16.49% (2.816 of 17.076 mW), limit 25%
    PASS idle/workload standard-cell power 12.35% (2.110 of 17.076 mW), limit 15%
    gated flop share 98.85%, limit 85.00%
    SLVT share 1.67% (1623 of 97123 standard cells), limit 35%
    utilization 66.48% (cells, taps and macros over the core), plan 63%, allowed 61% to 70%
    PASS clock report at SS: every port register within 30 ps of its clock's mean arrival
    PASS clock report at FF: every port register within 30 ps of its clock's mean arrival
    PASS lef pins: 503 pins equal the DEF's in name, direction, layer, edge and shape
    PASS budget detections input: worst margin 41.2 ps at SS on s_axis_tdata[15] (setup 117.1 ps from clk, mean arrival 363.7 ps, budget 430 ps, period 952 ps)
    views check: PASS
    cell report: PASS

Sign-off with ``--release``
---------------------------

``signoff run signoff/monoceros.toml -j 8 --release --out build/signoff/release``
in the same clone, started once the run above had written its record to
``runs/signoff.csv``; its record check compares run r36 with that record. It
ended with exit 0. The check lines and the verdict::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  size         2 of 2 items passed, 88 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 102 s
    PASS  structure    7 of 7 items passed, 136 s
    PASS  placement    4 of 4 items passed, 165 s
    PASS  bench        15 of 15 items passed, 173 s
    PASS  grid         7 of 7 items passed, 248 s
    PASS  coverage     3 of 3 items passed, 254 s
    PASS  macros       7 of 7 items passed, 374 s
    PASS  crossings    6 of 6 items passed, 414 s
    PASS  equiv        6 of 6 items passed, 697 s
    PASS  electrical   13 of 13 items passed, 888 s
    PASS  parasitics   3 of 3 items passed, 892 s
    PASS  slack        42 of 42 items passed, 901 s
    PASS  corners      11 of 11 items passed, 904 s
    PASS  lvs          7 of 7 items passed, 943 s
    PASS  power        4 of 4 items passed, 1968 s
    PASS  rtl          7 of 7 items passed, 2557 s
    PASS  ir           2 of 2 items passed, 2571 s
    PASS  exceptions   3 of 3 items passed, 2657 s
    PASS  clocks       16 of 16 items passed, 2659 s
    PASS  constrained  19 of 19 items passed, 2659 s
    PASS  sdc          21 of 21 items passed, 2660 s
    PASS  routing      6 of 6 items passed, 2698 s
    PASS  gatesim      22 of 22 items passed, 2887 s
    PASS  drc          3 of 3 items passed, 3376 s
    PASS  mutants      2 of 2 items passed, 3606 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS monoceros: 30 passed; not applicable: frozen, antenna, levels, faults

The first candidate, run r32
----------------------------

Commit b841fe9 with the layout of run r32 (the flow of 272b637) was the first
candidate for release 1.1. It was built and signed off in fresh clones with
an empty ``HOME``, on one build folder that a fresh clone of 272b637 had built
from run r30's. It was not released, because one project check failed on it
(the views check's budget of the detection inputs).

Candidate r32: sign-off of ``make signoff SIGNOFF_FLAGS=--record``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/monoceros.toml -j 8 --record``, the check lines and the
verdict; it wrote run r32's figures to ``runs/signoff.csv`` of that clone::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 106 s
    PASS  size         2 of 2 items passed, 107 s
    PASS  placement    4 of 4 items passed, 142 s
    PASS  structure    7 of 7 items passed, 157 s
    PASS  grid         7 of 7 items passed, 279 s
    PASS  coverage     3 of 3 items passed, 284 s
    PASS  bench        15 of 15 items passed, 343 s
    PASS  crossings    6 of 6 items passed, 479 s
    PASS  macros       7 of 7 items passed, 483 s
    PASS  electrical   13 of 13 items passed, 1080 s
    PASS  parasitics   3 of 3 items passed, 1084 s
    PASS  slack        42 of 42 items passed, 1114 s
    PASS  corners      11 of 11 items passed, 1121 s
    PASS  equiv        6 of 6 items passed, 1141 s
    PASS  lvs          7 of 7 items passed, 1173 s
    PASS  routing      6 of 6 items passed, 2195 s
    PASS  power        4 of 4 items passed, 2447 s
    PASS  rtl          7 of 7 items passed, 2830 s
    PASS  gatesim      22 of 22 items passed, 2870 s
    PASS  ir           2 of 2 items passed, 3023 s
    PASS  exceptions   3 of 3 items passed, 3040 s
    PASS  constrained  19 of 19 items passed, 3042 s
    PASS  clocks       16 of 16 items passed, 3043 s
    PASS  sdc          21 of 21 items passed, 3044 s
    PASS  drc          3 of 3 items passed, 3421 s
    PASS  mutants      2 of 2 items passed, 3629 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS monoceros: 29 passed; not applicable: frozen, antenna, levels, faults, record

Candidate r32: project checks of the same run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lines of the project checks that followed it (each check's fault case also
failed, as it must, and ``make equiv-final`` ended in exit 0 with the equivalence checker's
verdict EQUIVALENT)::

    floorplan check: passed
    route check: passed
    PASS route_setup_slack: worst setup slack 21.964 ps at SS
    PASS route_hold_slack: worst hold slack 22.460 ps at SS
    PASS route_setup_slack: worst setup slack 237.695 ps at FF
    PASS route_hold_slack: worst hold slack 8.049 ps at FF
    reset-fourstate rtl: PASS in 0.3 s (log build/sim/reset_rtl/sim.log)
    reset-fourstate synth.v: PASS in 1.1 s (log build/sim/reset_gate/sim.log)
    scan-shift final.v: PASS in 6.6 s (log build/sim/scan_shift/sim.log)
    power: workload 410882 of 410882 pins from the simulation (100.00%), 28943 of 28943 clock pins (100.00%)
    power: partial 410882 of 410882 pins from the simulation (100.00%), 28943 of 28943 clock pins (100.00%)
    power: idle 410882 of 410882 pins from the simulation (100.00%), 28943 of 28943 clock pins (100.00%)
    PASS partial/workload standard-cell power 16.51% (2.819 of 17.071 mW), limit 25%
    PASS idle/workload standard-cell power 12.38% (2.113 of 17.071 mW), limit 15%
    gated flop share 98.85%, limit 85.00%
    SLVT share 1.86% (1799 of 96848 standard cells), limit 35%
    utilization 66.45% (cells, taps and macros over the core), plan 63%, allowed 61% to 70%
    PASS clock report at SS: every port register within 30 ps of its clock's mean arrival
    PASS clock report at FF: every port register within 30 ps of its clock's mean arrival
    PASS lef pins: 503 pins equal the DEF's in name, direction, layer, edge and shape
    FAIL budget detections input: worst margin -2.6 ps at SS on s_axis_tdata[3] (setup 160.2 ps from clk, mean arrival 364.4 ps, budget 430 ps, period 952 ps)
    views check: FAIL, 1 failures
    cell report: PASS

The views check failed on one figure: the SS model's setup at
``s_axis_tdata[3]`` is 160.2 ps from ``clk`` (51.0 ps in release 1.0), which
with the mean arrival of 364.4 ps leaves -2.6 ps of the 430 ps input budget.
In the routed database the input first passes an RVT delay cell that the hold
stage put before the port buffer (``hold19385``, HB4xp67, 103.6 ps at SS),
and a second one (HB1xp67, 32.5 ps) further on, for the hold of the inputs'
minimum delay of zero at FF. Sign-off's own slack check passed, since its
input paths count from the tree's arrival, not the mean (+34.7 ps on that
path in the router's SS timing).

Candidate r32: sign-off with ``--release``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/monoceros.toml -j 8 --release``, started once the run
above had written its record to the clone's ``runs/signoff.csv``, the check
lines and the verdict; its record check compares run r32 with that record.
The renewed ``runs/signoff.csv`` stayed in the clone, and the repository
keeps release 1.0's::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 86 s
    PASS  design       14 of 14 items passed, 103 s
    PASS  placement    4 of 4 items passed, 122 s
    PASS  structure    7 of 7 items passed, 135 s
    PASS  bench        15 of 15 items passed, 175 s
    PASS  grid         7 of 7 items passed, 238 s
    PASS  coverage     3 of 3 items passed, 369 s
    PASS  macros       7 of 7 items passed, 392 s
    PASS  crossings    6 of 6 items passed, 446 s
    PASS  lvs          7 of 7 items passed, 905 s
    PASS  electrical   13 of 13 items passed, 1013 s
    PASS  parasitics   3 of 3 items passed, 1018 s
    PASS  slack        42 of 42 items passed, 1031 s
    PASS  corners      11 of 11 items passed, 1035 s
    PASS  equiv        6 of 6 items passed, 1145 s
    PASS  rtl          7 of 7 items passed, 2203 s
    PASS  power        4 of 4 items passed, 2272 s
    PASS  routing      6 of 6 items passed, 2279 s
    PASS  exceptions   3 of 3 items passed, 2335 s
    PASS  clocks       16 of 16 items passed, 2336 s
    PASS  constrained  19 of 19 items passed, 2336 s
    PASS  sdc          21 of 21 items passed, 2337 s
    PASS  gatesim      22 of 22 items passed, 2386 s
    PASS  ir           2 of 2 items passed, 2647 s
    PASS  drc          3 of 3 items passed, 2989 s
    PASS  mutants      2 of 2 items passed, 3160 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS monoceros: 30 passed; not applicable: frozen, antenna, levels, faults

Both sign-off runs passed, but release 1.1 was not declared on this
candidate because of the views check above. The flow of 601893a repairs hold
with the smallest delay cell alone; its clean build (r34) passed ``make
signoff SIGNOFF_FLAGS=--record`` with every project check, and release 1.1
then took the threshold-voltage fix of 7f70b9d (r35, r36) as well.

