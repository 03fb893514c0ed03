# Wadi-WFST

Wadi-WFST is the streaming WFST decoder block of a live-captioning server
chip: one speech stream's beam search through a recognition graph whose arcs
come from the neighbouring graph-fetch block. It has two arc-expansion lanes,
four hashed token banks, beam and histogram pruning, a backpointer store with
reference counts and a sweeper, and a stabilizer that emits a word as soon as
every surviving hypothesis agrees on it. It is one flat level,
`wfst_decoder`, in ASAP7 at 850 MHz with 13 SRAM macros.

![Release 1.2 layout, run r18, with the cells of ECO 1 marked in red](runs/r18_eco.png)

**Release 1.2 is commit fe0bcd2: release 1.1 with ECO 1, which adds the
read-only register FRAME_LOAD (the arc beats and cycles of each frame's rate
window) as a functional ECO on release 1.1's routed database.** In run r18,
`make signoff` from a clean checkout of commit b58866d, whose sources and
layout scripts fe0bcd2 keeps and whose make rules it completes, rebuilt
release 1.1, applied the ECO, and signed the ECO off at the release bars
(`signoff run signoff/wfst_decoder_eco1.toml --release`: SIGNOFF PASS, 29
checks passed, frozen check and goals met). Its parallel phase skipped
release 1.1's sign-off for want of three make rules, so `make
signoff-release11` of fe0bcd2 signed release 1.1 off in the same build
(SIGNOFF PASS, 28 checks passed, with run r16's figures). Every project check passed on both layouts except the
sustained rate on 25 graphs, which is release 1.1's and stands in
`signoff/pending`, so the design is not signed off in full. The figures below come from run r18's ECO
layout unless a row names another run. Later commits change only documents
and run records. Figures that rest on the SRAM power figures of the
requirements are estimates.

Release 1.2 is built by `make signoff` at its own commit, fe0bcd2. Release
1.1 (commit 1ade56e, run r16) and release 1.0 (commit 6ffd397, run r13)
stay buildable from their own commits. After release 1.2, FRAME_LOAD was
folded into the RTL and the testbench (the testbench now equals its locked
copy), ECO 1's patches and sign-off configuration were removed, and `make`
builds the block from the sources afresh. The ECO stages stay in `flow/`
for the next change on a routed database; they were last run in run r18,
on release 1.1's database. No layout of the folded sources has been built
yet, so the figures below are release 1.2's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, SS with 5% OCV | 1176 ps, slack >= 0 | +165.2 ps (func), +976.7 ps (shift) | r18 |
| Hold, SS, TT and FF | slack >= 0 | +7.3 ps (FF), +25.5 ps (SS) | r18 |
| Port budgets (arc 470 ps, score 590 ps, words 530 ps, AHB 1250 ps) | met | met in both modes at every corner | r18 |
| Clock insertion / skew, SS | 350 ps / 80 ps | 279 ps mean arrival at the port registers (sign-off); 313 ps / 47 ps at the slowest pin (project script) | r18 |
| SLVT share | at most 35% of cells | 1.1% of 110,366 cells (project script on the final DEF) | r18 |
| Sustained rate, full-beam frames, lowest of the workload's five graphs | 1.2 arcs per cycle (0.6 per lane) | 1.239 (0.620 per lane) | r18, bench `test=workload` |
| Sustained rate, lowest of 25 graphs of the workload's shape, 32-cycle fetch latency | 1.2 | **1.145 (graph 14), missed**; 23 of 25 graphs at 1.2 or more | r15, r18, `make graph-rates` |
| Static IR drop per rail at the workload's power | 2.4% (3% at 1.25 times) | 1.61% VDD, 1.14% VSS at 74.1 mW (estimate) | r18 |
| Static IR drop at 1.25 times the power | 3% | 2.00% VDD, 1.43% VSS (project script, estimate) | r18 |
| Power, peak workload | | 74.1 mW (estimate) | r18 |
| Standard cells | about 97,000 planned, 100,000 limit | 100,351 after the patched copy's synthesis (100,095 counted by sign-off, buffers and ties aside) | r18 |
| Outline at RTL freeze, utilization | 240 x 240 um, 53% | 240 x 240 um die, core (2, 2) to (238, 238); 54.5% placed | r18 |
| Router markers, DRC, LVS | none | 0, 0, clean | r18 |
| Scan capture, 10 ns on `clk` and `hclk` | slack >= 0 | setup +975.9 ps (SS), hold +8.4 ps (FF), no unconstrained endpoint | r18, `make capture-timing` on the ECO's views |
| Coverage, lines / branches | 90% / 90% | 99.0% / 97.2% | r18 |
| Mutants caught, all / control | 85% / 70% | 27 of 30 / 20 of 20 | r18 |
| ECO 1: cells added, removed, moved; nets rerouted | at most 810, 200, 0; 1500 (the specification's ECO section) | 715, 94, 0; 1,248; no start cell moved, clock tree and placement frozen but for the listed cells | r18 |
| ECO 1: run time from release 1.1's routed database to the GDS | | 209 s at 8 threads | r18 |

## Status

The RTL was frozen at commit a6839f2. Two changes followed, each with its
reason from a failing figure. Every epsilon request is split over both lanes
(release 1.0, commit c473347, run r12, review rows T1 to T7). In release 1.1
the sweeper overlaps up to four visits, each bank holds two prefetched
backpointer entries, and an epsilon word win commits its source's entry
(commits fc116f2 and dfc99b7, run r15, review rows U1 to U8 and V1 to V5),
because the free list of backpointer entries ran dry in word-heavy frames
and three of 25 graphs of the workload's shape missed 1.2. Release 1.2 adds
FRAME_LOAD as ECO 1 (review rows W1 to W6), with the RTL, unit bench and
testbench changes as patches in `eco/` and the layout change as the scripted
stages `flow/eco_*.tcl` on release 1.1's routed database (runs r17 and r18).

Closed:
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
  the integration notes (`doc/integration.rst`) and the review table
  (`doc/design_review.rst`), with every finding fixed.
- The full RTL at two lanes with all 13 macros, the reference model, the
  top-level testbench with twelve runs (the workload on five graphs, locked)
  and unit benches, all passing.
- Constraints for the `func` and `shift` modes and for scan capture,
  synthesis, floorplan, grid, scan (eight chains), clock tree on the planned
  trunk and risers, routing, the GDS and the hand-off views: LEF abstract,
  timing models for both modes at SS and FF, SPEF per corner, SDC per mode
  that times every port when read alone, netlists and pin order (`make
  views`, checked by `make views-check`, which rebuilds by content).
- The whole sign-off, the release run and the project's own checks on the
  release 1.1 layout (run r16): scan shift through every chain, the
  four-state reset simulation, the SLVT share, the clock insertion and skew
  report, the IR drop at 1.25 times the workload's power and the scan
  capture timing.
- The free list no longer runs dry: on 25 graphs it was empty for one cycle
  in all measured frames, against up to 131 cycles a frame (run r15).
- ECO 1 (release 1.2): FRAME_LOAD specified, reviewed, patched and tested
  (a unit test and the patched testbench, both failing on release 1.1's RTL
  where the behaviour differs); the ECO's stages turn release 1.1's routed
  database into a GDS with no start cell moved; its sign-off configuration
  `signoff/wfst_decoder_eco1.toml` gave SIGNOFF PASS at the release bars
  with the frozen check and its goals met; the views were rebuilt from the
  ECO's database with their checks, and the LEF abstract and pin order are
  release 1.1's. The own checks ran on the ECO's netlist and layout, and the
  four-state reset simulation now runs on the routed netlist as well as on
  the RTL, for both releases.

Open and known weaknesses:
- The sustained rate on 25 graphs of the workload's shape is 1.145 at the
  32-cycle fetch latency (graph 14), below 1.2 (`signoff/pending`, key
  `graph-rates`). Graphs 14 and 25 miss at every latency. Their epsilon passes
  are short, so the next frame's score reload is not hidden, their frames
  carry only 870 to 960 arcs, and bank queue credits hold their emitting
  passes near 1.4 arcs per cycle. Three attempts were made (run r15). The
  workload's own five graphs reach 1.2 at 32 cycles only (1.189 at 48).
- Hold at FF has +7.3 ps of margin (+8.0 ps in release 1.1). Flat timing at a top can read a few ps
  worse hold.
- Three mutants survive on the top-level bench: a stabilizer tag write that
  changes only cycle timing, a fault in the carry network of a lane's sum
  that no output appears to use, and the reset of the reference counter's
  write stage flags, which the unit bench `history_tb` catches.
- The timing models are up to 7.5 ps pessimistic on a few port groups, for a
  reason not found (run r16). The LEF abstract closes M1 to M9 over the
  whole block. Capture needs `clk` and `hclk` pulsed in separate cycles.
- Streams longer than 16 frames, in which the sweeper revisits used entries,
  were not measured for rate.
- Run r18's `make signoff` skipped release 1.1's sign-off in its parallel
  phase, for want of make rules that commit fe0bcd2 added; release 1.1's
  sign-off and own checks then ran from `make signoff-release11` in the same
  clean build (see `runs/r18_release.rst`). A fresh `make signoff` of
  fe0bcd2 was not run.
- The ECO picks the cones to copy by random simulation and by the registers
  that they read; cones that only read other existing registers are left as
  placed and rest on sign-off's equivalence and RTL checks, which passed.
  The project's own equivalence script gives no answer on the final netlist
  within its budget.
- The ECO added a clock leaf buffer on `hclk`, which raised that clock's
  skew from 1.6 to 9.5 ps, and its worst hold path, a scan hop from a new
  flop, has +7.3 ps at FF.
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
