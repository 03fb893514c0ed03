==========================
r03: first routed layout
==========================

Commit d55e87a took the design through the clock tree, global and detailed
routing, fill and the GDS (``make final``). The clock tree follows the plan:
a trunk on M6 at y 10 from the root at the clock pin, M7 risers of about
100 um in the store channel, the bank channel and the lane strip to taps at
y 110, the strips below each tap built by the tree builder, near taps padded
by measured arrival, and the SRAM clock gates hung on the register tree once
it was built. Clock buffers are SLVT: with LVT buffers the same structure
gave 350 to 354 ps of insertion once the RTL had grown by about 1,000
registers.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup / hold, ps
     - FF setup / hold, ps
     - Overflow
     - Router markers
   * - Placement, ideal clocks
     - +115.7 / +13.0
     - +280.5 / -9.1
     - -
     - -
   * - Clock tree, after repair
     - +106.3 / +19.6
     - +297.0 / +9.8
     - -
     - -
   * - Global route, after repair
     - +90.7 / +27.6
     - +313.6 / +10.0
     - 0
     - -
   * - Detailed route, extracted
     - +122.2 / +24.2
     - +325.9 / +8.7
     - -
     - 600

The clock report on the routed layout read 288 ps of insertion and 33 ps of
skew at SS (200 ps and 27 ps at FF), against limits of 350 and 80 ps, with
54 ps of slew at the clock pins. Utilization was 67.3% with 99,026 cells,
2,942 of them hold buffers.

The run failed on routing: 593 of the 600 markers were at the left-edge M4
pins of the two count SRAMs at x 47, and 7 where stacked SRAMs of one column
met::

  violation type: Lef58EolKeepOut
      srcs: net:_021427_ net:_021428_
      bbox = (46.9920, 82.0270) - (46.9920, 82.0690) on Layer M5
  violation type: Cut Spacing
      srcs: net:_039587_
      bbox = (46.9920, 97.2240) - (47.0160, 97.2480) on Layer V4

The router reached each 24 nm pin of the register file with a V4 via from
M5 and then grew the M4 landing to minimum area, which ran the patch into
the macro's own M4 supply stripes 24 nm away and into its obstruction. The
fix (r05) blocks V4 and M5 in a 0.3 um band in front of the pins, so the
router enters them on M4 from the west, and leaves 0.48 um between stacked
SRAMs.
