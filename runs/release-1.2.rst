Release 1.2
===========

Release 1.2 is commit e16a4cc, declared with the items below still open. It carries the 1.05 GHz grade with the layout
of run r48, a clean build equal to release 1.1's run r36 byte for byte, and
the 1.2 GHz grade with the layout of run r47, and the views of both in
``views/`` and ``views/1200``. Both layouts were built in one fresh clone
with an empty ``HOME`` and an empty build folder: ``.ci/run`` at 2496c27
built them and failed the 1.2 GHz grade's floorplan check (a scan chain
passing a clock inverter), and ``.ci/run`` at 0336fa9, which mends the check
and changes no stage, passed on the same build. ``make views`` and ``make
views GRADE=1200`` then wrote the views, and the 1.2 GHz grade's were
committed in 7385062.

Sign-off of ``make signoff SIGNOFF_FLAGS=--record``
---------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at 240128f ran both grades' sign-off
side by side at 4 jobs each, then both grades' project checks. The 1.05 GHz
grade's run, ``signoff run signoff/monoceros.toml -j 4 --record``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 120 s
    PASS  size         2 of 2 items passed, 132 s
    PASS  structure    7 of 7 items passed, 170 s
    PASS  crossings    6 of 6 items passed, 453 s
    PASS  placement    4 of 4 items passed, 688 s
    PASS  lvs          7 of 7 items passed, 973 s
    PASS  equiv        6 of 6 items passed, 1034 s
    PASS  grid         7 of 7 items passed, 1197 s
    PASS  rtl          7 of 7 items passed, 2324 s
    PASS  bench        15 of 15 items passed, 2592 s
    PASS  electrical   13 of 13 items passed, 3050 s
    PASS  parasitics   3 of 3 items passed, 3056 s
    PASS  slack        42 of 42 items passed, 3068 s
    PASS  corners      11 of 11 items passed, 3069 s
    PASS  macros       7 of 7 items passed, 3166 s
    PASS  coverage     3 of 3 items passed, 3183 s
    PASS  power        4 of 4 items passed, 3480 s
    PASS  routing      6 of 6 items passed, 4429 s
    PASS  ir           2 of 2 items passed, 4597 s
    PASS  exceptions   3 of 3 items passed, 4943 s
    PASS  clocks       16 of 16 items passed, 4944 s
    PASS  constrained  19 of 19 items passed, 4944 s
    PASS  sdc          21 of 21 items passed, 4946 s
    PASS  gatesim      22 of 22 items passed, 4964 s
    PASS  drc          3 of 3 items passed, 6273 s
    PASS  mutants      2 of 2 items passed, 6741 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS monoceros: 29 passed; not applicable: frozen, antenna, levels, faults, record

The 1.2 GHz grade's run in the same ``make signoff`` failed sign-off's power
check, which the configuration then missed::

    FAIL  power        3 of 4 items passed, 3404 s
            fail period/clk: the workload test=workload runs clk at 0.952 ns, and the mode func signs it off at 0.833 ns; pass the bench that period in power.workload

The run was stopped there, its other checks having passed up to that point.
Commit e16a4cc passes the grade's period to the bench in ``power.workload``,
and ``make signoff-run GRADE=1200 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in
the same clone then ran the 1.2 GHz grade's sign-off again on the same
build::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 89 s
    PASS  design       14 of 14 items passed, 99 s
    PASS  structure    7 of 7 items passed, 135 s
    PASS  placement    4 of 4 items passed, 165 s
    PASS  grid         7 of 7 items passed, 284 s
    PASS  bench        15 of 15 items passed, 380 s
    PASS  crossings    6 of 6 items passed, 406 s
    PASS  coverage     3 of 3 items passed, 410 s
    PASS  lvs          7 of 7 items passed, 953 s
    PASS  macros       7 of 7 items passed, 1321 s
    FAIL  electrical   11 of 13 items passed, 1332 s
    PASS  parasitics   3 of 3 items passed, 1334 s
    PASS  slack        42 of 42 items passed, 1345 s
    PASS  corners      11 of 11 items passed, 1349 s
    PASS  equiv        6 of 6 items passed, 1404 s
    PASS  rtl          7 of 7 items passed, 2190 s
    PASS  routing      6 of 6 items passed, 3014 s
    PASS  exceptions   3 of 3 items passed, 3317 s
    PASS  clocks       16 of 16 items passed, 3317 s
    PASS  constrained  19 of 19 items passed, 3317 s
    PASS  sdc          21 of 21 items passed, 3318 s
    PASS  power        4 of 4 items passed, 3839 s
    PASS  gatesim      22 of 22 items passed, 3931 s

Project checks of the same ``make signoff``
-------------------------------------------

Lines of both grades' project checks, the 1.05 GHz grade's first. Each
check's fault case also failed, as it must, and ``make equiv-final`` ended
in exit 0 with the equivalence checker's verdict EQUIVALENT for each
grade::

    FAIL  electrical   11 of 13 items passed, 2454 s
    FAIL  power        3 of 4 items passed, 3404 s
    utilization 0.643 (planned 0.63)
    floorplan check: passed
    FAIL pin irq is not on the west or east edge
    FAIL die is 0.0 0.0 473.31 94.23 um, frozen at 0 0 471.15 94.23 um
    route check: passed
    PASS route_setup_slack: worst setup slack 25.001 ps at SS
    PASS route_hold_slack: worst hold slack 22.461 ps at SS
    route check at SS: passed
    PASS route_setup_slack: worst setup slack 243.237 ps at FF
    PASS route_hold_slack: worst hold slack 8.049 ps at FF
    route check at FF: passed
    FAIL route_unrouted: 1 signal nets without wire
    reset-fourstate rtl: PASS in 0.6 s (log build/sim/reset_rtl/sim.log)
    reset-fourstate synth.v: PASS in 2.5 s (log build/sim/reset_gate/sim.log)
    reset-fourstate rtl fault: FAIL in 0.2 s, exit 1, the testbench failed (log build/sim/reset_fault/rtl/sim.log)
    reset-fourstate gate fault: FAIL in 1.8 s, exit 1, the testbench failed (log build/sim/reset_fault/gate/sim.log)
    scan-shift final.v: PASS in 9.8 s (log build/sim/scan_shift/sim.log)
    scan-shift enable: FAIL in 6.3 s, exit 1, the testbench failed (log build/sim/scan_fault/enable/sim.log)
    power: workload 411432 of 411432 pins from the simulation (100.00%), 28943 of 28943 clock pins (100.00%)
    power: partial 411432 of 411432 pins from the simulation (100.00%), 28943 of 28943 clock pins (100.00%)
    power: idle 411432 of 411432 pins from the simulation (100.00%), 28943 of 28943 clock pins (100.00%)
    PASS partial/workload standard-cell power 16.49% (2.816 of 17.076 mW), limit 25%
    PASS idle/workload standard-cell power 12.35% (2.110 of 17.076 mW), limit 15%
    gated flop share 98.85%, limit 85.00%
    SLVT share 1.67% (1623 of 97123 standard cells), limit 35%
    utilization 66.48% (cells, taps and macros over the core), plan 63%, allowed 61% to 70%
    FAIL idle/workload standard-cell power 237.13% (40.494 of 17.076 mW), limit 15%
    FAIL workload: 382489 of 411432 pins (92.97%) from the simulation, limit 95%
    FAIL workload: 0 of 28943 clock pins (0.00%) from the simulation, limit 95%
    gated flop share 0.00%, limit 85.00%
    FAIL gated flop share below the limit
    SLVT share 35.31% (34294 of 97123 standard cells), limit 35%
    FAIL SLVT share above the limit
    utilization 71.00% (cells, taps and macros over the core), plan 63%, allowed 61% to 70%
    FAIL utilization outside the allowed range
    utilization 64.45% (cells, taps and macros over the core), plan 63%, allowed 61% to 65%
    PASS clock report at SS: every port register within 30 ps of its clock's mean arrival
    PASS clock report at FF: every port register within 30 ps of its clock's mean arrival
    FAIL hclk: a port register is 91.1 ps from the mean arrival, limit 30 ps
    PASS lef pins: 503 pins equal the DEF's in name, direction, layer, edge and shape
    PASS budget detections input: worst margin 41.2 ps at SS on s_axis_tdata[15] (setup 117.1 ps from clk, mean arrival 363.7 ps, budget 430 ps, period 952 ps)
    views check: PASS
    FAIL lef pin irq: edge north in the LEF, east in the DEF
    PASS budget detections input: worst margin 41.2 ps at SS on s_axis_tdata[15] (setup 117.1 ps from clk, mean arrival 363.7 ps, budget 430 ps, period 952 ps)
    views check: FAIL, 1 failures
    PASS lef pins: 503 pins equal the DEF's in name, direction, layer, edge and shape
    FAIL budget detections input: worst margin -325.9 ps at SS on s_axis_tdata[0] (setup 484.2 ps from clk, mean arrival 363.7 ps, budget 430 ps, period 952 ps)
    views check: FAIL, 1 failures
    PASS lef pins: 503 pins equal the DEF's in name, direction, layer, edge and shape
    PASS budget detections input: worst margin 41.2 ps at SS on s_axis_tdata[15] (setup 117.1 ps from clk, mean arrival 363.7 ps, budget 430 ps, period 952 ps)
    FAIL liberty FF port irq: missing
    views check: FAIL, 1 failures
    cell report: build/monoceros
    cell report: PASS
    FAIL route: 477 cells added and 0 removed, where the stage adds and removes none
    FAIL route: 464 cells changed master, where the stage changes none
    FAIL missing build/monoceros/cell_report/fault/missing/cts.def
    utilization 0.648 (planned 0.63)
    floorplan check: passed
    FAIL pin irq is not on the west or east edge
    FAIL die is 0.0 0.0 473.31 94.23 um, frozen at 0 0 471.15 94.23 um
    route check: passed
    PASS route_setup_slack: worst setup slack 12.405 ps at SS
    PASS route_hold_slack: worst hold slack 22.554 ps at SS
    route check at SS: passed
    PASS route_setup_slack: worst setup slack 196.721 ps at FF
    PASS route_hold_slack: worst hold slack 7.930 ps at FF
    route check at FF: passed
    FAIL route_unrouted: 1 signal nets without wire
    reset-fourstate rtl: PASS in 0.2 s (log build/sim_1200/reset_rtl/sim.log)
    reset-fourstate synth.v: PASS in 1.2 s (log build/sim_1200/reset_gate/sim.log)
    reset-fourstate rtl fault: FAIL in 0.4 s, exit 1, the testbench failed (log build/sim_1200/reset_fault/rtl/sim.log)
    reset-fourstate gate fault: FAIL in 1.6 s, exit 1, the testbench failed (log build/sim_1200/reset_fault/gate/sim.log)
    scan-shift final.v: PASS in 8.8 s (log build/sim_1200/scan_shift/sim.log)
    scan-shift enable: FAIL in 8.6 s, exit 1, the testbench failed (log build/sim_1200/scan_fault/enable/sim.log)
    power: workload 420650 of 420650 pins from the simulation (100.00%), 28691 of 28691 clock pins (100.00%)
    power: partial 420650 of 420650 pins from the simulation (100.00%), 28691 of 28691 clock pins (100.00%)
    power: idle 420650 of 420650 pins from the simulation (100.00%), 28691 of 28691 clock pins (100.00%)
    PASS partial/workload standard-cell power 17.86% (3.560 of 19.929 mW), limit 25%
    PASS idle/workload standard-cell power 13.79% (2.749 of 19.929 mW), limit 15%
    gated flop share 98.85%, limit 85.00%
    SLVT share 4.33% (4375 of 100937 standard cells), limit 35%
    utilization 67.52% (cells, taps and macros over the core), plan 63%, allowed 61% to 70%
    FAIL idle/workload standard-cell power 236.25% (47.082 of 19.929 mW), limit 15%
    FAIL workload: 391959 of 420650 pins (93.18%) from the simulation, limit 95%
    FAIL workload: 0 of 28691 clock pins (0.00%) from the simulation, limit 95%
    gated flop share 0.00%, limit 85.00%
    FAIL gated flop share below the limit
    SLVT share 35.30% (35628 of 100937 standard cells), limit 35%
    FAIL SLVT share above the limit
    utilization 71.00% (cells, taps and macros over the core), plan 63%, allowed 61% to 70%
    FAIL utilization outside the allowed range
    utilization 65.01% (cells, taps and macros over the core), plan 63%, allowed 61% to 65%
    FAIL utilization outside the allowed range
    PASS clock report at SS: every port register within 30 ps of its clock's mean arrival
    PASS clock report at FF: every port register within 30 ps of its clock's mean arrival
    FAIL hclk: a port register is 92.6 ps from the mean arrival, limit 30 ps
    PASS lef pins: 503 pins equal the DEF's in name, direction, layer, edge and shape
    PASS budget detections input: worst margin 11.8 ps at SS on s_axis_tdata[15] (setup 96.2 ps from clk, mean arrival 348.0 ps, budget 377 ps, period 833 ps)
    views check: PASS
    FAIL lef pin irq: edge north in the LEF, east in the DEF
    PASS budget detections input: worst margin 11.8 ps at SS on s_axis_tdata[15] (setup 96.2 ps from clk, mean arrival 348.0 ps, budget 377 ps, period 833 ps)
    views check: FAIL, 1 failures
    PASS lef pins: 503 pins equal the DEF's in name, direction, layer, edge and shape
    FAIL budget detections input: worst margin -422.9 ps at SS on s_axis_tdata[0] (setup 530.9 ps from clk, mean arrival 348.0 ps, budget 377 ps, period 833 ps)
    views check: FAIL, 1 failures
    PASS lef pins: 503 pins equal the DEF's in name, direction, layer, edge and shape
    PASS budget detections input: worst margin 11.8 ps at SS on s_axis_tdata[15] (setup 96.2 ps from clk, mean arrival 348.0 ps, budget 377 ps, period 833 ps)
    FAIL liberty FF port irq: missing
    views check: FAIL, 1 failures
    cell report: build/monoceros_1200
    cell report: PASS
    FAIL route: 127 cells added and 0 removed, where the stage adds and removes none
    FAIL route: 227 cells changed master, where the stage changes none
    FAIL missing build/monoceros_1200/cell_report/fault/missing/cts.def

Not run
-------

The 1.2 GHz grade's second sign-off run had not ended when the release had to
land: its lines above are those it had written, and ``ir``, ``drc``,
``mutants``, ``goals`` and ``record`` had not finished, so the 1.2 GHz grade
has no SIGNOFF PASS and no rows in ``runs/signoff.csv``. The ``--release``
runs were made for neither configuration. The 1.2 GHz grade's placement
utilization check failed (65.01% against 65%), and every other project check
of both grades passed.
