# Wadi-WFST

Wadi-WFST is the streaming WFST decoder block of a live-captioning server
chip: one speech stream's beam search through a recognition graph whose arcs
come from the neighbouring graph-fetch block. It has two arc-expansion lanes,
four hashed token banks, beam and histogram pruning, a backpointer store with
reference counts and a sweeper, and a stabilizer that emits a word as soon as
every surviving hypothesis agrees on it. It is one flat level,
`wfst_decoder`, in ASAP7 at 850 MHz with 13 SRAM macros.

![Routed layout of run r11](runs/r11_routed.png)

The design is **signed off**: the whole sign-off run r11 of commit d39f08b
gave SIGNOFF PASS, with nothing open, and the project's own checks passed on
the same layout. Later commits change only documents and run records. The
run before it, r10 of commit b04d95f, also passed, with less margin on the
grid.
Figures that rest on the SRAM power figures of the requirements are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, SS with 5% OCV | 1176 ps, slack >= 0 | +126.9 ps (func), +975 ps (shift) | r11 |
| Hold, SS, TT and FF | slack >= 0 | +9.4 ps (FF), +26.4 ps (SS) | r11 |
| Port budgets (arc 470 ps, score 590 ps, words 530 ps, AHB 1250 ps) | met | met in both modes at every corner | r11 |
| Clock insertion / skew, SS | 350 ps / 80 ps | 281 ps mean arrival at the port registers (sign-off); 314 ps / 48 ps at the slowest pin (project script) | r11 |
| SLVT share | at most 35% of cells | 0.7% of 107,966 cells (project script on the final DEF) | r11 |
| Sustained rate, full-beam frames | 1.2 arcs per cycle (0.6 per lane) | 1.220 (0.61 per lane) | bench `test=workload` |
| Static IR drop per rail at the workload's power | 2.4% (3% at 1.25 times) | 1.54% VDD, 1.09% VSS at 71.3 mW (estimate) | r11 |
| Static IR drop at 1.25 times the power | 3% | 1.92% VDD, 1.37% VSS (project script, estimate) | r11 |
| Power, peak workload | | 71.3 mW (estimate) | r11 |
| Standard cells | about 50,000 planned, 100,000 limit | 97,263 after synthesis | r11 |
| Outline at RTL freeze, utilization | 53% | 240 x 240 um die, core (2, 2) to (238, 238); 53.3% placed | r11 |
| Router markers, DRC, LVS | none | 0, 0, clean | r11 |
| Coverage, lines / branches | 90% / 90% | 98.9% / 96.9% | r11 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 27 / 19 | r11 |

## Status

The RTL is frozen at commit a6839f2. The outline that goes with the freeze,
from 53% utilization of the placed cells and macros, is derived in
`doc/spec.rst` (section Outline). Later RTL changes need a reason from a
report, a review finding or a failing test.

Closed:
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
  the integration notes (`doc/integration.rst`) and the review table
  (`doc/design_review.rst`), with every finding fixed.
- The full RTL at two lanes with all 13 macros, the reference model, the
  top-level testbench with twelve runs and unit benches, all passing.
- Constraints for the `func` and `shift` modes, synthesis, floorplan, grid,
  scan (eight chains), clock tree on the planned trunk and risers, routing,
  the GDS and the hand-off views (`make views`).
- The whole sign-off (run r11) and the project's own checks on its layout:
  scan shift through every chain, the four-state reset simulation, the SLVT
  share, the clock insertion and skew report and the IR drop at 1.25 times
  the workload's power.

Open and known weaknesses:
- The sustained rate meets the goal on the workload's seed (1.220). The
  same run with seeds 2 to 5 on the frozen RTL gives 1.106, 1.190, 1.224
  and 1.168 arcs per cycle; why some seeds fall short was not analysed.
- Hold at FF has +9.4 ps of margin. Flat timing at a top can read a few ps
  worse hold than the block alone.
- Three mutants survive (r11): a stabilizer tag write that changes only
  cycle timing, a sweeper age fault that shows only near pool exhaustion, and
  a fault in the top bit of a lane's sum, which by reading of the RTL no
  output uses (the sign-off's proof did not decide it).
- In the hand-off `shift` SDC, the timer's reference pin for `clk` can be an
  SRAM clock pin behind a clock gate, and OpenSTA then leaves `scan_in[0]`
  to `scan_in[6]` untimed when it reads that file. The LEF abstract closes
  M1 to M9 over the whole block.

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
| `make views` (in `flow/views.mk`) | Hand-off views: LEF abstract, Liberty and SPEF per corner, SDC per mode, netlists, pin order |
| `make own-checks` | The project's own checks on the latest layout |
| `make signoff` | Every stage from a clean checkout to the GDS and the views, the whole sign-off and the own checks |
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
