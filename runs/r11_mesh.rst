==================================================
r11: eight supply pairs per bump pitch, passed
==================================================

Run r10 signed off with 2.36% of VSS drop at the workload's power, which is
2.96% at 1.25 times the power against 3%, so the grid kept 0.04 points of
margin on an estimated power. Copies of the drop analysis script that the
sign-off command wrote for r10's layout were run three times, each with one
group of layers made nearly ideal (VSS only):

.. list-table::
   :header-rows: 1

   * - Layers made ideal
     - VSS drop
   * - none (r10)
     - 2.36%
   * - M5 with V4 and V5
     - 1.92%
   * - M6 and M7 with V6 and V7
     - 1.25%
   * - M8 and M9 with V8 and V9
     - 0.54%

M8 and M9, which carry no signal, held three quarters of the drop. Commit
d39f08b puts a VDD and VSS pair on them every 6.25 um in place of every
12.5 um, with the straps 1.56 um either side of each bump centre. The
layout was rebuilt from synthesis (8 threads, 7 minutes) and the sign-off
command ran whole with ``--record`` (8 cores, 58 minutes). Verdict: SIGNOFF
PASS, 28 checks passed, the record check not compared because this run
wrote it.

.. image:: r11_routed.png

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (b04d95f)
     - r11 (d39f08b)
   * - IR drop VDD / VSS at the workload's power (estimate)
     - 2.09% / 2.36%
     - 1.54% / 1.09%
   * - IR drop at 1.25 times the power, project script (estimate)
     - 2.62% / 2.96%
     - 1.92% / 1.37%
   * - Worst setup (func, SS) / hold (FF), ps
     - +128.9 / +6.8
     - +126.9 / +9.4
   * - Clock insertion / skew at SS, project script
     - 310 ps / 48 ps
     - 314 ps / 48 ps
   * - Router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Mutants, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - Power (estimate)
     - 71.3 mW
     - 71.3 mW

Excerpt::

  PASS  ir           2 of 2 items passed, 1900 s
          (drop/VDD 1.5362 %, 9.68 mV, and drop/VSS 1.0944 %, 6.9 mV, both
          at the count SRAM of ref_counter)
  PASS  drc          3 of 3 items passed, 1984 s
  SIGNOFF PASS wfst_decoder: 28 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults, record

The worst drop on both rails now sits at a count SRAM's supply pins, which
the M5 straps over the macro reach. The project's own checks passed on this
layout with this run's report (scan shift, four-state reset simulation,
SLVT 0.7% of 107,966 cells, IR at 1.25 times the power, clock report), the
floorplan check read 53.3% placed, and ``make views`` wrote every hand-off
view from it.
