# Monoceros-EME

Monoceros-EME is the Doppler ego-motion estimator and moving-point separator of
a 4-D imaging radar SoC. Per frame of up to 1,024 detections it fits the
sensor's velocity to the detections' radial Doppler and direction cosines with
three-point hypotheses, a fixed-point LDL-transpose solver and a scoring array
of `LANES` lanes, refines the best hypothesis by iteratively reweighted least
squares, labels every point moving or static, and shifts two earlier frames of
static points by the sensor's displacement. It is a flat hard macro in ASAP7
with sixteen fakeram_256x64 SRAMs, `LANES = 8`, in two speed grades of the same
RTL and outline: 1.05 GHz, the default build, and 1.2 GHz, built with
`GRADE=1200`, whose pins differ only in the layer of `clk` and `rst_n`.

![routed layout](doc/images/routed.png)

The picture is the routed layout of the 1.05 GHz grade, run r36 (release 1.1,
rebuilt unchanged in release 1.2): the sixteen SRAMs
(grey) in one row along the north edge, frame memory west and history memory
east, the standard-cell density of the logic band below them (blue sparse to
red full), the trunks of the `clk` and `hclk` trees (yellow) over the faint
leaf wiring, and the M7 to M9 power straps drawn faintly. Detections enter at
the west edge, whose clock pin sits at the middle of the band, and the lanes,
solver and reweighting accumulator fill the middle between the two SRAM
groups. The 1.2 GHz grade's layout, run r54, is drawn the same way in
`doc/images/routed_1200.png`.

## Releases

Release 1.2, commit e61923e, is the current release. It carries both grades
from the RTL of 2ee15fd, the frozen outline and release 1.0's testbench: the
1.05 GHz grade as released in 1.1 (its clean build equals run r36 byte for
byte, so its views in `views/` are unchanged) and the new 1.2 GHz grade (run
r54), whose views are in `views/1200`. Its RTL, constraints, flow and views
are those of 5b53887, where release 1.2 was first declared; the commits
since then changed only records, the specification's Size paragraph, a
picture and `runs/signoff.csv`, which gained the 1.2 GHz grade's rows.
`runs/r37-speed-grade-1200.rst` holds the 1.2 GHz grade's diagnosis, each
fix with the run that judged it and the comparison of the grades,
`runs/r49-placement-utilization-1200.rst` the attempts on its placement
utilization, and `runs/release-1.2.rst` the release's sign-off excerpts. The
previous release is release 1.1, commit 3f9b33a (run r36,
`runs/release-1.1.rst`), and before it release 1.0, commit 09c806d (run r19,
`runs/release-1.0.rst`).

Release 1.2 was built and signed off as a new user would, following this
README with an empty `HOME`:

- In a fresh clone of e61923e with an empty build folder, `make signoff
  SIGNOFF_FLAGS=--record` built both grades from synthesis to the GDS and
  the views (runs r55 and r56), ran both grades' whole sign-off side by side
  and then every project check of both, in 2 hours 32 minutes. The routed
  DEF, netlist, GDS and SPEF of each grade equal runs r48 (release 1.1's
  layout) and r54 byte for byte. Both sign-off runs ended in SIGNOFF PASS
  (29 checks passed each), and the rows they wrote to `runs/signoff.csv`
  equal the committed ones byte for byte. Every project check passed but
  the 1.2 GHz grade's placement utilization (65.01%, pending after three
  attempts), for which the call ended in error.
- On the same build, `signoff run signoff/monoceros.toml --release` and
  `signoff run signoff/monoceros_1200.toml --release` both ended in SIGNOFF
  PASS (30 checks passed each, `record` among them), run side by side at 4
  jobs each.
- Release 1.2 was first declared at 5b53887, signed off in parts on the
  same layouts, because a single `make signoff` had stopped when the disk
  filled (`runs/release-1.2.rst`). The build before it, run r47, had failed
  sign-off's `electrical` check (0.324 ns of slew against 0.32 ns behind a
  port buffer that the ECO's hold repair had made a delay cell); 4f92682
  holds the input ports' buffers in the 1.2 GHz grade's hold sessions, and
  run r54 is r47 rebuilt from its hold stage on with that change.
- CI (`.ci/run`) on e61923e passed in 1,432 s (23.9 minutes) on the CI
  machine.

## Targets and results

The figures come from the release's sign-off runs in the clean `make
signoff SIGNOFF_FLAGS=--record` at e61923e and the `--release` runs on the
same build, and from the project checks of the same `make signoff`; the
layouts are byte for byte those of runs r54 and r48 (= r36), whose names the
tables keep. Sign-off's figures are the worst over the `func` and `shift`
modes.

### 1.2 GHz grade (run r54, rebuilt as r56)

| target | specification | measured (release 1.2, run r54) | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS, `--release` too | SIGNOFF PASS with `--record` (29 passed) in the clean `make signoff` at e61923e, and with `--release` (30 passed) on the same build | `make signoff SIGNOFF_FLAGS=--record`, `signoff run signoff/monoceros_1200.toml --release` |
| setup at SS, TT, FF | slack >= 0 at 833 ps | func +17.6 / +134.3 / +195.1 ps; shift +4.50 / +4.61 / +4.68 ns | sign-off `slack` |
| hold at SS, TT, FF | slack >= 0 | +24.8 / +15.4 / +9.4 ps in both modes | sign-off `slack` |
| port registers from the mean arrival | 5% of the period (41.7 ps); plan 30 ps | 26.8 / 20.8 / 18.1 ps at SS / TT / FF by sign-off's mean; 26.5 / 17.7 ps at SS / FF in the clock report | sign-off `clocks`; `make clock-report GRADE=1200` |
| hold buffers | at most 5,600 | 1,318: SRAM inputs 4, scan inputs 214, port inputs 298, other 802 | `make cell-report GRADE=1200` |
| routed cells | (specification, Size) | 101,059 standard cells and 2,563 taps; 85,522 from synthesis | sign-off `placement`, `make cell-report GRADE=1200` |
| outline and pins | release 1.1's outline and pin positions | the same die, core and pins but `clk` and `rst_n`, which lie on M6 instead of M4 in the same span (see the integration notes); utilization 67.5% after routing | sign-off `placement`, `goals`; `views/1200/monoceros.lef` |
| utilization at placement | at most 65% (project check) | 65.01%, pending (`runs/r49-placement-utilization-1200.rst`) | `make utilization-place GRADE=1200` |
| router DRC, deck DRC, LVS | none | 0 router violations; deck DRC clean (258 rules); LVS 7 of 7 | sign-off `routing`, `drc`, `lvs` |
| static IR drop | at most 3% | VDD 1.39% (8.75 mV), VSS 1.38% (8.67 mV) | sign-off `ir` |
| slew and capacitance | Liberty's limits | worst slew 0.257 ns against 0.32 ns, worst load 11.0 fF against 23.0 fF | sign-off `electrical` |
| full / partial / idle standard-cell power at SS | partial <= 25%, idle <= 14.0% of full, at least 95% of pins and clock pins annotated | 19.91 / 3.55 / 2.74 mW: 17.8% and 13.75%; idle leakage 1.169 mW, clock network 1.568 mW (`clk` trunk 1.176 mW, 113 repeaters); 100.00% of pins and 100.00% of clock pins annotated | `make power GRADE=1200` (routed netlist at 833 ps) |
| flops behind clock gates | at least 85% | 98.85% | `make gated-flops GRADE=1200` |
| SLVT share | at most 35% | 4.15% (4,190 of 101,059 cells) | `make vt-share GRADE=1200` |
| energy of a full-load frame | | 234.3 nJ in 11.77 us (1.05 GHz grade: 229.6 nJ in 13.45 us) | full power times 14,126 cycles |
| frame period, turnaround | at most 14,500 and 96 cycles | 14,126 and 74 (the same bench as the 1.05 GHz grade) | bench `workload` |
| equivalence, gate-level bench | proved, passes | sign-off `equiv`, `rtl` and `gatesim` (22 of 22) passed; `make equiv-final GRADE=1200` proved the routed netlist equal to the RTL | sign-off `equiv`, `rtl`, `gatesim`; `make equiv-final GRADE=1200` |
| route check | slack >= 0 in a session of one corner | setup +14.1 ps and hold +25.3 ps at SS, setup +188.3 ps and hold +9.6 ps at FF | `make check-route GRADE=1200` |
| hand-off views | LEF and Liberty equal to a fresh build, budgets inside the period | views check PASS, detection inputs +20.6 ps (`s_axis_tdata[10]`); `rebuilt` 3 of 3 | sign-off `rebuilt`, `make check-views GRADE=1200` |

### 1.05 GHz grade (run r36, rebuilt as r48 and r55)

The 1.05 GHz grade's layout is release 1.1's, rebuilt byte for byte. Its
figures below are release 1.2's sign-off of it at e61923e (`--record` in the
clean `make signoff`, SIGNOFF PASS, 29 checks passed, and `--release` on the
same build, SIGNOFF PASS, 30 passed); release 1.0's (run r19) stand in
brackets.

| target | specification | measured (release 1.2, run r55 = r48 = r36) | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS, `--release` too | SIGNOFF PASS with `--record` (29 passed) in the clean `make signoff` at e61923e, and with `--release` (30 passed) on the same build | `make signoff SIGNOFF_FLAGS=--record`, `signoff run signoff/monoceros.toml --release` |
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
release's project checks for both grades.

## Status

Closed in release 1.2, measured by the project's own checks and the
release's sign-off runs:

- one `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of
  e61923e, with an empty build folder, built both grades and signed both off
  (SIGNOFF PASS, 29 checks each), and every project check passed but the
  1.2 GHz grade's placement utilization (pending); `--release` on the same
  build: SIGNOFF PASS for each configuration (30 checks each);
- the 1.2 GHz grade (run r54, rebuilt as r56) passed sign-off at 833 ps in
  both modes and every corner, with IR drop
  1.39% and 1.38% and its electrical limits met;
- its hold buffers (1,318), port registers, idle power (13.75% of full
  load), partial power, gated flops and SLVT share within their targets,
  and its views in `views/1200`, from the frozen RTL (no RTL change was
  needed: at placement every class of paths reached positive slack with its
  worst path on SLVT, and 13.4% SLVT would have sufficed against the cap of
  35%);
- the 1.05 GHz grade unchanged: its clean build equals release 1.1's
  netlist and DEF byte for byte, its views are unchanged, and it passed
  sign-off again in this release with `--record` and with `--release`;
- CI runs both grades' flows side by side: 1,432 s (23.9 minutes) on the CI
  machine for e61923e;
- the specification's Size and clock sections and the integration notes
  say how the grades differ and which views belong to which.

Open for release 1.2:

- the 1.2 GHz grade's placement reaches 65.01% utilization, over the
  placement check's 65% (`make utilization-place GRADE=1200`), because its
  netlist is 134 um2 larger than the 1.05 GHz grade's and the placer's own
  repairs add 572 um2; three attempts (runs r49 to r53) came under 65% and
  each missed another target, so the item is in `signoff/pending`;
- the 1.2 GHz grade's `clk` and `rst_n` pins lie on M6 instead of M4 in the
  same span; holding them at release 1.1's spots (runs r41 to r44) gave a
  clock tree twice as large, so one attempt, listed, not fixed;

Open, in `signoff/pending` (the project's own rows, which sign-off does not
judge):

- the 1.2 GHz grade's placement utilization, 65.01% against 65% (above);

- with N = 256, H = 64 and K = 4 the frame period is 4,163 to 4,248 cycles
  against the formula's 3,584, because the frame's fixed terms (the first
  batch of solves, the restarts after each scoring pass, the refinement
  turnarounds and the label pass) come to more than N at that size. A batch
  of solves takes one cycle more for each repeated sample and each lost
  memory read of its first hypothesis, which gives the upper figure with all
  eight batches at their worst (specification, Frame schedule).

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
- a core register or table access before the fifth `hclk` edge after
  `rst_n` rises may end with an error, because the fabric side sees the
  core's reset through its own two-stage synchronizer;
- in the 1.05 GHz grade the hold repair pads ends that meet its margin
  narrowly: by the hold report's estimate about 1,200 of the 1,631 buffers
  would not be needed at FF on the release's extraction. The 1.2 GHz grade
  takes such cells out after routing (893 in run r54) and then puts 858
  back at its 5 ps margin; the 1.05 GHz grade keeps release 1.1's flow, so
  that its layout stays the released one;
- the 1.2 GHz grade's ungated `clk` tree is sensitive to small changes of
  the placement: holding `clk` and `rst_n` at release 1.1's spots gave a
  tree with 231 trunk repeaters against 113 and an idle power of 16.8%
  (run r44), so those two pins differ from release 1.1's abstract;
- the 1.2 GHz grade's threshold-voltage stage keeps 15 ps of setup slack,
  against 25 ps in the 1.05 GHz grade;
- the ECO's FF session has no bound on the slews of the HB cells it adds (it
  added none in run r36, and 858 in the 1.2 GHz grade's run r54); in run
  r47 it made a port buffer a HB1xp67 that broke sign-off's slew limit,
  which the held port buffers now prevent, but other nets are not held;
- the tree stage's setup repair pads hold on its own under the estimate; the
  hold stage removes those buffers (839 in run r36) before its repair;
- the threshold-voltage stage's SLVT parts can take the worst slack to the
  floor, after which its LVT parts keep only what they need not give back
  (9,203 of 33,464 LVT cells returned in run r36, and 22,627 of 23,033 at
  the last threshold of the 1.2 GHz grade's run r51, whose idle power
  missed its target for that);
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
| `signoff/` | sign-off configuration of each grade, the design's part they share, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the runs table and the records of runs that decided something |
| `views/` | the hand-off LEF and the SS and FF timing models of the 1.05 GHz grade, and of the 1.2 GHz grade in `views/1200`, generated by `make views` and compared by sign-off with a fresh build |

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
`coverage` beside both grades' flows at full size through detailed routing,
side by side, then for each grade the floorplan and route checks with their
fault cases, the four-state reset and scan shift checks with theirs, the
early sign-off on the placed DEF, and the proof that the routed netlist
equals the RTL. `make signoff` runs both grades' flows, builds their hand-off
views, runs the whole sign-off on each result side by side (with
`SIGNOFF_FLAGS=--record` or `--release` where wanted) and every project
check of both. Every other target builds the 1.05 GHz grade, or the 1.2 GHz
grade with `GRADE=1200` (folders `build/monoceros_1200`, `build/power_1200`,
`build/sim_1200`, `build/signoff_1200`). Other targets: `make final`, `make
views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of each mode, in
`build/monoceros/views`),
`make power` (the three runs on the routed netlist), `make power-rtl` (the
early estimate from RTL activity), `make clock-report`, `make cell-report`,
`make paths-report`, `make path-classes` (the worst setup path of each class
of paths, with what threshold voltage would give it), `make hold-report`
(hold buffers by clock branch and the slack they leave), `make port-report`
(port-path slack by interface), `make picture`.
