==================================
r05: routing without markers
==================================

Commit ea515cd added the pin band in front of the count SRAMs and the gap
between stacked SRAMs (r03) and took the design from synthesis to the GDS
(``make final``, 6 threads, about ten minutes).

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 (d55e87a)
     - r05 (ea515cd)
   * - Router markers
     - 600
     - 0
   * - Global-route overflow
     - 0
     - 0
   * - SS setup / hold, ps
     - +122.2 / +24.2
     - +100.3 / +27.9
   * - FF setup / hold, ps
     - +325.9 / +8.7
     - +316.6 / +8.9
   * - Clock insertion / skew at SS, ps
     - 288 / 33
     - 269 / 38
   * - Utilization
     - 67.3%
     - 67%

A whole sign-off run on this layout passed routing, DRC, LVS, electrical
and slack, and stopped again at the netlist reader on the scan enable tree,
whose buffers and nets shared names (fixed in commit 8d59f33)::

  PASS  routing      6 of 6 items passed, 924 s
  PASS  drc          3 of 3 items passed, 1169 s
  ERROR rtl          0 of 1 items passed, 26 s
          error run: yosys exited with 1: ... Cannot add cell `\scan_en_tree_0_1'
          because a signal with the same name was already created
