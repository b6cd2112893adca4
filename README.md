# Monoceros-EME

Monoceros-EME is the Doppler ego-motion estimator and moving-point separator of
a 4-D imaging radar SoC. Per frame of up to 1,024 detections it fits the
sensor's velocity to the detections' radial Doppler and direction cosines with
three-point hypotheses, a fixed-point LDL-transpose solver and a scoring array
of `LANES` lanes, refines the best hypothesis by iteratively reweighted least
squares, labels every point moving or static, and shifts two earlier frames of
static points by the sensor's displacement. It is a flat hard macro in ASAP7
with sixteen fakeram_256x64 SRAMs, `LANES = 8`, in two speed grades of the same
RTL, outline and pins: 1.05 GHz, the default build, and 1.2 GHz, built with
`GRADE=1200`.

![routed layout](doc/images/routed.png)

The picture is the routed layout of the 1.05 GHz grade, run r62 (release
1.3): the sixteen SRAMs
(grey) in one row along the north edge, frame memory west and history memory
east, the standard-cell density of the logic band below them (blue sparse to
red full), the trunks of the `clk` and `hclk` trees (yellow) over the faint
leaf wiring, and the M7 to M9 power straps drawn faintly. Detections enter at
the west edge, whose clock pin sits at the middle of the band, and the lanes,
solver and reweighting accumulator fill the middle between the two SRAM
groups. The 1.2 GHz grade's layout, run r63, is drawn the same way in
`doc/images/routed_1200.png`.

## Releases

Release 1.3, commit 644a00a, is the current release. It carries both grades
from the RTL of 22b8dfc, which mends two reset defects: a core register or
table write cut by `hresetn` could be applied with the address of the next
address phase, and with `test_mode` high the RTL applied an asserted or
released reset only at the next clock edge. Synthesis draws the whole
netlist anew after any change of the text, so both grades have new layouts:
the 1.05 GHz grade in run r62 and the 1.2 GHz grade in run r63, with their
views in `views/` and `views/1200`. The two grades' LEF abstracts are now
equal to each other and to release 1.1's. The testbench's run
`reset_between_edges` checks both mends, and the flow gained two fixes that
the new layouts called for: the tree stage lowers an SRAM tap that clocks
its macro early (497d77b), and the ECO stage strengthens a `test_mode`
buffer that drives near the slew limit (fb12785).
`runs/r57-reset-mends.rst` holds the layouts' record (runs r57 to r63) and
`runs/release-1.3.rst` the release's sign-off excerpts. After the release's
sign-off, 9ce4a12 added to the `reset_core` run a check of the clock edge at
which each reset ends, which catches the synchronizer mutant that the
release's mutation draw had left; it changes the testbench alone. No ECO of
release 1.2's databases was made, so no ECO script or patch was left over.
The 1.2 GHz grade's idle power misses its target (14.5% of full load against
14.0%, see Status).
Release 1.2, commit e61923e (runs r54 and r48, `runs/release-1.2.rst`), is
the previous release, and before it release 1.1, commit 3f9b33a (run r36,
`runs/release-1.1.rst`), and release 1.0, commit 09c806d (run r19,
`runs/release-1.0.rst`).

Release 1.3 was signed off on the working build of runs r62 and r63, not in
a fresh clone:

- `make signoff SIGNOFF_FLAGS=--record` built both grades' views, ran both
  grades' whole sign-off side by side at 4 jobs each, and then every
  project check of both. Both sign-off runs ended in SIGNOFF PASS (29 checks
  passed each) and wrote the rows of `runs/signoff.csv` (6d6ea28). Every
  project check passed but the 1.2 GHz grade's placement utilization (65.19%,
  pending), for which the call ended in error.
- On the same build, `signoff run signoff/monoceros.toml --release` and
  `signoff run signoff/monoceros_1200.toml --release`, side by side at 4
  jobs each: SIGNOFF PASS for each configuration (30 checks passed each,
  `record` among them).
- `.ci/run` (`make ci`) in a fresh clone of fc7eb16, with an empty `HOME`
  and an empty build folder, passed in 865 s on this machine, and its routed
  DEF and netlist of each grade equal those of runs r62 and r63 byte for
  byte. CI's own run of this release's commits comes with the stop that
  lands them; its last result, for 52ca6d5, passed in 1,321 s.

## Targets and results

The figures come from the release's sign-off runs with `--record` in `make
signoff SIGNOFF_FLAGS=--record` and the `--release` runs on the same build,
and from the project checks of the same `make signoff`. Sign-off's figures
are the worst over the `func` and `shift` modes.

### 1.2 GHz grade (run r63)

| target | specification | measured (release 1.3, run r63) | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS, `--release` too | SIGNOFF PASS with `--record` (29 passed), and with `--release` (30 passed) on the same build | `make signoff SIGNOFF_FLAGS=--record`, `signoff run signoff/monoceros_1200.toml --release` |
| setup at SS, TT, FF | slack >= 0 at 833 ps | func +14.0 / +139.0 / +195.8 ps; shift +4.47 / +4.59 / +4.66 ns | sign-off `slack` |
| hold at SS, TT, FF | slack >= 0 | +15.7 / +11.4 / +4.4 ps in both modes | sign-off `slack` |
| port registers from the mean arrival | 5% of the period (41.7 ps); plan 30 ps | 22.3 / 18.2 / 15.4 ps at SS / TT / FF by sign-off's mean; 21.7 / 15.0 ps at SS / FF in the clock report | sign-off `clocks`; `make clock-report GRADE=1200` |
| hold buffers | at most 5,600 | 352: SRAM inputs 0, scan inputs 51, port inputs 188, other 113 | `make cell-report GRADE=1200` |
| routed cells | (specification, Size) | 101,426 standard cells and 2,563 taps; 86,995 from synthesis | sign-off `placement`, `make cell-report GRADE=1200` |
| outline and pins | release 1.1's outline and pin positions | the same die, core and pins: `views/1200/monoceros.lef` equals `views/monoceros.lef`, release 1.1's; utilization 67.8% after routing | sign-off `placement`, `goals`; `views/1200/monoceros.lef` |
| utilization at placement | at most 65% (project check) | 65.19%, pending (`signoff/pending`) | `make utilization-place GRADE=1200` |
| router DRC, deck DRC, LVS | none | 0 router violations; deck DRC clean (258 rules); LVS 7 of 7 | sign-off `routing`, `drc`, `lvs` |
| static IR drop | at most 3% | VDD 1.22% (7.72 mV), VSS 1.22% (7.71 mV) | sign-off `ir` |
| slew and capacitance | Liberty's limits | worst slew 0.299 ns against 0.32 ns (the `test_mode` net), worst load 10.1 fF against 23.0 fF | sign-off `electrical` |
| full / partial / idle standard-cell power at SS | partial <= 25%, idle <= 14.0% of full, at least 95% of pins and clock pins annotated | 21.25 / 3.94 / 3.08 mW: 18.5% and 14.5%, idle over its target; idle leakage 1.111 mW, clock network 1.950 mW (`clk` trunk 1.570 mW, 218 repeaters); 100.00% of pins and 100.00% of clock pins annotated | `make power GRADE=1200` (routed netlist at 833 ps) |
| flops behind clock gates | at least 85% | 98.85% | `make gated-flops GRADE=1200` |
| SLVT share | at most 35% | 3.39% (3,440 of 101,426 cells) | `make vt-share GRADE=1200` |
| energy of a full-load frame | | 250.1 nJ in 11.77 us (1.05 GHz grade: 233.7 nJ in 13.45 us) | full power times 14,126 cycles |
| frame period, turnaround | at most 14,500 and 96 cycles | 14,126 and 74 (the same bench as the 1.05 GHz grade) | bench `workload` |
| equivalence, gate-level bench | proved, passes | sign-off `equiv`, `rtl` and `gatesim` (24 of 24) passed; `make equiv-final GRADE=1200` proved the routed netlist equal to the RTL | sign-off `equiv`, `rtl`, `gatesim`; `make equiv-final GRADE=1200` |
| route check | slack >= 0 in a session of one corner | setup +9.7 ps and hold +17.8 ps at SS, setup +192.9 ps and hold +5.9 ps at FF | `make check-route GRADE=1200` |
| hand-off views | LEF and Liberty equal to a fresh build, budgets inside the period | views check PASS, detection inputs +45.9 ps (`s_axis_tdata[8]`); `rebuilt` 3 of 3 | sign-off `rebuilt`, `make check-views GRADE=1200` |

### 1.05 GHz grade (run r62)

Release 1.0's figures (run r19) stand in brackets.

| target | specification | measured (release 1.3, run r62) | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS, `--release` too | SIGNOFF PASS with `--record` (29 passed), and with `--release` (30 passed) on the same build | `make signoff SIGNOFF_FLAGS=--record`, `signoff run signoff/monoceros.toml --release` |
| setup at SS, TT, FF | slack >= 0 | func +28.3 / +163.9 / +231.5 ps; shift +4.47 / +4.59 / +4.66 ns (+29.1 / +181.3 / +227.6 ps) | sign-off `slack` |
| hold at SS, TT, FF | slack >= 0 | +30.8 / +17.7 / +10.9 ps in both modes (+21.8 / +12.0 / +4.7 ps) | sign-off `slack` |
| port registers from the mean arrival | 5% of the period (47.6 ps); plan 30 ps | 25.1 / 18.6 / 15.5 ps at SS / TT / FF by sign-off's mean (45.2 / 43.1 / 42.6 ps); 24.8 / 14.0 ps at SS / FF in the clock report (32.0 / 31.8 ps) | sign-off `clocks`; `make clock-report` |
| hold buffers | at most 5,600 (half of release 1.0's) | 1,330: SRAM inputs 0, scan inputs 174, port inputs 518, other 638 (11,212) | `make cell-report` |
| routed cells | (specification, Size) | 97,094 standard cells and 2,563 taps; 84,905 from synthesis (106,533) | sign-off `placement`, `make cell-report` |
| outline | 5:1, at most 44,600 um2, fixed at RTL freeze | die 471.15 x 94.23 um (5.00:1, 44,396 um2), core 466.83 x 89.91 um; utilization 64.68% at placement and 66.6% after routing (68.5%) | sign-off `placement`, `goals`; `make utilization-place` |
| router DRC, deck DRC, LVS | none | 0 router violations; deck DRC clean (258 rules); LVS 7 of 7 (metal traced to the cells' pins, the kit has no LVS deck) | sign-off `routing`, `drc`, `lvs` |
| static IR drop | at most 3% | VDD 1.20% (7.55 mV), VSS 1.21% (7.65 mV) (1.29%, 1.15%) | sign-off `ir` |
| slew and capacitance | Liberty's limits | worst slew 0.240 ns against 0.32 ns, worst load 7.5 fF against 23.0 fF | sign-off `electrical` |
| full / partial / idle standard-cell power at SS | partial <= 25%, idle <= 15% of full; release target idle <= 14.0% and none above release 1.0 | 17.38 / 3.09 / 2.38 mW: 17.8% and 13.7% (18.26 / 3.41 / 2.66 mW: 18.7% and 14.5%) | `make power` (routed netlist, 100% of pins and of clock pins annotated) |
| SRAM power, estimate | | 4.04 / 0.36 / 0 mW (3.0 mW a macro at one access a cycle) | `make power` |
| flops behind clock gates | at least 85% | 98.85% | `make gated-flops` |
| SLVT share | at most 35% | 1.04% (1,006 of 97,094 cells) (3.47%) | `make vt-share` |
| frame period, full load | at most 14,500 cycles | 14,126 | bench `workload` |
| refinement turnaround | at most 96 cycles | 74 | bench `workload` |
| coverage | 90% of lines and branches | 99.55% lines, 98.76% branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 control | 86.7% (26 of 30, one set aside) and 95% (19 of 20) | sign-off `mutants` |
| equivalence | proved | routed and synthesized netlists equal to the RTL | sign-off `equiv`, `rtl`; `make equiv-final` |
| gate-level bench | passes | 24 of 24 (twelve runs on the synthesized and the routed netlist, from three random starts and all ones) | sign-off `gatesim` |
| route check | slack >= 0 in a session of one corner | setup +25.0 ps and hold +31.6 ps at SS, setup +230.8 ps and hold +11.1 ps at FF | `make check-route` |
| pins | each bus in bit order on its own span | `views/monoceros.lef` equals release 1.1's, whose buses lie in bit order at 0.096 um, bit 0 south, one span an interface | `flow/pin_table.py --bits` on release 1.1's routed DEF |
| hand-off views | LEF and Liberty equal to a fresh build, budgets inside the period | `rebuilt` 3 of 3; budget margins from +34.4 ps (detection inputs, `s_axis_tdata[37]`; release 1.0 +61.6 ps there) up | sign-off `rebuilt`, `make check-views` |

The power figures come from simulating the routed netlist with the kit's
cell models over one window of each run: a steady-state frame period of the
full load, 14,500 cycles of the partial load and 2,000 idle cycles, at SS,
0.63 V and 100 C with the extracted parasitics. The 1.05 GHz grade's idle
window of 2.376 mW is 0.731 mW of leakage (1.153 mW in release 1.0) and
1.645 mW of clock network, mostly the 170 repeaters of the ungated `clk`
trunk (1.256 mW, against 141 repeaters and 1.119 mW in release 1.0). The
1.2 GHz grade's trunk has 218 repeaters (1.570 mW). The SRAM figure is an
estimate: 3 mW a macro, scaled by its measured access rate. Sign-off's own
`power_mw` (111.67 mW for the 1.05 GHz grade) differs in
window, activity and macro model: it simulates the whole workload run from
time zero, counts activity itself, and adds the placeholder SRAM Liberty's own
power plus 3.0 mW to each of the sixteen macros whatever their access rate.

Sign-off's `rtl` check rests some of its compare points on random cycles
rather than a proof. `make equiv-final` proves the routed netlist equal to the
RTL from reset, with `scan_en` and `test_mode` low, and passed in the
release's project checks for both grades.

## Status

Closed in release 1.3, measured by the project's own checks and the
release's sign-off runs:

- a core register or table write cut by `hresetn` acts with its own address
  and data or not at all, and no address phase presented while `hresetn` is
  low acts (`reset_between_edges`: 250 trials with a `COMMAND` write and 62
  with a second `TABLE` write held on the bus, swept over the `hclk` cycle
  in 20 and 40 ps steps, at both grades' clocks);
- with `test_mode` high each reset asserts and releases at once, in RTL as in
  the netlist (`reset_between_edges`: `s_axis_tready`, `m_axis_tvalid`,
  `res_valid` and `hresp` low before the next edge of their clock), and the
  test-mode release that RTL and netlist took differently is gone;
- both grades laid out anew from this RTL (runs r62 and r63), each signed
  off with `--record` (SIGNOFF PASS, 29 checks each) and with `--release`
  (SIGNOFF PASS, 30 checks each), with every project check passed but the
  1.2 GHz grade's placement utilization (pending);
- the 1.2 GHz grade's `clk` and `rst_n` pins are back on M4, so both
  grades' LEF abstracts equal release 1.1's;
- the 1.2 GHz grade's hold buffers (352), port registers, partial power,
  gated flops and SLVT share within their targets, and the 1.05 GHz grade's
  power (idle 13.7% of full load) within its release targets;
- `make ci` passes from a fresh clone and rebuilds both layouts byte for
  byte (865 s on this machine, for fc7eb16);
- the documents state the rules that the design meets where they were false
  or silent: the frame period at N = 256 as the range that the batch rule
  gives, the frame start's wait for the snapshot at small N, the table-load
  state's start, the wait after `rst_n`, lost status events, the clock ratio,
  the status latency and the register rules of the interface.

Open for release 1.3:

- the 1.2 GHz grade's idle power is 14.5% of its full-load power (3.078 of
  21.254 mW, run r63) against the target of 14.0% (release 1.2's run r54:
  13.75%). Its `clk` trunk has 218 repeaters (1.570 mW of the idle window)
  against 113 (1.176 mW) in r54, where `clk` lay on M6; run r44, with `clk`
  on M4 at release 1.1's spot as in r63, had 231 repeaters and 16.8%. No
  attempt was made in this release;
- the 1.2 GHz grade's placement reaches 65.19% utilization, over the
  placement check's 65% (`make utilization-place GRADE=1200`), because its
  netlist is 187 um2 larger than the 1.05 GHz grade's and the placer's own
  repairs add 507 um2; three attempts on release 1.2's netlist (runs r49 to
  r53) came under 65% and each missed another target, so the item is in
  `signoff/pending`.

Open, in `signoff/pending` (the project's own rows, which sign-off does not
judge):

- the 1.2 GHz grade's placement utilization, 65.19% against 65% (above);

- with N = 256, H = 64 and K = 4 the frame period is 4,163 to 4,248 cycles
  against the formula's 3,584, because the frame's fixed terms (the first
  batch of solves, the restarts after each scoring pass, the refinement
  turnarounds and the label pass) come to more than N at that size. A batch
  of solves takes one cycle more for each repeated sample and each lost
  memory read of its first hypothesis, which gives the upper figure with all
  eight batches at their worst (specification, Frame schedule).

Open, not in `signoff/pending`:

- in release 1.3's sign-off four of the 30 mutants and one of the 20
  control mutants survive: the reset value of the solver's ready flags
  (`solver.sv:56`), the sampler's `in_flight` stuck at 0 (`sampler.sv:222`),
  frame memory's bank-2 read select (`frame_memory.sv:62`), the core reset
  synchronizer's first stage left unset by its pin (`reset_sync.sv:12`, new
  in this draw, which moves the core's reset release one `clk` edge
  earlier) and the table-commit enable (`sequencer.sv:548`). The `reset_core`
  run has since checked at which clock edge each reset ends and catches the
  synchronizer's mutant: sign-off's `mutants` check with that testbench (run
  `--only design,bench,coverage,mutants,gatesim` on the 1.05 GHz grade) left
  three of 30 (90%). The table-commit enable is proved invisible at the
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
  narrowly: by the hold report's estimate about 1,080 of the 1,330 buffers
  of run r62 would not be needed at FF on its extraction. The 1.2 GHz grade
  takes such cells out after routing (1,158 in run r63, after which its
  repair at a 5 ps margin added none); the 1.05 GHz grade's flow keeps
  them;
- the 1.2 GHz grade's ungated `clk` tree is sensitive to the placement and
  to the spot of `clk`: 113 trunk repeaters in run r54 with `clk` on M6, 231
  in run r44 and 218 in run r63 with `clk` on M4 at release 1.1's spot;
- the 1.2 GHz grade's threshold-voltage stage keeps 15 ps of setup slack,
  against 25 ps in the 1.05 GHz grade;
- the ECO's FF session has no bound on the slews of the HB cells it adds (it
  added none in runs r62 and r63); in run r47 it made a port buffer a
  HB1xp67 that broke sign-off's slew limit, which the held port buffers now
  prevent, but other nets are not held;
- the tree stage's setup repair pads hold on its own under the estimate; the
  hold stage removes those buffers (545 in run r62) before its repair;
- the threshold-voltage stage's SLVT parts can take the worst slack to the
  floor, after which its LVT parts keep only what they need not give back
  (9,172 of 35,209 LVT cells returned in run r62, 13,246 of 39,717 in the
  1.2 GHz grade's run r63, and 22,627 of 23,033 at the last threshold of
  run r51, whose idle power missed its target for that);
- the SRAM clocks lead the registers' mean by 13.3 to 46.3 ps at SS and 5.3
  to 26.5 ps at FF in run r62, because a tap moves by one level of the tree.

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
