Runs
====

Each row is a layout run of the full design at LANES = 8, timed at SS
(0.63 V, 100 C) with 5% OCV and the specification's uncertainties, with ideal
clocks and placement parasitics. Overflow and DRC counts need a routed
database, which no run has reached yet.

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

Records of the runs that decided something are beside this table.
