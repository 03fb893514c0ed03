===============================
r02: first placement, 205 um
===============================

The RTL of commit 5f2e741 went through synthesis, the floorplan of the
first 205 x 205 um outline, the grid, the scan swap, global placement,
chain stitching, repair and detailed placement (``make place``, 8 threads).
The whole run took about four minutes.

.. image:: r02_placed.png

Figures at the slow corner with ideal clocks, placement parasitics, 5% OCV
(10% on the SRAMs) and 35 ps of setup uncertainty:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS, func
     - +61.5 ps / 0
   * - Cells after placement
     - 86,635, plus 6,184 taps and end caps and 13 macros
   * - Utilization
     - 65% of the 40,309 um2 core
   * - SLVT share
     - 703 cells, 0.8%
   * - Scan
     - 19,568 flops in chains 0 to 6 (2,765 or 2,766 each, clk) and chain 7 (207, hclk)

The worst endpoints in the clk group::

  arc0_ready (output)                   671.00  609.49   61.51 (MET)
  u_prune.cut_state[1]$_DFFE_PP_/D     1112.40 1042.96   69.44 (MET)
  u_stabilizer.new_horizon[11]$_DFFE_PP_/D 1116.70 1043.61 73.09 (MET)
  u_crossbar.count_q[3][3]$_DFF_P_/D   1109.47 1026.23   83.24 (MET)

The worst path ends at the output ``arc0_ready``, about ten gates from the
requester's lane read registers, and takes 609 ps of the 671 ps that the
470 ps output budget leaves. A registered ``arcN_ready`` is allowed for by the
credit rule and is the fix that follows. Utilization is 65% against the 53%
that the outline is to be set from at RTL freeze, so the freeze outline will
be larger (about 223 um a side at this cell area). The floorplan and scan
check passed every item: macro places and orientations, halos, pin sides,
chain lengths and domains, and routing layers. Nothing past detailed
placement was run: clock tree, routing and hold at the fast corner are not
yet measured.
