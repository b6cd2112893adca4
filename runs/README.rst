Runs
====

Each row is a layout run of the full design at LANES = 8, timed at SS
(0.63 V, 100 C) with 5% OCV and the specification's uncertainties. Up to r04
the clocks are ideal and the parasitics are placement estimates; r05 to r09
are timed by the flow after the clock tree (SS for setup, FF for hold); from
r10 the figures are sign-off's own, on its extraction of the routed database,
worst over both modes and the SS, TT and FF corners. Overflow counts the
gcell edges over their adjusted capacity at global routing.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - r01
     - working tree before 5bd293f
     - synthesis
     - -385 (ideal, unplaced)
     - -10,204
     -
     -
     -
     - 24,439 with macros
   * - r02
     - working tree before 5bd293f
     - placement
     - -105
     - -9,596
     - +17
     - not routed
     - not routed
     -
   * - r03
     - r02 with a synthesis margin of 120 ps
     - placement, then setup repair
     - -98, then +34
     - -2,088, then 0
     - +14, then +15
     - not routed
     - not routed
     -
   * - r04
     - d6fd7df
     - placement with setup repair
     - +31
     - 0
     - +16
     - not routed
     - not routed
     - 15,874 standard cells
   * - r05 to r09
     - working tree before 80e207e
     - clock tree, r09 global route
     - see ``r05-clock-tree-and-hold.rst``
     -
     -
     - r09: 200 edges, all with free tracks
     - not routed
     -
   * - r10
     - dacd185 with the flow of 80e207e
     - GDS
     - +80 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 200 edges, all with free tracks
     - 0 router markers
     - 17,144 standard cells
   * - r11
     - 250e968 with scan_en free, a buffer at every port and power recovery at global route
     - GDS, full sign-off
     - +81.3 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 261 edges, all with free tracks
     - 0 router markers; deck: 9 M7.W.2, 6,466 V6.S.1-2-3
     - 17,161 standard cells
   * - r12a to r12e
     - d66324e and a40cf3f, with the port-register changes of ``r12-port-registers.rst``
     - r12a, r12d, r12e: GDS; r12b, r12c: stopped at global route
     - r12e: +61.7 (route check)
     - 0
     - r12e: +8.3 (route check)
     - r12e: not kept (its logs were overwritten by r13)
     - 0 router markers
     -
   * - r13
     - 7acb50a
     - GDS, full sign-off
     - +104.1 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 298 edges, all with free tracks
     - 0 router markers, deck clean
     - 17,349 standard cells
   * - r14
     - c8ee94b
     - GDS; sign-off ``slack``, ``electrical`` and ``ir``
     - +30.0 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 353 edges, none short of tracks
     - 0 router markers
     -
   * - r15
     - 47b5af6
     - GDS, full sign-off: SIGNOFF PASS
     - +29.9 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 353 edges, none short of tracks
     - 0 router markers, deck clean
     - 17,290 standard cells

   * - r16
     - f24d27a on the RTL of a40cf3f
     - GDS; sign-off placement, electrical, slack, clocks pass
     - +31.0 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 147 edges, none short of tracks
     - 0 router markers
     - 17,194 standard cells
   * - r17
     - 2ee15fd
     - GDS; sign-off clocks fail (port registers 86.0 ps)
     - +14.6 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 455 edges, none short of tracks
     - 0 router markers
     -
   * - r18
     - db3505b with the working tree's ECO variants
     - GDS; sign-off clocks fail (clock slew 215.8 ps); idle power 15.15%
     - +29.5 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 455 edges, none short of tracks
     - 0 router markers
     -
   * - r19
     - 13cd361 (views committed as cf6fc3a)
     - GDS, full sign-off: SIGNOFF PASS
     - +29.1 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 455 edges, none short of tracks
     - 0 router markers, deck clean
     - 17,429 standard cells
   * - r20a
     - 2889ab3 with the ECO sizing up port registers' leaves (not kept)
     - threshold-voltage stage, stopped on hold
     - +1.4 (the ECO's own report)
     - 0
     - -74.8 (the ECO's own report)
     - as r19
     - 0 router markers
     -
   * - r21
     - working tree before 3659e0b: hold once at FF alone, chains by clock gate, first pin spans
     - GDS
     - +25.0 (route check)
     - 0
     - +9.2 (route check)
     - not read
     - 0 router markers
     - 16,681.0 standard cells
   * - r22
     - r21 with a hold margin of 5 ps and the pins of 90dc57c
     - GDS
     - +25.1 (route check)
     - 0
     - +8.1 (route check)
     - not read
     - 0 router markers
     - 16,687.2 standard cells
   * - r23
     - r22 with each SRAM's lead from its input hold (d38d03d)
     - GDS
     - +24.7 (route check)
     - 0
     - +7.5 (route check)
     - not read
     - 0 router markers
     - not read
   * - r24, r25
     - r23 and r22 with HB slews bounded and the threshold-voltage stage changed
     - GDS
     - +25.0, +25.2 (route check)
     - 0
     - +7.5, +7.9 (route check)
     - not read
     - 0 router markers
     - r25: 16,686.8 standard cells
   * - r26
     - r24 with the layout's sign-off estimate off for every repair (not kept)
     - GDS
     - -32.3 (route check)
     - not read
     - +6.9 (route check)
     - not read
     - 0 router markers
     - not read
   * - r27, r28a to r28c
     - r24 with the threshold-voltage stage of 4cad576 in steps
     - GDS
     - +25.0, +25.2, +24.9 (route check)
     - 0
     - +7.5, +9.9, +10.3 (route check)
     - not read
     - 0 router markers
     - 16,665.2 standard cells
   * - r29
     - r28c with earlier hold buffers removed at the hold stage (f89a3a4)
     - GDS
     - +24.9 (route check)
     - 0
     - +2.1 (route check)
     - not read
     - 0 router markers
     - 16,597.4 standard cells
   * - r30
     - d0f9584: clock and reset pins at the middle of the west band
     - GDS, sign-off's electrical check failed (port buffer of haddr[2])
     - +23.3 (route check)
     - 0
     - +10.3 (route check)
     - 118 edges at the end of global routing, none short of tracks
     - 0 router markers
     - 16,575.3 standard cells
   * - r31
     - r30 with the hold repair leaving ends that meet its margin unpadded (not kept)
     - GDS
     - -10.3 (route check)
     - not read
     - +9.4 (route check)
     - as r30
     - 0 router markers
     - not read
   * - r32
     - b841fe9 (flow of 272b637): every input port buffered after the placement's repairs; the release 1.1 candidate
     - GDS, full sign-off: SIGNOFF PASS; the project's views check failed (detection inputs' budget -2.6 ps)
     - +25.8 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 118 edges at the end of global routing, none short of tracks
     - 0 router markers, deck clean
     - 16,580.6 standard cells
   * - r33
     - 601893a: r32's build from the hold stage on, with the smallest RVT delay cell alone for hold
     - GDS and views; views check PASS (detection inputs +55.4 ps); no sign-off
     - +25.0 (route check)
     - 0
     - +9.4 (route check)
     - as r32
     - 0 router markers
     - not read
   * - r34
     - a36c472 (flow of 601893a) in a fresh clone with an empty build folder: DEF, netlist and parasitics equal to r33's
     - GDS, full sign-off: SIGNOFF PASS (29 passed), every project check passed; not released, since r36 followed
     - +28.9 (sign-off)
     - 0
     - +9.4 (sign-off)
     - as r32
     - 0 router markers, deck clean
     - not read
   * - r35
     - working tree before 7f70b9d, on a copy of r34's build: the threshold-voltage stage gives back side-input drivers, with prints of each reach
     - GDS; views check PASS (detection inputs +41.2 ps)
     - +25.0 (route check)
     - 0
     - +8.0 (route check)
     - as r32
     - 0 router markers
     - not read
   * - r36
     - 3f9b33a (flow of 7f70b9d) in a fresh clone with an empty build folder: DEF, netlist and parasitics equal to r35's; release 1.1
     - GDS, full sign-off: SIGNOFF PASS with ``--record`` and with ``--release``, every project check passed
     - +26.8 (sign-off)
     - 0
     - +8.0 (sign-off)
     - as r32
     - 0 router markers, deck clean
     - 16,591.9 standard cells
   * - r37
     - working tree before fe1c143, 1.2 GHz grade (``GRADE=1200``): the flow of 3f9b33a with the 833 ps constraints
     - GDS; route check failed at SS (detection input); clock report failed (port register +42.7 ps)
     - -1.9 (route check)
     - -1.9
     - +7.4 at FF (route check)
     - 120 edges at the end of global routing, none short of tracks
     - 0 router markers
     - 17,107.7 standard cells
   * - r38
     - working tree before fe1c143, 1.05 GHz grade, clean build with the grade-aware constraints
     - GDS; synthesized netlist, routed netlist and DEF equal to r36's
     - as r36
     - as r36
     - as r36
     - as r36
     - as r36
     - 16,591.9 standard cells
   * - r39
     - working tree before 1b08f10, 1.2 GHz grade: a port register's leaf is pulled only onto a net with fewer than eight loads
     - GDS; route check passed; sign-off ``--only slack,electrical,clocks,sdc,constrained,exceptions`` passed; idle power 14.16%
     - +25.0 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 127 edges at the end of global routing, none short of tracks
     - 0 router markers
     - 17,047.3 standard cells
   * - r40
     - as r39, 1.05 GHz grade
     - GDS; DEF and routed netlist equal to r36's
     - as r36
     - as r36
     - as r36
     - as r36
     - as r36
     - 16,591.9 standard cells
   * - r41
     - working tree before d034b65, 1.2 GHz grade: ``clk`` and ``rst_n`` held at release 1.1's spots
     - GDS; route check failed at SS (detection input behind five hold cells)
     - -14.8 (route check)
     - -84.3
     - +7.5 at FF (route check)
     - 301 edges at the end of global routing, none short of tracks
     - 0 router markers
     - 17,074.8 standard cells
   * - r42
     - as r41, 1.05 GHz grade
     - GDS; DEF and routed netlist equal to r36's
     - as r36
     - as r36
     - as r36
     - as r36
     - as r36
     - 16,591.9 standard cells
   * - r43
     - working tree before cb65d0b, 1.2 GHz grade: the input ports' nets kept from the hold repairs
     - GDS; route check failed at SS (detection input)
     - -8.6 (route check)
     - -45.2
     - +7.9 at FF (route check)
     - 301 edges at the end of global routing, none short of tracks
     - 0 router markers
     - 17,063.3 standard cells
   * - r44
     - working tree before 422efe6, 1.2 GHz grade: surplus hold cells taken out after routing, threshold-voltage floor 15 ps
     - GDS; route check and views check passed, abstract equal to release 1.1's; power check failed (idle 16.78%, 231 ``clk`` trunk repeaters)
     - +14.9 (route check)
     - 0
     - +5.6 at FF (route check)
     - 301 edges at the end of global routing, none short of tracks
     - 0 router markers
     - 16,976.3 standard cells
   * - r45
     - working tree before cb65d0b, 1.05 GHz grade
     - GDS; DEF and routed netlist equal to r36's
     - as r36
     - as r36
     - as r36
     - as r36
     - as r36
     - 16,591.9 standard cells
   * - r46
     - working tree before 422efe6, 1.2 GHz grade: as r44 with the pins left to the pin placer
     - GDS; route check passed, hold at FF only +0.1 ps; idle power 13.79%
     - +12.5 (route check)
     - 0
     - +0.1 at FF (route check)
     - 127 edges at the end of global routing, none short of tracks
     - 0 router markers
     - 16,980.7 standard cells
   * - r47
     - 0336fa9 at ``GRADE=1200`` in a fresh clone with an empty build folder; the 1.2 GHz grade of release 1.2
     - GDS, sign-off at 240128f and e16a4cc: electrical failed in both runs (slew 0.324 ns against 0.32 ns behind the port buffer ``input11142``, which the ECO's hold repair had made a delay cell); placement utilization 65.01%
     - +10.6 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 127 edges at the end of global routing, none short of tracks
     - 0 router markers
     - 17,027.5 standard cells
   * - r48
     - 0336fa9, 1.05 GHz grade, in the same clone; DEF, netlist and views equal to r36's; the 1.05 GHz grade of release 1.2
     - GDS, full sign-off: SIGNOFF PASS with ``--record`` (29 passed)
     - +26.8 (sign-off)
     - 0
     - +8.0 (sign-off)
     - as r36
     - 0 router markers, deck clean
     - 16,591.9 standard cells
   * - r49
     - c6dee17's flow in a copy, 1.2 GHz grade: the global placement's own repairs left out
     - placement; utilization 64.76%
     - -37.5 (placement)
     - -2,903.9
     -
     -
     -
     - 15,870.4 standard cells (placement)
   * - r50
     - as r49, only the global placement's second repair kept
     - placement; utilization 65.02%
     - -24.0 (placement)
     - -156.7
     -
     -
     -
     - 15,981.3 standard cells (placement)
   * - r51
     - c6dee17's flow in a copy, 1.2 GHz grade synthesized at high effort
     - GDS; route, clock and views checks passed, utilization 64.51% at placement; power check failed (idle 14.52%)
     - +14.9 (route check)
     - 0
     - +8.3 at FF (route check)
     - 276 edges at the end of global routing, none short of tracks
     - 0 router markers
     - 16,984.2 standard cells
   * - r52
     - c6dee17's flow in a copy, 1.2 GHz grade: ``scan_en`` kept from the global placement's repairs
     - GDS; utilization 64.99% at placement; route check failed at SS (detection input behind a port buffer made a delay cell)
     - -41.7 (route check)
     - -83.7 (flow)
     - +9.8 at FF (route check)
     - 72 edges at the end of global routing, none short of tracks
     - 0 router markers
     - 16,969.5 standard cells
   * - r53
     - as r52 from global routing on, the input ports' buffers held in the hold sessions
     - GDS; route check passed; clock check failed at SS (port register 38.4 ps from the mean)
     - +12.5 (route check)
     - 0
     - +9.6 at FF (route check)
     - 72 edges at the end of global routing, none short of tracks
     - 0 router markers
     - 17,017.8 standard cells
   * - r54
     - 4f92682's flow, 1.2 GHz grade: r47 rebuilt from the hold stage on, with the input ports' buffers held in the hold sessions; the 1.2 GHz grade of release 1.2
     - GDS, full sign-off: SIGNOFF PASS with ``--record`` (29 passed) and with ``--release`` (30 passed, in a second run: the first, beside the recorded one, failed only ``record`` for want of its rows); placement utilization 65.01%
     - +17.6 (sign-off)
     - 0
     - +9.4 (sign-off)
     - as r47
     - 0 router markers, deck clean
     - 17,036.1 standard cells
   * - r55
     - e61923e, 1.05 GHz grade, in a fresh clone with an empty build folder, by ``make signoff SIGNOFF_FLAGS=--record``; routed DEF, netlist, GDS and SPEF equal to r48's (so r36's); release 1.2's sign-off of the grade
     - GDS, full sign-off: SIGNOFF PASS with ``--record`` (29 passed) and with ``--release`` on the same build (30 passed); every project check passed
     - +26.8 (sign-off)
     - 0
     - +8.0 (sign-off)
     - as r36
     - 0 router markers, deck clean
     - 16,591.9 standard cells
   * - r56
     - e61923e at ``GRADE=1200``, in the same clone and the same ``make signoff``; routed DEF, netlist, GDS and SPEF equal to r54's; release 1.2's sign-off of the grade
     - GDS, full sign-off: SIGNOFF PASS with ``--record`` (29 passed) and with ``--release`` on the same build (30 passed); every project check passed but the placement utilization (65.01%, pending)
     - +17.6 (sign-off)
     - 0
     - +9.4 (sign-off)
     - as r47
     - 0 router markers, deck clean
     - 17,036.1 standard cells

   * - r57
     - working tree before 22b8dfc, 1.05 GHz grade: the mended RTL with each synchronizer stage under an asynchronous set and clear
     - threshold-voltage stage, stopped on hold at SS (frame-memory bank 3's high macro tapped 66 ps early)
     - +23.3 (flow, SS)
     - 0
     - -11.1 at SS (flow)
     - not kept
     - not routed to the end
     - not kept
   * - r58
     - as r57, 1.2 GHz grade
     - GDS; ``signoff --only slack,electrical``: setup and slew failed
     - -87.8 (sign-off; 123 of 47,018 endpoints)
     - not kept
     - +8.4 (sign-off)
     - not kept
     - 0 router markers
     - not kept
   * - r59
     - r57 from the tree stage on, with 497d77b's early SRAM taps lowered
     - ECO stage, stopped when the synchronizer's RTL form changed
     -
     -
     -
     -
     -
     -
   * - r60
     - working tree before 22b8dfc with 497d77b, 1.05 GHz grade: the synchronizer as committed in 22b8dfc
     - GDS; ``signoff --only slack,electrical`` passed; route check, power and placement checks passed
     - +28.0 (sign-off)
     - 0
     - +11.0 (sign-off)
     - 70 edges at the end of global routing, none short of tracks
     - 0 router markers
     - 16,646.5 standard cells
   * - r61
     - as r60, 1.2 GHz grade
     - GDS; ``signoff --only slack,electrical``: slack passed, electrical failed (0.344 ns behind ``test_mode``'s port buffer)
     - +14.0 (sign-off)
     - 0
     - +4.4 (sign-off)
     - 336 edges at the end of global routing, none short of tracks
     - 0 router markers
     - not kept
   * - r62
     - fb12785's flow, 1.05 GHz grade: r60 rebuilt from the tree stage on with the ``test_mode`` buffers strengthened; the 1.05 GHz grade of release 1.3
     - GDS, full sign-off: SIGNOFF PASS with ``--record`` (29 passed) and with ``--release`` (30 passed); every project check passed
     - +28.3 (sign-off)
     - 0
     - +10.9 (sign-off)
     - 70 edges at the end of global routing, none short of tracks
     - 0 router markers, deck clean
     - 16,646.6 standard cells
   * - r63
     - fb12785's flow at ``GRADE=1200``: r61 rebuilt from the tree stage on with the ``test_mode`` buffers strengthened; the 1.2 GHz grade of release 1.3
     - GDS, full sign-off: SIGNOFF PASS with ``--record`` (29 passed) and with ``--release`` (30 passed); every project check passed but the placement utilization (65.19%, pending); idle power 14.5% of full load against the 14.0% target
     - +14.0 (sign-off)
     - 0
     - +4.4 (sign-off)
     - 336 edges at the end of global routing, none short of tracks
     - 0 router markers, deck clean
     - 17,139.3 standard cells

Records of the runs that decided something are beside this table.

``signoff.csv`` is written by the sign-off command (``signoff run
signoff/monoceros.toml --record`` and ``signoff run
signoff/monoceros_1200.toml --record``, through ``make signoff-run
SIGNOFF_FLAGS=--record`` for each grade) from its runs on r62 and r63,
release 1.3, one set of rows for each grade, and its ``record`` check
compares later runs with it.
