r57 to r63: new layouts for the mended reset handling
=====================================================

Two reset defects were mended in the RTL (22b8dfc): a core write cut by
``hresetn`` could be applied with the address of the next address phase,
and with ``test_mode`` high the RTL applied an asserted or released reset
only at the next clock edge. Both grades are laid out from this RTL, so each
got a new layout from synthesis on. Synthesis draws the whole netlist anew
after any change of the text, so these are new layouts throughout, not
edits of release 1.2's.

First layouts
-------------

The first RTL form of the synchronizer described each stage with an
asynchronous set and an asynchronous clear. Its layouts, runs r57 and r58,
did not close:

* r57 (1.05 GHz) stopped in the threshold-voltage stage on hold at SS. The
  tree had tapped frame-memory bank 3's high macro 66 ps ahead of its target
  (338.2 ps against 404.0 ps), and its read registers, two clock gates
  further down, missed hold by 10.9 ps at SS after routing, where the hold
  repair does not look:

  .. code-block:: text

     vt: start, setup 69.2 ps, hold -10.9 ps
     u_frame_memory.g_bank[3].high_register[49]$_DFF_P_/D  477.12  466.21  -10.91 (VIOLATED)
     vt: 50825 cells one step slower, 2 drivers faster; setup 23.3 ps, hold -11.1 ps
     Error: vt: hold slack -11.1 ps after the swap

  The tree stage now lowers a macro tapped more than the tolerance ahead of
  its target by one level (497d77b). Run r59, r57 from the tree stage on,
  clocked that macro at 424.8 ps; it was stopped at the ECO stage when the
  RTL form changed.

* r58 (1.2 GHz) routed with setup -95.0 ps at SS in the flow's own reading
  and 183 endpoints below zero. ``signoff run --only slack,electrical`` on
  it read setup -87.8 ps (123 of 47,018 endpoints) and a slew of 0.353 ns
  against 0.32 ns. The worst path carried a hold cell of 98.7 ps at SS
  (``hold24002``, HB1xp67) on the output of a lane's ``det_cosine``
  register, where the fast-corner hold repair had put it ahead of the
  lane's own residual weighting as well as of the next lane's register.

The same form could not be signed off at all: sign-off's mutation and RTL
checks read the RTL through a reader that refuses a register with two
asynchronous controls (``multiple asynchronous loads unsupported``). The
synchronizer now sets its stages asynchronously and holds its output low
while ``test_mode`` and the pin are both high, which the readers take.

Closing layouts
---------------

With the committed synchronizer, synthesis drew 84,905 cells at 952 ps and
86,995 at 833 ps, and both grades closed in the flow without further change
(runs r60 and r61). ``signoff run --only slack,electrical`` passed on r60
(setup +28.0 ps, hold +11.0 ps). On r61 slack passed (+14.0 ps and +4.4 ps)
and electrical failed on one pin:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst load_slew23555/A 0.3437 ns (at most 0.32)

``load_slew23555`` is the second buffer of the ``test_mode`` net, 230 um from
the port buffer (a BUFx2) that drives it. ``test_mode`` is a constant in
both modes, so no repair read the net's slews, and the threshold-voltage
stage, which times the test nets, could only give the driver its fastest
twin, which it already had (``vt: 1 pins left over 288 ps:
load_slew23555/A``). The ECO stage now times the ``test_mode`` net with the
constant lifted after its setup repair, and a buffer of the net whose loads
read more than 288 ps takes the size twice as strong (fb12785). Runs r62 and
r63 are r60 and r61 rebuilt with it from the tree stage on; the tree stage
gave the same database byte for byte.

.. code-block:: text

   eco: 2 buffers on test_mode, 1 made stronger: {input11257 BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R 373}   (r62)
   eco: 2 buffers on test_mode, 1 made stronger: {input12520 BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R 418}   (r63)
   vt: 0 pins left over 288 ps:                                                                            (both)

.. list-table:: Layouts of the mended RTL
   :header-rows: 1

   * - run
     - grade
     - synthesis cells
     - routed standard cells
     - setup / hold at the end of the flow (ps)
     - setup / hold, sign-off (ps)
     - result
   * - r57
     - 1.05 GHz
     - 83,887
     - not reached
     - +23.3 / -11.1 at SS (threshold-voltage stage)
     -
     - stopped on hold at SS
   * - r58
     - 1.2 GHz
     - not kept
     - not kept
     - -95.0 / +8.7
     - -87.8 / +8.4
     - slack and electrical failed
   * - r60
     - 1.05 GHz
     - 84,905
     - 97,094
     - +25.0 / +11.1
     - +28.0 / +11.0
     - slack and electrical passed
   * - r61
     - 1.2 GHz
     - 86,995
     - 101,426
     - +9.7 / +1.1
     - +14.0 / +4.4
     - electrical failed (0.344 ns)
   * - r62
     - 1.05 GHz
     - 84,905
     - 97,094
     - +25.0 / +11.1
     - +28.3 / +10.9
     - SIGNOFF PASS with ``--record`` and ``--release``
   * - r63
     - 1.2 GHz
     - 86,995
     - 101,426
     - +9.7 / +1.1
     - +14.0 / +4.4
     - SIGNOFF PASS with ``--record`` and ``--release``; idle power 14.5% of full load

The databases of r57 and r58 were overwritten by the later runs and were
not kept; r57's synthesized netlist was counted before that.
