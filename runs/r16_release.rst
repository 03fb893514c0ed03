============================================
r16: clean-checkout sign-off and release 1.1
============================================

Commit 1ade56e carries the overlapped sweeper, the two prefetched entries per
bank and the epsilon pass's source COMMIT (run r15), the content stamps of the
view checks, the scan capture timing and the recorded figures of its layout.
It was cloned into a new folder with an empty build folder, and ``make
signoff`` ran there at eight threads: synthesis to the GDS, the views, the
view checks, the capture timing, the whole sign-off and the project's own
checks (81 minutes). ``signoff run signoff/wfst_decoder.toml
--release`` then ran on the same layout (66 minutes). The final DEF of
the clone is the same to the byte as the one built in the working folder,
where a whole sign-off with ``--record`` had given SIGNOFF PASS and written
``runs/signoff.csv``.

.. image:: r16_routed.png

Verdicts::

  make signoff:  SIGNOFF PASS wfst_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                 own-checks: OPEN graph-rates (scan shift, four-state reset, SLVT share and IR at 1.25 times PASS;
                 the 25-graph rate FAIL at 1.145, listed in signoff/pending)
                 views-check and capture-timing: PASS (check_setup clean in both modes at SS and FF,
                 470 of 470 pins reached, 25 bumps each beside a strap of its own net)
  --release:     SIGNOFF PASS wfst_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Excerpts::

  slack  setup/func/SS 0.16523 ns, gen_lane[0].u_lane.beam_near[0]$_DFF_P_/QN to gen_lane[0].u_lane.threshold[0]$_DFF_P_/D
  slack  hold/func/FF 0.007976 ns, gen_lane[1].u_lane.s1_bp[9]$_DFFE_PP_/QN to u_requester.lane_entries[1][117]$_DFFE_PP_/SI
  clocks port_skew/func/SS/clk 0.013997 ns (at most 0.0588), mean 0.2785
  ir     drop/VDD 1.6087 % (at most 2.4), 10.1 mV at u_ref_counter.g_count[0].u_count.u_macro
  ir     drop/VSS 1.1419 % (at most 2.4), 7.19 mV at u_ref_counter.g_count[1].u_count.u_macro
  power  total 73.93 mW on the run test=workload,seed=1, mode func, corner SS
  goals  sustained_arcs_per_lane 0.6195 (at least 0.6); die_area_um2 57600
  mutants all 27 of 30 caught; control 20 of 20 caught
  ir_report: VDD 1.609 %, 2.004 % at 1.25 times; VSS 1.142 %, 1.427 % at 1.25 times (estimates)
  check_vt: PASS SLVT is 1.1% of the standard cells (1247 of 109745)
  clock_report: func SS clk: 24383 pins, insertion 312.4 ps, skew 47.1 ps, slew 54.0 ps
  capture_timing: ss setup worst slack 977.5 ps; ff hold worst slack 8.4 ps; 0 unconstrained
  graph_rates: FAIL, graph 14 gives 1.145 at latency 32, below 1.2 (listed in signoff/pending)

Hold at FF rose from +7.7 to +8.0 ps and the skew at SS fell from 65 to
47 ps, both away from their limits, so neither needed a cause. The worst
hold path is still a scan-in from a lane register to an arc requester FIFO
entry, the same kind as in release 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13, release 1.0 (6ffd397)
     - r16, release 1.1 (1ade56e)
   * - Lowest sustained rate of the workload's five graphs
     - 1.230
     - 1.239
   * - Lowest rate of 25 graphs at 32 / 48 / 64 cycles
     - 1.074 / 1.069 / 1.036
     - 1.145 / 1.109 / 1.056
   * - Cells after synthesis (synthesis / sign-off's count)
     - 98,461 / not recorded
     - 98,567 / 100,032
   * - Worst setup (func, SS) / hold (FF), ps
     - +151.1 / +7.7
     - +165.2 / +8.0
   * - Clock insertion / skew at SS, project script
     - 303 ps / 65 ps
     - 312 ps / 47 ps
   * - Power (estimate)
     - 74.3 mW
     - 73.9 mW
   * - IR drop VDD / VSS (estimate)
     - 1.61% / 1.16%
     - 1.61% / 1.14%
   * - IR drop at 1.25 times, project script (estimate)
     - 2.00% / 1.45%
     - 2.00% / 1.43%
   * - SLVT share
     - 1.0%
     - 1.1%
   * - Placed utilization
     - 53.8%
     - 54.3%
   * - Coverage, lines / branches
     - 98.9% / 96.9%
     - 98.9% / 96.9%
   * - Mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 20 of 20
   * - Scan capture setup (SS) / hold (FF)
     - +977.8 / +8.1 ps
     - +977.5 / +8.4 ps

Per-part cycles of the graphs below 1.26, release 1.0 and 1.1, are in the
record of run r15.

Mutants. Three survive on the top-level bench. The stabilizer's tag write
and the carry network of a lane's sum survived in release 1.0 too. The new
one holds the reset of the reference counter's write-stage flags (``w_valid``
and ``w_other``) on every cycle, which breaks forwarding from the write stage
for two operations on one entry two cycles apart. The unit bench
``history_tb`` catches it: on a copy of the RTL with that mutation it
reports wrong bytes from frame 4 on (for example "operation 2 on entry 8
gave byte 81, expected 82"). The sweeper's age fault of release 1.0 no
longer survives.

The test command of CI (``.ci/run``, with an empty home folder) passed on
the same commit in 21 minutes, run beside the release run.

Not checked: the rate in streams longer than 16 frames.
