# Wadi-WFST

Wadi-WFST is the streaming WFST decoder block of a live-captioning server
chip: one speech stream's beam search through a recognition graph whose arcs
come from the neighbouring graph-fetch block. It has two arc-expansion lanes,
four hashed token banks, beam and histogram pruning, a backpointer store with
reference counts and a sweeper, and a stabilizer that emits a word as soon as
every surviving hypothesis agrees on it. It is one flat level,
`wfst_decoder`, in ASAP7 at 850 MHz with 13 SRAM macros.

![Placed layout, run r02](runs/r02_placed.png)

The design is **not signed off**. The figures below come from commit 5f2e741
(layout, run r02) and from the testbench at the same RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS with OCV, setup | 1176 ps, WNS >= 0 | +61.5 ps after placement, ideal clocks | r02 |
| Hold at SS and FF | >= 0 | not measured (no clock tree yet) | |
| Clock insertion / skew at SS | 350 ps / 80 ps | not measured (no clock tree yet) | |
| SLVT share | at most 35% of cells | 0.8% | r02 |
| Sustained rate, full-beam frames | 1.2 arcs per cycle (0.6 per lane) | 0.871 | bench `test=workload` |
| Static IR drop per rail | 3% at 1.25 x workload power (2.4% at it) | not measured | |
| Standard cells | about 50,000 planned, 100,000 limit | 81,599 after synthesis | r01 |
| Utilization at RTL freeze | 53% | 65% on the first 205 um outline | r02 |
| Signal layers | M1 to M7 | M1 to M7 | r02 |

## Status

Closed:
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`)
  and the review table (`doc/design_review.rst`).
- The full RTL at two lanes with all 13 macros, the reference model, the
  top-level testbench with ten runs, and unit benches.
- Constraints for the `func` and `shift` modes, synthesis, and the layout
  flow through detailed placement with eight scan chains.
- The lane count (r01): no count comes near 50,000, and two lanes stay.

Open:
- Sustained rate 0.871 arcs per cycle against 1.2.
- Bench runs `test=ahb` (START and END in one transfer) and one seed of
  `test=resets` fail.
- Review findings F4 and F5 (`doc/design_review.rst`) are open.
- Clock tree, routing, GDS and the whole sign-off have not run.
- Utilization is 65%; the outline is set again at RTL freeze.

The open items with their figures are in `signoff/pending`.

## Use

The test command, which CI runs, is:

    make ci

It lints the RTL, runs the unit benches and the model self-test, runs the
sign-off command's function checks (lock, design, bench and mutants) on the
RTL, and runs the flow through global placement with its constraint, macro,
supply, floorplan and scan checks, the equivalence proof of that netlist
against the RTL, and the sign-off command's early checks on the placed
design. `make place` runs the flow through detailed placement, and
`make bench` the top-level testbench alone.

The project needs the installed `signoff` command, which is its sign-off,
Verilator, OpenROAD, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file; `sim/` holds the macro models |
| `model/`, `tb/` | Reference model and top-level testbench |
| `tests/` | Unit benches, the model self-test and test cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Layout stages, settings, bump map and checks |
| `tools/` | Tool include, synthesis script and tool notes |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface and review table |
| `runs/` | Table of runs and a record of each run that decided something |
