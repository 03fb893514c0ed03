================================
r22: release 1.3, release run
================================

Release 1.3 is commit a7de868. Run r21 built it from a clean checkout with an
empty build folder: ``make signoff`` as one command (66 minutes at eight
threads) went from synthesis to the GDS and the hand-off views, checked the
views and the scan capture timing, and ran the whole sign-off and the own
checks. ``signoff run signoff/wfst_decoder.toml --release`` then ran on the
same layout in the same clone, and took 50 minutes with six cores busy on
average and 15.5 GB at its peak. The final DEF of the clone is the same to
the byte as the one of run r20 in the working tree.

.. image:: r22_routed.png

Verdicts::

  make signoff (r21): SIGNOFF PASS wfst_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
                      record 18 of 18 items passed
                      own-checks: scan-shift, xcheck, xcheck-netlist, check-vt, ir-report PASS;
                                  graph-rates and stream-rate OPEN (listed in signoff/pending)
                      views-check and capture-timing PASS
  --release (r22):    SIGNOFF PASS wfst_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
                      record 18 of 18 items passed

The lock check is not applicable in the clone, which has no copy of the lock
beside it. It passes in the working tree, where ``tb/`` equals the locked
testbench.

Excerpts of the release run::

  slack      setup/func/SS 0.09151 ns (at least 0), gen_lane[0].u_lane.best_near[0]$_DFF_P_/QN to gen_lane[0].u_lane.threshold[0]$_DFF_P_/D
  slack      hold/func/FF 0.001278 ns (at least 0), scan_in[5] to gen_bank[2].u_bank.buf_cand_q[0][52]$_DFFE_PP_/SI
  clocks     port_skew/func/SS/clk 0.025095 ns (at most 0.0588), u_requester.request_count[0]$_DFF_P_/CLK at 0.3089, mean 0.2838
  electrical slew/func/SS 0 pins over; worst u_crossbar.g_queue[0].entries[2][54]$_DFFE_PP_/SE 0.2652 ns (at most 0.32)
  ir         drop/VDD 1.6983 % (at most 2.4), 10.7 mV at u_ref_counter.g_count[0].u_count.u_macro (58.18, 102.96)
  ir         drop/VSS 1.2246 % (at most 2.4), 7.71 mV at u_ref_counter.g_count[0].u_count.u_macro (58.18, 102.576)
  power      total 78.9 mW on the run test=workload,seed=1, mode func, corner SS
  coverage   lines 99.018 % (at least 90), branches 97.246 % (at least 90)
  mutants    all 26 of 30 caught; control 20 of 20 caught
  goals      sustained_arcs_per_lane 0.6875 (at least 0.6)
  drc        the deck ran on 116 of the die's 576 windows; 110896 markers lie in 14 rules that stock blocks break too, and are not judged

Excerpts of the own checks and view checks of run r21::

  clock_report: func SS clk: 28030 pins, insertion 328.8 ps, skew 63.6 ps, slew 53.6 ps
  clock_report: func FF clk: 28030 pins, insertion 229.4 ps, skew 52.3 ps, slew 33.2 ps
  clock_report: func SS hclk: 245 pins, insertion 63.4 ps, skew 1.9 ps, slew 23.9 ps
  ir_report: VDD 1.698 %, 2.123 % at 1.25 times; VSS 1.225 %, 1.530 % at 1.25 times (estimates)
  check_vt: PASS SLVT is 0.7% of the standard cells, within 35.0%
  capture_timing: ss setup worst slack 998.7 ps, hold worst slack 20.2 ps, pass
  capture_timing: ff setup worst slack 1083.1 ps, hold worst slack 0.4 ps, pass
  views_bumps: PASS, 25 bumps, each beside a strap of its own net
  pin access: 470 of 470 pins (142 from the south, 198 from the east, 130 from the north)
  graph_rates: FAIL, graph 14 gives 1.196 at latency 32, below 1.2 (listed in signoff/pending)
  stream_rate: FAIL, graph 14 gives 0.990 over 200 frames, below 1.2 (listed in signoff/pending)
  stream_rate: FAIL, graph 25 gives 1.000 over 200 frames, below 1.2
  stream_rate: graph 1 gives 1.287 over 200 frames

Hold at FF
----------

Hold at FF fell from +8.0 ps in release 1.1 (+7.3 ps in release 1.2) to
+1.3 ps. The worst path runs from the port ``scan_in[5]`` to the scan input
of chain 5's first flop, a bank input buffer register in the bank channel.
The port's budget counts from a register near the mean clock arrival, and
the bank channel's leaves arrive about 50 ps later than the store channel's
at FF, so the path carries that skew. Chains are stitched by location, and
the new placement put this bank register at the head of chain 5. Hold repair
padded the path with two buffers to its margin on the flow's own estimate,
which the sign-off's extraction reads a few ps shorter. The path meets hold,
and the integration notes ask the top to time this port's driver with care.

Release 1.1, 1.2 and 1.3
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r16, release 1.1 (1ade56e)
     - r18, release 1.2 (fe0bcd2)
     - r21 and r22, release 1.3 (a7de868)
   * - Workload's figure, lowest of five graphs, 32 cycles
     - 1.239
     - 1.239
     - 1.375
   * - Lowest rate of 25 graphs at 32 / 48 / 64 cycles
     - 1.145 / 1.109 / 1.056
     - the same RTL rate as release 1.1
     - 1.196 / 1.182 / 1.119
   * - 200-frame streams, graphs 14 / 25 / 1
     - not measured
     - 0.983 / 1.016 / 1.214 (run r19, on release 1.2's RTL)
     - 0.990 / 1.000 / 1.287
   * - Cells after synthesis (sign-off's count)
     - 100,032
     - 100,338
     - 115,818
   * - Cells in the final layout, placed utilization
     - 109,745, 54.3%
     - 110,366, 54.5%
     - 128,022, 58.4%
   * - Standard-cell area, wire length
     - 17,598 um2, 848,404 um
     - 17,687 um2, 856,538 um
     - 20,158 um2, 974,230 um
   * - Setup at SS, hold at FF (sign-off)
     - +165.2 ps, +8.0 ps
     - +165.2 ps, +7.3 ps
     - +91.5 ps, +1.3 ps
   * - ``clk`` insertion and skew at SS (own report)
     - 312.4 ps, 47.1 ps
     - 312.9 ps, 47.2 ps
     - 328.8 ps, 63.6 ps
   * - Mean ``clk`` arrival at the port registers, SS (sign-off)
     - 278.5 ps
     - 279.0 ps
     - 283.8 ps
   * - Power (estimate)
     - 73.9 mW
     - 74.1 mW
     - 78.9 mW
   * - IR drop at 1.25 times, VDD / VSS (estimates)
     - 2.00% / 1.43%
     - 2.00% / 1.43%
     - 2.12% / 1.53%
   * - Scan chains on ``clk``, on ``hclk``
     - 3480 to 3481, 207
     - 3480 to 3521, 239
     - 4001 to 4002, 239
   * - Scan capture setup (SS) / hold (FF)
     - +977.5 / +8.4 ps
     - +975.9 / +8.4 ps
     - +998.7 / +0.4 ps
   * - Coverage, lines / branches
     - 98.9% / 96.9%
     - not recorded
     - 99.0% / 97.2%
   * - Mutants caught, all / control
     - 27 of 30 / 20 of 20
     - not recorded
     - 26 of 30 / 20 of 20
   * - Router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean

Release 1.2's IR drop at 1.25 times is the figure that its run printed,
which equals release 1.1's.

Cycles of each frame by part
----------------------------

The RTL of release 1.3 is the RTL that the cause probe counted in run r19
(commit d164f2f), since no later commit changes ``rtl/``. The whole table,
with the lane-cycle, bank port and request stall classes, is
``r19_causes_release13.rst``. These are its frame parts, the mean of each
graph's full-beam frames, in cycles. A negative reload start means that the
scores were released before the drain ended, and a negative reload end that
the reload ended before the frame started.

.. list-table::
   :header-rows: 1

   * - Part, 32-cycle fetch latency
     - Graph 2
     - Graph 9
     - Graph 14
     - Graph 25
     - Graph 4
   * - Frame
     - 863
     - 829
     - 785
     - 700
     - 893
   * - Frame start to first emitting request
     - 7
     - 7
     - 7
     - 8
     - 7
   * - First request to first emitting beat
     - 46
     - 64
     - 68
     - 79
     - 33
   * - Lanes streaming
     - 492
     - 500
     - 506
     - 428
     - 504
   * - Drain
     - 23
     - 21
     - 30
     - 18
     - 18
   * - Epsilon pass
     - 263
     - 205
     - 142
     - 135
     - 300
   * - Cutoff, swap and wait
     - 31
     - 31
     - 31
     - 31
     - 31
   * - Score reload start, after the previous drain
     - -17
     - -15
     - -24
     - -13
     - -12
   * - Score reload end, after the frame start
     - -53
     - 19
     - 60
     - 82
     - -88
   * - Arcs per cycle over the frame
     - 1.368
     - 1.326
     - 1.204
     - 1.242
     - 1.575

.. list-table::
   :header-rows: 1

   * - Part, 64-cycle fetch latency
     - Graph 2
     - Graph 9
     - Graph 14
     - Graph 25
     - Graph 4
   * - Frame
     - 954
     - 892
     - 839
     - 767
     - 1025
   * - Frame start to first emitting request
     - 7
     - 7
     - 7
     - 8
     - 7
   * - First request to first emitting beat
     - 65
     - 65
     - 65
     - 65
     - 65
   * - Lanes streaming
     - 505
     - 517
     - 523
     - 469
     - 536
   * - Drain
     - 21
     - 21
     - 19
     - 17
     - 18
   * - Epsilon pass
     - 325
     - 250
     - 194
     - 176
     - 368
   * - Cutoff, swap and wait
     - 31
     - 31
     - 31
     - 31
     - 31
   * - Score reload start, after the previous drain
     - -15
     - -14
     - -12
     - -11
     - -12
   * - Score reload end, after the frame start
     - -111
     - -25
     - 16
     - 35
     - -150
   * - Arcs per cycle over the frame
     - 1.233
     - 1.232
     - 1.124
     - 1.131
     - 1.372

Rates of the 25 graphs
----------------------

``make graph-rates`` in run r21 gave the figures of run r19 again. Graphs 1
to 5 are the workload's.

.. csv-table:: Rate of each graph in arcs per cycle, run r21
   :header: "Graph", "32 cycles", "48 cycles", "64 cycles"

   "1", "1.529", "1.454", "1.342"
   "2", "1.375", "1.323", "1.243"
   "3", "1.509", "1.421", "1.312"
   "4", "1.575", "1.492", "1.372"
   "5", "1.513", "1.436", "1.341"
   "6", "1.566", "1.513", "1.404"
   "7", "1.525", "1.430", "1.321"
   "8", "1.376", "1.343", "1.272"
   "9", "1.335", "1.303", "1.242"
   "10", "1.456", "1.417", "1.325"
   "11", "1.497", "1.447", "1.371"
   "12", "1.557", "1.484", "1.387"
   "13", "1.471", "1.417", "1.346"
   "14", "1.196", "1.182", "1.119"
   "15", "1.477", "1.423", "1.351"
   "16", "1.485", "1.406", "1.313"
   "17", "1.399", "1.340", "1.273"
   "18", "1.498", "1.408", "1.298"
   "19", "1.496", "1.435", "1.342"
   "20", "1.482", "1.434", "1.366"
   "21", "1.529", "1.448", "1.327"
   "22", "1.557", "1.490", "1.370"
   "23", "1.452", "1.398", "1.336"
   "24", "1.558", "1.488", "1.392"
   "25", "1.239", "1.210", "1.131"

The lowest is graph 14 at every latency, 1.196, 1.182 and 1.119. Graph 25
gives 1.239, 1.210 and 1.131. Both stay open in ``signoff/pending``.

Open items and notes
--------------------

The views of release 1.3 are the ones that run r21 wrote and checked, since
the release run reads the layout and not the views. The rate items stay open:
the 25-graph figure misses 1.2 on graph 14 at 32 cycles by 0.004, and the
200-frame streams on graphs 14 and 25 give about 1.0. The logs of the view and
capture checks of run r21 carried eight warning lines each about an object named
``NULL``. They came from the project's wire check, which asked for the loads
of four output pins that synthesis left unconnected. The check now skips
such pins. Rerun on the same layout in the working tree, the view and capture
checks gave the same figures without the warnings.
