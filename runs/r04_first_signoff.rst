==============================
r04: first whole sign-off run
==============================

The sign-off command ran whole on the routed layout of r03 (commit d55e87a),
in both modes at SS, TT and FF. The run was stopped after 26 minutes, with
DRC and mutants still running, once the layout of r05 had been built. What
it had judged:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Cause
   * - lock, design, bench, coverage, size, placement, grid, macros
     - pass
     -
   * - slack (36 items), corners, clocks, sdc, constrained, exceptions
     - pass
     - setup and hold met in both modes at every corner
   * - rtl, structure, crossings, equiv, power, ir, gatesim (final)
     - error
     - the netlist reader refused the layout's netlist, where a clock buffer
       and its output net had one name (``clock_pad_store_0``)
   * - parasitics
     - fail
     - 444 nets with partial parasitics, the clock nets of the same names
       and the nets to the count SRAMs' pins
   * - electrical
     - fail
     - 307 ports meet logic with no buffer between
   * - routing
     - fail
     - the 600 router markers at the count SRAMs' pins (r03)
   * - lvs
     - fail
     - one short, VDD to VSS through the same pins
   * - drc, mutants
     - not judged
     - run stopped

Excerpt::

  PASS  slack        36 of 36 items passed, 605 s
  FAIL  electrical   12 of 13 items passed, 603 s
          fail port_buffers: 307 ports meet logic with no buffer or pad between
  ERROR rtl          0 of 1 items passed, 25 s
          error run: yosys exited with 1: ... Cannot add cell `\clock_pad_store_0'
          because a signal with the same name was already created

Fixes that followed: the hand-built clock nets take a ``_net`` suffix, the
repair stage buffers every port, and the pin band of r05.
