=====================================================
r13: clean-checkout sign-off and release 1.0, passed
=====================================================

Commit 6ffd397 carries the split epsilon request (run r12), the view
checks (run r14) and the recorded figures of its layout. It was cloned into
a new folder with an empty build folder, the layout stages and the views ran
there (eight threads, 10 minutes) at commit 6bdfe53, and the clone was moved
to 6ffd397, which changes only ``runs/signoff.csv``. ``make signoff`` then
found every stage up to date by content, ran the whole sign-off and the
project's own checks (53 minutes). ``signoff run signoff/wfst_decoder.toml
--release`` then ran on the same layout (47 minutes). The layout of the clone
is the same to the byte as the one built in the working folder (same DEF
checksum), where a whole sign-off had failed only on the record check, before
the figures were recorded.

.. image:: r13_routed.png

Verdicts::

  make signoff:  SIGNOFF PASS wfst_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                 own-checks: PASS (scan shift, four-state reset, SLVT share, IR at 1.25 times)
  --release:     SIGNOFF PASS wfst_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Excerpts::

  slack  setup/func/SS 0.15109 ns, score_valid to u_score_loader.sc_data[42]$_DFFE_PP_/D
  slack  hold/func/FF 0.007705 ns
  ir     drop/VDD 1.6108 % (at most 2.4), 10.1 mV at u_ref_counter.g_count[0].u_count.u_macro
  ir     drop/VSS 1.1581 % (at most 2.4), 7.3 mV at u_ref_counter.g_count[1].u_count.u_macro
  goals  sustained_arcs_per_lane 0.615 (at least 0.6); die_area_um2 57600
  ir_report: VDD 1.611 %, 2.004 % at 1.25 times; VSS 1.158 %, 1.448 % at 1.25 times (estimates)
  check_vt: SLVT 1066 of 110076 standard cells, 1.0 %

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (d39f08b)
     - r13 (6ffd397)
   * - Lowest sustained rate of the workload's graphs
     - 1.220 (one graph; 1.106 on graph 2)
     - 1.230 (lowest of five)
   * - Cells after synthesis
     - 97,263
     - 98,461
   * - Worst setup (func, SS) / hold (FF), ps
     - +126.9 / +9.4
     - +151.1 / +7.7
   * - Clock insertion / skew at SS, project script
     - 314 ps / 48 ps
     - 303 ps / 65 ps
   * - Power (estimate)
     - 71.3 mW
     - 74.3 mW (five graphs in the workload)
   * - IR drop VDD / VSS (estimate)
     - 1.54% / 1.09%
     - 1.61% / 1.16%
   * - IR drop at 1.25 times, project script (estimate)
     - 1.92% / 1.37%
     - 2.00% / 1.45%
   * - SLVT share
     - 0.7%
     - 1.0%
   * - Router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Coverage lines / branches
     - 98.9% / 96.9%
     - 98.9% / 96.9%
   * - Mutants all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20

The clock skew at SS grew from 48 to 65 ps (limit 80), and hold at FF fell
to +7.7 ps. Neither was worked on. Not checked here: the sustained rate on
graphs beyond the fifteen of run r12, of which two miss 1.2.
