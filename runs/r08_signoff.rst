=====================================
r08: whole sign-off of commit d083a85
=====================================

The design of r07 with the structure allowances, a scan enable fanout of 32
and the testbench's new runs went through ``make final`` (10 threads, about
five minutes) and the whole sign-off with ``--record`` (8 cores, 29
minutes). Verdict: SIGNOFF FAIL, 26 checks passed, IR and mutants open, and
the record check failing only on the open-item row that the recording
itself made stale (the row is removed in the commit that follows).

.. image:: r08_routed.png

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 (8d59f33)
     - r08 (d083a85)
   * - Worst setup, func SS, ps
     - +86.1
     - +113.8
   * - Worst hold (FF), ps
     - +9.6
     - +8.2
   * - Electrical (slew)
     - 45 pins over
     - pass
   * - Structure
     - fail
     - pass
   * - Mutants, all / control
     - 18 of 30 / 18 of 20
     - 24 of 30 / 19 of 20
   * - IR drop VDD / VSS at the workload's power
     - 4.17% / 4.95%
     - 4.03% / 5.01%
   * - Power (estimate)
     - 71.2 mW
     - 71.4 mW
   * - Coverage, lines / branches
     - 98.5% / 95.4%
     - 99.0% / 96.7%
   * - Placed cells, utilization
     - 109,004, 74.2%
     - 107,428, 74.0%

Excerpt::

  OPEN  ir           0 of 2 items passed, 1156 s
          fail drop/VDD: 4.0321 % (at most 2.4), 25.4 mV at
               clkbuf_leaf_86_clock_tap_bank_net (121.068, 201.69)
          fail drop/VSS: 5.0059 % (at most 2.4), 31.5 mV at
               clock_riser_bank (128.196, 10.26)
  OPEN  mutants      1 of 2 items passed, 1705 s
          fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
  SIGNOFF FAIL wfst_decoder (not signed off): 26 passed; failed: record;
          open: mutants, ir

The clock report read 288 ps of insertion and 35 ps of skew at SS at the
slowest pin; sign-off read a mean arrival of 264 ps and 27 ps of skew. The
worst drops now lie beyond the bump rows at both the north and the south
edge, which the grid's straps under the bump rows and columns do not reach.
Not run: the project's IR script at 1.25 times the power reads this run's
report (make signoff does that), and the hand-off views.
