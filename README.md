# Wadi-WFST

Wadi-WFST is the streaming WFST decoder block of a live-captioning server
chip: one speech stream's beam search through a recognition graph whose arcs
come from the neighbouring graph-fetch block. It has two arc-expansion lanes,
four hashed token banks, beam and histogram pruning, a backpointer store with
reference counts and a sweeper, and a stabilizer that emits a word as soon as
every surviving hypothesis agrees on it. It is one flat level,
`wfst_decoder`, in ASAP7 at 850 MHz with 13 SRAM macros.

![Routed layout of run r13](runs/r13_routed.png)

**Release 1.0 is commit 6ffd397, and it is signed off.** `make signoff` from
a clean checkout of that commit gave SIGNOFF PASS (29 checks passed) with
every project check passing, and `signoff run signoff/wfst_decoder.toml
--release` on the same layout gave SIGNOFF PASS (run r13). The figures below
come from that run. Later commits change only documents and run records.
Figures that rest on the SRAM power figures of the requirements are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, SS with 5% OCV | 1176 ps, slack >= 0 | +151.1 ps (func), +981 ps (shift) | r13 |
| Hold, SS, TT and FF | slack >= 0 | +7.7 ps (FF), +21.4 ps (SS) | r13 |
| Port budgets (arc 470 ps, score 590 ps, words 530 ps, AHB 1250 ps) | met | met in both modes at every corner | r13 |
| Clock insertion / skew, SS | 350 ps / 80 ps | 256 ps mean arrival at the registers (sign-off); 303 ps / 65 ps at the slowest pin (project script) | r13 |
| SLVT share | at most 35% of cells | 1.0% of 110,076 cells (project script on the final DEF) | r13 |
| Sustained rate, full-beam frames, lowest of five graphs | 1.2 arcs per cycle (0.6 per lane) | 1.230 (0.615 per lane) | r13, bench `test=workload` |
| Static IR drop per rail at the workload's power | 2.4% (3% at 1.25 times) | 1.61% VDD, 1.16% VSS at 74.3 mW (estimate) | r13 |
| Static IR drop at 1.25 times the power | 3% | 2.00% VDD, 1.45% VSS (project script, estimate) | r13 |
| Power, peak workload | | 74.3 mW (estimate) | r13 |
| Standard cells | about 97,000 planned, 100,000 limit | 98,461 after synthesis | r13 |
| Outline at RTL freeze, utilization | 240 x 240 um, 53% | 240 x 240 um die, core (2, 2) to (238, 238); 53.8% placed | r13 |
| Router markers, DRC, LVS | none | 0, 0, clean | r13 |
| Coverage, lines / branches | 90% / 90% | 98.9% / 96.9% | r13 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 27 / 19 | r13 |

## Status

The RTL was frozen at commit a6839f2. One change followed, with its reason
from a failing figure: every epsilon request is split over both lanes (commit
c473347), because the sustained rate missed 1.2 on four of the workload's
five graphs. The change was reviewed before its RTL (review rows T1 to T7),
and run r12 records the cycle counts of each frame before and after it.

Closed:
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
  the integration notes (`doc/integration.rst`) and the review table
  (`doc/design_review.rst`), with every finding fixed.
- The full RTL at two lanes with all 13 macros, the reference model, the
  top-level testbench with twelve runs (the workload on five graphs) and unit
  benches, all passing.
- Constraints for the `func` and `shift` modes, synthesis, floorplan, grid,
  scan (eight chains), clock tree on the planned trunk and risers, routing,
  the GDS and the hand-off views: LEF abstract, timing models for both modes
  at SS and FF, SPEF per corner, SDC per mode that times every port when read
  alone, netlists and pin order (`make views`, checked by `make views-check`,
  run r14).
- The whole sign-off and the release run (run r13) and the project's own
  checks on its layout: scan shift through every chain, the four-state reset
  simulation, the SLVT share, the clock insertion and skew report and the IR
  drop at 1.25 times the workload's power.

Open and known weaknesses:
- The sustained rate holds on the workload's five graphs (lowest 1.230), with
  little margin. The same shape with ten other graphs (workload seeds 6 and
  11) gives 1.192 on graph 9 and 1.074 on graph 14: the free list of
  backpointer entries runs dry in word-heavy frames, and the banks hold word
  candidates at the head of their queues until an entry arrives (run r12).
  That cause was not worked on. At a graph-fetch latency of 48 cycles the
  lowest graph gave 1.186 in the review of the split.
- Hold at FF has +7.7 ps of margin, and the clock skew at SS grew from 48 to
  65 ps (limit 80). Flat timing at a top can read a few ps worse hold.
- Three mutants survive: a stabilizer tag write that changes only cycle
  timing, a sweeper age fault that shows only near pool exhaustion, and a
  fault in the carry network of a lane's sum that no output appears to use
  (the sign-off's proof did not decide it).
- The timing models are up to 12 ps pessimistic on the latest AHB read data,
  the latest word output and the word inputs' setup, for a reason not found.
  Scan capture is constrained by no mode. The LEF abstract closes M1 to M9
  over the whole block.

## Use

The test command, which CI runs, is:

    make ci

It lints the RTL, runs the unit benches and the model self-test, runs the
sign-off command's function checks (lock, design, bench and mutants) on the
RTL, and runs the flow through global placement with its constraint, macro,
supply, floorplan and scan checks, the equivalence proof of that netlist
against the RTL, and the sign-off command's early checks on the placed
design. Other targets:

| Target | What it does |
|---|---|
| `make place` | Synthesis through detailed placement |
| `make final` (in `flow/flow.mk`) | Clock tree, routing, fill, GDS, pictures and the clock report |
| `make bench` | The top-level testbench, all runs |
| `make views` (in `flow/views.mk`) | Hand-off views: LEF abstract, timing models and SDC per mode, SPEF per corner, netlists, pin order |
| `make views-check` | Each hand-off SDC read alone, models against the block, pin access of the abstract, supply straps under the bumps |
| `tests/perf/run_frame_probe.sh` | Cycles of each workload frame by part, per graph |
| `make own-checks` | The project's own checks on the latest layout |
| `make signoff` | Every stage from a clean checkout to the GDS and the views, the view checks, the whole sign-off and the own checks |
| `make signoff-function` | The sign-off command's lock, design, bench and mutant checks |

The whole sign-off is `signoff run signoff/wfst_decoder.toml` on a
built layout. The project needs the installed `signoff` command, which is
its sign-off, Verilator, OpenROAD and KLayout, and the synthesis,
place-and-route, simulation and equivalence tools named in
`tools/README.rst`, with the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file; `sim/` holds the macro models |
| `model/`, `tb/` | Reference model and top-level testbench |
| `tests/` | Unit benches, the model self-test, the scan and four-state checks and test cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Layout stages, settings, bump map, hand-off views and checks |
| `tools/` | Tool include, synthesis script and tool notes |
| `signoff/` | Sign-off configuration, locked limits, bump feed points and open items |
| `doc/` | Specification, interface, integration notes and review table |
| `runs/` | Table of runs and a record of each run that decided something |
