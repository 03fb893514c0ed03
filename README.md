# Wadi-WFST

Wadi-WFST is the streaming WFST decoder block of a live-captioning server
chip: one speech stream's beam search through a recognition graph whose arcs
come from the neighbouring graph-fetch block. It has two arc-expansion lanes,
four hashed token banks, beam and histogram pruning, a backpointer store with
reference counts and a sweeper, and a stabilizer that emits a word as soon as
every surviving hypothesis agrees on it. It is one flat level,
`wfst_decoder`, in ASAP7 at 850 MHz with 13 SRAM macros.

![Routed layout, run r08](runs/r08_routed.png)

The design is **not signed off**. The figures below come from the whole
sign-off run r08 of commit d083a85 and from the testbench at that RTL.
Later commits change only documents, run records and the floorplan check's
utilization ceiling.
Figures that rest on the SRAM power figures of the requirements are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, SS with 5% OCV | 1176 ps, slack >= 0 | +114 ps (func), +1008 ps (shift) | r08 |
| Hold, SS and FF | slack >= 0 | +8.2 ps (FF), +12.9 ps (SS) | r08 |
| Clock insertion / skew, SS | 350 ps / 80 ps | 264 ps mean arrival, 27 ps skew (sign-off); 288 ps / 35 ps at the slowest pin (project script) | r08 |
| SLVT share | at most 35% of cells | 0.9% of 107,428 cells (project script on the final DEF) | r08 |
| Sustained rate, full-beam frames | 1.2 arcs per cycle (0.6 per lane) | 1.220 (0.61 per lane) | bench `test=workload` |
| Static IR drop per rail at the workload's power | 2.4% (3% at 1.25 times) | 4.03% VDD, 5.01% VSS at 71.4 mW (estimate) | r08 |
| Power, peak workload | | 71.4 mW, 37.9 mW of it in the SRAMs (estimate) | r08 |
| Standard cells | about 50,000 planned, 100,000 limit | 97,544 after synthesis | r08 |
| Utilization at RTL freeze | 53% | 74.0% on the first 205 um outline | r08 |
| Router markers, DRC, LVS | none | 0, 0, clean | r08 |
| Coverage, lines / branches | 90% / 90% | 99.0% / 96.7% | r08 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 24 / 19 | r08 |

## Status

Closed:
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`)
  and the review table (`doc/design_review.rst`), with the cases of the
  second review (S1 to S6) settled.
- The full RTL at two lanes with all 13 macros, the reference model, the
  top-level testbench with twelve runs (all passing), and unit benches.
- Constraints for the `func` and `shift` modes, synthesis, floorplan, grid,
  scan (eight chains), clock tree on the planned trunk and risers, routing
  and the GDS. Setup and hold are met in both modes at SS, TT and FF.
- The lane count (r01): no count comes near 50,000, and two lanes stay.
- The project's own checks: scan shift through every chain, the four-state
  reset simulation, the SLVT share, the clock insertion and skew report and
  the IR drop at 1.25 times the workload's power (`make own-checks`).

Open (each stands in `signoff/pending` with its figure):
- Static IR drop is 4.0% and 5.0% against 2.4%. The grid needs M8 straps
  between the bump rows and out to the north and south edges (r07, r08).
- The mutant check catches 24 of 30 against 26.
- The sustained rate meets the goal on the workload's seed only; seeds 2
  to 5 give 1.106 to 1.224 (r06).
- Review findings F4 and F5 are open.
- Utilization is 74%; the outline is to be set again from 53% at RTL
  freeze, which has not been declared.
- The hand-off views (LEF abstract, Liberty timing model, SPEF and the
  hand-off SDC) have no make target yet; the GDS and netlist are built.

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
| `make own-checks` | The project's own checks on the latest layout |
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
| `flow/` | Layout stages, settings, bump map and checks |
| `tools/` | Tool include, synthesis script and tool notes |
| `signoff/` | Sign-off configuration, locked limits, bump feed points and open items |
| `doc/` | Specification, interface and review table |
| `runs/` | Table of runs and a record of each run that decided something |
