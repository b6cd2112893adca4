r02 to r04: closing placed timing
=================================

r02 placed the full design at -105 ps of worst slack and -9.6 ns of TNS. The
failing endpoints were spread over the scoring lanes (-98 ps), the solver
(-86 ps), ``scan_out`` (-80 ps), the sampler, the labeler's residual and the
reweighting accumulator. A typical lane path::

    partial_high[1][0]/CLK -> QN (SDFHx1_ASAP7_75t_L)   141.5 ps
    ... 18 full adders in a ripple chain ...
    product[54]/D          arrival 963.7, required 865.8, slack -97.9

Two causes showed in the paths. Synthesis had sized every path to the
period with the plain flop it maps, while the flop is swapped for SDFHx1
after the floorplan, whose clock-to-QN is about 140 ps at this load and whose
setup is 56 ps; that is about 100 ps lost on every register-to-register path.
And placement ran no setup repair, so the adders stayed in their smallest
ripple form.

r03 synthesized with 120 ps of setup uncertainty on ``clk`` (synthesis only;
the sign-off constraints keep 30 ps) and placed again: -98 ps and -2.1 ns.
Setup repair on that placed database took it to +34 ps and no TNS, in 28 s.

r04 put both into the flow. Its first run ended at -75 ps on the history
memory's write data: repair had buffered the labeler's store index with a
fractional-drive inverter (``INVxp33``) that drove 12.7 fF at a 585 ps slew.
Keeping the fractional-drive cells out of repair, as synthesis already does,
gave the figures below.

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r04
   * - worst setup slack
     - -105 ps
     - +31 ps
   * - TNS
     - -9.6 ns
     - 0
   * - worst hold slack (ideal clocks)
     - +17 ps
     - +16 ps
   * - placed standard cells
     -
     - 91,491 (and 2,651 taps)
   * - utilization
     - 0.636
     - 0.635

Not checked at this stage: clock tree, hold at FF, the shift mode's timing
after placement, routing.
