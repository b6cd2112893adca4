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

The picture is the routed layout of run r36, release 1.1: the sixteen SRAMs
(grey) in one row along the north edge, frame memory west and history memory
east, the standard-cell density of the logic band below them (blue sparse to
red full), the trunks of the `clk` and `hclk` trees (yellow) over the faint
leaf wiring, and the M7 to M9 power straps drawn faintly. Detections enter at
the west edge, whose clock pin sits at the middle of the band, and the lanes,
solver and reweighting accumulator fill the middle between the two SRAM
groups.

## Releases

Release 1.1, commit 3f9b33a (run r36), is the current release: the flow of
7f70b9d on the RTL of 2ee15fd, the frozen outline and release 1.0's
testbench, with its views in `views/`. `runs/release-1.1.rst` holds its
sign-off excerpts and `runs/r21-hold-and-idle.rst` the diagnosis, each fix,
the runs that judged them and the comparison with release 1.0. The previous
release is release 1.0, commit 09c806d (run r19), whose views stand in
`views/` of that commit and whose sign-off excerpts are in
`runs/release-1.0.rst`.

Release 1.1 recovers area and idle power at their causes in the flow: hold
is repaired once, after global routing, at FF on the timer's own reading,
with the smallest RVT delay cell, instead of three times under the layout's
sign-off estimate; the scan chains pass between clock gates about once a
gate; each SRAM's clock lead follows from its own input hold; registers take
part in the threshold-voltage stage, which works in parts and gives back
first the cells on a late path, on its nets and driving its cells' other
inputs; the clock pin sits at
the middle of the west band, so the idle clock trunk is smaller; and every
bus has its own span of the edge in bit order.

It was built and signed off as a new user would, following this README with
an empty `HOME`:

- A fresh clone of 7f70b9d built every stage and view from an empty build
  folder (`make views`); its LEF equals the one already committed, and its
  SS and FF models are the ones committed in 3f9b33a.
- `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of 3f9b33a on that
  build found every stage hash unchanged and ended in SIGNOFF PASS (29 checks
  passed; frozen, antenna, levels, faults and record had nothing to judge),
  and every project check that it runs passed. It wrote `runs/signoff.csv`.
- `signoff run signoff/monoceros.toml --release` on the same build ended in
  SIGNOFF PASS (30 checks passed, the record among them against the first
  run's figures; frozen, antenna, levels and faults had nothing to judge)
  in 60 minutes.

## Targets and results

The figures come from the release's sign-off run, and from the project
checks of the same `make signoff`. Sign-off's figures are the worst over the
`func` and `shift` modes. The figures are release 1.1's (run r36); release
1.0's (run r19) stand in brackets.

| target | specification | measured (release 1.1, run r36) | source |
|---|---|---|---|
| setup at SS, TT, FF | slack >= 0 | func +26.8 / +168.6 / +239.5 ps; shift +4.43 / +4.57 / +4.64 ns (+29.1 / +181.3 / +227.6 ps) | sign-off `slack` |
| hold at SS, TT, FF | slack >= 0 | +22.3 / +13.8 / +8.0 ps in both modes (+21.8 / +12.0 / +4.7 ps) | sign-off `slack` |
| port registers from the mean arrival | 5% of the period (47.6 ps); plan 30 ps | 22.2 / 19.0 / 17.3 ps at SS / TT / FF by sign-off's mean (45.2 / 43.1 / 42.6 ps); 21.9 / 16.3 ps at SS / FF in the clock report (32.0 / 31.8 ps) | sign-off `clocks`; `make clock-report` |
| hold buffers | at most 5,600 (half of release 1.0's) | 1,631: SRAM inputs 0, scan inputs 253, port inputs 239, other 1,139 (11,212) | `make cell-report` |
| routed cells | (specification, Size) | 97,123 standard cells and 2,563 taps; 83,980 from synthesis (106,533) | sign-off `placement`, `make cell-report` |
| outline | 5:1, at most 44,600 um2, fixed at RTL freeze | die 471.15 x 94.23 um (5.00:1, 44,396 um2), core 466.83 x 89.91 um; utilization 66.5% after routing (68.5%) | sign-off `placement`, `goals` |
| router DRC, deck DRC, LVS | none | 0 router violations; deck DRC clean (258 rules); LVS 7 of 7 (metal traced to the cells' pins, the kit has no LVS deck) | sign-off `routing`, `drc`, `lvs` |
| static IR drop | at most 3% | VDD 1.10% (6.9 mV), VSS 1.15% (7.2 mV) (1.29%, 1.15%) | sign-off `ir` |
| slew and capacitance | Liberty's limits | worst slew 0.247 ns against 0.32 ns, worst load 6.6 fF against 23.0 fF | sign-off `electrical` |
| full / partial / idle standard-cell power at SS | partial <= 25%, idle <= 15% of full; release target idle <= 14.0% and none above release 1.0 | 17.08 / 2.82 / 2.11 mW: 16.5% and 12.4% (18.26 / 3.41 / 2.66 mW: 18.7% and 14.5%) | `make power` (routed netlist, 100% of pins and of clock pins annotated) |
| SRAM power, estimate | | 4.04 / 0.36 / 0 mW (3.0 mW a macro at one access a cycle) | `make power` |
| flops behind clock gates | at least 85% | 98.85% | `make gated-flops` |
| SLVT share | at most 35% | 1.67% (1,623 of 97,123 cells) (3.47%) | `make vt-share` |
| frame period, full load | at most 14,500 cycles | 14,126 | bench `workload` |
| refinement turnaround | at most 96 cycles | 74 | bench `workload` |
| coverage | 90% of lines and branches | 99.55% lines, 98.76% branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 control | 90% (27 of 30, one set aside) and 95% (19 of 20) | sign-off `mutants` |
| equivalence | proved | routed and synthesized netlists equal to the RTL | sign-off `equiv`, `rtl`; `make equiv-final` |
| gate-level bench | passes | 22 of 22 (eleven runs on the synthesized and the routed netlist, from three random starts and all ones) | sign-off `gatesim` |
| route check | slack >= 0 in a session of one corner | setup +25.0 ps and hold +22.5 ps at SS, setup +243.2 ps and hold +8.0 ps at FF | `make check-route` |
| pins | each bus in bit order on its own span | every bus in bit order at 0.096 um, bit 0 south, one span an interface | `flow/pin_table.py --bits` on the routed DEF |
| hand-off views | LEF and Liberty equal to a fresh build, budgets inside the period | `rebuilt` 3 of 3; budget margins from +41.2 ps (detection inputs, `s_axis_tdata[15]`; release 1.0 +61.6 ps there) up | sign-off `rebuilt`, `make check-views` |

The power figures come from simulating the routed netlist with the kit's
cell models over one window of each run: a steady-state frame period of the
full load, 14,500 cycles of the partial load and 2,000 idle cycles, at SS,
0.63 V and 100 C with the extracted parasitics. The idle window's 2.110 mW is
0.802 mW of leakage (1.153 mW in release 1.0) and 1.308 mW of clock network,
mostly the 122 repeaters of the ungated `clk` trunk (0.915 mW, against 141
repeaters and 1.119 mW). The SRAM figure is an estimate: 3 mW a macro, scaled
by its measured access rate. Sign-off's own `power_mw` (111.36 mW) differs in
window, activity and macro model: it simulates the whole workload run from
time zero, counts activity itself, and adds the placeholder SRAM Liberty's own
power plus 3.0 mW to each of the sixteen macros whatever their access rate.

Sign-off's `rtl` check rests some of its compare points on random cycles
rather than a proof. `make equiv-final` proves the routed netlist equal to the
RTL from reset, with `scan_en` and `test_mode` low, and passed in the
release's `make signoff`.

## Status

Closed in release 1.1 (run r36), measured by the project's own checks and
the release's sign-off runs:

- hold buffers 1,631 against 11,212 (target at most 5,600), and 97,123
  routed standard cells against 106,533;
- idle power 12.35% of full load (target 14.0%), with full, partial and idle
  power each below release 1.0's;
- every bus in bit order on its own span of the edge;
- the port registers within the plan's 30 ps of the mean arrival at SS and
  FF (the pending row `port_register_spread` is gone);
- the ECO times each corner in a session of its own, and hold is repaired
  once, where the parasitics are close to sign-off's, with the timer's own
  reading;
- CI took 21.0 minutes (1,259 s) on a36c472, against 36 minutes on release
  1.0; a36c472's flow differs from the release's only in the
  threshold-voltage stage's give-back;
- the specification's Size and clock sections and the integration notes
  carry run r36's figures.

Open, in `signoff/pending` (the project's own rows, which sign-off does not
judge):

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
  answer, so they are not proved (see `runs/mutant-survivors.rst`);
- the `rounding` run reaches rounding positions 12 to 32 of the solve's
  products, not 33 to 35 nor the products of the factorization.

Known:

- an AHB master must wait two `hclk` cycles after releasing `hresetn`;
- in RTL simulation the reset synchronizer's test-mode release reaches its
  stages at the next clock edge, in the netlist at once (C7);
- the hold repair pads ends that meet its margin narrowly: by the hold
  report's estimate about 1,200 of the 1,631 buffers would not be needed at
  FF on the release's extraction; a run without that padding (r31) left the
  work to the ECO, whose HB cells drove long nets and broke setup;
- the ECO's FF session has no bound on the slews of the HB cells it adds (it
  added none in run r36);
- the tree stage's setup repair pads hold on its own under the estimate; the
  hold stage removes those buffers (839 in run r36) before its repair;
- the threshold-voltage stage's SLVT parts can take the worst slack to the
  floor, after which its LVT parts keep only what they need not give back
  (9,203 of 33,464 LVT cells returned in run r36);
- the SRAM leads still reach 24.6 to 67.8 ps at SS, because a tap moves by
  one level of the tree.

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
`make paths-report`, `make hold-report` (hold buffers by clock branch and
the slack they leave), `make port-report` (port-path slack by interface),
`make picture`.
