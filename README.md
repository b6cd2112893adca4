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

## Release 1.0

Release 1.0 is commit 09c806d. Its layout is run r19: the flow of 13cd361 on
the RTL of 2ee15fd, whose hand-off views stand in `views/`. Later commits
change only documents and records.

The release was built and signed off as a new user would, following this
README with an empty `HOME`:

- `make views` on a fresh clone of 144059d, from an empty build folder, built
  the whole flow and every view in 28 minutes. Its routed DEF equals run r19's
  byte for byte.
- A fresh clone of 09c806d took that build folder. Its `make views` found
  every stage hash unchanged, since 09c806d changes only the bench, the
  project's checks and documents, and rebuilt nothing.
- `make signoff SIGNOFF_FLAGS=--record` in that clone ended in SIGNOFF PASS
  (29 checks passed; frozen, antenna, levels, faults and record had nothing
  to judge), and every project check that it runs passed, in 65 minutes.
  Its record equals `runs/signoff.csv` of run r19.
- `signoff run signoff/monoceros.toml --release` on the same build ended in
  SIGNOFF PASS (30 checks passed, the record among them against r19's
  figures; frozen, antenna, levels and faults had nothing to judge) in 58
  minutes.

`runs/release-1.0.rst` holds excerpts of both runs' reports.

## Targets and results

The figures come from the release's sign-off run, and from the project
checks of the same `make signoff`. Sign-off's figures are the worst over the
`func` and `shift` modes.

| target | specification | measured (release 1.0, run r19) | source |
|---|---|---|---|
| setup at SS, TT, FF | slack >= 0 | func +29.1 / +181.3 / +227.6 ps; shift +4.34 / +4.48 / +4.56 ns | sign-off `slack` |
| hold at SS, TT, FF | slack >= 0 | +21.8 / +12.0 / +4.7 ps in both modes | sign-off `slack` |
| port registers from the mean arrival | 5% of the period (47.6 ps); plan 30 ps | 45.2 / 43.1 / 42.6 ps at SS / TT / FF by sign-off's mean (0 of 504 over 47.6 ps); 32.0 / 31.8 ps at SS / FF in the clock report, over the plan's 30 ps (open) | sign-off `clocks`; `make clock-report` |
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
| mutants | 85% of 30, 70% of 20 control | 90% (27 of 30, one set aside) and 95% (19 of 20) | sign-off `mutants` |
| equivalence | proved | routed and synthesized netlists equal to the RTL | sign-off `equiv`, `rtl`; `make equiv-final` |
| gate-level bench | passes | 22 of 22 (eleven runs on the synthesized and the routed netlist, from three random starts and all ones) | sign-off `gatesim` |
| route check | slack >= 0 in a session of one corner | setup +17.6 ps and hold +22.2 ps at SS, setup +225.0 ps and hold +5.2 ps at FF | `make check-route` |
| hand-off views | LEF and Liberty equal to a fresh build, budgets inside the period | `rebuilt` 3 of 3; worst budget margin 61.6 ps (detection inputs at SS) | sign-off `rebuilt`, `make check-views` |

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

Sign-off's `rtl` check notes that 1,645 of its 68,307 compare points rest on
20,000 random cycles rather than a proof. `make equiv-final` proves the
routed netlist equal to the RTL from reset, with `scan_en` and `test_mode`
low, and passed in the release's `make signoff`.

## Status

Closed at release 1.0:

- the specification, reference model, RTL and testbench, with the solve's
  range checks of review case C6;
- the outline, frozen at RTL freeze at a 5:1 die, which the floorplan takes
  from its settings and the floorplan check holds the placed design to;
- the layout at that outline, from floorplan to GDS, and the whole sign-off
  on it in both modes at SS, TT and FF;
- the hand-off views (`make views`), their check and its fault cases, the
  comparison of the committed LEF and Liberty with a fresh build, and the
  integration notes (`doc/integration.rst`);
- power of the three runs on the routed netlist, the gated-flop, SLVT,
  utilization, clock, cell and path reports, the scan shift and four-state
  reset simulations, each check seen to fail on a bad input;
- the route check, which now times SS and FF in a session each, as sign-off
  does; timing both corners in one session had read -0.6 ps setup and
  -10.1 ps hold on the same layout;
- the checks that CI (`make ci`) runs: `.ci/run` on a fresh clone of 448e04b,
  from an empty build folder and with an empty `HOME`, passed in 36 minutes.

Open, in `signoff/pending` (the project's own rows, which sign-off does not
judge):

- the clock report puts `u_sequencer.output_frame` 32.0 ps (SS) and 31.8 ps
  (FF) from the mean arrival, over the plan's 30 ps and within the
  specification's 47.6 ps. The report reads it as open while the row stands,
  and still fails anything past 47.6 ps. Run r20a tried larger leaf buffers
  on that branch and made it later (see `runs/r16-outline-and-solver.rst`);
- with N = 256, H = 64 and K = 4 the frame takes 4,166 cycles against the
  formula's 3,584, because the frame's fixed terms (the first batch of
  solves, the restarts after each scoring pass, the refinement turnarounds
  and the label pass) come to more than N at that size.

Open, not in `signoff/pending`:

- three of the 30 mutants and one of the 20 control mutants survive: the
  reset value of the solver's ready flags (`solver.sv:56`), the sampler's
  `in_flight` stuck at 0 (`sampler.sv:222`), frame memory's bank-2 read
  select (`frame_memory.sv:62`) and the table-commit enable
  (`sequencer.sv:548`). The table-commit enable is proved invisible at the
  sequencer's ports from its reset (`make mutant-proofs`), the bank-2 read
  select moves only single-cycle `s_axis_tready` drops, which the interface
  leaves open, and the block-level proofs of the other two ended without an
  answer, so they are not proved (see `runs/mutant-survivors.rst`). The
  rounding-mask mutant of the solver multiplier (`solver_multiplier.sv:98`)
  is now caught by the bench's `rounding` run;
- the `rounding` run reaches rounding positions 12 to 32 of the solve's
  products, not 33 to 35 nor the products of the factorization;
- the idle power margin is 0.45 points of the full load.

Known:

- an AHB master must wait two `hclk` cycles after releasing `hresetn`;
- in RTL simulation the reset synchronizer's test-mode release reaches its
  stages at the next clock edge, in the netlist at once (C7);
- the ECO stage times both corners in one session, and its own report read
  hold -16.7 ps on run r19 where sign-off reads +4.7 ps, so its hold repair
  works from a reading worse than sign-off's;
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
