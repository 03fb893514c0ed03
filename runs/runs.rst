====
Runs
====

Each row is one run of the flow from a committed state. Slack is the worst
setup (WNS) and total negative (TNS) slack at the slow corner in functional
mode, in ps. Hold is the worst hold slack at the slow corner. Area is the
standard-cell and macro area over the core. A dash means the stage was not
reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area, utilization
   * - r01 (lane count)
     - ce6f215 (RTL)
     - synthesis
     - see record
     - see record
     - -
     - -
     - -
     - 73,636 / 81,599 / 90,036 (1 / 2 / 3 lanes)
     - 21,471 / 24,030 / 26,548 um2 (incl. macros)
   * - r02 (first placement)
     - 5f2e741
     - detailed placement
     - +61.5
     - 0
     - +13 (ideal clocks)
     - -
     - -
     - 86,635 placed, 6,184 taps and end caps
     - 26,271 um2, 65%

Records:

.. toctree::

   r01_lane_count
   r02_first_placement
