=====================================
r07: whole sign-off of commit 8d59f33
=====================================

The sign-off command ran whole on the routed layout of commit 8d59f33 (the
design of r06 with the clock and scan nets named apart from their buffers),
8 cores, 36 minutes. Verdict: SIGNOFF FAIL, 23 checks passed.

.. image:: r07_routed.png

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or cause
   * - lock, design, bench, coverage, size, placement, grid, macros,
       crossings, equiv, rtl, gatesim, parasitics, corners, clocks, sdc,
       constrained, exceptions, routing, drc, lvs, power
     - pass
     - lines 98.5%, branches 95.4%; 0 router markers, 0 DRC violations
   * - slack (36 items)
     - pass
     - worst setup +86 ps (func, SS), worst hold +9.6 ps (FF)
   * - electrical
     - fail
     - 45 scan enable pins at 324 ps of slew against 320 ps
   * - structure
     - fail
     - the AHB slave's constant outputs and unread inputs were not listed
   * - ir
     - fail
     - 4.17% on VDD and 4.95% on VSS at 71.2 mW, against 2.4% (estimate)
   * - mutants
     - fail
     - 18 of 30 caught (bar 26), 18 of 20 in control logic (bar 14)
   * - goals
     - fail
     - a stale open-item row: the sustained rate itself met the goal
       (0.61 per lane)
   * - record
     - error
     - no recorded figures yet

Excerpt::

  FAIL  ir           0 of 2 items passed, 1767 s
          fail drop/VDD: 4.1708 % (at most 2.4), 26.3 mV at
               clkbuf_4_7__f_clock_tap_bank_net (138.402, 186.57)
          fail drop/VSS: 4.9537 % (at most 2.4), 31.2 mV at
               clkbuf_leaf_29_clock_tap_lane_net (200.502, 192.78)
  figures: power_mw=71.204 setup_slack_ns=0.086124 hold_slack_ns=0.009605

Power was 71.2 mW, of which 37.7 mW are the SRAMs (their Liberty plus the
requirements' estimates), so every power and IR figure here is an estimate.
The worst drop lies at the north edge, 15 to 30 um beyond the last bump row
at y 175, where the 50 um pairs of M8 and M9 straps end and the current
reaches the rails over M7 to M5 alone. With 0.113 A drawn the VSS drop gives
an effective grid resistance of about 0.28 ohm, against about 0.13 ohm that
2.4% needs. The next grid needs M8 straps between the bump rows and out to
the north and south edges, and wider M8 and M9 straps. The clock report
read 280 ps of insertion and 53 ps of skew at SS. Utilization was 74.2%
with 109,004 placed cells.

The fixes that followed: the structure allowances, a scan enable fanout of
32, and the testbench's new checks and runs.
