=============================================
r20: release 1.3's layout in the working tree
=============================================

The RTL of run r19 (commit d164f2f) went through the whole flow in the
working tree at eight threads, on the frozen outline with the floorplan
scripts unchanged. The flow takes about four minutes from synthesis to the
GDS. ``make signoff`` then wrote the views, ran their checks and the capture
timing, the whole sign-off and the own checks. This is not the clean-checkout
run of a release: that run and the release run are still to be made.

.. image:: r20_routed.png

First pass
----------

The first pass stopped twice.

* The scan capture check found one unconstrained endpoint, the sum output of
  a full adder that synthesis had left unconnected. The timer gives such a
  pin a null net and no check. The check now counts these pins apart
  (commit ef5b552).
* The whole sign-off failed ``electrical`` on two pins and ``record``::

    fail slew/func/SS: 2 pins over; worst _142398_/B 0.3292 ns (at most 0.32), _119925_/B 0.3292 ns (at most 0.32)

  Both pins are driven by one INVx1 from ``test_mode``. Both modes hold the
  test controls constant, so the flow's repair left the net alone, and
  detailed routing lengthened its wire. The global-route stage now frees the
  two controls for the slew repair and keeps 10% of slew margin there
  (commit 3fc7e4a). The repair then found four slew violations instead of
  one and buffered the net. ``record`` failed because every figure had moved
  with the change of design.

Second pass
-----------

On commit 3fc7e4a, ``make signoff`` with ``--record`` on the sign-off's
command line::

  SIGNOFF PASS wfst_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  own-checks: OPEN graph-rates stream-rate (scan-shift, xcheck, xcheck-netlist, check-vt, ir-report PASS)

Excerpts::

  slack  setup/func/SS 0.09151 ns, gen_lane[0].u_lane.best_near[0]$_DFF_P_/QN to gen_lane[0].u_lane.threshold[0]$_DFF_P_/D
  slack  hold/func/FF 0.001278 ns, scan_in[5] to gen_bank[2].u_bank.buf_cand_q[0][52]$_DFFE_PP_/SI
  clocks port_skew/func/SS/clk 0.025095 ns (at most 0.0588), mean 0.2838
  ir     drop/VDD 1.6983 % (at most 2.4), 10.7 mV at u_ref_counter.g_count[0].u_count.u_macro
  ir     drop/VSS 1.2246 % (at most 2.4), 7.71 mV at u_ref_counter.g_count[0].u_count.u_macro
  power  total 78.9 mW on the run test=workload,seed=1, mode func, corner SS
  size   1.1546e+05 cells (at most 1.5e+05), buffers and ties aside
  coverage lines 99.018 %, branches 97.246 %
  mutants all 26 of 30 caught; control 20 of 20 caught
  goals  sustained_arcs_per_lane 0.6875 (at least 0.6)
  ir_report: VDD 1.698 %, 2.123 % at 1.25 times; VSS 1.225 %, 1.530 % at 1.25 times (estimates)
  check_vt: PASS SLVT is 0.7% of the standard cells, within 35.0%
  clock_report: func SS clk: 28030 pins, insertion 328.8 ps, skew 63.6 ps, slew 53.6 ps
  capture_timing: ss setup worst slack 998.7 ps; ff hold worst slack 0.4 ps; 0 unconstrained
  check_floorplan: utilization 58.4% of the core, 132456 instances (placed, taps included)
  check_vt: 127111 LVT and 911 SLVT cells in the final layout
  graph_rates: FAIL, graph 14 gives 1.196 at latency 32, below 1.2 (listed in signoff/pending)
  stream_rate: FAIL, graph 14 gives 0.990 over 200 frames, below 1.2 (listed in signoff/pending)

Hold at FF fell from +8.0 ps (release 1.1) to +1.3 ps at sign-off, and the
capture check's hold at FF to +0.4 ps. Both worst paths run from the port
``scan_in[5]`` to the scan input of chain 5's first flop, a bank input
buffer register in the bank channel. The port's budget counts from the
clock at a register of the store channel (179 ps at FF), and the bank
channel's leaves arrive about 50 ps later, so the path carries that skew.
Chains are stitched by location, and the new placement put a bank
register at the head of chain 5. Hold repair padded the path with two
buffers to its margin on the flow's own estimate, which sign-off's
extraction reads a few ps shorter. The path still meets hold. A top that
drives ``scan_in`` from a flop clocked early should check it.

The clock's insertion at SS rose from 313 to 329 ps and its skew from 47 to
64 ps, within 350 and 80 ps. The tree carries 28,030 clock pins against
24,383, from the added flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - r16, release 1.1 (1ade56e)
     - r20, working tree (3fc7e4a)
   * - Workload's figure, lowest of five graphs
     - 1.239
     - 1.375
   * - Lowest rate of 25 graphs at 32 / 48 / 64 cycles
     - 1.145 / 1.109 / 1.056
     - 1.196 / 1.182 / 1.119
   * - Cells after synthesis
     - 100,032
     - 115,818
   * - Placed utilization
     - 54.3%
     - 58.4%
   * - Setup at SS, hold at FF (sign-off)
     - +165.2 ps, +8.0 ps
     - +91.5 ps, +1.3 ps
   * - Clock insertion and skew at SS (own report)
     - 312.4 ps, 47.1 ps
     - 328.8 ps, 63.6 ps
   * - Power, IR drop at 1.25 times (estimates)
     - 73.9 mW, 2.00% / 1.43%
     - 78.9 mW, 2.12% / 1.53%
   * - Scan chains (seven on ``clk``, one on ``hclk``)
     - 3480 to 3481 flops, 207
     - 4001 to 4002 flops, 239
   * - Router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean

Not done: the clean-checkout ``make signoff`` and the release run. The pin
positions along each edge moved with the new netlist, because the
floorplan places pins from the netlist's connections, so the LEF abstract
and the pin order differ from release 1.2's.
