# Wadi-WFST

Wadi-WFST is the streaming WFST decoder block of a live-captioning server
chip: one speech stream's beam search through a recognition graph whose arcs
come from the neighbouring graph-fetch block. It has two arc-expansion lanes,
four hashed token banks, beam and histogram pruning, a backpointer store with
reference counts and a sweeper, and a stabilizer that emits a word as soon as
every surviving hypothesis agrees on it. It is one flat level,
`wfst_decoder`, in ASAP7 at 850 MHz with 13 SRAM macros.

![Layout of run r30, release 1.5, with ECO 2's cells in red](runs/r30_eco.png)

**The latest release is 1.5, commit 2796baf (run r30), release 1.4 with
ECO 2.** The ECO, made on release 1.4's routed database, makes the top field
of the register FRAME_LOAD count a frame's busy cycles, so software can read
each decoder's load in live operation. From a clean checkout of that commit
with an empty build folder, `make signoff`, as one command, built release 1.4
from its RTL to the GDS and its views and signed it off, ran ECO 2's stages
on that routed database, built and checked the ECO's views, and signed off
the ECO's layout at the release bars (`signoff run
signoff/wfst_decoder_eco2.toml --release`): SIGNOFF PASS for both
configurations, with every own check passing on both layouts. The ECO added
90 cells, removed 79, moved none and changed no pin. Later commits change
the testbench patch, documents and run records, not the layout.

Earlier releases stay buildable with `make signoff` at their own commits:
1.4 (commit 11ac324, run r27), 1.3 (commit a7de868, run r22), 1.2 (commit
fe0bcd2, run r18, release 1.1 with ECO 1, which added the register
FRAME_LOAD), 1.1 (commit 1ade56e, run r16) and 1.0 (commit 6ffd397, run
r13). Release 1.5's RTL, testbench and specification are release 1.4's
sources with the patches in `eco/`, which `make` applies to a copy under
`build/eco/src`.

The figures below come from run r30, the ECO's layout in the clean-checkout
run of commit 2796baf, unless a row names another run. Figures that rest on
the SRAM power figures of the requirements are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, SS with 5% OCV | 1176 ps, slack >= 0 | +111.2 ps (func) | r30 |
| Hold, SS, TT and FF | slack >= 0 | +10.9 ps (FF), +19.1 ps (TT), +30.2 ps (SS) | r30 |
| Port budgets (arc 470 ps, score 590 ps, words 530 ps, AHB 1250 ps) | met | met in both modes at every corner | r30 |
| Clock insertion / skew, SS | 350 ps / 80 ps | 279 ps mean arrival at the port registers (sign-off); 313 ps / 54 ps at the slowest pin (project script) | r30 |
| SLVT share | at most 35% of cells | 1.2% of 128,625 cells (project script on the final DEF) | r30 |
| Sustained rate, full-beam frames, lowest of the workload's five graphs | 1.2 arcs per cycle (0.6 per lane) | 1.440 (0.720 per lane); 1.379 at a 48-cycle fetch latency, 1.273 at 64 | r30, bench `test=workload`; r24 |
| Sustained rate, lowest of 25 graphs of the workload's shape, 32-cycle fetch latency | 1.2 | 1.277 (graph 25); all 25 at 1.2 or more at 32 and 48 cycles | r30, `make graph-rates` on the patched copy |
| Sustained rate over 200-frame streams, whole stream and last 50 frames | 1.2 | 1.267 and 1.247 (graph 14), 1.263 and 1.296 (graph 25), 1.513 and 1.494 (graph 1) | r30, `make stream-rate` on the patched copy |
| FRAME_LOAD busy count, largest of the 25 graphs and the 200-frame streams at 32, 48 and 64 cycles | below 0xFFFF | 1,178, none saturated | r28, `make eco-busy-peak` |
| Static IR drop per rail at the workload's power | 2.4% (3% at 1.25 times) | 1.72% VDD, 1.24% VSS at 80.1 mW (estimate) | r30 |
| Static IR drop at 1.25 times the power | 3% | 2.14% VDD, 1.55% VSS (project script, estimate) | r30 |
| Power, peak workload | | 80.1 mW (estimate) | r30 |
| Standard cells | 100,000 planned, 150,000 limit | 115,924 after synthesis of the patched copy (115,911 counted by sign-off); 136,079 in the final layout | r30 |
| Outline at RTL freeze, utilization | 240 x 240 um, 53% | 240 x 240 um die, core (2, 2) to (238, 238); 58.1% placed (release 1.4), 58.8% final | r26, r30 |
| ECO 2: cells added, removed, moved; nets rerouted | 112, 100, 0, 300 (the ECO's goals) | 90, 79, 0, 217 | r30 |
| Router markers, DRC, LVS | none | 0, 0, clean | r30 |
| Scan capture, 10 ns on `clk` and `hclk` | slack >= 0 | setup +981.6 ps (SS), hold +11.7 ps (FF), no unconstrained endpoint | r30, `make eco-views-compare` |
| Coverage, lines / branches | 90% / 90% | 99.3% / 98.0% | r30 |
| Mutants caught, all / control | 85% / 70% | 26 of 30 / 19 of 20 (the same survivors as release 1.4, none in the ECO's logic) | r30 |

## Status

The RTL was frozen at commit a6839f2. Each later change had its reason from
a failing figure and its own review: every epsilon request split over both
lanes (release 1.0, run r12, review rows T1 to T7); the overlapped sweeper,
two prefetched entries per bank and the epsilon pass's source COMMIT
(release 1.1, run r15, rows U1 to U8 and V1 to V5); FRAME_LOAD as ECO 1 on
release 1.1's routed database (release 1.2, runs r17 and r18, rows W1 to
W6); the rate changes of release 1.3 (runs r19 to r22, rows X1 to X7); and
the long-stream changes of release 1.4 (runs r23 to r27, rows Y1 to Y4, Z1
to Z7 and Q1 to Q3); and FRAME_LOAD's busy count as ECO 2 on release 1.4's
routed database (release 1.5, runs r28 to r30, rows P1 to P4).

Closed:
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
  the integration notes (`doc/integration.rst`) and the review table
  (`doc/design_review.rst`), with every finding fixed.
- The full RTL at two lanes with all 13 macros, the reference model, the
  top-level testbench with twelve runs (the workload on five graphs, locked)
  and unit benches, all passing. The units changed in release 1.4 each have
  a unit bench that fails on release 1.3's unit (`ref_counter_tb`,
  `sweep_skip_tb`, `walk_rate_tb`).
- The causes of long streams' cost, counted per frame and per 10-frame block
  on 200-frame streams (`tests/perf/run_stream_probe.sh`, runs r23 and r24),
  and the specification's Liveness and Frame cost and sustained rate
  sections rewritten from them.
- Both rate checks: the lowest of 25 graphs and the 200-frame streams,
  including their last 50 frames, reach 1.2 up to a 48-cycle fetch latency
  (run r24). `signoff/pending` is empty.
- Pins held to release 1.3's places by a pin file that the floorplan reads,
  and checked by `make views-check`, which fails on a moved, added or
  removed pin (run r25). Hold at FF of +10.9 ps at sign-off and +12.0 ps in
  the capture check, after the flow's port budgets were read on real wires
  and the chains' heads moved near the clock root (run r25).
- Constraints for the `func` and `shift` modes and for scan capture,
  synthesis, floorplan, grid, scan (eight chains), clock tree on the planned
  trunk and risers, routing, the GDS and the hand-off views: LEF abstract,
  timing models for both modes at SS and FF, SPEF per corner, SDC per mode
  that times every port when read alone, netlists and pin order (`make
  views`, checked by `make views-check`, which rebuilds by content). The
  models agree with the block within 1.4 ps.
- Release 1.4 (commit 11ac324): the whole sign-off with the figures recorded
  in `runs/signoff.csv` in the working tree (run r25), `make signoff` from a
  clean checkout with every own check passing (run r26), and the release run
  on that layout (run r27). The own checks are scan shift through every
  chain, the four-state reset simulation on RTL and netlist, the SLVT share,
  the clock insertion and skew report, the IR drop at 1.25 times the
  workload's power, the scan capture timing, the views' checks and both rate
  checks.
- Release 1.5 (commit 2796baf): ECO 2 as scripted stages on release 1.4's
  routed database (`flow/eco.mk`, `flow/eco_*.tcl`) under its own sign-off
  configuration, `signoff/wfst_decoder_eco2.toml`, with a frozen check
  whose exceptions the ECO's manifest gives and whose goals bound the cells
  added, removed and moved, the nets rerouted, and setup and hold against
  release 1.4. The ECO's patches (`eco/`) hold the RTL, the specification's
  Frame load section and the interface's FRAME_LOAD row, the testbench, a
  unit bench (`frame_load_tb`, which fails on release 1.4's counter) and a
  probe of the busy count's peak. The whole sign-off of the ECO's layout in
  the working tree with its figures recorded (run r29), and `make signoff`
  from a clean checkout, which signed off release 1.4 and then the ECO at
  the release bars with every own check and view check passing (run r30).
  The views were rebuilt from the ECO's layout: all 470 pins equal the held
  places, and the abstract and pin order equal release 1.4's.
- Releases 1.0 to 1.4 with their clean-checkout and release runs (r13, r16,
  r18, r22, r26 and r27).

Open and known weaknesses:
- The rates reach 1.2 only up to a 48-cycle fetch latency: at 64 cycles
  graphs 14 and 25 give 1.157 and 1.132 on 16 frames and 1.174 and 1.188 over
  200 frames. The backpointer SRAM port is now the shared limit of long
  streams, busy in about 87% of the emitting pass's cycles (run r24), and the
  third quarter of graph 25's stream runs at 1.204.
- Placed utilization is 58.1%, against about 53% at RTL freeze, so the
  floorplan check's ceiling stays at 60% (it would have gone back to 58%
  below that).
- Four mutants of the whole draw and one of the control draw survive on the
  top-level bench. The unit benches catch three of the four in logic that
  release 1.4 changed, on mutated copies; the fourth, a chain mark written
  where a visited mark belongs, changes no output and no read, and a lane's
  carry-network fault survives as in release 1.3 (run r25).
- The long-stream bench `tests/perf/stream_rate_tb.sv` repeats about a
  hundred lines of the locked testbench's setup, because that testbench
  cannot be changed to share them.
- The LEF abstract closes M1 to M9 over the whole block. Capture needs `clk`
  and `hclk` pulsed in separate cycles.
- Release 1.5's sources are release 1.4's with patches: `rtl/`, `tb/` and
  `doc/spec.rst` describe release 1.4, and the patched copy under
  `build/eco/src` describes release 1.5. The locked testbench stays
  release 1.4's.
- A frame whose own scores arrive late counts the cycles its arcs wait for
  them, and its later work can differ with the sweeper's state after a
  wait, so only a frame's independence from its successor's scores is
  exact (specification, Busy cycles).
- A mutant that counts the wait one cycle early survives on the top-level
  testbench, because it never moves a wait across a window's edge;
  `frame_load_tb` catches it.
- `make signoff`'s ECO sign-off is the release-bar run; it was not run a
  second time on its own.

## Use

The test command, which CI runs, is:

    make ci

It lints the RTL, runs the unit benches and the model self-test, runs the
sign-off command's function checks (lock, design, bench and mutants) on the
RTL, and runs the flow through global placement with its constraint, macro,
supply, floorplan and scan checks, the equivalence proof of that netlist
against the RTL, and the sign-off command's early checks on the placed
design. It then applies ECO 2's patches to a copy, runs the copy's unit
benches (and shows the frame load bench failing on release 1.4's counter),
and runs the sign-off command's function checks on the copy under the ECO's
configuration. CI passed on commit 2796baf in 40 minutes, run at low
priority beside run r30. Other targets:

| Target | What it does |
|---|---|
| `make place` | Synthesis through detailed placement |
| `make final` (in `flow/flow.mk`) | Clock tree, routing, fill, GDS, pictures and the clock report |
| `make bench` | The top-level testbench, all runs |
| `make views` (in `flow/views.mk`) | Hand-off views: LEF abstract, timing models and SDC per mode, SPEF per corner, netlists, pin order |
| `make views-check` | Each hand-off SDC read alone, models against the block, pin access of the abstract, supply straps under the bumps |
| `tests/perf/run_frame_probe.sh` | Cycles of each workload frame by part, per graph, and the backpointer pool by frame |
| `tests/perf/run_cause_probe.sh` | Each full-beam frame's parts and the cause of every lane-cycle, bank port cycle and request stall, tabled by graph |
| `tests/perf/run_stream_probe.sh` | Each frame of 200-frame streams by part, with the pool by liveness rule, the sweeper, the reference operations, the backpointer port and the stabilizer, in 10-frame blocks (`PROBE_RTL` takes another RTL folder) |
| `make stream-rate` | The rate over one stream of 200 frames on graphs 14, 25 and 1; fails below 1.2 over the stream or its last 50 frames |
| `make graph-rates` | The workload's rate on 25 graphs at fetch latencies of 32, 48 and 64 cycles; fails below 1.2 at 32 |
| `make capture-timing` (in `flow/views.mk`) | Scan capture timing at SS and FF on the final netlist |
| `make own-checks` | The project's own checks on the latest layout; a failed check listed in `signoff/pending` is reported as open |
| `make signoff` | From a clean checkout: release 1.4 to the GDS and its views with their checks, its whole sign-off and own checks, then ECO 2's stages, views and checks, its sign-off at the release bars and the own checks on its layout |
| `make eco-final` (in `flow/eco.mk`) | For an ECO named at the top of `flow/eco.mk`: the patched copy, its synthesis, the ECO's stages on the start database, the GDS, the picture and the clock report |
| `make eco-views-compare` | The ECO's views and their checks, and the LEF abstract and pin order compared with the start layout's |
| `make eco-busy-peak` | The largest FRAME_LOAD busy count of the 25 graphs and the 200-frame streams at three fetch latencies, on the patched copy |
| `make eco-except` | Writes the ECO's frozen exceptions from its manifest into `signoff/`, which `make eco-except-check` compares |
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
| `eco/` | ECO 2's patches and the script that applies them to a copy of the sources |
| `tests/` | Unit benches, the model self-test, the scan and four-state checks and test cases |
| `constraints/` | SDC for the `func` and `shift` modes, and for scan capture |
| `flow/` | Layout stages, settings, bump map, hand-off views and checks |
| `tools/` | Tool include, synthesis script and tool notes |
| `signoff/` | Sign-off configuration, locked limits, bump feed points and open items |
| `doc/` | Specification, interface, integration notes and review table |
| `runs/` | Table of runs and a record of each run that decided something |
