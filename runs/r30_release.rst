======================================================
r30: release 1.5, make signoff from a clean checkout
======================================================

Release 1.5 is release 1.4 with ECO 2 (FRAME_LOAD's busy count). ``make
signoff THREADS=8`` ran once, as one command, in a clean clone of commit
2796baf with an empty build folder. It rebuilt release 1.4 from its RTL to
the GDS and its views, checked the views and the scan capture timing, signed
release 1.4 off and ran its own checks. Beside that it applied ECO 2's
patches, resynthesized the patched copy, ran the ECO's stages on release
1.4's routed database, built and checked the ECO's views, and compared the
frozen exceptions with the committed copy. It then signed off the ECO's
layout at the release bars (``signoff run signoff/wfst_decoder_eco2.toml
--release``) and ran the own checks on it. The run took 116 minutes and
ended with exit status 0.

.. code-block:: text

   SIGNOFF PASS wfst_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own-checks: PASS
   eco: 194 s from the start database to the GDS
   eco-except-check: the committed frozen exceptions equal the ECO's manifest
   views_pin_places: pass, all 470 pins match flow/pin_places.csv in name, direction, layer and shape
   eco-views-compare: the LEF abstract and the pin order are the start layout's
   PASS  frozen       11 of 11 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS wfst_decoder_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   ir_report: PASS worst drop at 1.25 times the power is 13.500 mV, within 18.9 mV
   own-checks: scan-shift, xcheck, xcheck-netlist, check-vt, ir-report, graph-rates, stream-rate PASS

The lock check is not applicable in a clone without a copy of the lock beside
it. It passes in the working tree. The ECO's final DEF is identical to the
working tree's (run r29), and release 1.4's sign-off figures equal run r27's.
This run's ECO sign-off is the release run; it was not repeated on its own.

ECO figures
===========

The stages took 58 s at 8 threads from release 1.4's routed database to the
final database (2 s netlist, 4 s placement, 6 s clock, 1 s scan, 11 s
routing, 21 s repair, 13 s fill), and 136 s more for the GDS merge.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Goal
     - r30
     - Result
   * - ``cells_added``
     - at most 112
     - 90
     - met
   * - ``cells_removed``
     - at most 100
     - 79
     - met
   * - ``cells_moved``
     - 0
     - 0
     - met
   * - ``nets_rerouted``
     - at most 300
     - 217
     - met
   * - ``setup_slack_ns``
     - at least 0.100
     - 0.11118
     - met
   * - ``hold_slack_ns``
     - at least 0.008
     - 0.010898
     - met

The 90 added cells are the edit list's 83 gates and one register, one scan
enable leaf buffer and five repair buffers. The picture (``r30_eco.png``)
marks them in red.

Against release 1.4
===================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (r27)
     - Release 1.5 (r30)
   * - Setup, SS, func
     - +111.0 ps
     - +111.2 ps
   * - Hold, FF
     - +10.9 ps
     - +10.9 ps
   * - Clock insertion and skew, SS (project script)
     - 312.6 ps, 54.2 ps
     - 312.6 ps, 54.2 ps (27,997 pins)
   * - Mean clock arrival at the port registers, port skew
     - 279.1 ps, 12.1 ps
     - 279.1 ps, 12.1 ps
   * - Power, peak workload (estimate)
     - 80.1 mW
     - 80.1 mW
   * - IR drop, VDD / VSS, and at 1.25 times the power (estimates)
     - 1.72% / 1.24%, 2.14% / 1.55%
     - 1.72% / 1.24%, 2.14% / 1.55%
   * - Cells after synthesis, final
     - 115,653, 136,068
     - 115,924, 136,079
   * - Utilization, final
     - 58.8%
     - 58.8%
   * - Scan capture, setup SS and hold FF
     - +982.4 ps, +12.0 ps (r26)
     - +981.6 ps, +11.7 ps
   * - Sustained rate, workload; lowest of 25 graphs
     - 1.440; 1.277
     - 1.440; 1.277
   * - 200-frame streams, graphs 14, 25 and 1
     - 1.267, 1.263, 1.513
     - 1.267, 1.263, 1.513
   * - Coverage, lines / branches
     - 99.2% / 97.9%
     - 99.3% / 98.0%
   * - Mutants caught, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20

The timing models of the ECO's layout agree with the block within 1.4 ps,
as release 1.4's did. CI (``.ci/run``) passed on the same commit in a clean
clone with an empty home in 40 minutes, run at low priority beside this run.

What failed or went unchecked
=============================

Nothing failed. The ECO's testbench patch at this commit lacked a frame
whose word stream is held at its end, so a mutant that drops the
stabilizer-done term from the wait passed it (run r29). Commit 65ebe6d, made
after this run, adds that case; sign-off's bench, gate simulation and mutant
checks pass on it in the working tree, and the whole sign-off was not run
again with it.
