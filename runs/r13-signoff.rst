r13: the full sign-off run
==========================

r13 is the flow of 7acb50a on the RTL of a40cf3f. The whole sign-off took
59 minutes on 8 jobs, beside other runs. Excerpt of its report::

    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  bench        14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 3 pins over; worst _098470_/A 0.3325 ns (at most 0.32)
          fail slew/shift/SS: 3 pins over; worst _098470_/A 0.3325 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    FAIL  ir           1 of 2 items passed
          fail drop/VDD: 3.0598 % (at most 3), 19.3 mV at u_history_memory.g_macro[7].u_ram.u_macro
    PASS  routing      6 of 6 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL monoceros (not signed off): 26 passed; failed: ir, electrical

Against r11, the crossing check passes with the reset synchronizer of C7,
the deck's DRC is clean with the M7 straps, and the port registers lie
within 38.8 ps of the mean (sign-off allows 47.6 ps). The M7 straps cost IR
drop: VDD went from 2.41% to 3.06%, VSS is at 1.97%.

.. list-table::
   :header-rows: 1

   * - figure
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift FF
   * - setup slack (ps)
     - +104.1
     - +217.3
     - +269.4
     - +4,452.7
     - +4,632.6
   * - hold slack (ps)
     - +10.2
     - +13.3
     - +5.5
     - +10.2
     - +5.5

Other figures: 104,678 placed cells (83,993 from synthesis), 17,349 um2 of
standard cells, die 462.5 x 96.1 um, core 458.1 x 91.8 um, utilization
68.1%, 762,954 um of signal wire, clock latency 403.9 ps at SS, 28.9 ps of
clock slew, 0 router and deck DRC markers, coverage 99.55% of lines and
98.76% of branches, mutants 86.7% and 95%.

The same layout was built twice, in two build folders from the same commit,
and the two netlists were identical (the same checksum of ``final.v``), as was
the netlist of CI's build of 869644c from a clean clone, in 23 minutes. In
one of those builds the folder was rebuilt while an earlier sign-off run read
it; that run was stopped and its figures are not used.
