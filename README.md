# Wadi-WFST

Wadi-WFST is the streaming WFST decoder block of a live-captioning server
chip: one speech stream's beam search through a recognition graph whose arcs
come from the neighbouring graph-fetch block. It has two arc-expansion lanes,
four hashed token banks, beam and histogram pruning, a backpointer store with
reference counts and a sweeper, and a stabilizer that emits a word as soon as
every surviving hypothesis agrees on it. It is one flat level,
`wfst_decoder`, in ASAP7 at 850 MHz with 13 SRAM macros.

![Layout of release 1.7 (runs r35 and r36), with the spare cells in red](runs/r35_layout.png)

**The latest release is 1.7, commit 4689346 (run r36), and it is not signed
off: sign-off gives SIGNOFF OPEN, with the mutant check open at 25 of 30
against 26.** Release 1.7 rebuilds release 1.6 on the frozen outline with
the pins held. WORDS now counts records as they enter the word FIFO, and the
SRAM macros' setup and hold values carry the 10% derate of their
typical-only Liberty, as their delays do. From a clean checkout of commit
4689346 with an empty build folder, `make signoff`, as one command, built
every stage to the GDS and the views with their checks, ran the whole
sign-off (27 checks passed, the mutants open as listed in `signoff/pending`)
and the project's own checks on the final layout, which all passed. The
target then failed in the clock report of the tree stage, whose estimated
wires give 351.5 ps of insertion against 350 ps (337.7 ps on the final
layout). The release run on that layout (`signoff run
signoff/wfst_decoder.toml --release`) fails on the open mutant item, as the
release bars allow no open item. The placed utilization of 54.2% misses the
target of 53%. All three items are listed in `signoff/pending`. Later
commits change only documents, run records and that list.

Earlier releases stay buildable with `make signoff` at their own commits:
1.6 (commit 37cbccb, run r34), 1.5 (commit 2796baf, run r30, release 1.4
with ECO 2, signed off), 1.4 (commit 11ac324, run r27), 1.3 (commit
a7de868, run r22), 1.2 (commit fe0bcd2, run r18), 1.1 (commit 1ade56e, run
r16) and 1.0 (commit 6ffd397, run r13). The ECO stages in `flow/eco.mk` and
`eco/apply.sh` are not used by release 1.7; ECO 2 last ran with them at
commit 2796baf.

The figures below come from run r36, the clean-checkout run of commit
4689346, unless a row names another run. Figures that rest on the SRAM
power figures of the requirements, or on the SRAM macros' typical-only
Liberty, are estimates.

| Target | Limit | Release 1.7 (r36) | Release 1.6 (r34) |
|---|---|---|---|
| Core clock, setup, SS with 5% OCV | 1176 ps, slack >= 0 | +114.5 ps; at the SRAM inputs +120.5 ps with their 55 ps setup (estimate on typical-only SRAM Liberty, run r35's `runs/r35_macro_inputs.tcl`) | +123.6 ps |
| Hold, FF, both modes | slack >= 0 | +9.9 ps (an arc stream input); at the SRAM inputs +13.4 ps with their 55 ps hold (estimate on typical-only SRAM Liberty, run r35) | +10.7 ps |
| Port budgets (arc 470 ps, score 590 ps, words 530 ps, AHB 1250 ps) | met | met in both modes at every corner | met |
| Clock insertion / skew, SS | 350 ps / 80 ps | 337.7 ps / 44.1 ps (project script); 306.3 ps mean arrival at the port registers (sign-off) | 301.6 ps / 25.5 ps |
| SLVT share | at most 35% of cells | 5.0% of 117,158 cells (project script on the final DEF) | 4.8% |
| Power, peak workload (estimate) | release target 72.0 mW | 71.1 mW | 70.3 mW |
| Static IR drop per rail at the workload's power (estimate) | 2.4% (3% at 1.25 times) | 1.70% VDD, 1.22% VSS | 1.64%, 1.26% |
| Static IR drop at 1.25 times the power (estimate) | 3% | 2.12% VDD, 1.52% VSS (project script) | 2.04%, 1.58% |
| Placed utilization (floorplan check) | release target 53% | 54.2% (open, `signoff/pending`) | 54.1% |
| Final utilization | | 58.9% | 58.1% |
| Standard cells after synthesis / in the final layout | 150,000 limit | 91,234 (sign-off's count) / 124,612 | 91,424 / 120,734 |
| Sustained rate, lowest of the workload's five graphs | 1.2 arcs per cycle | 1.440 | 1.440 |
| Sustained rate, lowest of 25 graphs at 32 cycles; 200-frame streams | 1.2 | 1.277 (graph 25), all 25 at 1.2 or more at 32 and 48 cycles (1.237 lowest at 48); 1.267, 1.263 and 1.513 (graphs 14, 25, 1), last 50 frames 1.247, 1.296, 1.494 | 1.277 (graph 25); 1.267, 1.263, 1.513 |
| Scan capture, 10 ns on `clk` and `hclk` | slack >= 0 | setup +987.4 ps (SS), hold +10.4 ps (FF) | +984.3 ps, +12.0 ps |
| LEF abstract and pin order | equal to release 1.5's | equal (470 of 470 pins at their held places) | equal |
| Router markers, DRC, LVS | none | 0, 0, clean | 0, 0, clean |
| Coverage, lines / branches | 90% / 90% | 99.3% / 98.0% | 99.3% / 98.0% |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 25 / 17 (open) | 25 / 17 (open) |

## Status

The RTL was frozen at commit a6839f2. Each later change had its reason from
a failing figure or a report and its own review: every epsilon request split
over both lanes (release 1.0, run r12, review rows T1 to T7); the overlapped
sweeper, two prefetched entries per bank and the epsilon pass's source
COMMIT (release 1.1, run r15, rows U1 to U8 and V1 to V5); FRAME_LOAD as ECO
1 (release 1.2, runs r17 and r18, rows W1 to W6); the rate changes of
release 1.3 (runs r19 to r22, rows X1 to X7); the long-stream changes of
release 1.4 (runs r23 to r27, rows Y1 to Y4, Z1 to Z7 and Q1 to Q3);
FRAME_LOAD's busy count as ECO 2 (release 1.5, runs r28 to r30, rows P1 to
P4); the register clock gates of release 1.6 (runs r31 and r32, rows G1
to G8); and WORDS counted as records enter the word FIFO (release 1.7, run
r35), with a unit bench that fails on release 1.6's count.

Closed:
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
  the integration notes (`doc/integration.rst`) and the review table
  (`doc/design_review.rst`), with every finding fixed.
- The full RTL at two lanes with all 13 macros, the reference model, the
  locked top-level testbench with twelve runs, the same testbench with two
  checkers bound into the design (`make bench-checks`: gated registers
  change only at a rising clock edge, and the walk tags equal one array),
  and unit benches, all passing. `make bench-checks` runs outside CI, since
  building the testbench with the checkers takes about 45 minutes.
- ECO 2 folded into the sources: `tb/` equals the locked testbench, and the
  specification and interface describe the busy count.
- WORDS counts records with a word as they enter the word FIFO. The word
  output's unit bench (`tests/unit/word_output_tb.sv`) fills the FIFO with
  `word_ready` low, reads WORDS while it is full and starts a stream with an
  earlier stream's records queued; `make unit-bad` shows it failing on
  release 1.6's count.
- The SRAM macros' setup and hold values carry the 10% derate (55 ps) in
  every mode and corner and in the hand-off SDC, and the layout meets them:
  +120.5 ps of setup at SS and +13.4 ps of hold at FF at the macro inputs
  (run r35, estimates on typical-only SRAM Liberty).
- Where the area and power go (run r31, `flow/area_report.py`,
  `flow/power_report.py`): by unit and class at RTL freeze, synthesis,
  placement and the final layout, the growth by stage, the power split and
  the clock gates' closed share. The peak occupancy of every queue held in
  flops (`make occupancy`).
- Register clock gates on every queue and list entry, reviewed (rows G1 to
  G8), with the clock tree that splits each gate into leaf-sized copies:
  power 80.1 to 70.3 mW, placed utilization 58.1% to 54.1%, clock insertion
  and skew 301.6 and 25.5 ps (run r32).
- Spare cells in the base layers (`flow/spares.tcl`), 823 in three regions
  found by query, with their check (`make spares`, seen failing on
  `make spares-bad`) and a picture with the spares marked.
- The LEF abstract and the pin order equal release 1.5's (`make
  views-compare`, seen failing on `make views-compare-bad`).
- Release 1.7's layout (run r36): setup +114.5 ps, hold +9.9 ps, clock
  337.7 ps and 44.1 ps, 71.1 mW, IR drop 2.12% at 1.25 times the power,
  SLVT 5.0%, the rates as in release 1.6, the capture check at +10.4 ps of
  hold, the views' checks, the spare check, scan shift through every chain
  and the four-state reset simulation on RTL and netlist; its figures are in
  `runs/signoff.csv` (run r35).
- Releases 1.0 to 1.6 with their clean-checkout and release runs (r13, r16,
  r18, r22, r26, r27, r30 and r34).
- The interface and specification state what a command written around a
  core reset does, that `hclk` may stop outside its reset, and when an
  emitting request's lane is chosen.

Open and known weaknesses:
- Release 1.7 is not signed off. `make signoff` from a clean checkout (run
  r36) gave SIGNOFF OPEN with 27 checks passed and every own check passing,
  then stopped in the tree stage's clock report (351.5 ps of insertion on
  estimated wires, 337.7 ps on the final layout), and the release run fails
  on the open mutant item. Both are listed in `signoff/pending`.
- The new layout's tree split the register gates into 4,250 copies against
  3,755, which raised the final insertion from 301.6 to 337.7 ps and the
  skew from 25.5 to 44.1 ps, and the larger skew added about 2,300 hold
  cells (run r35). Hold at FF is +9.9 ps, 0.8 ps below release 1.6 and
  0.1 ps below the +10 ps that release 1.6 held as its own target.
- Mutants: 25 of 30 caught against the bar of 26 (`signoff/pending`). The
  new survivor inverts the clock of one free-list entry's gate, which writes
  the entry half a cycle early and shows at no port. The gated-register
  checker of `make bench-checks` fails on such a fault (seen with every
  gate's clock inverted), but sign-off's bench may not reach inside the
  design, so the checkers run outside sign-off and cannot count. Two
  control survivors sit in the walk tags' group logic, where the tag
  checker failed on a group that takes every mark. The four other survivors
  are release 1.5's.
- Placed utilization 54.2% against the target of 53% (54.1% after three
  attempts in run r32, `signoff/pending`). The floorplan check's ceiling is
  55%.
- The rates reach 1.2 only up to a 48-cycle fetch latency: at 64 cycles
  graphs 14 and 25 give 1.157 and 1.132 on 16 frames and 1.174 and 1.188 over
  200 frames (run r24).
- The register clock gates cost 4.4 mW of their own in 3,755 copies in
  release 1.6, and the shift constraints, which time the gated flops, add
  hold cells on the scan hops (11,891 hold cells against 3,750, run r32).
- The long-stream bench `tests/perf/stream_rate_tb.sv` repeats about a
  hundred lines of the locked testbench's setup, because that testbench
  cannot be changed to share them.
- The LEF abstract closes M1 to M9 over the whole block. Capture needs `clk`
  and `hclk` pulsed in separate cycles.
- A frame whose own scores arrive late counts the cycles its arcs wait for
  them, so only a frame's independence from its successor's scores is exact
  (specification, Busy cycles).
- The lock check is N/A in a clean clone, which has no lock beside it.

## Use

The test command, which CI runs, is:

    make ci

It lints the RTL, runs the unit benches (and shows the frame load bench
failing on release 1.4's counter and the word output bench on release 1.6's
count) and the model self-test, runs the sign-off
command's function checks (lock, design, bench and mutants) on the RTL, and
runs the flow through global placement with its constraint, macro, supply,
floorplan and scan checks, the equivalence proof of that netlist against the
RTL, and the sign-off command's early checks on the placed design. CI
passed on commit 4689346 in 76 minutes, run with an empty home at low
priority beside run r36.
Other targets:

| Target | What it does |
|---|---|
| `make place` | Synthesis through detailed placement, with the spare cells |
| `make final` (in `flow/flow.mk`) | Clock tree, routing, fill, GDS, pictures and the clock report |
| `make bench` | The top-level testbench, all runs |
| `make bench-checks` | The same, with the gated-register and walk-tag checkers of `tests/bench/` bound into the design |
| `make views` (in `flow/views.mk`) | Hand-off views: LEF abstract, timing models and SDC per mode, SPEF per corner, netlists, pin order |
| `make views-check` | Each hand-off SDC read alone, models against the block, pin access of the abstract, supply straps under the bumps, and the abstract and pin order against release 1.5's |
| `make occupancy` | Peak occupancy of every queue and table held in flops, over the 25 graphs and the 200-frame streams at three fetch latencies |
| `make busy-peak` | The largest FRAME_LOAD busy count over the same runs |
| `make spares`, `make spares-image` | The spare cells by region and master, and the layout picture with the spares marked |
| `make stream-rate` | The rate over one stream of 200 frames on graphs 14, 25 and 1; fails below 1.2 over the stream or its last 50 frames |
| `make graph-rates` | The workload's rate on 25 graphs at fetch latencies of 32, 48 and 64 cycles; fails below 1.2 at 32 |
| `make capture-timing` (in `flow/views.mk`) | Scan capture timing at SS and FF on the final netlist |
| `make own-checks` | The project's own checks on the latest layout; a failed check listed in `signoff/pending` is reported as open |
| `make signoff` | From a clean checkout: every stage to the GDS and the views with their checks, the whole sign-off, the own checks on the final layout and the clock report of the tree stage and of the final layout |
| `make eco-final ECO_NAME=...` (in `flow/eco.mk`) | For a named ECO: the patched copy, its synthesis, the ECO's stages on the start database, the GDS, the picture and the clock report |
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
| `tests/` | Unit benches, bench checks, the model self-test, the scan and four-state checks, performance probes and test cases |
| `constraints/` | SDC for the `func` and `shift` modes, and for scan capture |
| `flow/` | Layout stages, settings, bump map, hand-off views and checks |
| `tools/` | Tool include, synthesis script and tool notes |
| `signoff/` | Sign-off configuration, locked limits, bump feed points and open items |
| `doc/` | Specification, interface, integration notes and review table |
| `runs/` | Table of runs and a record of each run that decided something |
