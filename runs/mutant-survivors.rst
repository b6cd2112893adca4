Surviving mutants of the sign-off mutation run
==============================================

Sign-off's mutation run on the RTL of a40cf3f left four mutants that the
testbench does not catch. Each is written as a context patch in
``tests/cases/mutants/`` and was judged on a copy of the RTL of a40cf3f, with
the testbench of da9d7ed where a simulation was needed. One of the four is
proved invisible at the ports, one is visible at the ports only in the cycles
of ``s_axis_tready`` drops, and two remain undecided.

.. list-table::
   :header-rows: 1

   * - mutant
     - patch
     - change
     - outcome
   * - 0
     - ``solver_ready_reset``
     - ``ready_q`` of the solver resets to 2'b10
     - undecided
   * - 4
     - ``sampler_in_flight``
     - ``in_flight`` of the sampler reads as 0
     - undecided
   * - 7
     - ``frame_memory_high_hit``
     - bank 2's high-half hit compares an inverted index bit 1
     - visible at the ports, stays a survivor
   * - 92
     - ``sequencer_table_committed``
     - a commit write sets ``table_committed`` outside the table-load state
     - proved invisible at the ports

No testbench run was added. A test can kill a mutant only through behaviour
that the specification or the interface description gives, and none of the
four changes such behaviour in any run that was made.

Equivalence check of the whole block
------------------------------------

Each mutant was synthesized from a patched copy of the RTL and checked
against the reference of the unchanged RTL by the equivalence checker, with
the job of the project's own equivalence check changed to compare both
designs from the reset: registers free, ``rst_n`` and ``hresetn`` low for the
first 8 ticks, ``test_mode`` and ``scan_en`` held low, both clocks listed,
clock gates read as enables, registers that no reset sets chosen after the
reset, and no search for glitches. Exit 0 is a proof, 1 a difference and 2 no
answer. The unchanged RTL passes and mutant ``regfile_access_seen`` (number 2
of the run, caught by the ``idle`` test) fails, so the job is live.

.. list-table::
   :header-rows: 1

   * - design
     - exit
     - check (s)
     - note
   * - unchanged RTL
     - 0
     - 32
     -
   * - ``regfile_access_seen``
     - 1
     - 324
     - ``hrdata[13]`` differs 65 frames after the reset
   * - mutant 0
     - 2
     - 1,372
     - no relation between the registers found within the budget
   * - mutant 4
     - 2
     - 1,451
     - the same
   * - mutant 7
     - 2
     - 1,288
     - the same
   * - mutant 92
     - 2
     - 1,348
     - the same; the run took the RTL of the working tree, whose sequencer
       equals a40cf3f's

Synthesis of each copy took 14 to 23 s. The budget was 1,800 s. The checker
pairs registers by induction, which cannot cover a mutant whose registers
differ right after the reset but whose difference never reaches a port. Mutant
92 is such a case: from the reset, ``table_load`` falls only in the cycle that
sets ``table_committed``, and only a reset clears ``table_committed``, so a
low ``table_load`` implies a set ``table_committed``. The mutant differs only
outside that invariant. The sequencer alone (reset held 8 ticks,
``test_enable`` low) also ended in exit 2, after 374 s.

Reachability of the sequencer
-----------------------------

Where the checker gives no answer, ``tools/mutant_pdr.sh`` builds a product
of the unchanged and the mutated design with Yosys and proves it with ABC:
signal correspondence first, then property-directed reachability on what is
left. Both copies power up in one arbitrary state (each pair of registers
reads one free value), the reset is held for the first 8 ticks of each
clock, all inputs are free afterwards, later resets included, and every
output is compared after the reset. Clock gates are read as enables. Each
clock ticks as a free enable, so that the clocks interleave in every order.
Macros are compared at their pins: both copies read one free output, and
their inputs must agree. Constants that the RTL leaves as x are taken as 0 in
both copies.

.. list-table::
   :header-rows: 1

   * - design, at ``sequencer``
     - result
     - exit
     - run (s)
   * - unchanged RTL
     - proved by signal correspondence
     - 0
     - 5
   * - ``sequencer_open_pending`` (number 101 of the run, caught by ``idle``)
     - an output differs in step 9, one step after the reset
     - 1
     - 4
   * - mutant 92
     - proved
     - 0
     - 5

The sequencer's proof holds for the block. ``u_sequencer`` is the one
instance, its reset is the core reset, which the synchronizer asserts at once
while ``rst_n`` is low with ``test_mode`` low, so it is held through the
block's reset, and its ``test_enable`` is ``scan_en``, held low. Every input
sequence after that is covered, so the sequencer's outputs, and with them the
unchanged rest of the block, are the same in both designs. The claim assumes
what the block job assumes: both designs power up alike and see a reset of at
least 8 ticks, the clock gates act as enables, and glitches are not looked
at.

Reachability of the whole block
-------------------------------

The same product of the whole block holds 66,813 registers. For the unchanged
RTL signal correspondence merged all of them and left the output constant, in
48 s. For mutants 0, 4 and 7 and for ``regfile_access_seen`` it left 44,422
to 44,425 registers, and reachability was still at frame 8 (the reset) after
1,150 to 1,190 s, when the runs were stopped. Because the caught mutant was
not refuted either, these runs settle nothing.

Simulation of mutants 0, 4 and 7
--------------------------------

The ten bench runs were simulated at seed 1 on the unchanged RTL and on each
mutant, with every change of an output recorded by cycle. Mutants 0 and 4
gave the same output record as the unchanged RTL in all ten runs. Mutant 7
differs in ``backpressure``, ``reset_core``, ``reset_fabric`` and
``reset_both``, and the first difference is always the cycle of an
``s_axis_tready`` drop.

.. list-table::
   :header-rows: 1

   * - run
     - first difference
     - single-cycle drops, unchanged
     - single-cycle drops, mutant 7
   * - ``backpressure``
     - ``s_axis_tready`` rises in cycle 2,760, not 2,761
     - 182
     - 193
   * - ``reset_core``
     - ``s_axis_tready`` falls in cycle 7,731, not 7,730
     - 168
     - 209
   * - ``reset_fabric``
     - ``s_axis_tready`` rises in cycle 7,091, not 7,090
     - 170
     - 169
   * - ``reset_both``
     - ``s_axis_tready`` falls in cycle 7,340, not 7,343
     - 224
     - 253

In ``reset_core`` and ``reset_fabric`` the points and results are the same
and only their cycles move. In the other two runs the testbench's random
stimulus follows the moved drops. Mutant 7 reads bank 2's high half with
each read of bank 0 and skips it at bank 2's own index, where the output
register still holds the row read with bank 0, because the label pass reads
in index order and ingest writes no row ahead of it. So the data is right and
only the bank conflicts move. The specification lets ``s_axis_tready`` drop
for single cycles where an ingest write meets a read of its bank, and neither
document fixes those cycles at the ports, so no documented behaviour tells
mutant 7 from the RTL. It stays a listed survivor.

In this simulator the testbench of da9d7ed reports result mismatches on the
unchanged RTL in nine of the ten runs (``idle`` passes), while sign-off's bench
runs of the same RTL pass. The comparison above is between designs in the
same simulator and does not depend on it, but the mismatch itself was not
examined.

Rerunning
---------

``make mutant-proofs`` runs the block job on the unchanged RTL and on
``regfile_access_seen``, and the sequencer's product on the unchanged RTL,
``sequencer_open_pending`` and mutant 92. It fails unless each ends with the
exit listed above. On a40cf3f it passed in 10 min 55 s. ``make mutant-check
MUTANT=NAME`` and ``make mutant-reach MUTANT=NAME`` run one patch through the
block job or the block's product. The patches carry three lines of context,
so they follow the RTL when lines move. A patch that no longer applies, like
any failure before a verdict, ends the run with exit 5.

Open
----

Mutants 0 and 4 are undecided. Both are held invisible by conditions outside
the mutated module (the solver's input valid is low until the solver's clock
has ticked after the reset, and the reweighting unit's ``hyp_ready`` has
caught up when the sampler waits), so a proof needs either an invariant of the
block that neither prover found within about 20 minutes, or a module-level
proof under input assumptions proved on their own. Mutant 7 is visible at the
ports and stays on the list.

Rounding mask of the solver multiplier
--------------------------------------

The mutation run on the RTL of 2ee15fd (run r19's sign-off) left a fifth
survivor, number 22 of the draw: bit 9 of ``below_mask`` inverted in
``u_solver.g_core[0]``'s multiplier (``solver_multiplier.sv:98``, patch
``solver_multiplier_below_mask``). Bit 9 of a product then leaves the sticky
bit above the rounding position and joins it at or below, so only a product
with a tie, or with bit 9 alone below a half, rounds the other way.

The bench's ``rounding`` run catches it. It sends 64 systems of three
detections, each twice, so that both solver cores solve each one, and
compares every result bit-exact with the model. In each system one product
lies on a tie, on a half with bit 9 as the only lower bit set, or just below
a half, at rounding positions 12 to 32; the rows were found by a random
search over the specification's solve (``tb/rounding/``). On the mutant the
run fails with 57 errors, the first a velocity one LSB off in frame 0. The
sign-off mutation run of release 1.0 (09c806d), which includes this run,
caught it: 27 of 30 (one set aside) and 19 of 20 control, with mutants 0, 4,
7 and 92 still surviving.
Rounding positions 33 to 35 and the products of the factorization are not
covered by the run.
