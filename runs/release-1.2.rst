Release 1.2
===========

Release 1.2 carries the 1.05 GHz grade with the layout of run r48, a clean
build equal to release 1.1's run r36 byte for byte, and the 1.2 GHz grade
with the layout of run r54, and the views of both in ``views/`` and
``views/1200``. The README names its commit and what stays open.

Builds
------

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
final views`` and ``make final views GRADE=1200`` found every stage
unchanged, but for the 1.05 GHz grade's hold and ECO hold stages, whose
script had changed in lines that the grade skips; both wrote their DEFs
again byte for byte, and the final DEF, netlist and GDS stayed r48's.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in that clone stopped eight minutes
in, when the disk filled while the DRC check wrote its window files. The
runs below were made in the same clone after old run folders had been
deleted. The empty activity files that the stop had left were deleted, and
``make power-activity`` was run again for both grades.

The 1.2 GHz grade, ``make signoff-run GRADE=1200 SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=4`` (the make call itself ended in error, because its
``power-activity`` part read the empty files)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 80 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  structure    7 of 7 items passed, 129 s
    PASS  placement    4 of 4 items passed, 188 s
    PASS  grid         7 of 7 items passed, 316 s
    PASS  lvs          7 of 7 items passed, 1029 s
    PASS  macros       7 of 7 items passed, 1082 s
    PASS  crossings    6 of 6 items passed, 1231 s
    PASS  coverage     3 of 3 items passed, 1466 s
    PASS  bench        15 of 15 items passed, 2047 s
    PASS  rtl          7 of 7 items passed, 2781 s
    PASS  power        4 of 4 items passed, 3113 s
    PASS  electrical   13 of 13 items passed, 3259 s
    PASS  parasitics   3 of 3 items passed, 3262 s
    PASS  slack        42 of 42 items passed, 3272 s
    PASS  corners      11 of 11 items passed, 3275 s
    PASS  equiv        6 of 6 items passed, 3370 s
    PASS  routing      6 of 6 items passed, 3504 s
    PASS  ir           2 of 2 items passed, 3668 s
    PASS  gatesim      22 of 22 items passed, 5497 s
    PASS  exceptions   3 of 3 items passed, 5719 s
    PASS  clocks       16 of 16 items passed, 5721 s
    PASS  constrained  19 of 19 items passed, 5722 s
    PASS  sdc          21 of 21 items passed, 5723 s
    PASS  drc          3 of 3 items passed, 6785 s
    PASS  mutants      2 of 2 items passed, 7308 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS monoceros_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/monoceros_1200.toml --release -j 4``, side by side with
it, failed only its record check, because the grade's rows of
``runs/signoff.csv`` were written by the run above only as it ended::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  size         2 of 2 items passed, 80 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 91 s
    PASS  structure    7 of 7 items passed, 132 s
    PASS  placement    4 of 4 items passed, 275 s
    PASS  grid         7 of 7 items passed, 412 s
    PASS  crossings    6 of 6 items passed, 615 s
    PASS  lvs          7 of 7 items passed, 863 s
    PASS  bench        15 of 15 items passed, 956 s
    PASS  macros       7 of 7 items passed, 1233 s
    PASS  coverage     3 of 3 items passed, 1593 s
    PASS  electrical   13 of 13 items passed, 2026 s
    PASS  parasitics   3 of 3 items passed, 2028 s
    PASS  slack        42 of 42 items passed, 2039 s
    PASS  corners      11 of 11 items passed, 2040 s
    PASS  equiv        6 of 6 items passed, 2084 s
    PASS  rtl          7 of 7 items passed, 2579 s
    PASS  exceptions   3 of 3 items passed, 3964 s
    PASS  constrained  19 of 19 items passed, 3966 s
    PASS  clocks       16 of 16 items passed, 3966 s
    PASS  sdc          21 of 21 items passed, 3968 s
    PASS  power        4 of 4 items passed, 4577 s
    PASS  routing      6 of 6 items passed, 4947 s
    PASS  ir           2 of 2 items passed, 5301 s
    PASS  gatesim      22 of 22 items passed, 5335 s
    PASS  drc          3 of 3 items passed, 6540 s
    PASS  mutants      2 of 2 items passed, 6972 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL monoceros_1200 (not signed off): 29 passed; failed: record; not applicable: frozen, ant

The same ``--release`` run, started again at 8 jobs once the rows were
written (``signoff run signoff/monoceros_1200.toml --release -j 8``), on
the same build, passed::

    PASS  drc          3 of 3 items passed, 3166 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS monoceros_1200: 30 passed; not applicable: frozen, antenna, levels, faults

The 1.05 GHz grade's ``signoff run signoff/monoceros.toml --release -j 6``
ran at e16a4cc on r48, whose DEF, netlist, GDS and views the release build
holds unchanged::

    PASS  drc          3 of 3 items passed, 4865 s
    PASS  mutants      2 of 2 items passed, 5111 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS monoceros: 30 passed; not applicable: frozen, antenna, levels, faults

Its recorded run is the one of ``make signoff SIGNOFF_FLAGS=--record`` at
240128f on r48 (SIGNOFF PASS, 29 passed), whose rows of ``runs/signoff.csv``
stand unchanged. It was not run again at the release's commit.

Project checks
--------------

``make signoff-checks`` ran for each grade in the same clone. Every check
passed for the 1.05 GHz grade. For the 1.2 GHz grade every check passed but
the placement's utilization, which is in ``signoff/pending``::

    utilization 65.01% (cells, taps and macros over the core), plan 63%, allowed 61% to 65%
    FAIL utilization outside the allowed range

Lines of the 1.2 GHz grade's checks, each fault case having failed as it
must::

    route check: passed
    PASS route_setup_slack: worst setup slack 14.110 ps at SS
    PASS route_hold_slack: worst hold slack 25.303 ps at SS
    PASS route_setup_slack: worst setup slack 188.319 ps at FF
    PASS route_hold_slack: worst hold slack 9.634 ps at FF
    Verdict: EQUIVALENT (exit 0)
    PASS power
    PASS gated flop share
    PASS SLVT share
    PASS clock report at SS: every port register within 30 ps of its clock's mean arrival
    PASS clock report at FF: every port register within 30 ps of its clock's mean arrival
    views check: PASS
    scan-shift: PASS, 8 chains shifted 5660 cycles

Not run: one ``make signoff`` of both grades to its end, and the 1.05 GHz
grade's recorded sign-off at the release's commit.
