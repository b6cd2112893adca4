r16 to r19: frozen 5:1 outline, the C6 solve, port registers and leakage
=======================================================================

Two changes came after r15. The outline was frozen with the RTL at a 5:1 die
(r15's die, 462.5 x 96.1 um, was 4.81:1 because of the core margin), and the
solve was changed for review case C6, so that a saturating solve clears its
valid flag. Each was laid out and judged with sign-off's ``slack``,
``electrical`` and ``clocks`` checks before the whole sign-off ran on r19.

r16: the frozen outline
-----------------------

The floorplan now takes the die (471.15 x 94.23 um) and the core (466.83 x
89.91 um) from its settings instead of computing them from the netlist. On
the RTL of a40cf3f the flow closed as before: setup +31.0 ps and hold +8.3 ps
in sign-off's reading, and the ``placement``, ``electrical``, ``slack`` and
``clocks`` checks passed. The die is 44,396 um2, 5.00:1.

r17: the new solve
------------------

The solve of 2ee15fd adds range checks and a wider rounding window in the
solver core and a second rounding in the normalizer. Synthesis gave 83,980
cells. Placed timing read -151.3 ps (scan paths between the clocks with
``scan_en`` free, as before) and the solver's reciprocal and multiplier were
on the worst functional paths at placement (-77 ps), but repair after the
tree closed them, and sign-off read setup +14.6 ps and hold +5.5 ps.

The ``clocks`` check failed on the port registers: ``u_result_buffer``'s
gated group sat 86.0 ps before the mean arrival at SS (115 of 504 port
registers over 47.6 ps)::

    fail port_skew/func/SS/clk: 0.086025 ns (at most 0.0476),
      u_result_buffer.passes[3]$_DFF_P_/CLK at 0.3682, mean 0.4542

The ECO rounds had pulled the clock gate of that group up twice while the
group was late, then found it 82.6 ps early, and the last round was not
measured. The pulls also added 3,599 hold buffers at the ECO, against 896
in r16.

r18: port-register pulls judged over their whole branch
--------------------------------------------------------

A pull now moves the buffer above a late register only where the worst port
register below that buffer comes nearer the mean and keeps 20 ps of setup on
its data paths, one buffer of a branch moves in a round, up to six rounds
run, and the worst offset after the last round is logged. Where no branch
could move, a register was hung alone on the net above its leaf. The rounds
converged (+86.4, +69.9, +52.7, +23.2 ps at SS), and sign-off read setup
+29.5 ps and hold +7.3 ps. Two faults remained:

- the ``clocks`` check failed on clock slew: the 16 registers hung on trunk
  nets had long stubs, up to 215.8 ps against 60 ps::

      fail slew/func/TT: 215.78 ps (at most 60),
        u_sequencer.output_frame[3]$_DFFE_PP_/CLK; 16 of 22275 pins over

- the threshold-voltage stage, which now also took LVT cells to RVT, ran both
  steps in one slack sweep. The RVT swaps used the slack that SLVT swaps
  needed, 6,168 SLVT cells stayed, and the power check on the routed netlist
  failed idle at 15.15% of full load (limit 15%).

r19 takes both out: no register is hung alone, and the SLVT cells go to LVT
over the whole sweep before any LVT cell goes to RVT (3,844 SLVT cells left
in the trial on r18's database).

r19: the closing run
--------------------

r19 is the flow of 13cd361 on the RTL of 2ee15fd. `make signoff
SIGNOFF_FLAGS=--record` ran on a clean clone of cf6fc3a, which adds only the
views that this run's `make views` wrote; the clone's build folder kept the
stages of the same flow run on 13cd361, whose inputs were unchanged. The
whole sign-off ended in SIGNOFF PASS (29 checks passed; frozen, antenna,
levels, faults and record had nothing to judge). The ECO rounds read the
worst port register at +86.4, +69.9, +54.3 and +35.9 ps and stopped there,
since the last pull would have taken other registers of that branch past
the mean. The threshold-voltage stage left 3,692 SLVT cells.

.. list-table::
   :header-rows: 1

   * - figure
     - r16
     - r17
     - r18
     - r19
   * - setup / hold, sign-off (ps)
     - +31.0 / +8.3
     - +14.6 / +5.5
     - +29.5 / +7.3
     - +29.1 / +4.7
   * - port registers, SS (sign-off, limit 47.6 ps)
     - pass
     - 86.0 ps, fail
     - pass
     - 45.2 ps
   * - clock slew (limit 60 ps)
     - pass
     - pass
     - 215.8 ps, fail
     - pass
   * - idle / partial power, share of full load
     - not run
     - not run
     - 15.15% / 19.2%
     - 14.55% / 18.7%
   * - routed standard cells
     - 104,285
     - 108,721
     - 106,519
     - 106,533

Five worst setup paths in ``func`` at SS and hold paths at FF, from ``make
paths-report`` (one corner a session, the routed database's own extraction;
sign-off's extraction reads the worst setup at +29.1 ps, on a lane's
residual multiplier, ``u_score_array.g_lane[2]``). Cells and wires give the
data path's delay in each, and the stages named are the largest three::

       17.6 ps  u_reweight.clear_pending$_DFFE_PP_ -> u_reweight.sum[382]$_DFF_P_  cells 843.1 ps, wires 10.2 ps; largest: _147457_/Y (AO32x1_ASAP7_75t_L) 58.0, _105061_/CON (FAx1_ASAP7_75t_L) 49.6, _147458_/CON (FAx1_ASAP7_75t_L) 48.2
       24.6 ps  u_solver.g_core[1].u_core.u_multiplier.operand_b_q[17]$_DFF_P_ -> u_solver.g_core[1].u_core.u_multiplier.high_q[42]$_DFF_P_  cells 835.9 ps, wires 7.4 ps; largest: _118917_/Y (AO222x2_ASAP7_75t_R) 77.9, _146389_/SN (FAx1_ASAP7_75t_L) 69.5, _142562_/SN (FAx1_ASAP7_75t_L) 69.5
       25.0 ps  u_labeler.busy$_DFFE_PP_ -> u_labeler.u_residual.partial_low[2][19]$_DFF_P_  cells 830.9 ps, wires 4.4 ps; largest: _132994_/Y (AO222x2_ASAP7_75t_R) 82.2, rebuffer3377/Y (INVx1_ASAP7_75t_R) 55.8, _144237_/CON (FAx1_ASAP7_75t_R) 52.6
       25.0 ps  u_reweight.word_group[1]$_DFF_P_ -> u_reweight.sys_data[249]$_DFF_P_  cells 844.1 ps, wires 7.2 ps; largest: rebuffer7613/Y (BUFx6f_ASAP7_75t_R) 76.1, _141695_/Y (AND4x2_ASAP7_75t_L) 53.3, _127733_/Y (AO32x1_ASAP7_75t_R) 53.1
       25.0 ps  u_solver.g_core[1].u_core.u_multiplier.operand_b_q[2]$_DFF_P_ -> u_solver.g_core[1].u_core.u_multiplier.low_q[29]$_DFF_P_  cells 854.6 ps, wires 5.3 ps; largest: _123063_/Y (AO222x2_ASAP7_75t_R) 79.9, u_solver.g_core[1].u_core.u_multiplier.operand_b_q[2]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL) 54.1, _131183_/CON (FAx1_ASAP7_75t_L) 53.0

        5.2 ps  u_point_queue.g_entry[0].entry[86]$_DFF_P_ -> u_point_queue.g_entry[1].entry[86]$_DFF_P_  cells 50.9 ps, wires 0.1 ps; largest: u_point_queue.g_entry[0].entry[86]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R) 36.2, hold45837/Y (BUFx2_ASAP7_75t_R) 14.7
        7.3 ps  u_reweight.scaled_doppler[15]$_DFF_P_ -> u_reweight.scaled_doppler[14]$_DFF_P_  cells 23.3 ps, wires 0.2 ps; largest: u_reweight.scaled_doppler[15]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL) 23.3
        8.4 ps  u_solver.g_core[1].u_core.u_multiplier.operand_a_q[0]$_DFF_P_ -> u_solver.g_core[1].u_core.u_multiplier.operand_a_q[1]$_DFF_P_  cells 24.0 ps, wires 0.2 ps; largest: u_solver.g_core[1].u_core.u_multiplier.operand_a_q[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL) 24.0
        8.5 ps  u_point_queue.g_entry[9].entry[30]$_DFF_P_ -> u_point_queue.g_entry[1].entry[15]$_DFF_P_  cells 52.4 ps, wires 0.2 ps; largest: u_point_queue.g_entry[9].entry[30]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R) 37.0, hold45894/Y (BUFx2_ASAP7_75t_R) 15.4
        8.5 ps  u_refine_stream.value[19]$_DFF_P_ -> u_refine_stream.value[21]$_DFF_P_  cells 24.4 ps, wires 0.1 ps; largest: u_refine_stream.value[19]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL) 24.4

Setup is limited by the reweighting accumulator's sums and the solver's
32-bit multiplier, both full-adder trees of about 830 to 870 ps in one cycle,
and the lanes' residual multipliers; the threshold-voltage stage keeps 25 ps
of slack on them by its own reading. Hold at FF is limited by register-to-
register shifts with no logic between (23 to 24 ps of clock-to-output against
the 8 ps uncertainty and skew) and by the point queue's entries, each behind
one hold buffer. What would be tried next: the port registers' plan of 30 ps
needs a tree that balances the gated branch of ``u_sequencer``'s output
registers against the rest, and the route check should time each corner in
a session of its own, as sign-off and the path report do.

Run r19 is release 1.0 (09c806d). On a fresh clone of that commit, ``make
signoff SIGNOFF_FLAGS=--record`` ended in SIGNOFF PASS with every project
check passing, the route check timing one corner a session and the clock
report reading the port registers' 30 ps plan as open, and ``signoff run
--release`` on the same build ended in SIGNOFF PASS (30 checks passed).

Route check in one corner a session
-----------------------------------

The route check now times SS and FF in a session each, as sign-off does, and
checks the structure in a third. On r19's database it reads setup +17.6 ps
and hold +22.2 ps at SS, setup +225.0 ps and hold +5.2 ps at FF, where the
two-corner session had read -0.6 ps and -10.1 ps. The two slack rows left the
pending list.

Run r20a: sized leaves for the output registers
-----------------------------------------------

``u_sequencer.output_frame`` hangs on three BUFx4 leaves straight off its
clock gate's output, which take 53 ps at SS and leave the 16 registers 32 ps
after the mean. In a one-corner session on r19, a BUFx6f on one of the three
leaves read 16 ps earlier. Run r20a let the ECO size up a leaf wherever no
pull could move a late port register's branch, judged over the registers
below it. It sized all three leaves in its second round, but their larger
inputs loaded the clock gate's output, which arrived 18 ps later:

.. list-table::
   :header-rows: 1

   * - at SS, one corner a session
     - r19
     - r20a (ECO database)
   * - clock gate output at the leaves
     - 444.8 ps
     - 463.1 ps
   * - ``output_frame[2]`` clock pin
     - 498.2 ps
     - 501.7 ps
   * - mean arrival of ``clk``
     - 433.5 ps
     - 434.2 ps

The changed rounds also moved other branches, and the ECO's hold repair left
-74.8 ps on ``u_point_queue.taken`` (an ``m_axis_tready`` path), so the
threshold-voltage stage stopped at -10.8 ps. The change was not kept, and
the branch stays 2 ps over the plan in the pending list. A branch of its own
from an earlier tree level, or the gate's output split over a buffer before
the leaves, is what would be tried next.
