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

The picture is the routed database of run r15, every layer drawn: the
sixteen SRAMs in one row along the north edge (frame memory west, history
memory east), the logic band below them, and the M7, M8 and M9 power straps
over all, denser over the macros.

## Targets and results

The design is signed off at commit 75a989a: the whole sign-off run on
run r15's layout, from a clean clone of that commit, ends in SIGNOFF PASS (28 checks pass, six have nothing to
judge), and so did the run on the same layout at 2a02860, before the last
bench change, with 26 of 30 mutants caught (see `runs/r14-grid-and-vt.rst`). Run r15 is the flow of
47b5af6 on the RTL of a40cf3f; later commits change only the bench, the
pending list's wording and the
documents. Sign-off's figures are the worst over the `func` and `shift`
modes; the project's own figures come from `make check-route`,
`make clock-report` and `make power` on the same database. CI's build from a clean
clone of 8a8adc0 (20 minutes, `make ci` with an empty HOME) gave a routed
netlist with the same checksum as r15's.

| target | specification | measured (run r15) | source |
|---|---|---|---|
| setup at SS, TT, FF | slack >= 0 | func +29.9 / +169.8 / +240.1 ps; shift +4.46 / +4.58 / +4.64 ns | sign-off `slack` |
| hold at SS, TT, FF | slack >= 0 | +22.2 / +13.5 / +8.2 ps in both modes | sign-off `slack` |
| port registers from the mean arrival | 5% of the period (47.6 ps); plan 30 ps | 24.8 / 27.9 / 29.7 ps at SS / TT / FF (sign-off); 22.8 ps at SS and 27.1 ps at FF by the clock report | sign-off `clocks`; `make clock-report` |
| clock insertion delay at SS / FF | about 300 ps (plan) | clk 393.5 / 243.4 ps mean, hclk 148.0 / 87.2 ps; sign-off's clock latency 401.4 ps at SS | `make clock-report`; sign-off `clocks` |
| routed cells | about 85,000 | 105,012 placed (23.5% over), 83,993 from synthesis | sign-off `placement`, `size` |
| outline | 5:1 at 63% start | die 462.5 x 96.1 um, core 458.1 x 91.8 um (4.99:1); utilization 68.0% after routing | sign-off `placement`; `make utilization` |
| router DRC, deck DRC, LVS | none | 0 router markers; deck DRC clean (`drc` 3 of 3, 258 rules); LVS 7 of 7 (metal traced to the cells' pins, the kit has no LVS deck) | sign-off `routing`, `drc`, `lvs` |
| static IR drop | at most 3% | VDD 1.79% (11.3 mV), VSS 1.13% (7.1 mV) | sign-off `ir` |
| slew and capacitance | Liberty's limits | worst slew 0.248 ns against 0.32 ns, no pin over | sign-off `electrical` |
| full / partial / idle standard-cell power at SS | partial <= 25%, idle <= 15% of full | 22.42 / 3.52 / 2.75 mW: 15.7% and 12.2% | `make power` (RTL activity, extracted parasitics) |
| SRAM power, estimate | | 4.04 / 0.36 / 0 mW (3.0 mW a macro at one access a cycle) | `make power` |
| flops behind clock gates | at least 85% | 98.85% (22,010 of 22,267) | `make gated-flops` |
| SLVT share | at most 35% | 2.35% (2,465 of 105,012 cells) | `make vt-share` |
| frame period, full load | at most 14,500 cycles | 14,126 | bench `workload` |
| refinement turnaround | at most 96 cycles | 74 | bench `workload` |
| coverage | 90% of lines and branches | 99.55% lines, 98.76% branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 control | 90% (27 of 30) and 95% (19 of 20) | sign-off `mutants` |
| equivalence | proved | routed and synthesized netlists equal to the RTL | sign-off `equiv`, `rtl`; `make equiv-final` |
| gate-level bench | passes | 20 of 20 (synthesized and final netlist, random starts and all ones) | sign-off `gatesim` |

## Status

Closed at this commit:

- issue 2's trial netlist: specification, model, RTL, bench (14 items, from a
  random start too), constraints, the flow and its checks;
- issue 3's first full pass: the flow from the placed database through clock
  trees, global and detailed routing, the ECO stage, the threshold-voltage
  stage and the final stage, which writes the DEF, the netlist, the SPEF and
  the GDS (`make final`), and the whole sign-off on its result in both modes
  at SS, TT and FF, which passes;
- scan: eight chains within 5% (2,781 or 2,782 flops), lockup latches where a
  chain passes between `clk` and `hclk`, a buffer tree on `scan_en`, no chain
  ending on a synchronizer; the scan shift simulation of the routed netlist
  flushes every chain (`make scan-shift`, with three fault cases);
- the four-state reset simulation on the RTL and the synthesized netlist
  (`make reset-fourstate`, with its fault case);
- the power, gated-flop, SLVT, utilization and clock checks, each seen to
  fail on a bad input (`make power-faults`, `make clock-report-fault`);
- CI (`make ci`) through detailed routing, with the route check
  (`make check-route`: constraints, macros, supplies, wiring, router DRC and
  slack, and its fault case) and the proof of the routed netlist.

Open, each in `signoff/pending`:

- 105,012 placed cells against the estimate of about 85,000 at `LANES = 8`,
  the smallest array that meets the frame-period limit;
- with N = 256, H = 64 and K = 4 the frame takes 4,169 cycles against the
  formula's 3,584, because each scoring pass of 256 detections waits for the
  next batch of eight solves.

Known, not in `signoff/pending`:

- the specified solve can saturate at 32 bits at high speed and still report
  a valid result (review case C6);
- an AHB master must wait two `hclk` cycles after releasing `hresetn`;
- three of the 30 mutants and one of the 20 control mutants survive. Run on
  the bench with a trace of every port, three gave no port difference in any
  run: a reset value of the solver's ready flags that the same reset's clear
  of its input valid hides, a sampler flag whose cycle the solver's spacing
  of 29 cycles absorbs, and a table-commit enable that differs only before
  the first core reset. The fourth (frame memory's bank-2 read select) moves
  only the single-cycle drops of `s_axis_tready`, which the interface leaves
  open. These arguments rest on reading the RTL and the traces, not on a
  proof;
- in RTL simulation the reset synchronizer's test-mode release reaches its
  stages at the next clock edge, in the netlist at once (C7);
- the layout's own timing after the threshold-voltage stage reads setup at
  +25.2 ps where sign-off reads +29.9 ps, so that stage's 25 ps floor is the
  margin against sign-off; placement with `scan_en` left free, as the layout
  runs it, reads -148.4 ps on scan paths between the clocks at the functional
  period, which neither mode times (+100.6 ps with the modes' constants).

Power figures are estimates: activity comes from RTL simulation carried
through the netlist by the timer (7.0% of pins from the simulation, 93.0%
derived), and the SRAM figures rest on the specification's 3.0 mW a macro.
Sign-off's own power figure (112.56 mW) holds 95.36 mW for the sixteen
macros from their placeholder Liberty.

RTL freeze: the RTL of a40cf3f is ready to be frozen: the bench, gate
simulation, equivalence, crossings and the whole sign-off pass on it, and
no open item above calls for an RTL change. Case C6 (saturation at high
speed) would change the specified solve, and so the RTL and the model, if
the customer asks for it.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `models/` | the project's simulation model of the SRAM macro |
| `tb/` | the reference model and the self-checking testbench |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | the layout's stages from floorplan to GDS, and the floorplan, route and clock checks |
| `tools/` | the tool layer: make include, synthesis script, versions (see `tools/README.rst`) |
| `power/` | activity capture, power, gated-flop, SLVT and utilization checks |
| `tests/` | the four-state reset and scan shift checks and the fault cases of every project check |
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

It runs the sign-off checks `lock`, `design`, `bench`, `mutants` and
`coverage` beside the flow at full size through detailed routing, then the
floorplan and route checks with their fault cases, the four-state reset and
scan shift checks with theirs, the early sign-off on the placed DEF, and the
proof that the routed netlist equals the RTL. `make signoff` runs the flow,
the whole sign-off on its result and every project check. Other targets:
`make final`, `make power`, `make clock-report`, `make picture`.
