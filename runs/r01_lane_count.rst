=================================
r01: lane count from synthesis
=================================

The lane count was to be set from the first synthesis, within one to three
lanes, to the count whose cell total comes nearest the planned 50,000. The
RTL of commit ce6f215 was synthesized at the slow corner with LVT first and
SLVT where timing needs it, registers kept, three times: as committed with
two lanes, and in scratch copies with ``LANES`` set to 1 (``arc1_`` ports left
unconnected) and to 3 (an ``arc2_`` stream added). The copies were not
committed.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells (13 or 12 macros included)
     - Registers
     - Area, um2 (macros included)
     - Synthesis slack estimate, ps
   * - 1
     - 73,636
     - 18,013
     - 21,471
     - -55
   * - 2
     - 81,599
     - 19,580
     - 24,030
     - -16
   * - 3
     - 90,036
     - 21,147
     - 26,548
     - -61

No lane count comes near 50,000. One lane is nearest and is still 47% over,
because the size is set by about 18,000 registers that do not depend on the
lane count: the four 12-deep bank queues (3,800 flops), the stabilizer's
2048-entry walk tags (4,100), the four banks' pipelines and epsilon lists
(4,600), the requester's outstanding-request FIFOs and the histogram. A lane
adds about 8,400 cells. The design is neither padded nor cut to reach the
estimate, and ``LANES`` stays at the planned 2, which the sustained rate of
1.2 arcs per cycle needs. The locked limit of 100,000 cells and sign-off's
size ratio of 1.5 on it both hold at 81,599.
