Release 1.1 candidate
=====================

The candidate for release 1.1 is commit b841fe9, with the layout of run r32.
Both runs below were made in a fresh clone of that commit with an empty
``HOME``, on one build folder that a fresh clone of 272b637 had built from
run r30's. Release 1.1 is not declared, because one project check fails on
the candidate (the views check's budget of the detection inputs).

Sign-off of ``make signoff SIGNOFF_FLAGS=--record``
---------------------------------------------------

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

Project checks of the same run
------------------------------

Lines of the project checks that followed it (each check's fault case also
failed, as it must, and ``make equiv-final`` ended in exit 0 with eqcheck's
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

Sign-off with ``--release``
---------------------------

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

Both sign-off runs passed, but release 1.1 is not declared on this candidate
because of the views check above. The head's flow (601893a) repairs hold with
the smallest delay cell alone, and its run r33 passes the views check; the
whole sign-off has not been run on it.

