# Monoceros-EME

Monoceros-EME is the Doppler ego-motion estimator and moving-point separator of
a 4-D imaging radar SoC. Per frame of up to 1,024 detections it fits the
sensor's velocity to the detections' radial Doppler and direction cosines with
three-point hypotheses, a fixed-point LDL-transpose solver and a scoring array
of `LANES` lanes, refines the best hypothesis by iteratively reweighted least
squares, labels every point moving or static, and shifts two earlier frames of
static points by the sensor's displacement. It is a flat hard macro in ASAP7 at
1.05 GHz, with sixteen fakeram_256x64 SRAMs, `LANES = 8`.

![routed layout](doc/images/routed.png)

The picture is the routed layout of run r19: the sixteen SRAMs (grey) in one
row along the north edge, frame memory west and history memory east, the
standard-cell density of the logic band below them (blue sparse to red
full), the trunks of the `clk` and `hclk` trees (yellow) over the faint
leaf wiring, and the M7 to M9 power straps drawn faintly. Detections enter
at the west edge, and the lanes, solver and reweighting accumulator fill the
middle between the two SRAM groups.

## Targets and results

The figures come from run r19: the flow of 13cd361 on the RTL of 2ee15fd,
whose hand-off views were committed as cf6fc3a. `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of cf6fc3a ran the whole sign-off,
which ended in SIGNOFF PASS (29 checks passed, five had nothing to judge), and every project check; `runs/signoff.csv`
holds its figures. Its build folder kept the stages of the same flow run on
13cd361, whose inputs are unchanged at cf6fc3a (every stage hash matched).
Later commits change only documents, the pending list and the records.
Sign-off's figures are the worst over the `func` and `shift` modes.

| target | specification | measured (run r19) | source |
|---|---|---|---|
| setup at SS, TT, FF | slack >= 0 | func +29.1 / +181.3 / +227.6 ps; shift +4.34 / +4.48 / +4.56 ns | sign-off `slack` |
| hold at SS, TT, FF | slack >= 0 | +21.8 / +12.0 / +4.7 ps in both modes | sign-off `slack` |
| port registers from the mean arrival | 5% of the period (47.6 ps); plan 30 ps | 45.2 / 43.1 / 42.6 ps at SS / TT / FF (0 of 504 over 47.6 ps; over the plan's 30 ps) | sign-off `clocks`; `make clock-report` |
| routed cells | 106,533 (specification, Size) | 106,533 standard cells and 2,563 taps; 83,980 from synthesis | sign-off `placement`, `make cell-report` |
| outline | 5:1, at most 44,600 um2, fixed at RTL freeze | die 471.15 x 94.23 um (5.00:1, 44,396 um2), core 466.83 x 89.91 um; utilization 68.5% after routing | sign-off `placement`, `goals` |
| router DRC, deck DRC, LVS | none | 0 router violations; deck DRC clean (258 rules); LVS 7 of 7 (metal traced to the cells' pins, the kit has no LVS deck) | sign-off `routing`, `drc`, `lvs` |
| static IR drop | at most 3% | VDD 1.29% (8.1 mV), VSS 1.15% (7.2 mV) | sign-off `ir` |
| slew and capacitance | Liberty's limits | worst slew 0.237 ns against 0.32 ns, worst load 6.4 fF against 23.0 fF | sign-off `electrical` |
| full / partial / idle standard-cell power at SS | partial <= 25%, idle <= 15% of full | 18.26 / 3.41 / 2.66 mW: 18.7% and 14.5% | `make power` (routed netlist, 100% of pins and of clock pins annotated) |
| SRAM power, estimate | | 4.04 / 0.36 / 0 mW (3.0 mW a macro at one access a cycle) | `make power` |
| flops behind clock gates | at least 85% | 98.85% | `make gated-flops` |
| SLVT share | at most 35% | 3.47% (3,692 of 106,533 cells) | `make vt-share` |
| frame period, full load | at most 14,500 cycles | 14,126 | bench `workload` |
| refinement turnaround | at most 96 cycles | 74 | bench `workload` |
| coverage | 90% of lines and branches | 99.55% lines, 98.76% branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 control | 86.7% (26 of 30, one set aside) and 95% (19 of 20) | sign-off `mutants` |
| equivalence | proved | routed and synthesized netlists equal to the RTL | sign-off `equiv`, `rtl`; `make equiv-final` |
| gate-level bench | passes | 20 of 20 (synthesized and routed netlist, three random starts and all ones) | sign-off `gatesim` |

The power figures come from simulating the routed netlist with the kit's
cell models over one window of each run: a steady-state frame period of the
full load, 14,500 cycles of the partial load and 2,000 idle cycles, at SS,
0.63 V and 100 C with the extracted parasitics. The idle margin is small
(14.5% against 15%). The SRAM figure is an estimate: 3 mW a macro, scaled by
its measured access rate. The early estimate from RTL activity (`make
power-rtl`), which annotates 7% of the pins and derives the rest, read 22.42 /
3.52 / 2.75 mW on run r15. Sign-off's own `power_mw` (112.49 mW) differs in
window, activity and macro model: it simulates the whole workload run from
time zero, reset and the first frame's loading included, counts activity
itself, and adds the placeholder SRAM Liberty's own power plus 3.0 mW to each
of the sixteen macros whatever their access rate.

## Status

Closed at this commit:

- the specification, reference model, RTL and testbench, with the solve's
  range checks of review case C6: a value outside 32 bits, a right-hand side
  outside 2^30 or a result outside 16 bits clears the valid flag, and every
  solve of the `limits` run, up to 255 m/s, lies within the stated accuracy
  of its exact solution;
- the outline, frozen at RTL freeze at a 5:1 die, which the floorplan takes
  from its settings and the floorplan check holds the placed design to;
- the layout at that outline, from floorplan to GDS, and the whole sign-off
  on it in both modes at SS, TT and FF;
- the hand-off views (`make views`), their check and its fault cases, and
  the comparison of the committed LEF and Liberty with a fresh build;
- power of the three runs on the routed netlist, the gated-flop, SLVT,
  utilization, clock, cell and path reports, the scan shift and four-state
  reset simulations, each check seen to fail on a bad input;
- the checks that CI (`make ci`) runs: the floorplan and route checks (with
  the route check's two slack rows in `signoff/pending`), the early sign-off
  and the proof of the routed netlist. CI's own run on this flow has not been
  made before this commit; its last run passed on 8a8adc0.

Open, in `signoff/pending`:

- the route check reads setup -0.6 ps and hold -10.1 ps on run r19, timing
  both corners in one session, where sign-off reads +29.1 and +4.7 ps and
  `make paths-report`, one corner a session, +17.6 and +5.2 ps; the cause of
  the difference is not proven;
- the clock report puts one port register 32.0 ps (SS) and 31.8 ps (FF) from
  the mean arrival, over the plan's 30 ps, within sign-off's 47.6 ps;
- with N = 256, H = 64 and K = 4 the frame takes 4,166 cycles against the
  formula's 3,584, because the frame's fixed terms (the first batch of
  solves, the restarts after each scoring pass, the refinement turnarounds
  and the label pass) come to more than N at that size.

Open, not in `signoff/pending`:

- release 1.0 is not declared: the sign-off run with `--release` has not
  been run on this layout, and `make signoff` fails on the route check's
  and the clock report's rows above;
- four of the 30 mutants and one of the 20 control mutants survive: the
  reset value of the solver's ready flags (`solver.sv:56`), the sampler's
  `in_flight` stuck at 0 (`sampler.sv:222`), frame memory's bank-2 read
  select (`frame_memory.sv:62`), one bit of the solver multiplier's rounding
  mask (`solver_multiplier.sv:98`, new with the C6 solve) and the table-commit
  enable (`sequencer.sv:548`). On the RTL of a40cf3f the table-commit
  enable is proved invisible at the sequencer's ports from its reset
  (`make mutant-proofs`, with a caught sequencer mutant refuted by the same
  job), the bank-2 read select moves only single-cycle `s_axis_tready`
  drops, which the interface leaves open, and the block-level proofs of the
  other two ended without an answer (exit 2), so they are not proved; none
  has a killing test yet, and the rounding-mask bit has not been tried (see
  `runs/mutant-survivors.rst`);
- the idle power margin is 0.45 points of the full load.

Known:

- an AHB master must wait two `hclk` cycles after releasing `hresetn`;
- in RTL simulation the reset synchronizer's test-mode release reaches its
  stages at the next clock edge, in the netlist at once (C7);
- the layout's own timing reads setup and hold a few picoseconds below
  sign-off's (r19: -0.6 ps setup and -10.1 ps hold in the route check, which times both corners in one session, against +29.1 and +4.7 ps in sign-off; both rows stand in `signoff/pending`), so the threshold-voltage stage keeps a
  25 ps setup floor in its own reading;
- 11,212 hold buffers, most at scan links between clock gates, behind the
  earliest-clocked SRAMs and at the detection inputs (see the
  specification's Size section); their recovery is later work.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `models/` | the project's simulation model of the SRAM macro |
| `tb/` | the reference model and the self-checking testbench |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | the layout's stages from floorplan to GDS, the hand-off views, the floorplan, route, clock, cell and path reports, and the picture |
| `tools/` | the tool layer: make include, synthesis script, versions (see `tools/README.rst`) |
| `power/` | activity capture, power, gated-flop, SLVT and utilization checks |
| `tests/` | the four-state reset and scan shift checks and the fault cases of every project check |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the runs table and the records of runs that decided something |
| `views/` | the hand-off LEF and the SS and FF timing models, generated by `make views` and compared by sign-off with a fresh build |

## Use

The tools the project needs are the ones on this machine: the synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst`,
Python 3 with NumPy for the picture, and the sign-off command `signoff`, which
is the project's sign-off. `build/` is a link made by hand to a folder under
`/var/cache`, so that it survives a new checkout; without it the flow writes a
plain `build/` folder.

The test command, run by CI, is:

    make ci

It runs the sign-off checks `lock`, `design`, `bench`, `mutants` and
`coverage` beside the flow at full size through detailed routing, then the
floorplan and route checks with their fault cases, the four-state reset and
scan shift checks with theirs, the early sign-off on the placed DEF, and the
proof that the routed netlist equals the RTL. `make signoff` runs the flow,
builds the hand-off views, runs the whole sign-off on the result (with
`SIGNOFF_FLAGS=--record` or `--release` where wanted) and every project
check. Other targets: `make final`, `make views` (GDS, LEF, Liberty at SS
and FF, netlist, SPEF, SDC of each mode, in `build/monoceros/views`),
`make power` (the three runs on the routed netlist), `make power-rtl` (the
early estimate from RTL activity), `make clock-report`, `make cell-report`,
`make paths-report`, `make picture`.
