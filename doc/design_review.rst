Design review
=============

The plan was reviewed before design work by reviews that had only the
requirements and the plan, each working concrete cases through it. A second
set of cases came later from reading the plan against the requirements. Each
fault below has its failing case, its severity, the fix now in the
specification and the run that covers it. Run names are the testbench's
``+test`` values.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With N = 2 the third sample is always a duplicate and is redrawn
       forever; a zero LFSR state draws index 0 for every sample. The first
       batch never ends.
     - high
     - A zero start is replaced by a constant; at most two redraws, then the
       next unused index modulo N; frames of fewer than three detections skip
       sampling and send an invalid result.
     - ``limits`` (N = 1, 2, 3 and a seed equal to the frame count)
   * - R2
     - A core reset alone clears one end of a toggle handshake, and a refused
       table write is applied after release; a fabric reset during a snapshot
       leaves the core waiting; an AHB access during a core reset hangs.
     - high
     - Each reset enters the other domain and resets that end of every
       crossing; core accesses during a core reset end with an error; the
       core never waits on a fabric side in reset.
     - ``reset_core``, ``reset_fabric``, ``reset_cdc``
   * - R3
     - A unit's clock gate closes after the first reset edge, so its gated
       registers keep power-up values and ``m_axis_tvalid`` can rise with
       garbage after release.
     - high
     - Every clock-gate enable is ORed with its domain's reset.
     - ``reset_both`` from a random start; the four-state reset simulation
       is not scripted yet
   * - R4
     - The kit's SRAM model ORs a write into the old row, so a second frame
       reads back corrupted data.
     - high
     - The testbench and sign-off use the project's model, in which a write
       replaces the row.
     - ``workload`` (back-to-back frames, bit-exact)
   * - R5
     - The next frame's snapshot changes the threshold, N or velocity under
       the current label pass.
     - medium
     - The label pass latches its own copies when it starts.
     - ``ahb`` (threshold written during scoring, short frame after a long
       one, output stalled through the next ingest)
   * - R6
     - A lane's valid bit on the gated clock stays set after the last
       detection and adds it again every cycle.
     - medium
     - Valid bits are never gated.
     - ``workload`` and ``backpressure`` (bit-exact scores with input gaps)
   * - R7
     - A port completes a transfer in the cycle its reset arrives.
     - medium
     - The handshake outputs are ANDed with the asynchronously asserted reset.
     - ``reset_core`` (transfer counts against the model)
   * - R8
     - Ungated flops and LVT leakage put idle power at 25 to 50% of full load.
     - high
     - At least 95% of flops gated, register file included; RVT swapped in by
       slack; the idle floor estimated on the placed trial netlist.
     - power runs on the placed and routed databases
   * - R9
     - One solve at a time makes each scoring pass wait for its next batch
       when N = 256.
     - medium
     - The solver accepts a new system every 32 cycles at most.
     - ``limits`` (N = 256, H = 64, K = 4 against the frame formula)
   * - R10
     - The plan quoted the lock's size ceiling as the machine's fit.
     - medium
     - LANES is chosen against both the 85,000-cell target and the
       machine's fit of about 110,000 synthesized cells.
     - trial synthesis in the runs table
   * - C1
     - A frame of 200 detections with every cz = 0 makes every solve fail;
       the select then picks hypothesis 0 with a meaningless velocity.
     - high
     - Failed hypotheses take no part; with none valid, or a failed
       refinement solve, the result is invalid, labels use the last valid
       velocity and it stays unchanged.
     - ``limits`` (singular frame)
   * - C2
     - A table load of 128 writes straddles a frame start, or a core reset
       destroys the table while the fabric registers survive.
     - high
     - A table-load state, entered by ``COMMAND.open`` at a frame boundary or
       by a core reset, holds the input stream until ``COMMAND.commit``.
     - ``ahb``, ``reset_core``
   * - C3
     - A reset asserted asynchronously into the other domain's synchronous
       logic can split a transfer's state between two flip-flops.
     - high
     - A reset enters the other domain through a synchronizer for assertion
       and release; request toggles cross through three stages.
     - ``reset_cdc``
   * - C4
     - M and b share one normalization shift, so a fixed pivot threshold
       accepts a geometry at standstill and rejects it at 60 m/s.
     - medium
     - The threshold is the largest normalized diagonal entry shifted right
       by ``PIVOT_SHIFT``.
     - ``limits`` (same geometry at two speeds)
   * - C5
     - The history pass starts before the next frame's snapshot and uses an
       old ``T_FRAME``.
     - medium
     - The history pass starts only after the next frame's snapshot and uses
       its ``T_FRAME`` and options.
     - ``partial`` (``T_FRAME`` changed between frames)
   * - C6
     - Three detections at (azimuth, elevation) = (-1.08, -0.14), (-1.0,
       -0.06) and (0.39, -0.26) rad with v = (-4520, -3710, 347) give
       (-1976, -2607, 8727) marked valid. The Doppler sums set the shared
       shift, b1 and b2 came out near full scale, and y2 = b2 - L21 y1
       (2,705,555,774) was clamped to 32 bits.
     - medium
     - The shift comes from the matrix sums alone and b is scaled 2^8 below
       the matrix, which is the room a solution in the 16-bit range needs.
       L carries 24 fraction bits and u 8. A value of the solve outside 32
       bits, b outside 2^30 or a result outside 16 bits clears the valid
       flag, and a valid result lies within 1 + kappa (max abs(v*) + 8192)
       2^-23 LSB of the exact solution.
     - ``limits`` (this frame, one frame for each failing check in each
       solver core, three-detection and refinement frames up to 255 m/s,
       every solve of the run against its exact solution)
   * - C7
     - The crossing check of sign-off found ``rst_n`` and ``hresetn``
       reaching about 2,800 registers and clock-gate enables past their
       synchronizers. The test-mode bypass of each reset synchronizer was a
       mux behind the second stage, which synthesis mapped to an OA222 with a
       redundant term in which the raw reset stays live with ``test_mode``
       held low.
     - medium
     - The pin sets both stages asynchronously, and the synchronizer's
       output is the second stage, held low while ``test_mode`` and the pin
       are both high, so in test mode the reset follows its pin both ways and
       outside test mode it is the second stage alone.
       A clear and a set as two asynchronous controls on each stage cannot be
       read by the RTL reader of sign-off's mutation and RTL checks.
     - sign-off ``crossings``; ``reset_both`` (scan mode under both resets),
       ``make reset-fourstate``
   * - C8
     - Each SRAM input asks for 50 ps of hold. Hung on a leaf of the register
       tree, the macros were clocked 50 to 170 ps after the registers that
       write them, and hold repair added 18,236 buffers.
     - medium
     - Each macro has a clock buffer of its own beside its pin, fed from the
       level of the tree that clocks it about 60 ps before the mean register
       arrival; setup into the macro and from its output register keep their
       slack.
     - runs r05 to r08 (``runs/``); sign-off ``slack``
   * - C9
     - Scan chains stitched before the clock tree, in slices along the block,
       put successive flops on different branches (580 hold misses on SI pins)
       and began the eastern chains 400 um from ``scan_in`` on the west edge.
     - medium
     - Each chain takes a band of the block, east along its lower half and
       back west along its upper half, and the chains are stitched again after
       the tree, leaf by leaf.
     - run r08; ``make scan-shift`` on the routed netlist
   * - C10
     - The SRAMs draw their current through their M4 rails, and with M7
       straps only every 21.6 um it ran along M6 for up to 11 um; the east
       macro had no M9 strap within 17 um. Static drop on VDD was 3.06%.
     - medium
     - Over the macros the grid has M5 and M6 straps every 2.7 um and M7
       straps every 5.4 um, and the 22 pairs of M9 straps stand 21.28 um
       apart.
     - sign-off ``ir`` (runs r14 and r15)
   * - C11
     - The layout tool takes a net under case analysis for a constant, so
       repair never saw the slews of the ``test_mode`` net, which sign-off
       reads with the modes' constants aside (0.3325 ns against 0.32).
     - low
     - After routing, the test nets are timed with their case analysis
       removed, and each driver over 90% of the slew limit takes a faster
       twin of the same footprint.
     - sign-off ``electrical`` (runs r14 and r15)
   * - C12
     - Setup repair after the tree aims at a pessimistic estimate of
       sign-off and left 27,236 SLVT cells on paths with slack; idle power
       was 18.6% of the full load.
     - medium
     - After routing, SLVT cells outside the clock network take their LVT
       twins wherever the extracted setup slack at SS stays at 25 ps or more.
     - ``make power`` (runs r14 and r15)
