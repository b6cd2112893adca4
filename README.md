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

The picture is the routed database of run r13, every layer drawn: the
sixteen SRAMs in one row along the north edge (frame memory west, history
memory east), the logic band below them, and the M7, M8 and M9 power straps
over all.

## Targets and results

The design is not signed off. The full sign-off run on run r13's layout
(commit 7acb50a; later commits move the layout tool's own commands into
`tools/`, and CI's clean build of 869644c gave a routed netlist with the same
checksum) ends in SIGNOFF FAIL on two listed items (IR drop on VDD and three slew pins); 26 checks pass, with every miss
listed in `signoff/pending` and in the status below. Sign-off's figures are
the worst over the `func` and `shift` modes; the project's own figures come
from `make check-route`, `make clock-report` and `make power` on the same
database.

| target | specification | measured (run r13) | source |
|---|---|---|---|
| setup at SS, TT, FF | slack >= 0 | func +104.1 / +217.3 / +269.4 ps; shift +4.45 / +4.63 ns at SS / FF | sign-off `slack` |
| hold at SS, TT, FF | slack >= 0 | func +10.2 / +13.3 / +5.5 ps; shift +10.2 ps at SS, +5.5 ps at FF | sign-off `slack` |
| port registers from the mean arrival | 5% of the period (47.6 ps); plan 30 ps | 38.8 ps (sign-off, worst corner); 39.6 ps at SS and 29.6 ps at FF by the clock report | sign-off `clocks`; `make clock-report` |
| clock insertion delay at SS / FF | about 300 ps (plan) | clk 396.7 / 245.5 ps mean, hclk 147.6 / 87.1 ps | `make clock-report` |
| routed cells | about 85,000 | 104,678 placed (23% over), 83,993 from synthesis | sign-off `placement`, `size` |
| outline | 5:1 at 63% start | die 462.5 x 96.1 um, core 458.1 x 91.8 um (4.99:1); utilization 68.1% after routing | sign-off `placement`; `make utilization` |
| router DRC, deck DRC, LVS | none | 0 router markers; deck DRC clean (`drc` 3 of 3); LVS 7 of 7 (metal traced to the cells' pins, the kit has no LVS deck) | sign-off `routing`, `drc`, `lvs` |
| static IR drop | at most 3% | VDD 3.06% (19.3 mV), VSS 1.97% (12.4 mV): VDD over | sign-off `ir` |
| full / partial / idle standard-cell power at SS | partial <= 25%, idle <= 15% of full | 25.07 / 5.39 / 4.65 mW: 21.5% and 18.6% | `make power` (RTL activity, extracted parasitics) |
| SRAM power, estimate | | 4.04 / 0.36 / 0 mW (3.0 mW a macro at one access a cycle) | `make power` |
| flops behind clock gates | at least 85% | 98.85% (22,010 of 22,267) | `make gated-flops` |
| SLVT share | at most 35% | 26.0% (27,236 of 104,678 cells) | `make vt-share` |
| frame period, full load | at most 14,500 cycles | 14,126 | bench `workload` |
| refinement turnaround | at most 96 cycles | 74 | bench `workload` |
| coverage | 90% of lines and branches | 99.55% lines, 98.77% branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 control | 86.7% and 95% | sign-off `mutants` |
| equivalence | proved | routed and synthesized netlists equal to the RTL | sign-off `equiv`, `rtl`; `make equiv-final` |
| gate-level bench | passes | 20 of 20 (synthesized and final netlist, random starts and all ones) | sign-off `gatesim` |

## Status

Closed at this commit:

- issue 2's trial netlist: specification, model, RTL, bench (14 items, from a
  random start too), constraints, the flow and its checks;
- the flow from the placed database through clock trees, global and detailed
  routing, the ECO stage and the final stage, which writes the DEF, the
  netlist, the SPEF and the GDS (`make final`); detailed routing ends with no
  router marker;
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

- static IR drop on VDD is 3.06% against 3%: the M7 straps that now join
  M6 to M8 every 21.6 um (r11's stacked vias broke the deck's M7 width and V6
  spacing rules) raised it from 2.41%; denser M7 straps are the next step;
- three pins are over the 0.32 ns slew limit at SS (worst 0.3325 ns);
- idle standard-cell power is 18.6% of the full load against 15%: SLVT cells
  from setup repair after the tree (26% of cells) leak most of it;
- port registers lie up to 39.6 ps from the mean arrival at SS against the
  plan's 30 ps (sign-off's 47.6 ps is met); see `runs/r12-port-registers.rst`;
- 104,678 placed cells against the estimate of about 85,000 at `LANES = 8`,
  the smallest array that meets the frame-period limit;
- with N = 256, H = 64 and K = 4 the frame takes 4,169 cycles against the
  formula's 3,584, because each scoring pass of 256 detections waits for the
  next batch of eight solves;
- not in `signoff/pending` but known: the specified solve can saturate at 32
  bits at high speed and still report a valid result (review case C6); an AHB
  master must wait two `hclk` cycles after releasing `hresetn`; four of the 30
  mutants and one of the 20 control mutants survive (of the survivors
  analysed on a40cf3f's predecessor, two were argued equivalent after reset,
  one moves only stall cycles that the interface leaves open, and two showed
  no port difference); in
  RTL simulation the reset synchronizer's test-mode release reaches its
  stages at the next clock edge, in the netlist at once (C7).

Power figures are estimates: activity comes from RTL simulation carried
through the netlist by the timer (7.0% of pins from the simulation, 93.0%
derived), and the SRAM figures rest on the specification's 3.0 mW a macro.
Sign-off's own power figure (114.95 mW) holds 95.35 mW for the sixteen
macros from their placeholder Liberty.

RTL freeze: the RTL of a40cf3f is ready to be frozen for layout work: the
bench, gate simulation, equivalence, crossings and timing at every corner pass
on it, and no open item above calls for an RTL change. Case C6 (saturation at
high speed) would change the specified solve, and so the RTL and the model,
if the customer asks for it.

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
