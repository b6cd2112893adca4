# Monoceros-EME

Monoceros-EME is the Doppler ego-motion estimator and moving-point separator of
a 4-D imaging radar SoC. Per frame of up to 1,024 detections it fits the
sensor's velocity to the detections' radial Doppler and direction cosines with
three-point hypotheses, a fixed-point LDL-transpose solver and a scoring array
of `LANES` lanes, refines the best hypothesis by iteratively reweighted least
squares, labels every point moving or static, and shifts two earlier frames of
static points by the sensor's displacement. It is a flat hard macro in ASAP7 at
1.05 GHz, with sixteen fakeram_256x64 SRAMs, `LANES = 8`.

![placed layout](doc/images/placed.png)

The picture is the placed database of d6fd7df: frame memory (eight macros)
at the west end of the north edge, history memory (eight) at the east end, the
logic band below them, and the M8/M9 power mesh.

## Targets and results

The design is not signed off. The layout has reached placement; the clock
tree, routing, GDS and the full sign-off run are open. Figures are from the
commit and run named in each row. The RTL, constraints and flow have not
changed since d6fd7df; later commits touch the testbench, power scripts and
documents, and the sign-off bench check at the latest commit repeats the
frame period and turnaround below.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 952 ps, slack >= 0 | +31 ps, TNS 0 (placed, ideal clocks) | run r04, d6fd7df |
| fabric clock | 2.5 ns | met in the same run | run r04, d6fd7df |
| hold at SS / FF | >= 0 | +16 ps at SS, ideal clocks; FF not run | run r04, d6fd7df |
| synthesized cells | fit of about 110,000 | 85,212 | run r04, d6fd7df |
| placed cells | about 85,000 | 91,491 (7.6% over), plus 2,651 taps | run r04, d6fd7df |
| outline | 5:1 at 63% | core 458.3 x 92.1 um (4.98:1), 63.5% after repair | run r04, d6fd7df |
| SLVT share | at most 35% | 7.3% of placed cells | run r04, d6fd7df |
| frame period, full load | at most 14,500 cycles | 14,126 cycles | bench `workload`, sign-off bench check at 5dc5a42 |
| refinement turnaround | at most 96 cycles | 74 cycles (the `TURNAROUND` register) | bench `workload`, sign-off bench check at 5dc5a42 |
| idle / full standard-cell power | at most 15% | 9.1% (1.69 of 18.68 mW) | `make power` on the placed database of 5dc5a42, estimate |
| partial / full standard-cell power | at most 25% | 12.2% (2.28 mW) | `make power` on the placed database of 5dc5a42, estimate |
| flops behind clock gates | at least 85% | 98.85% (22,010 of 22,267) | `make gated-flops`, placed database of 5dc5a42 |
| static IR drop | at most 3% per rail | not run | |
| sign-off | SIGNOFF PASS | not run beyond lock, design, bench, mutants and the early checks | |

## Status

Closed at this commit:

- the specification, interface, integration notes and the review table
  (`doc/`), with the faults of both plan reviews fixed in the specification;
- the whole RTL at full size, the reference model and the testbench, whose ten
  runs passed in the sign-off `bench` check at 5dc5a42, bit-exact against the
  model; since 4b88ce5 `reset_both` starts from a random state and fails (see
  below);
- constraints for `func` and `shift`, the flow through placement with scan in
  eight balanced chains, the floorplan check (shown failing on a pin moved to
  the north edge), the early sign-off on the placed DEF (lock, placement, sdc,
  constrained and exceptions pass) and the proof that the synthesized netlist
  equals the RTL;
- placed timing at SS with OCV (+31 ps) and the power estimate of the three
  runs on the placed database.

Open, each listed in `signoff/pending` or below:

- `reset_both` from a random start (seed 11): an assertion in the reweighting
  accumulator fires at 0 ns, before any reset has acted, because the RTL's
  assertions are disabled only by a reset that has not arrived yet; listed in
  `signoff/pending`;
- mutants: with the testbench of 5dc5a42, 24 of 30 (80%) and 13 of 20 control
  mutants (65%) were caught, under the bars of 85% and 70%; the survivors need
  better tests, and mutants join CI once every bench run passes;
- coverage was 99.6% of lines and 98.6% of branches in a sign-off coverage run
  of the testbench of 4b88ce5 with a plain start on `reset_both`; it is not in
  CI yet;
- the clock tree, routing, GDS, the full sign-off run, IR drop, hold at FF,
  shift-mode timing after placement, the scan shift simulation and the
  four-state reset simulation as project scripts, coverage and gate-level
  simulation;
- placed cells are 7.6% over the 85,000 estimate at `LANES = 8`, which is the
  smallest array that meets the frame-period limit (run r01); the reweighting
  accumulator (about 17,000 cells against 12,000) and the solver (15,300 against
  15,000 with the sampler) are most of the excess;
- with N = 256, H = 64 and K = 4 the frame takes 4,168 cycles against the
  formula's 3,584, because each scoring pass of 256 detections waits for the
  next batch of eight solves;
- an AHB master must wait two `hclk` cycles after releasing `hresetn`
  (`doc/interface.rst`, Resets);
- the specified solve can saturate at 32 bits at high speed and still report a
  valid result (case C6 of `doc/design_review.rst`).

Power figures are estimates: activity comes from RTL simulation (all flops,
clock gates, SRAMs and ports annotated, 25% of nets), the clock tree is not
built, and SRAM power (47 mW from the macro's placeholder model) is left out of
the standard-cell figures.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `models/` | the project's simulation model of the SRAM macro |
| `tb/` | the reference model and the self-checking testbench |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement and check scripts |
| `tools/` | the tool layer: make include, synthesis script, versions (see `tools/README.rst`) |
| `power/` | activity capture and power scripts |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the runs table and the records of runs that decided something |

## Use

The tools the project needs are the ones on this machine: the synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD's viewer for the picture, and the sign-off command `signoff`, which is
the project's sign-off. `build/` is a link made by hand to a folder under
`/var/cache`, so that it survives a new checkout; without it the flow writes a
plain `build/` folder.

The test command, run by CI, is:

    make ci

It runs the sign-off checks `lock`, `design` and `bench`, the flow at full
size through placement with the floorplan check and its fault case, the early
sign-off on the placed DEF, and the equivalence check of the synthesized
netlist against the RTL. Other targets: `make synth`, `make place`,
`make equiv`, `make picture`, `make power`.
