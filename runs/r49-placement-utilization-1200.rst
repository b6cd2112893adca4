r49 to r53: placement utilization of the 1.2 GHz grade
======================================================

The placement check (``make utilization-place``) holds the placed database
to 65% of the core: cells, taps and macros over the core area, the
floorplan's 63% and two points for what placement adds. The 1.2 GHz grade of
release 1.2 (run r47) places at 65.01%. Three attempts brought it under 65%,
and each missed another target of the grade, so the item stays in
``signoff/pending`` and release 1.2 keeps r47's placement (run r54 builds on
it from global routing on).

Cause
-----

The placed cell area of r47 is 15,976.0 um2 against 15,742.7 um2 for the
1.05 GHz grade, on a core of 41,972.7 um2 that also holds 11,235.8 um2 of
SRAM and 74.7 um2 of taps. Of the 233 um2 between the grades, 134 um2 come
from synthesis at 833 ps (13,767.6 against 13,633.6 um2 before scan
replacement) and the rest from placement.

Most of what placement adds is the same in both grades: the scan flops
(1,638 um2 more than the flops that they replace) and the repairs of the
timing-driven global placement, which keep their buffers and sizes:

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 591.758 um^2 (+3.85%)
   [INFO GPL-0107] Timing-driven: repair_design delta area: -20.106 um^2 (-0.13%)
   [INFO GPL-1013] Total timing-driven delta area: 571.65 (+3.72%)
   [INFO DPL-0007] Movable instances area: 15974.72 um^2

The 1.05 GHz grade's placer added 515.2 um2 (+3.38%) the same way. The
explicit repairs after it (``repair_design``, ``repair_timing -setup``)
changed the area by 1.2 um2 in r47. Among the placer's cells is a tree of
1,588 buffers and inverters (121.7 um2) on ``scan_en``, which has 23,619
loads and is constant in both sign-off modes.

Attempts
--------

Each attempt was judged at placement first, and taken to the end of the flow
where placement looked sound.

.. list-table:: Placement utilization attempts at GRADE=1200
   :header-rows: 1

   * - run
     - change
     - utilization at placement
     - setup at placement (WNS / TNS, ps)
     - result
   * - r47
     - none (release 1.2)
     - 65.01%
     - -16.8 / -74.2
     - every target met but this one
   * - r49
     - the placer's repairs left out (``-keep_resize_below_overflow 0``),
       placement only
     - 64.76%
     - -37.5 / -2,903.9
     - rejected at placement: the explicit repairs could not make up for the
       placer's
   * - r50
     - only the placer's second repair kept (``-keep_resize_below_overflow
       0.2``), placement only
     - 65.02%
     - -24.0 / -156.7
     - rejected at placement: the second pass redid what the first had done
   * - r51
     - synthesis at high effort (``synthesize -effort high``)
     - 64.51%
     - -38.2 / -2,510.5
     - routed and closed, but idle power 14.52% of full load
   * - r52
     - ``scan_en`` kept from the placer's repairs (``set_dont_touch`` on its
       net during global placement), the flow's own tree in their place
     - 64.99%
     - -13.3 / -106.8
     - route check failed at SS, -41.7 ps on a detection input
   * - r53
     - as r52, with the input ports' buffers also held in the two hold
       sessions
     - 64.99%
     - -13.3 / -106.8
     - route check passed, but a port register 38.4 ps from the mean arrival

r51 synthesized 82,071 cells (24,540.5 um2 with the macros) where the default
effort gave 85,538 (24,775.1 um2), and the synthesis estimate of the worst
path improved by 13 ps. After placement its worst paths were 21 ps worse than
r47's, and the repairs after the tree took many more cells to lower threshold
voltages. It routed with the route check at +14.9 ps setup and +24.3 ps hold
at SS and +8.3 ps hold at FF, port registers within 22.2 ps of the mean,
SLVT at 5.06% and 98.85% of flops gated. ``make power`` then gave 20.739 /
3.848 / 3.011 mW (18.55% and 14.52%), over the grade's idle target of 14.0%.
Leakage in the idle window rose from r47's 1.183 mW to 1.417 mW: 607 SLVT
clock gates against 301 (0.152 mW), and 8,219 LVT buffers and 22,672 LVT
logic cells against 4,265 and 15,418. The threshold-voltage stage moved
31,796 SLVT cells to LVT but gave back 22,627 of the 23,033 LVT cells that it
tried on RVT at 25 ps, because the SLVT passes had already taken the worst
slack to the 15 ps floor.

r52 kept ``scan_en`` out of the placer's repairs, and the placement script's
own tree (clusters of 32 loads by place) took the place of the placer's. That
saved 7.4 um2, and the placement's timing stayed close to r47's, since
``scan_en`` is not timed. Its idle power came to 14.65% of full load (2.992
of 20.420 mW), over the target as well. The layout after it differed, though, and the ECO's
hold session made the port buffer of ``s_axis_tdata[76]`` a HB1xp67 delay
cell, which then drove 93 um of wire to the logic:

.. code-block:: text

   hold52858/A                           320.00  434.83 -114.83 (VIOLATED)
   input9938/Y                           320.00  432.48 -112.48 (VIOLATED)
   u_ingest.main_data[65]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1105.2 1149.2  -44.0 (VIOLATED)

r53 repeated r52 from global routing on with the input ports' buffers held
by ``set_dont_touch`` in both hold sessions. Its route check passed (+12.5 ps
setup and +27.0 ps hold at SS, +9.6 ps hold at FF), but the ingest registers
sat on a gated branch that arrived late, and the ECO's port-register rounds
left them there because pulling them earlier would have left their data
paths under 20 ps of setup slack:

.. code-block:: text

   eco: round 1, worst port register +38.5 ps (u_ingest.skid_data[62]$_DFFE_PP_)
   clk    rise    22016     310.1     354.8     393.2      83.1     269.7        507       38.4
   FAIL clk: a port register is 38.4 ps from the mean arrival, limit 30 ps

Outcome
-------

Release 1.2 keeps r47's placement for the 1.2 GHz grade, at 65.01%, and
``signoff/pending`` lists the item with this record's figures. The changes
of r49 to r52 were made in copies of the tree and are not in the
repository. r53's hold of the input ports' buffers is, because r47 had the
same fault in a milder form: sign-off's electrical check read 0.324 ns of
slew against 0.32 ns behind the port buffer ``input11142``, which the ECO's
hold repair had made a HB1xp67. Run r54 is r47 rebuilt from the hold stage on
with that change, and it is release 1.2's 1.2 GHz layout. The best figure under 65%
came from r51. Its idle power would need about 0.11 mW less leakage, which
points at the threshold-voltage stage's give-back once the SLVT passes reach
the floor. That weakness is in the README's known list.

Not run: sign-off on r49 to r53, the power run of r53, and the views of r52
and r53. r49 and r50 stopped at placement.
