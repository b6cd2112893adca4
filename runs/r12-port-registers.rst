r12: port registers against the mean arrival
============================================

Port budgets count from the mean clock arrival at the registers, and
sign-off allows the registers on port paths 5% of the period (47.6 ps) from
that mean at every corner; the plan aims at 30 ps. r11 missed sign-off's
bar by 4.5 ps (the point queue's write pointer 52.1 ps early at SS). The
tree builder balances all sinks, clock gates included, but the port
registers sit in a few gated groups (the input skid buffer, the point queue's
output word, the result buffer), and a move of one buffer level shifts a
group by 25 to 60 ps at SS, about as much as the window itself.

Five runs after r11, each through global routing or further, timed by the
project's clock report (``make clock-report``) on the extracted wires:

.. list-table::
   :header-rows: 1

   * - run
     - tree stage
     - ECO stage on the routed wires
     - worst port register at SS
     - outcome
   * - r12a
     - pull leaves of port registers more than 10 ps late
     - leaves beyond 18 ps, buffers only
     - +63.1 ps (point queue output word)
     - gated groups could not move below their gate
   * - r12b
     - the same, and pull a clock gate where one stands above the leaf
     - not reached
     - global route at -55 ps setup, 9,386 hold buffers
     - stopped: whole units moved with their gates
   * - r12c
     - move the register's own clock pin up past the leaf buffer
     - not reached
     - global route at -92 ps hold
     - stopped: the gate's output took 31 loads
   * - r12d
     - as r11 (leaves more than 5 ps before the mean stay)
     - beyond 18 ps, pulling a gate's clock pin where needed
     - -69.3 ps (result buffer)
     - moves overshot by a whole level
   * - r12e
     - as r11
     - beyond 30 ps, pulling a gate's clock pin where needed
     - -50.9 ps (ingest), +26.8 ps worst at FF
     - the best; kept

r12e also showed the cause of the overshoot: both stages compared each port
register's late arrival with the mean of the middle arrivals that port budgets
count from, so the 5% derate (about 20 ps at SS) counted as lateness. Run r13
(7acb50a) takes middle arrivals in both stages, pulls at the tree only
registers more than 15 ps late, and corrects beyond 25 ps after routing.
Its clock report puts every port register within 39.6 ps of the mean at SS
and 29.6 ps at FF: inside sign-off's 47.6 ps, still outside the plan's 30 ps
at SS, because the gated groups still move by whole buffer levels. A finer
step would need delay cells of a few picoseconds in the leaves of early
groups, or the groups' clock gates given a branch of the tree of their own;
neither was tried.
