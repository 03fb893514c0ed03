# Wadi-WFST

Wadi-WFST is the streaming WFST decoder block of a live-captioning server
chip: one speech stream's beam search through a recognition graph whose arcs
come from the neighbouring graph-fetch block. It has two arc-expansion lanes,
four hashed token banks, beam and histogram pruning, a backpointer store with
reference counts and a sweeper, and a stabilizer that emits a word as soon as
every surviving hypothesis agrees on it. It is one flat level,
`wfst_decoder`, in ASAP7 at 850 MHz with 13 SRAM macros.

![Layout of run r22, release 1.3](runs/r22_routed.png)

**The latest release is 1.3, commit a7de868 (runs r21 and r22).** From a
clean checkout of that commit with an empty build folder, `make signoff`,
as one command, built the block from its RTL to the GDS and the hand-off
views, checked the views and the scan capture timing, and gave SIGNOFF PASS
(28 checks) with every own check passing but the two rate checks listed in
`signoff/pending`. `signoff run signoff/wfst_decoder.toml --release` on the
same layout then gave SIGNOFF PASS. Later commits change only documents, run
records and the wire check of the view checks, not the layout. Release 1.3 holds FRAME_LOAD in its RTL and raises the
sustained rate at the causes that a probe counted (run r19): the token banks
skip the probe read of a free home slot, a lane sees a third outstanding
request, the commit and survivor queues are deeper, and a frame's scores are
released at its last score read, which moves `score_ready` a few cycles
earlier (see the integration notes). The rate on one graph of 25 and over
long streams still misses 1.2, so these two items are open.

**Release 1.4 is in progress on main.** Its RTL (commit ad668c9) takes two
reference operations a cycle, skips the sweeper's reads of plainly live
entries and runs two stabilizer walks (run r24), so the 25-graph rate
(1.277) and the 200-frame streams (1.267, 1.263, 1.513) now reach 1.2 and
`signoff/pending` is empty. The pins are held to release 1.3's places and
checked against them, and hold at FF has its margin back (commit dabee8e).
Its layout has not yet been signed off, so the table below still gives
release 1.3's figures.

Earlier releases stay buildable with `make signoff` at their own commits:
1.2 (commit fe0bcd2, run r18, release 1.1 with ECO 1, which added the
register FRAME_LOAD), 1.1 (commit 1ade56e, run r16) and 1.0 (commit 6ffd397,
run r13).

The figures below come from run r22 unless a row names another run; runs
r20 (working tree), r21 and r22 built the same final DEF. Figures that rest
on the SRAM power figures of the requirements are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, SS with 5% OCV | 1176 ps, slack >= 0 | +91.5 ps (func) | r22 |
| Hold, SS, TT and FF | slack >= 0 | +1.3 ps (FF, from `scan_in[5]`), +9.3 ps (TT), +19.2 ps (SS) | r22 |
| Port budgets (arc 470 ps, score 590 ps, words 530 ps, AHB 1250 ps) | met | met in both modes at every corner | r22 |
| Clock insertion / skew, SS | 350 ps / 80 ps | 284 ps mean arrival at the port registers (sign-off); 329 ps / 64 ps at the slowest pin (project script) | r22; r21 (script) |
| SLVT share | at most 35% of cells | 0.7% of 128,022 cells (project script on the final DEF) | r21 |
| Sustained rate, full-beam frames, lowest of the workload's five graphs | 1.2 arcs per cycle (0.6 per lane) | 1.375 (0.688 per lane); 1.243 at a 64-cycle fetch latency | r22, bench `test=workload`; r19 |
| Sustained rate, lowest of 25 graphs of the workload's shape, 32-cycle fetch latency | 1.2 | **1.196 (graph 14), missed**; 24 of 25 graphs at 1.2 or more | r19, r21, `make graph-rates` |
| Sustained rate over 200-frame streams | 1.2 | **0.990 (graph 14), 1.000 (graph 25), missed**; 1.287 (graph 1) | r19, r21, `make stream-rate` |
| Static IR drop per rail at the workload's power | 2.4% (3% at 1.25 times) | 1.70% VDD, 1.22% VSS at 78.9 mW (estimate) | r22 |
| Static IR drop at 1.25 times the power | 3% | 2.12% VDD, 1.53% VSS (project script, estimate) | r21 |
| Power, peak workload | | 78.9 mW (estimate) | r22 |
| Standard cells | 100,000 planned, 150,000 limit | 115,818 after synthesis (115,460 counted by sign-off, buffers and ties aside) | r21; r22 (sign-off) |
| Outline at RTL freeze, utilization | 240 x 240 um, 53% | 240 x 240 um die, core (2, 2) to (238, 238); 58.4% placed | r21 |
| Router markers, DRC, LVS | none | 0, 0, clean | r22 |
| Scan capture, 10 ns on `clk` and `hclk` | slack >= 0 | setup +998.7 ps (SS), hold +0.4 ps (FF), no unconstrained endpoint | r21, `make capture-timing` |
| Coverage, lines / branches | 90% / 90% | 99.0% / 97.2% | r22 |
| Mutants caught, all / control | 85% / 70% | 26 of 30 / 20 of 20 | r22 |

## Status

The RTL was frozen at commit a6839f2. Each later change had its reason from
a failing figure and its own review: every epsilon request split over both
lanes (release 1.0, run r12, review rows T1 to T7); the overlapped sweeper,
two prefetched entries per bank and the epsilon pass's source COMMIT
(release 1.1, run r15, rows U1 to U8 and V1 to V5); FRAME_LOAD as ECO 1 on
release 1.1's routed database (release 1.2, runs r17 and r18, rows W1 to
W6); and the rate changes of release 1.3 (runs r19 to r22, rows X1 to X7).
The ECO stages stay in `flow/` for the next change on a routed database;
they were last run in run r18, on release 1.1's database.

Closed:
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
  the integration notes (`doc/integration.rst`) and the review table
  (`doc/design_review.rst`), with every finding fixed.
- The full RTL at two lanes with all 13 macros, the reference model, the
  top-level testbench with twelve runs (the workload on five graphs, locked)
  and unit benches, all passing. The unit benches of the four units changed
  in release 1.3 each hold a test that fails on release 1.2's unit.
- The cause of each frame's cost, counted per part and per lane-cycle on
  five graphs at two latencies (`tests/perf/run_cause_probe.sh`, run r19),
  and the specification's Frame cost and sustained rate rewritten from it.
- Constraints for the `func` and `shift` modes and for scan capture,
  synthesis, floorplan, grid, scan (eight chains), clock tree on the planned
  trunk and risers, routing, the GDS and the hand-off views: LEF abstract,
  timing models for both modes at SS and FF, SPEF per corner, SDC per mode
  that times every port when read alone, netlists and pin order (`make
  views`, checked by `make views-check`, which rebuilds by content).
- Release 1.3 (commit a7de868): the whole sign-off (SIGNOFF PASS, with the
  figures recorded in `runs/signoff.csv`) and the project's own checks in
  the working tree (run r20) and from a clean checkout (run r21), and the
  release run on the clean checkout's layout (run r22). The own checks are
  scan shift through every chain, the four-state reset simulation on RTL
  and netlist, the SLVT share, the clock insertion and skew report, the IR
  drop at 1.25 times the workload's power, the scan capture timing and the
  views' checks. The hand-off views were rebuilt by that `make signoff` and
  passed their checks.
- Releases 1.0 to 1.2 with their clean-checkout and release runs (r13, r16,
  r18).

Open and known weaknesses:
- The sustained rate on 25 graphs of the workload's shape is 1.196 at the
  32-cycle fetch latency (graph 14), below 1.2 (`signoff/pending`, key
  `graph-rates`), after three attempts in release 1.1 and three in release
  1.3. Graph 14 misses at every latency, and graph 25 at 64 cycles. The
  reference pipeline, one operation a cycle for the commits, allocations,
  increments and sweeps, limits these word-heavy frames.
- Over streams of 200 frames the rate is about 1.0 on graphs 14 and 25
  (`signoff/pending`, key `stream-rate`): more entries stay live, and the
  sweeper, which gets only the reference pipeline's spare cycles, leaves the
  free list empty in most frames after the sixteenth. A reference pipeline
  that makes two operations a cycle would be the next change.
- Hold at FF has +1.3 ps of margin at sign-off and +0.4 ps in the capture
  check, on the path from `scan_in[5]` to the head of chain 5 (runs r20 to
  r22), against +8.0 ps in release 1.1.
  Flat timing at a top can read a few ps worse hold.
- Placed utilization is 58.4%, against about 53% at RTL freeze, and the
  floorplan check's ceiling was raised from 58% to 60%. 427 of 470 pins
  moved along their edges against release 1.2, with the new netlist.
- Four mutants survive on the top-level bench: a stabilizer tag write that
  changes only cycle timing, a fault in the carry network of a lane's sum
  that no output appears to use, the reset of the reference counter's write
  stage flags, which the unit bench `history_tb` catches, and a stuck bit in
  one bank's epsilon work-list pick, which `token_bank_tb` catches.
- The long-stream bench `tests/perf/stream_rate_tb.sv` repeats about a
  hundred lines of the locked testbench's setup, because that testbench
  cannot be changed to share them.
- The timing models are up to 11.8 ps pessimistic on two port groups (the
  latest AHB read data and the word inputs' setup), for a reason not found
  (run r21). The LEF abstract closes M1 to M9 over the
  whole block. Capture needs `clk` and `hclk` pulsed in separate cycles.
- FRAME_LOAD's cycle field saturates in every frame in live operation,
  where scores arrive in real time, as the specification states.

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
| `tests/perf/run_frame_probe.sh` | Cycles of each workload frame by part, per graph, and the backpointer pool by frame |
| `tests/perf/run_cause_probe.sh` | Each full-beam frame's parts and the cause of every lane-cycle, bank port cycle and request stall, tabled by graph |
| `make stream-rate` | The rate over one stream of 200 frames on graphs 14, 25 and 1; fails below 1.2 |
| `make graph-rates` | The workload's rate on 25 graphs at fetch latencies of 32, 48 and 64 cycles; fails below 1.2 at 32 |
| `make capture-timing` (in `flow/views.mk`) | Scan capture timing at SS and FF on the final netlist |
| `make own-checks` | The project's own checks on the latest layout; a failed check listed in `signoff/pending` is reported as open |
| `make signoff` | From a clean checkout: every stage to the GDS and the views, the view and capture checks, the whole sign-off and the own checks on the final layout |
| `make eco-final` (in `flow/eco.mk`) | For an ECO named at the top of `flow/eco.mk`: the patched copy, its synthesis, the ECO's stages on the start database, the GDS, the picture and the clock report |
| `make eco-views-compare` | The ECO's views and their checks, and the LEF abstract and pin order compared with the start layout's |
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
| `eco/` | The script that applies an ECO's patches to a copy of the sources |
| `tests/` | Unit benches, the model self-test, the scan and four-state checks and test cases |
| `constraints/` | SDC for the `func` and `shift` modes, and for scan capture |
| `flow/` | Layout stages, settings, bump map, hand-off views and checks |
| `tools/` | Tool include, synthesis script and tool notes |
| `signoff/` | Sign-off configuration, locked limits, bump feed points and open items |
| `doc/` | Specification, interface, integration notes and review table |
| `runs/` | Table of runs and a record of each run that decided something |
