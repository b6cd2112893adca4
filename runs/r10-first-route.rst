r10: the first routed database
==============================

r10 is r09 carried through detailed routing, the ECO stage and the final
stage (dacd185 with the flow of 80e207e). Global routing ended with 200 gcell
edges over their adjusted capacity, all with free tracks, and no part of the
die above what detailed routing can fill. Detailed routing took 4.6 minutes
on 8 threads and ended with no DRC marker. The ECO stage repaired six setup
endpoints on the extracted wires and left no marker.

The flow's own timing after the ECO stage read +6.3 ps of setup and +0.4 ps
of hold. The final stage read the full SPEF with the layout's sign-off
estimate still on and reported -45.9 ps and -36.3 ps, which sign-off's own
timing did not confirm::

    PASS  slack        42 of 42 items passed
    FAIL  electrical   10 of 13 items passed
          fail slew/func/SS: 143 pins over; worst rebuffer1060/A 0.4053 ns (at most 0.32)
          fail port_buffers: 86 ports meet logic with no buffer or pad between: haddr[0], ...

The final stage and the route check now time the routed database with that
estimate off.

The slew misses lie on the ``scan_en`` tree (SE pins of scan flops, and the
buffers that repair put into the tree). The functional SDC holds ``scan_en``
at 0 by case analysis, so the layout's repair saw a constant net and left its
slew alone, while sign-off still times the slew of that net. From r11 the
layout leaves ``scan_en`` free (``unset_case_analysis`` after each
``read_sdc``), and the sign-off modes still hold it. The port-buffer misses
are ports that meet logic directly; r11 puts a buffer on every port after
the chains and the enable tree are built.

The project's checks on this database (power at SS on the extracted
parasitics, see ``make power``) showed idle at 17.0% of the full load
against the 15% limit. SLVT cells were 22.0% of the cells against 7.3% after
placement, and leaked 2.06 mW of the 2.64 mW idle leakage, because setup
repair after the tree had swapped 23,000 cells to SLVT. The clock report put
the detection input registers 55 to 69 ps after the mean arrival at SS
(``u_ingest.main_last``), against 30 ps. r11 recovers power at global
routing (``repair_timing -recover_power``, then setup and hold repair again)
and pulls every port register that the tree clocks after the mean, not only
those 15 ps late, since routing made them later still.
