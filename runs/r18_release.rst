===================================
r18: release 1.2, clean checkout
===================================

Release 1.2 is release 1.1 with ECO 1 (FRAME_LOAD). ``make signoff THREADS=8``
ran in a clean clone of commit b58866d with an empty build folder. It
rebuilt release 1.1's layout, applied the ECO's patches, resynthesized the
patched copy, ran the ECO's stages on release 1.1's ``6_final.odb``, built
both sets of views with their checks, and signed off the ECO's layout at
the release bars (``signoff run signoff/wfst_decoder_eco1.toml --release``).

.. code-block:: text

   eco_netlist: removed 802872 fill cells, copied 508 gates and 133 registers
     with 0 tie cells, reconnected 165 endpoints, removed 94 cells (0 registers,
     94 swept), 509 new nets, 866 nets changed
   eco_place: placed 641 cells, 0 start cells moved, 3 s
   eco_clock: connected 133 flops, added 5 leaf buffers, changed 32 clock nets
   eco_scan: stitched 133 flops into 8 chains, lengths
     3480 3480 3480 3481 3480 3480 3481 207 -> 3480 3480 3480 3504 3516 3521 3482 239
   eco_route: routed 996 nets, 0 more after pin access failures, 0 router violations
   eco_repair: added 59 cells, rerouted 117 nets, 0 router violations
   eco: 209 s from the start database to the GDS
   eco-views-compare: the LEF abstract and the pin order are release 1.1's
   PASS  frozen       11 of 11 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS wfst_decoder_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The ECO's stages took 209 s at 8 threads from release 1.1's routed database
to the GDS: 2 s netlist, 4 s placement, 16 s clock, 2 s scan, 11 s routing,
21 s repair, 11 s fill and 142 s for the GDS merge. The stages reproduced run
r17's last layout cell for cell.

ECO figures
===========

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Frozen figure
     - Goal
     - Run r18
     - Result
   * - ``cells_added``
     - at most 810
     - 715
     - met
   * - ``cells_removed``
     - at most 200
     - 94
     - met
   * - ``cells_moved``
     - 0
     - 0
     - met
   * - ``nets_rerouted``
     - at most 1500
     - 1,248
     - met
   * - ``cells_resized``
     -
     - 0
     -

The 715 added cells are the edit list's 641, five clock leaf buffers, ten
scan-enable leaf buffers and 59 repair buffers. Ports, pins, pin order,
outline, placement, clock tree and the layers V7 to M9 have no change beyond
the listed exceptions.

Worst paths against run r16
===========================

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - r16 (release 1.1)
     - r18 (release 1.2)
   * - Setup, SS, func
     - +165.2 ps, ``gen_lane[0].u_lane.beam_near[0]`` to ``threshold[0]``
     - +165.2 ps, the same path
   * - Setup through the new cells, SS
     -
     - +979.7 ps (the ECO's repair report)
   * - Hold, FF
     - +8.0 ps, ``gen_lane[1].u_lane.s1_bp[9]`` to
       ``u_requester.lane_entries[1][117]``
     - +7.3 ps, scan path ``u_status_counters.frame_load[19]`` QN to
       ``u_status_cdc.held_data[27]`` SI
   * - Hold, SS
     - +27.7 ps
     - +25.5 ps
   * - Setup, SS, shift
     - +978.3 ps
     - +976.7 ps

The new worst hold path is a scan hop from a new flop on a new clock leaf
buffer, which arrives 32 ps earlier than the old leaf of the next flop.

Clock and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (project clock report, SS)
     - r16
     - r18
   * - ``clk`` insertion, skew, slew
     - 312.4, 47.1, 54.0 ps
     - 312.9, 47.2, 54.0 ps
   * - ``hclk`` insertion, skew, slew
     - 64.1, 1.6, 24.6 ps
     - 70.0, 9.5, 29.2 ps
   * - Clock pins, ``clk`` and ``hclk``
     - 24,383 and 213
     - 24,484 and 245
   * - Chains on ``clk``, on ``hclk``
     - 3480 to 3481, 207
     - 3480 to 3521, 239

The ``hclk`` tree had no leaf with room for the 32 new flops of the status
transfer's receiving side, so a new leaf buffer took them, which raised the
fabric clock's skew from 1.6 to 9.5 ps. Sign-off's mean arrival at the port
registers moved from 278.5 to 279.0 ps on ``clk`` and from 57.5 to 61.6 ps on
``hclk``.

Own checks on the ECO
=====================

.. code-block:: text

   own-checks: scan-shift PASS in 7 s
   own-checks: xcheck PASS in 1 s
   own-checks: xcheck-netlist PASS in 3 s
   own-checks: check-vt PASS in 19 s
   own-checks: ir-report PASS in 0 s
   own-checks: graph-rates OPEN (listed in signoff/pending) in 460 s
   ir_report: VDD  10.100 mV 1.609%, at 1.25 times 12.625 mV 2.004%  within (estimate)
   ir_report: VSS   7.190 mV 1.142%, at 1.25 times  8.988 mV 1.427%  within (estimate)
   capture_timing: ss setup worst slack 975.9 ps, hold worst slack 26.0 ps, pass
   capture_timing: ff setup worst slack 1069.7 ps, hold worst slack 8.4 ps, pass

The 25-graph rate of the patched copy is release 1.1's (1.145 on graph 14),
and stays open. The ECO's views passed their checks: each SDC alone
(check_setup clean in both modes at SS and FF), the models against the
block, pin access of the abstract and the straps under the bumps.

What failed or went unchecked
=============================

The first ``make -j2`` phase of the run found no rule for three files that
stages write beside their databases (``6_final.v``, ``scan_chains.txt`` and
the ECO's manifest), because release 1.1's sign-off and the ECO's stages ran
two at a time. The ECO's stages and its sign-off then ran, but release 1.1's
sign-off was skipped and ``make signoff`` ended with an error. The rules were
added in commit fe0bcd2, which changes no source of either layout, and
``make signoff-release11`` of that commit ran release 1.1's capture check,
sign-off and own checks in the same build folder, without rebuilding the
layout.

.. code-block:: text

   capture_timing: ss setup worst slack 977.5 ps, hold worst slack 27.9 ps, pass
   capture_timing: ff setup worst slack 1070.4 ps, hold worst slack 8.4 ps, pass
   SIGNOFF PASS wfst_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Release 1.1's figures equal run r16's (setup +165.2 ps, hold +8.0 ps at FF,
109,745 placed cells, 73.9 mW), and its own checks passed but for the
25-graph rate, which is open as listed.

The lock check was not applicable, because the clone had no copy of the
locked files beside it; the working tree's lock check passes. The project's
own equivalence script gives no answer on the final netlist within its
900 s budget, and sign-off's equivalence and RTL checks, which passed, stand
for it.
