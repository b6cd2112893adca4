Release 1.0
===========

Release 1.0 is commit 09c806d, with the layout of run r19. Both runs below
were made in a fresh clone of that commit with an empty ``HOME``, on one
build folder whose stages a fresh clone of 144059d had built from empty.

Sign-off with ``--release``
---------------------------

``signoff run signoff/monoceros.toml -j 8 --release``, the check lines and
the verdict::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 95 s
    PASS  design       14 of 14 items passed, 130 s
    PASS  placement    4 of 4 items passed, 136 s
    PASS  structure    7 of 7 items passed, 147 s
    PASS  bench        15 of 15 items passed, 214 s
    PASS  grid         7 of 7 items passed, 239 s
    PASS  macros       7 of 7 items passed, 317 s
    PASS  coverage     3 of 3 items passed, 322 s
    PASS  crossings    6 of 6 items passed, 386 s
    PASS  equiv        6 of 6 items passed, 637 s
    PASS  lvs          7 of 7 items passed, 945 s
    PASS  electrical   13 of 13 items passed, 1275 s
    PASS  parasitics   3 of 3 items passed, 1284 s
    PASS  slack        42 of 42 items passed, 1295 s
    PASS  corners      11 of 11 items passed, 1296 s
    PASS  rtl          7 of 7 items passed, 1883 s
    PASS  power        4 of 4 items passed, 2062 s
    PASS  gatesim      22 of 22 items passed, 2190 s
    PASS  ir           2 of 2 items passed, 2514 s
    PASS  routing      6 of 6 items passed, 2625 s
    PASS  drc          3 of 3 items passed, 3126 s
    PASS  mutants      2 of 2 items passed, 3309 s
    PASS  exceptions   3 of 3 items passed, 3449 s
    PASS  clocks       16 of 16 items passed, 3450 s
    PASS  constrained  19 of 19 items passed, 3451 s
    PASS  sdc          21 of 21 items passed, 3451 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS monoceros: 30 passed; not applicable: frozen, antenna, levels, faults

Project checks of ``make signoff SIGNOFF_FLAGS=--record``
---------------------------------------------------------

The sign-off in this run ended in ``SIGNOFF PASS monoceros: 29 passed; not
applicable: frozen, antenna, levels, faults, record``. Lines of the project
checks that followed it, on the released layout (each check's fault case
also failed, as it must, and ``make equiv-final`` ended in exit 0)::

    floorplan check: passed
    route check: passed
    PASS route_setup_slack: worst setup slack 17.554 ps at SS
    PASS route_hold_slack: worst hold slack 22.160 ps at SS
    PASS route_setup_slack: worst setup slack 225.027 ps at FF
    PASS route_hold_slack: worst hold slack 5.162 ps at FF
    reset-fourstate rtl: PASS in 0.3 s (log build/sim/reset_rtl/sim.log)
    reset-fourstate synth.v: PASS in 0.9 s (log build/sim/reset_gate/sim.log)
    scan-shift final.v: PASS in 4.4 s (log build/sim/scan_shift/sim.log)
    power: workload 430375 of 430375 pins from the simulation (100.00%), 29087 of 29087 clock pins (100.00%)
    power: partial 430375 of 430375 pins from the simulation (100.00%), 29087 of 29087 clock pins (100.00%)
    power: idle 430375 of 430375 pins from the simulation (100.00%), 29087 of 29087 clock pins (100.00%)
    PASS partial/workload standard-cell power 18.67% (3.408 of 18.257 mW), limit 25%
    PASS idle/workload standard-cell power 14.55% (2.656 of 18.257 mW), limit 15%
    gated flop share 98.85%, limit 85.00%
    SLVT share 3.47% (3692 of 106533 standard cells), limit 35%
    utilization 68.47% (cells, taps and macros over the core), plan 63%, allowed 61% to 70%
    OPEN port_register_spread: clk: a port register is 32.0 ps from the mean arrival, plan 30 ps, within the specified 47.6 ps (listed in signoff/pending)
    PASS clock report at SS: every port register within 47.6 ps of its clock's mean arrival, the plan's 30 ps open
    OPEN port_register_spread: clk: a port register is 31.8 ps from the mean arrival, plan 30 ps, within the specified 47.6 ps (listed in signoff/pending)
    PASS clock report at FF: every port register within 47.6 ps of its clock's mean arrival, the plan's 30 ps open
    PASS lef pins: 503 pins equal the DEF's in name, direction, layer, edge and shape
    PASS budget detections input: worst margin 61.6 ps at SS on s_axis_tdata[27] (setup 51.0 ps from clk, mean arrival 409.4 ps, budget 430 ps, period 952 ps)
    cell report: PASS
