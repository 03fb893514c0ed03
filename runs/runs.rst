====
Runs
====

Each row is one run of the flow from a committed state. Slack is the worst
setup (WNS) and total negative (TNS) slack at the slow corner in functional
mode, in ps. Hold is the worst hold slack at the slow corner. Area is the
standard-cell and macro area over the core. A dash means the stage was not
reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area, utilization
   * - r01 (lane count)
     - ce6f215 (RTL)
     - synthesis
     - see record
     - see record
     - -
     - -
     - -
     - 73,636 / 81,599 / 90,036 (1 / 2 / 3 lanes)
     - 21,471 / 24,030 / 26,548 um2 (incl. macros)
   * - r02 (first placement)
     - 5f2e741
     - detailed placement
     - +61.5
     - 0
     - +13 (ideal clocks)
     - -
     - -
     - 86,635 placed, 6,184 taps and end caps
     - 26,271 um2, 65%
   * - r03 (first route)
     - d55e87a
     - GDS
     - +122.2
     - 0
     - +8.7 (FF)
     - 0
     - 600 router markers
     - 99,026
     - 67.3%
   * - r04 (first sign-off)
     - d55e87a
     - whole sign-off, stopped
     - +122.2
     - 0
     - +8.7 (FF)
     - 0
     - 600 router markers
     - 99,026
     - 67.3%
   * - r05 (clean route)
     - ea515cd
     - GDS
     - +100.3
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - about 99,000
     - 67%
   * - r06 (throughput)
     - 4fe8e22
     - bench, synthesis
     - -
     - -
     - -
     - -
     - -
     - 98,115 after synthesis
     - -
   * - r07 (whole sign-off)
     - 8d59f33
     - whole sign-off
     - +86.1
     - 0
     - +9.6 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 109,004 placed
     - 74.2%
   * - r08 (whole sign-off)
     - d083a85
     - whole sign-off, recorded
     - +113.8
     - 0
     - +8.2 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 107,428 placed
     - 74.0%
   * - r09 (freeze outline)
     - 2d38407
     - whole sign-off, recorded
     - +128.9
     - 0
     - +6.8 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 107,617 placed
     - 53.3%
   * - r10 (signed off)
     - b04d95f
     - whole sign-off, SIGNOFF PASS
     - +128.9
     - 0
     - +6.8 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 107,617 placed
     - 53.3%
   * - r11 (mesh, signed off)
     - d39f08b
     - whole sign-off, SIGNOFF PASS, recorded
     - +126.9
     - 0
     - +9.4 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 107,966 placed
     - 53.3%

   * - r12 (split epsilon request)
     - c473347
     - bench and probe
     - -
     - -
     - -
     - -
     - -
     - 98,474 after synthesis
     - -
   * - r13 (release 1.0, signed off)
     - 6ffd397
     - clean checkout, whole sign-off and --release, SIGNOFF PASS
     - +151.1
     - 0
     - +7.7 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 110,076 placed
     - 53.8%
   * - r14 (hand-off views)
     - 6ffd397
     - views and their checks
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - r15 (rate on 25 graphs)
     - 11927ed to dfc99b7 (RTL)
     - simulation, three attempts
     - -
     - -
     - -
     - -
     - -
     - 98,567 after synthesis
     - -
   * - r16 (release 1.1)
     - 1ade56e
     - clean checkout, whole sign-off and --release
     - +165.2
     - 0
     - +8.0 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 109,745 placed
     - 54.3%
   * - r17 (ECO 1 development)
     - c688bc9
     - ECO stages on r16's layout, whole sign-off
     - +165.2
     - 0
     - +7.3 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 110,366 placed
     - 54.5%
   * - r18 (release 1.2)
     - b58866d, fe0bcd2
     - clean checkout, release 1.1 and ECO 1, ECO's sign-off at the release bars
     - +165.2
     - 0
     - +7.3 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 110,366 placed
     - 54.5%

   * - r19 (rate causes)
     - 42cd29f, d164f2f
     - testbench runs with the cause probe, 25 graphs, 200-frame streams
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - r20 (release 1.3's layout, working tree)
     - d164f2f, 3fc7e4a
     - whole flow, views, whole sign-off with --record (SIGNOFF PASS on 3fc7e4a), own checks
     - +91.5
     - 0
     - +1.3 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 128,022 in the final layout
     - 58.4%

   * - r21 (clean-checkout make signoff)
     - a7de868
     - clean checkout, make signoff as one command (SIGNOFF PASS, record met)
     - +91.5
     - 0
     - +1.3 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 128,022 in the final layout
     - 58.4%
   * - r22 (release 1.3)
     - a7de868
     - release run on r21's layout (SIGNOFF PASS, record met)
     - +91.5
     - 0
     - +1.3 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 128,022 in the final layout
     - 58.4%
   * - r23 (long-stream causes, release 1.3)
     - a7de868
     - 200-frame streams with the stream probe
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - r24 (long-stream rate fix)
     - ad668c9
     - 200-frame streams, 25 graphs, unit tests, synthesis
     - -
     - -
     - -
     - -
     - -
     - 115,653 after synthesis
     - -
   * - r25 (release 1.4's layout, working tree)
     - 11ac324
     - whole flow, views, whole sign-off with --record (SIGNOFF PASS)
     - +111.0
     - 0
     - +10.9 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 136,068 in the final layout
     - 58.1% placed, 58.8% final
   * - r26 (clean-checkout make signoff)
     - 11ac324
     - clean checkout, make signoff as one command (SIGNOFF PASS, record met, own checks PASS)
     - +111.0
     - 0
     - +10.9 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 136,068 in the final layout
     - 58.1% placed, 58.8% final
   * - r27 (release 1.4)
     - 11ac324
     - release run on r26's layout (SIGNOFF PASS, record met)
     - +111.0
     - 0
     - +10.9 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 136,068 in the final layout
     - 58.1% placed, 58.8% final
   * - r28 (ECO 2 stages)
     - a226090 to f43ecb3
     - ECO 2 on r25's layout, frozen, equivalence, timing and decks checks
     - +111.2
     - 0
     - +10.9 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 136,079 in the final layout (90 added, 79 removed)
     - 58.8% final
   * - r29 (ECO 2 layout)
     - working tree of r28
     - whole sign-off of the ECO's configuration with --record (SIGNOFF PASS)
     - +111.2
     - 0
     - +10.9 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 136,079
     - 58.8% final
   * - r30 (release 1.5)
     - 2796baf
     - clean-checkout make signoff: release 1.4 and ECO 2 (SIGNOFF PASS for both, the ECO at the release bars)
     - +111.2
     - 0
     - +10.9 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 136,079 (90 added, 79 removed)
     - 58.8% final
   * - r31 (area and power breakdown)
     - 2796baf (release 1.5, read from r30), a6839f2 (synthesized again)
     - reports only
     - -
     - -
     - -
     - -
     - -
     - 97,276 (freeze synthesis) / 115,924 / 136,079
     - 58.1% placed (floorplan check), 80.1 mW (estimate)
   * - r32 (area and power recovery)
     - 66e84d5 (working tree)
     - routed; sign-off's slack, electrical, power and IR
     - +123.6
     - 0
     - +10.7 (FF)
     - 0
     - 0 router violations
     - 91,437 / 120,734
     - 54.1% placed, 58.1% final, 70.3 mW (estimate)
   * - r33 (figures recorded)
     - 82a46cd (working tree, r32's layout)
     - whole sign-off with --record: FAIL (design, gatesim), mutants open
     - +123.6
     - 0
     - +10.7 (FF)
     - 0
     - 0 DRC
     - 91,424 (sign-off's count) / 120,734
     - 19,708 um2 of cells, 70.27 mW (estimate)
   * - r34 (release 1.6)
     - 37cbccb
     - clean-checkout make signoff: SIGNOFF OPEN (mutants), own checks pass, the tree stage's clock report fails; release run FAIL on the open item
     - +123.6
     - 0
     - +10.7 (FF)
     - 0
     - 0 router violations, 0 DRC
     - 91,424 (sign-off's count) / 120,734
     - 54.1% placed, 58.1% final, 70.27 mW (estimate)
   * - r35 (word count, SRAM check derate)
     - 39b5001
     - GDS and views; sign-off without the function group, with --record: 21 passed, goals without the bench figure
     - +114.5
     - 0
     - +9.9 (FF)
     - 0
     - 0 router violations, 0 DRC
     - 91,234 (sign-off's count) / 124,612
     - 54.2% placed, 58.9% final, 71.05 mW (estimate)
   * - r36 (release 1.7)
     - 4689346
     - clean-checkout make signoff: SIGNOFF OPEN (mutants), own checks pass, the tree stage's clock report fails; release run FAIL on the open item
     - +114.5
     - 0
     - +9.9 (FF)
     - 0
     - 0 router violations, 0 DRC
     - 91,234 (sign-off's count) / 124,612
     - 54.2% placed, 58.9% final, 71.05 mW (estimate)

Records, one a run:

- r01_lane_count.rst
- r02_first_placement.rst
- r03_first_route.rst
- r04_first_signoff.rst
- r05_clean_route.rst
- r06_throughput.rst
- r07_signoff.rst
- r08_signoff.rst
- r09_freeze_outline.rst
- r10_signoff_pass.rst
- r11_mesh.rst
- r12_split_epsilon.rst
- r13_release.rst
- r14_views.rst
- r15_rate_25_graphs.rst (with r15_pool_before.rst and r15_pool_after.rst)
- r16_release.rst
- r17_eco_development.rst
- r18_release.rst
- r19_rate_causes.rst (with r19_causes_release12.rst and r19_causes_release13.rst)
- r20_layout.rst
- r21_clean_signoff.rst
- r22_release.rst
- r23_long_streams.rst (with r23_stream_causes_release13.rst)
- r24_rate_fix.rst (with r24_stream_causes_release14.rst)
- r25_layout.rst
- r26_clean_signoff.rst
- r27_release.rst
- r28_eco_development.rst
- r29_eco_layout.rst
- r30_release.rst
- r31_breakdown.rst
- r32_recovery.rst
- r33_record.rst
- r34_release.rst
- r35_layout.rst (with r35_macro_inputs.tcl)
- r36_release.rst
