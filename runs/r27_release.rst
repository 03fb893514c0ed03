================================
r27: release 1.4, release run
================================

Release 1.4 is commit 11ac324. Run r26 built it from a clean checkout with an
empty build folder: ``make signoff`` as one command (68 minutes at eight
threads) went from synthesis to the GDS and the hand-off views, checked the
views, the abstract's pins against release 1.3's and the scan capture timing,
and ran the whole sign-off and the own checks. ``signoff run
signoff/wfst_decoder.toml --release`` then ran on the same layout in the same
clone and took 47 minutes. The final DEF of the clone is the same to the byte
as the one of run r25 in the working tree.

.. image:: r27_routed.png

Verdicts::

  make signoff (r26): SIGNOFF PASS wfst_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
                      record 18 of 18 items passed
                      own-checks: scan-shift, xcheck, xcheck-netlist, check-vt, ir-report, graph-rates, stream-rate PASS
                      views-check (pins held 470 of 470) and capture-timing PASS
  --release (r27):    SIGNOFF PASS wfst_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
                      record 18 of 18 items passed

The lock check is not applicable in the clone, which has no copy of the lock
beside it. It passes in the working tree, where ``tb/`` equals the locked
testbench.

Excerpts of the release run::

  slack      setup/func/SS 0.11104 ns (at least 0), score_valid to u_score_loader.sc_data[21]$_DFFE_PP_/D
  slack      hold/func/FF 0.010898 ns (at least 0), u_stabilizer.tag[689]$_DFFE_PP_/QN to u_stabilizer.tag[1865]$_DFFE_PP_/SI
  clocks     port_skew/func/SS/clk 0.012054 ns (at most 0.0588), gen_bank[2].u_bank.win_improved_q$_DFFE_PP_/CLK at 0.2911, mean 0.2791
  electrical slew/func/SS 0 pins over; worst _119508_/Y 0.2573 ns (at most 0.32)
  ir         drop/VDD 1.7203 % (at most 2.4), 10.8 mV at u_ref_counter.g_count[0].u_count.u_macro (58.18, 102.96)
  ir         drop/VSS 1.2359 % (at most 2.4), 7.79 mV at u_ref_counter.g_count[0].u_count.u_macro (58.18, 102.576)
  power      total 80.05 mW on the run test=workload,seed=1, mode func, corner SS
  coverage   lines 99.246 % (at least 90), branches 97.914 % (at least 90)
  mutants    all 26 of 30 caught; control 19 of 20 caught (1 set aside)
  goals      sustained_arcs_per_lane 0.72 (at least 0.6)

Excerpts of the own checks and view checks of run r26::

  clock_report: func SS clk: 27996 pins, insertion 312.6 ps, skew 54.2 ps, slew 53.2 ps
  clock_report: func FF clk: 27996 pins, insertion 216.8 ps, skew 47.3 ps, slew 31.7 ps
  ir_report: VDD 1.720 %, 2.143 % at 1.25 times; VSS 1.236 %, 1.546 % at 1.25 times (estimates)
  check_vt: PASS SLVT is 1.2% of the standard cells, within 35.0%
  capture_timing: ss setup worst slack 982.4 ps, hold worst slack 30.7 ps, pass
  capture_timing: ff setup worst slack 1077.7 ps, hold worst slack 12.0 ps, pass
  views_pin_places: pass, all 470 pins match flow/pin_places.csv in name, direction, layer and shape
  graph_rates: PASS, every graph at least 1.2 at latency 32 (lowest 1.277, graph 25)
  stream_rate: graph 14 gives 1.267 over 200 frames, 1.247 over frames 151-200

Against releases 1.3 and 1.1
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 (r16)
     - Release 1.3 (r22)
     - Release 1.4 (r27)
   * - Lowest of the workload's five graphs at 32, 48 and 64 cycles
     - 1.239, 1.189, -
     - 1.375, 1.323, 1.243
     - 1.440, 1.379, 1.273
   * - Lowest of 25 graphs at 32, 48 and 64 cycles
     - 1.145, 1.109, 1.056
     - 1.196, 1.182, 1.119
     - 1.277, 1.237, 1.132
   * - 200-frame streams, graphs 14, 25 and 1 (32 cycles)
     - -
     - 0.990, 1.000, 1.287
     - 1.267, 1.263, 1.513
   * - Their last 50 frames
     - -
     - 0.959, 1.033, 1.194
     - 1.247, 1.296, 1.494
   * - Cells after synthesis, in the final layout
     - 98,567, -
     - 115,818, 128,022
     - 115,653, 136,068
   * - Placed utilization
     - 54.3%
     - 58.4%
     - 58.1% (58.8% final)
   * - Setup at SS, hold at FF (sign-off)
     - +165.2 ps, +8.0 ps
     - +91.5 ps, +1.3 ps
     - +111.0 ps, +10.9 ps
   * - Capture check hold at FF
     - +8.4 ps
     - +0.4 ps
     - +12.0 ps
   * - ``clk`` insertion and skew at SS (project script)
     - 312 ps, 47 ps
     - 328.8 ps, 63.6 ps
     - 312.6 ps, 54.2 ps
   * - Port skew (sign-off)
     - -
     - 25.1 ps
     - 12.1 ps
   * - Power, IR drop VDD / VSS (estimates)
     - 73.9 mW, 1.61% / 1.14%
     - 78.9 mW, 1.70% / 1.22%
     - 80.1 mW, 1.72% / 1.24%
   * - IR drop at 1.25 times the power (estimates)
     - 2.00% / 1.43%
     - 2.12% / 1.53%
     - 2.14% / 1.55%
   * - Pins moved against the previous release
     - -
     - 427 of 470
     - 0 of 470

Hold at FF now ends on a scan path inside the stabilizer's marks
(``tag[689]`` to ``tag[1865]``), +10.9 ps in both modes; the paths from the
``scan_in`` pins were not listed separately in this run. ``clk`` insertion after the clock tree, on
the placement's estimate, is 328.8 ps at SS, so the tree has 21 ps of room
below the limit of 350 ps there and 37 ps on the final layout, and the skew
has 24 ps and 26 ps of room below 80 ps.

Not done
--------

The rates at 64 cycles of fetch latency miss 1.2 on graphs 14 and 25, as the
specification now states. The views of this layout are in the clone's build
folder, which is not kept.
