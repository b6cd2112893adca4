Release 1.3
===========

Release 1.3 is commit 644a00a. It carries both grades from the RTL of
22b8dfc, which mends the handling of a core write cut by ``hresetn`` and of
the resets in test mode, with new layouts: run r62 (1.05 GHz) and run r63
(1.2 GHz), whose views are in ``views/`` and ``views/1200``. Its RTL,
testbench, constraints, flow, views and ``runs/signoff.csv`` are those on
which the sign-off runs below ran. The README names what stays open.

Recorded sign-off
-----------------

On the build of runs r62 and r63, ``make signoff SIGNOFF_FLAGS=--record``
found every stage and view up to date, ran each grade's whole sign-off with
``--record`` at 4 jobs each, side by side, and then both grades' project
checks. The call took 1 hour 20 minutes (16:45 to 18:05) and ended in error
for the 1.2 GHz grade's placement utilization alone (65.19%, pending). The
recorded rows are 6d6ea28's ``runs/signoff.csv``.

The 1.05 GHz grade, ``signoff run signoff/monoceros.toml -j 4 --record``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 76 s
    PASS  design       14 of 14 items passed, 101 s
    PASS  structure    7 of 7 items passed, 103 s
    PASS  grid         7 of 7 items passed, 190 s
    PASS  crossings    6 of 6 items passed, 308 s
    PASS  placement    4 of 4 items passed, 420 s
    PASS  lvs          7 of 7 items passed, 529 s
    PASS  equiv        6 of 6 items passed, 746 s
    PASS  macros       7 of 7 items passed, 1049 s
    PASS  rtl          7 of 7 items passed, 1336 s
    PASS  electrical   13 of 13 items passed, 1464 s
    PASS  parasitics   3 of 3 items passed, 1466 s
    PASS  slack        42 of 42 items passed, 1473 s
    PASS  corners      11 of 11 items passed, 1473 s
    PASS  coverage     3 of 3 items passed, 1473 s
    PASS  bench        16 of 16 items passed, 1587 s
    PASS  routing      6 of 6 items passed, 2676 s
    PASS  exceptions   3 of 3 items passed, 2828 s
    PASS  constrained  19 of 19 items passed, 2828 s
    PASS  clocks       16 of 16 items passed, 2828 s
    PASS  sdc          21 of 21 items passed, 2829 s
    PASS  power        4 of 4 items passed, 2911 s
    PASS  ir           2 of 2 items passed, 3223 s
    PASS  gatesim      24 of 24 items passed, 3403 s
    PASS  drc          3 of 3 items passed, 3956 s
    PASS  mutants      2 of 2 items passed, 4452 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS monoceros: 29 passed; not applicable: frozen, antenna, levels, faults, record

The 1.2 GHz grade, ``signoff run signoff/monoceros_1200.toml -j 4
--record``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 82 s
    PASS  size         2 of 2 items passed, 86 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  grid         7 of 7 items passed, 281 s
    PASS  crossings    6 of 6 items passed, 284 s
    PASS  lvs          7 of 7 items passed, 531 s
    PASS  equiv        6 of 6 items passed, 715 s
    PASS  macros       7 of 7 items passed, 838 s
    PASS  bench        16 of 16 items passed, 1107 s
    PASS  coverage     3 of 3 items passed, 1356 s
    PASS  parasitics   3 of 3 items passed, 1587 s
    PASS  electrical   13 of 13 items passed, 1587 s
    PASS  slack        42 of 42 items passed, 1593 s
    PASS  corners      11 of 11 items passed, 1593 s
    PASS  power        4 of 4 items passed, 1956 s
    PASS  rtl          7 of 7 items passed, 2084 s
    PASS  routing      6 of 6 items passed, 2183 s
    PASS  ir           2 of 2 items passed, 2714 s
    PASS  exceptions   3 of 3 items passed, 2794 s
    PASS  clocks       16 of 16 items passed, 2795 s
    PASS  constrained  19 of 19 items passed, 2795 s
    PASS  sdc          21 of 21 items passed, 2795 s
    PASS  gatesim      24 of 24 items passed, 3262 s
    PASS  drc          3 of 3 items passed, 4035 s
    PASS  mutants      2 of 2 items passed, 4466 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS monoceros_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

Both runs' mutation draws leave the same survivors: four of 30
(``solver.sv:56``, ``sampler.sv:222``, ``frame_memory.sv:62`` and, new in
this draw, ``reset_sync.sv:12``; ``clock_gate.sv:8`` set aside) and one of
20 control mutants (``sequencer.sv:548``).

Project checks
--------------

The project checks of the same call, for each grade: the floorplan and route
checks and their fault cases, the four-state reset and scan shift checks and
theirs, ``make equiv-final`` (EQUIVALENT for both grades), the power,
gated-flop, SLVT and utilization checks and their faults, the clock and cell
reports and their faults, the views check and its faults, and the paths
report. All passed but ``make utilization-place GRADE=1200``::

    utilization 65.19% (cells, taps and macros over the core), plan 63%, allowed 61% to 65%
    FAIL utilization outside the allowed range

The power check of the 1.2 GHz grade passed its limit of 15% and missed the
release target of 14.0%::

    PASS partial/workload standard-cell power 18.53% (3.938 of 21.254 mW), limit 25%
    PASS idle/workload standard-cell power 14.48% (3.078 of 21.254 mW), limit 15%
      clk    trunk  repeaters            218     0.863     0.708     1.570  51.01%

and that of the 1.05 GHz grade::

    PASS partial/workload standard-cell power 17.77% (3.088 of 17.381 mW), limit 25%
    PASS idle/workload standard-cell power 13.67% (2.376 of 17.381 mW), limit 15%

Release sign-off
----------------

On the same build, right after the recorded runs, the two ``--release`` runs
ran side by side at 4 jobs each (18:05 to 19:04), each with its own
``--out``.

``signoff run signoff/monoceros.toml --release -j 4 --out build/signoff/release``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 56 s
    PASS  placement    4 of 4 items passed, 74 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  grid         7 of 7 items passed, 167 s
    PASS  crossings    6 of 6 items passed, 284 s
    PASS  lvs          7 of 7 items passed, 488 s
    PASS  macros       7 of 7 items passed, 1075 s
    PASS  coverage     3 of 3 items passed, 1121 s
    PASS  electrical   13 of 13 items passed, 1139 s
    PASS  parasitics   3 of 3 items passed, 1143 s
    PASS  bench        16 of 16 items passed, 1144 s
    PASS  corners      11 of 11 items passed, 1146 s
    PASS  slack        42 of 42 items passed, 1146 s
    PASS  equiv        6 of 6 items passed, 1332 s
    PASS  power        4 of 4 items passed, 1506 s
    PASS  rtl          7 of 7 items passed, 1580 s
    PASS  exceptions   3 of 3 items passed, 2084 s
    PASS  clocks       16 of 16 items passed, 2085 s
    PASS  constrained  19 of 19 items passed, 2085 s
    PASS  sdc          21 of 21 items passed, 2085 s
    PASS  routing      6 of 6 items passed, 2227 s
    PASS  ir           2 of 2 items passed, 2368 s
    PASS  gatesim      24 of 24 items passed, 2624 s
    PASS  drc          3 of 3 items passed, 3138 s
    PASS  mutants      2 of 2 items passed, 3541 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS monoceros: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/monoceros_1200.toml --release -j 4 --out build/signoff_1200/release``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 58 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  structure    7 of 7 items passed, 83 s
    PASS  placement    4 of 4 items passed, 109 s
    PASS  grid         7 of 7 items passed, 153 s
    PASS  crossings    6 of 6 items passed, 240 s
    PASS  lvs          7 of 7 items passed, 486 s
    PASS  equiv        6 of 6 items passed, 681 s
    PASS  macros       7 of 7 items passed, 907 s
    PASS  rtl          7 of 7 items passed, 1266 s
    PASS  coverage     3 of 3 items passed, 1309 s
    PASS  electrical   13 of 13 items passed, 1332 s
    PASS  parasitics   3 of 3 items passed, 1336 s
    PASS  slack        42 of 42 items passed, 1341 s
    PASS  corners      11 of 11 items passed, 1341 s
    PASS  routing      6 of 6 items passed, 1404 s
    PASS  power        4 of 4 items passed, 2143 s
    PASS  constrained  19 of 19 items passed, 2215 s
    PASS  exceptions   3 of 3 items passed, 2216 s
    PASS  clocks       16 of 16 items passed, 2216 s
    PASS  sdc          21 of 21 items passed, 2216 s
    PASS  bench        16 of 16 items passed, 2256 s
    PASS  ir           2 of 2 items passed, 2357 s
    PASS  gatesim      24 of 24 items passed, 2679 s
    PASS  drc          3 of 3 items passed, 3176 s
    PASS  mutants      2 of 2 items passed, 3576 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS monoceros_1200: 30 passed; not applicable: frozen, antenna, levels, faults

After the release
-----------------

The release's mutation draw left the core reset synchronizer's first stage
unset by its pin (``reset_sync.sv:12``) as a survivor. The ``reset_core``
run then gained a check of the clock edge at which each reset ends
(9ce4a12). With that testbench, ``signoff run signoff/monoceros.toml --only
design,bench,coverage,mutants,gatesim`` passed all five checks, its
mutants check catching 27 of 30 (90%) and 19 of 20 control mutants, and
``--only gatesim`` on the 1.2 GHz grade passed 24 of 24. The release's
layouts, views and recorded rows do not change with it.

Clean rebuild
-------------

A fresh clone of fc7eb16 (release 1.3 with this record), with an empty
``HOME`` and an empty build folder, ran ``.ci/run``, which calls ``make
ci``. It passed in 865 s on this machine: the function checks (``lock``,
``design``, ``bench``, ``mutants``, 27 of 30 and 19 of 20, ``coverage``), both
grades' flows, their floorplan, route, four-state reset and scan shift
checks with their fault cases, the early sign-off on each placed DEF and
``make equiv-final`` for each grade. The routed DEF and netlist of each
grade equal those of runs r62 and r63 byte for byte (``cmp``).
