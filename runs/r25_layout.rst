====================================================
r25: release 1.4's layout, recorded in the working tree
====================================================

The RTL of run r24 went through the whole flow at eight threads on the frozen
outline, with the floorplan regions, grid and bumps of release 1.3 and three
changes to the flow. ``make final views views-check capture-timing`` built
the layout and views, and ``signoff run signoff/wfst_decoder.toml --record``
gave SIGNOFF PASS (28 checks) in 50 minutes and wrote the new figures into
``runs/signoff.csv``.

Pins held
---------

The floorplan now places every pin from ``flow/pin_places.csv``, which
``flow/pin_places.py`` generated from release 1.3's final DEF::

  read 470 pin places from flow/pin_places.csv
  placed 470 pins from flow/pin_places.csv

``make views-check`` compares the new abstract with that file, and
``make views-check-bad`` shows the comparison failing on one pin slid along
its edge::

  views_pin_places: pass, all 470 pins match flow/pin_places.csv in name, direction, layer and shape
  views_pin_places: moved ahb_hrdata[7]: output M5 (196.704 0) (196.728 0.084), held at output M5 (196.224 0) (196.248 0.084)
  views_pin_places: FAIL, 1 of 470 pins differ from flow/pin_places.csv

On release 1.3's netlist the new floorplan gave a LEF identical to release
1.3's and the same slack at every stage.

Hold at FF
----------

Release 1.3 signed off +1.3 ps of hold at FF on ``scan_in[5]`` to the head of
chain 5. On its 50 worst hold ends at FF, the flow's extraction and sign-off
agreed within 0.05 ps on register paths when both used sign-off's
parasitics, but the clk input ports were 6 to 15 ps optimistic in the flow:
the port budgets count from a reference register chosen when the constraints
are read, and the flow had read them before any wire existed, so it picked
a register clocked 6.7 ps later at FF than the one sign-off picks. Each stage
from the clock tree on now reads the constraints again on its wires, which
brought the port paths within about 1 ps of sign-off. The remaining gap of
the flow's extraction was 1.3 ps on average and 6.5 ps at worst (a register
path from the store tap to the bank tap, whose riser sign-off reads slower),
so the last hold repair aims 12 ps past the check, and it now pads only the
ends that miss that margin (831 buffers against about 2,700). The seven
``clk`` chains start at flops in the south band under the riser nearest the
clock root, clocked about 8 ps before the mean arrival at FF, and the
``hclk`` chain at the flop nearest its input.

Sign-off, against release 1.3 (run r22)::

  figures: period_ns=1.176 setup_slack_ns=0.11104 hold_slack_ns=0.010898
  capture_timing: ff hold worst slack 12.0 ps, tns 0.0 ps
  capture_timing: ss setup worst slack 982.4 ps, tns 0.0 ps

Hold at FF is +10.9 ps in both modes (+19.1 ps at TT, +30.2 ps at SS), and
the capture check gives +12.0 ps at FF. No path is below +5 ps.

Timing models
-------------

The models were up to 11.8 ps pessimistic on the latest ``ahb_hrdata`` and
4.2 ps on the word inputs' setup in release 1.3. The router that writes them
timed two inputs of a gate that share one net as switching together, and the
sign-off timer times them apart. Written with the inputs apart, every port
group agrees with the block within 1.4 ps (``model_vs_block.rst``).

Clock
-----

``clk`` reaches 27,996 pins. The project's clock report gives 312.6 ps of
insertion and 54.2 ps of skew at SS on the final layout (216.8 ps and 47.3 ps
at FF), 37.4 ps and 25.8 ps inside the limits of 350 ps and 80 ps. Sign-off
reads a mean arrival of 279.1 ps at SS and a port skew of 12.1 ps.

Congestion
----------

Global routing ended with no overflowing edge. One earlier build of the RTL
in progress (before the two walks' look-up entry was chosen by one flop)
ended with one M2 edge at its capacity beside the count SRAMs, and another
with 18 edges near lane 1's score SRAM; neither came back with the final
RTL, so no setting was changed for them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (r22)
     - Release 1.4 (r25)
   * - Setup at SS (sign-off)
     - +91.5 ps
     - +111.0 ps
   * - Hold at FF (sign-off, capture check)
     - +1.3 ps, +0.4 ps
     - +10.9 ps, +12.0 ps
   * - ``clk`` insertion and skew at SS (project script)
     - 328.8 ps, 63.6 ps over 28,030 pins
     - 312.6 ps, 54.2 ps over 27,996 pins
   * - Port skew (sign-off)
     - 25.1 ps
     - 12.1 ps
   * - Cells after synthesis, in the final layout
     - 115,818, 128,022
     - 115,653 (115,640 counted by sign-off), 136,068
   * - Placed utilization, final
     - 58.4%
     - 58.1%, 58.8%
   * - Workload power, IR drop (estimates)
     - 78.9 mW, 1.70% / 1.22%
     - 80.1 mW, 1.72% / 1.24%
   * - IR drop at 1.25 times the power (estimates)
     - 2.12% / 1.53%
     - 2.14% / 1.55%
   * - Coverage, lines and branches
     - 99.0%, 97.2%
     - 99.2%, 97.9%
   * - Mutants caught, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 19 of 20

Mutants
-------

Four of the 30 mutants of the whole draw and one of the 20 in control logic
survive the top-level bench. Each was applied to a copy of the RTL and run on
the unit benches:

* A bit of the sweeper's candidate mask inverted (control): ``sweep_skip_tb``
  fails (a skipping lap reads entry 4 after entry 5).
* The reference counter's write-stage flags held in reset: an RTL assertion
  fires in ``ref_counter_tb`` (a COMMIT meets a FREE byte).
* The sweeper ahead of the stabilizer at every free-list level, which changes
  only the rate: ``history_tb`` now checks the port's order and fails.
* A chain mark written where a survivor walk writes a visited mark: every
  bench passes. A walk that meets such a mark stops as it would at a visited
  one, and the walk that set it either meets the chain itself or reaches
  ``S``, which skips the walk that finds ``S'``, so ``S'``, ``H``, the words
  and the reads come out the same. It is listed as a survivor that no bench
  can tell apart.
* The lane's carry network, as in release 1.3.

Not done
--------

The own checks of ``make signoff`` ran in the clean checkout of run r26, not
here, apart from the scan shift, the X checks, the threshold-voltage share and
the IR report, which passed on this layout.
