Release 1.2
===========

Release 1.2 is commit e61923e. It carries the 1.05 GHz grade with release
1.1's layout (run r36) and the 1.2 GHz grade with the layout of run r54, and
the views of both in ``views/`` and ``views/1200``. Its RTL, constraints,
flow and views are those of 5b53887, where release 1.2 was first declared;
the commits between 5b53887 and e61923e changed only the README, the run
records, the specification's Size paragraph, the 1.2 GHz grade's layout
picture and ``runs/signoff.csv``, which gained the 1.2 GHz grade's rows that
its ``--release`` run compares against. The README names what stays open.

Clean build and sign-off at e61923e
-----------------------------------

A fresh clone of e61923e, with an empty ``HOME`` and an empty build folder
(``build`` a link to a new folder under ``/var/cache``), ran::

    make signoff SIGNOFF_FLAGS=--record

It built both grades from synthesis to the GDS and the hand-off views, side
by side (runs r55 and r56: about 14 and 17 minutes of stages), ran each
grade's whole sign-off with ``--record`` at 4 jobs each, side by side, and
then both grades' project checks. The whole call took 2 hours 32 minutes.
The routed DEF, netlist, GDS and SPEF of each grade equal those of runs r48
and r54 byte for byte (``cmp`` against the release builds of the last stop),
so run r55 is release 1.1's layout and run r56 is r54's. The rows that the
two recorded runs wrote to ``runs/signoff.csv`` equal the committed ones
byte for byte: the clone's working tree stayed clean.

The 1.05 GHz grade, ``signoff run signoff/monoceros.toml -j 4 --record``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 109 s
    PASS  design       14 of 14 items passed, 135 s
    PASS  structure    7 of 7 items passed, 149 s
    PASS  placement    4 of 4 items passed, 266 s
    PASS  grid         7 of 7 items passed, 303 s
    PASS  crossings    6 of 6 items passed, 472 s
    PASS  lvs          7 of 7 items passed, 876 s
    PASS  bench        15 of 15 items passed, 1259 s
    PASS  macros       7 of 7 items passed, 1417 s
    PASS  equiv        6 of 6 items passed, 1417 s
    PASS  electrical   13 of 13 items passed, 2374 s
    PASS  parasitics   3 of 3 items passed, 2374 s
    PASS  slack        42 of 42 items passed, 2382 s
    PASS  corners      11 of 11 items passed, 2383 s
    PASS  rtl          7 of 7 items passed, 2758 s
    PASS  coverage     3 of 3 items passed, 2834 s
    PASS  power        4 of 4 items passed, 3372 s
    PASS  routing      6 of 6 items passed, 3514 s
    PASS  ir           2 of 2 items passed, 4205 s
    PASS  exceptions   3 of 3 items passed, 4315 s
    PASS  clocks       16 of 16 items passed, 4317 s
    PASS  constrained  19 of 19 items passed, 4317 s
    PASS  sdc          21 of 21 items passed, 4318 s
    PASS  gatesim      22 of 22 items passed, 4672 s
    PASS  drc          3 of 3 items passed, 5849 s
    PASS  mutants      2 of 2 items passed, 6335 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS monoceros: 29 passed; not applicable: frozen, antenna, levels, faults, record

The 1.2 GHz grade, ``signoff run signoff/monoceros_1200.toml -j 4
--record``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 108 s
    PASS  size         2 of 2 items passed, 116 s
    PASS  structure    7 of 7 items passed, 155 s
    PASS  placement    4 of 4 items passed, 182 s
    PASS  grid         7 of 7 items passed, 234 s
    PASS  crossings    6 of 6 items passed, 852 s
    PASS  lvs          7 of 7 items passed, 861 s
    PASS  equiv        6 of 6 items passed, 1757 s
    PASS  coverage     3 of 3 items passed, 1952 s
    PASS  macros       7 of 7 items passed, 1990 s
    PASS  electrical   13 of 13 items passed, 2083 s
    PASS  parasitics   3 of 3 items passed, 2085 s
    PASS  slack        42 of 42 items passed, 2097 s
    PASS  corners      11 of 11 items passed, 2098 s
    PASS  bench        15 of 15 items passed, 2526 s
    PASS  rtl          7 of 7 items passed, 2753 s
    PASS  power        4 of 4 items passed, 3307 s
    PASS  exceptions   3 of 3 items passed, 3841 s
    PASS  clocks       16 of 16 items passed, 3843 s
    PASS  constrained  19 of 19 items passed, 3843 s
    PASS  sdc          21 of 21 items passed, 3844 s
    PASS  ir           2 of 2 items passed, 4431 s
    PASS  routing      6 of 6 items passed, 4482 s
    PASS  gatesim      22 of 22 items passed, 4821 s
    PASS  drc          3 of 3 items passed, 6011 s
    PASS  mutants      2 of 2 items passed, 6474 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS monoceros_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

Project checks of the same call
-------------------------------

Every project check of the 1.05 GHz grade passed. Every project check of the
1.2 GHz grade passed but the placement's utilization, which is in
``signoff/pending`` after three attempts (the record of runs r49 to r53);
that one check is why the ``make signoff`` call ended in error::

    utilization 65.01% (cells, taps and macros over the core), plan 63%, allowed 61% to 65%
    FAIL utilization outside the allowed range
    make[2]: *** [power/power.mk:110: utilization-place] Error 1

Each fault case of both grades failed as it must, and ``make equiv-final``
proved each grade's routed netlist equal to the RTL (the equivalence checker
ended with exit 0). Lines of the passing checks (the first utilization line
is the floorplan's, the second after routing, and for the 1.05 GHz grade the
third at placement), 1.05 GHz grade::

    utilization 0.643 (planned 0.63)
    floorplan check: passed
    route check: passed
    PASS route_setup_slack: worst setup slack 25.001 ps at SS
    PASS route_hold_slack: worst hold slack 22.461 ps at SS
    route check at SS: passed
    PASS route_setup_slack: worst setup slack 243.237 ps at FF
    PASS route_hold_slack: worst hold slack 8.049 ps at FF
    route check at FF: passed
    reset-fourstate rtl: PASS in 1.0 s (log build/sim/reset_rtl/sim.log)
    reset-fourstate synth.v: PASS in 1.6 s (log build/sim/reset_gate/sim.log)
    scan-shift final.v: PASS in 7.2 s (log build/sim/scan_shift/sim.log)
    power: workload 411432 of 411432 pins from the simulation (100.00%), 28943 of 28943 clock pins (100.00%)
    power: partial 411432 of 411432 pins from the simulation (100.00%), 28943 of 28943 clock pins (100.00%)
    power: idle 411432 of 411432 pins from the simulation (100.00%), 28943 of 28943 clock pins (100.00%)
    PASS partial/workload standard-cell power 16.49% (2.816 of 17.076 mW), limit 25%
    PASS idle/workload standard-cell power 12.35% (2.110 of 17.076 mW), limit 15%
    gated flop share 98.85%, limit 85.00%
    SLVT share 1.67% (1623 of 97123 standard cells), limit 35%
    utilization 66.48% (cells, taps and macros over the core), plan 63%, allowed 61% to 70%
    utilization 64.45% (cells, taps and macros over the core), plan 63%, allowed 61% to 65%
    PASS clock report at SS: every port register within 30 ps of its clock's mean arrival
    PASS clock report at FF: every port register within 30 ps of its clock's mean arrival
    PASS lef pins: 503 pins equal the DEF's in name, direction, layer, edge and shape
    PASS budget detections input: worst margin 41.2 ps at SS on s_axis_tdata[15] (setup 117.1 ps from clk, mean arrival 363.7 ps, budget 430 ps, period 952 ps)
    views check: PASS
    cell report: build/monoceros
    cell report: PASS

1.2 GHz grade::

    utilization 0.648 (planned 0.63)
    floorplan check: passed
    route check: passed
    PASS route_setup_slack: worst setup slack 14.110 ps at SS
    PASS route_hold_slack: worst hold slack 25.303 ps at SS
    route check at SS: passed
    PASS route_setup_slack: worst setup slack 188.319 ps at FF
    PASS route_hold_slack: worst hold slack 9.634 ps at FF
    route check at FF: passed
    reset-fourstate rtl: PASS in 0.2 s (log build/sim_1200/reset_rtl/sim.log)
    reset-fourstate synth.v: PASS in 1.6 s (log build/sim_1200/reset_gate/sim.log)
    scan-shift final.v: PASS in 6.5 s (log build/sim_1200/scan_shift/sim.log)
    power: workload 420894 of 420894 pins from the simulation (100.00%), 28691 of 28691 clock pins (100.00%)
    power: partial 420894 of 420894 pins from the simulation (100.00%), 28691 of 28691 clock pins (100.00%)
    power: idle 420894 of 420894 pins from the simulation (100.00%), 28691 of 28691 clock pins (100.00%)
    PASS partial/workload standard-cell power 17.82% (3.548 of 19.911 mW), limit 25%
    PASS idle/workload standard-cell power 13.75% (2.738 of 19.911 mW), limit 15%
    gated flop share 98.85%, limit 85.00%
    SLVT share 4.15% (4190 of 101059 standard cells), limit 35%
    utilization 67.54% (cells, taps and macros over the core), plan 63%, allowed 61% to 70%
    PASS clock report at SS: every port register within 30 ps of its clock's mean arrival
    PASS clock report at FF: every port register within 30 ps of its clock's mean arrival
    PASS lef pins: 503 pins equal the DEF's in name, direction, layer, edge and shape
    PASS budget detections input: worst margin 20.6 ps at SS on s_axis_tdata[10] (setup 86.4 ps from clk, mean arrival 349.0 ps, budget 377 ps, period 833 ps)
    views check: PASS
    cell report: build/monoceros_1200
    cell report: PASS

Release runs on the same build
------------------------------

Once each grade's recorded run had ended, its ``--release`` run started on
the same build in the same clone, each with its own output folder, the
1.05 GHz grade's beside the 1.2 GHz grade's recorded run and the project
checks, and the 1.2 GHz grade's beside the 1.05 GHz grade's.

``signoff run signoff/monoceros.toml --release -j 4 --out
build/signoff/release``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 82 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  structure    7 of 7 items passed, 124 s
    PASS  placement    4 of 4 items passed, 135 s
    PASS  crossings    6 of 6 items passed, 331 s
    PASS  lvs          7 of 7 items passed, 600 s
    PASS  grid         7 of 7 items passed, 1076 s
    PASS  macros       7 of 7 items passed, 1525 s
    PASS  equiv        6 of 6 items passed, 1656 s
    PASS  parasitics   3 of 3 items passed, 1710 s
    PASS  electrical   13 of 13 items passed, 1710 s
    PASS  slack        42 of 42 items passed, 1718 s
    PASS  corners      11 of 11 items passed, 1718 s
    PASS  routing      6 of 6 items passed, 2105 s
    PASS  coverage     3 of 3 items passed, 2328 s
    PASS  bench        15 of 15 items passed, 2664 s
    PASS  rtl          7 of 7 items passed, 3281 s
    PASS  power        4 of 4 items passed, 3598 s
    PASS  exceptions   3 of 3 items passed, 3724 s
    PASS  constrained  19 of 19 items passed, 3725 s
    PASS  clocks       16 of 16 items passed, 3726 s
    PASS  sdc          21 of 21 items passed, 3726 s
    PASS  ir           2 of 2 items passed, 3904 s
    PASS  gatesim      22 of 22 items passed, 4040 s
    PASS  drc          3 of 3 items passed, 4880 s
    PASS  mutants      2 of 2 items passed, 5304 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS monoceros: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/monoceros_1200.toml --release -j 4 --out
build/signoff_1200/release``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  size         2 of 2 items passed, 61 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 93 s
    PASS  structure    7 of 7 items passed, 140 s
    PASS  placement    4 of 4 items passed, 153 s
    PASS  crossings    6 of 6 items passed, 327 s
    PASS  grid         7 of 7 items passed, 342 s
    PASS  lvs          7 of 7 items passed, 751 s
    PASS  bench        15 of 15 items passed, 862 s
    PASS  electrical   13 of 13 items passed, 1291 s
    PASS  parasitics   3 of 3 items passed, 1293 s
    PASS  slack        42 of 42 items passed, 1300 s
    PASS  corners      11 of 11 items passed, 1300 s
    PASS  coverage     3 of 3 items passed, 1472 s
    PASS  macros       7 of 7 items passed, 1472 s
    PASS  equiv        6 of 6 items passed, 1612 s
    PASS  power        4 of 4 items passed, 2593 s
    PASS  exceptions   3 of 3 items passed, 2779 s
    PASS  constrained  19 of 19 items passed, 2780 s
    PASS  clocks       16 of 16 items passed, 2780 s
    PASS  sdc          21 of 21 items passed, 2781 s
    PASS  ir           2 of 2 items passed, 3054 s
    PASS  rtl          7 of 7 items passed, 3359 s
    PASS  routing      6 of 6 items passed, 3403 s
    PASS  gatesim      22 of 22 items passed, 4063 s
    PASS  drc          3 of 3 items passed, 4778 s
    PASS  mutants      2 of 2 items passed, 5171 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS monoceros_1200: 30 passed; not applicable: frozen, antenna, levels, faults

History: the first sign-off of release 1.2
------------------------------------------

Runs r48 and r47 are the clean builds of 0336fa9 in a fresh clone with an
empty ``HOME`` and an empty build folder, where ``.ci/run`` passed. r47's
sign-off failed its electrical check, in the run of ``make signoff`` at
240128f and again at e16a4cc::

    FAIL  electrical   11 of 13 items passed, 2454 s
            fail slew/func/SS: 2 pins over; worst hold39766/A 0.3237 ns (at most 0.32), input11142/Y 0.3224 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; worst hold39766/A 0.3237 ns (at most 0.32), input11142/Y 0.3224 ns (at most 0.32)

``input11142`` is the port buffer of a detection input, which the ECO's hold
repair had made a HB1xp67. 4f92682 holds the input ports' buffers in both
hold sessions of the 1.2 GHz grade, and run r54 is r47 rebuilt from its hold
stage on with that change (see the record of runs r49 to r53). Its views
were committed in 5b53887.

A fresh clone of 5b53887 then took r48 and r54 into its build folder. ``make
signoff SIGNOFF_FLAGS=--record`` there stopped eight minutes in, when the
disk filled while the DRC check wrote its window files, and its parts ran
as separate calls in the same clone once old run folders had been deleted:
the 1.2 GHz grade's recorded run passed (SIGNOFF PASS, 29 passed) and wrote
its rows of ``runs/signoff.csv`` (16b4615); its first ``--release`` run,
beside it, passed 29 checks and failed only ``record``, because those rows
did not exist yet; the same ``--release`` run, started again at 8 jobs once
the rows were written, passed (SIGNOFF PASS, 30 passed). The 1.05 GHz
grade's ``--release`` run had passed at e16a4cc on r48 (SIGNOFF PASS, 30
passed), and its recorded run was the one at 240128f. ``make
signoff-checks`` passed every project check of both grades but the 1.2 GHz
grade's placement utilization. The clean run at e61923e above replaces these
partial runs as the release's sign-off.
