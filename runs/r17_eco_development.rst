=====================================
r17: ECO 1 stages on release 1.1
=====================================

ECO 1 adds the FRAME_LOAD register. These runs built the ECO's stages on
release 1.1's routed database (the release build of run r16) and took them
to a layout that passes the sign-off command's frozen, timing, electrical
and equivalence checks. Each finding below changed a stage before the next
run.

Netlist comparison
==================

The first comparison copied every cone whose structure differed between
release 1.1's synthesized netlist and the patched copy's. Synthesis
decomposes the logic afresh, so 23,239 of 26,074 endpoints differed and the
copy would have rebuilt three quarters of the block. The comparison now
copies a cone only where its endpoint is new, its function differs in 1024
random patterns, or it reads a new register.

The next run still found 5,499 changed endpoints, because synthesis mapped
five registers of lane 1 and the score loader to another kind of flop
(``s0_valid$_DFF_P_`` became ``s0_valid$_SDFF_PP0_``). Every cone that read
them then read an unknown register. Such a register now keeps its name in
the database, and the endpoints fell to 174.

Nine of those read other existing registers with the same function in every
pattern (``u_bp_store.slot_state``, ``u_prune.cutoff[12]``,
``u_ref_counter.m_op``). Their 1,044 copied gates crowded the store channel
and global routing overflowed on 611 edges around (70, 90) um. Such cones are
now left as placed and proved by the equivalence checks. Leaving them out
at first also dropped 20 bits of ``ahb_hrdata``, whose only difference is a
read of the new register, which random patterns rarely select. A cone that
reads a new register now always counts as changed.

.. code-block:: text

   endpoints: 25946 old, 26079 new, 165 changed
   registers: 133 new, 0 removed, 0 existing with a new cone
   functions: 165 endpoints are new or differ in 1024 random patterns,
     22981 more are restructured alone, 9 of them reading other leaves
   gates to copy: 508 of 75609 in the new netlist, 509 nets, 2067 connections

Layout stages
=============

Placement stopped on an inverter of the new read decoder whose nets were all
wider than the seeding bound and held only new cells. Such a cell now
follows the new cells on its wide nets.

The first layout passed the frozen check (11 of 11) and the timing checks,
but the electrical check found 69 pins over the 320 ps slew limit, the worst
``u_status_cdc.held_data[82]/SE`` at 445 ps: the scan stage had loaded
enable leaves to 40 flops, some of them far away, and kept the chains exactly
even, which made one scan hop 131.7 um long. The stage now keeps each enable
leaf to the tree's 32 loads, adds a leaf buffer beside a new flop where no
leaf within 15 um has room, and lets a chain grow 1% past an even share. The
next run passed the electrical check (13 of 13) with the longest hop at
13.7 um.

The project's scan shift simulation then failed on chains 4 and 7. Two new
enable buffers sat on the input of an inverter that repair had put into the
enable tree, so their flops saw scan enable inverted. Sign-off does not trace
chains, so only the project's check saw it. New enable buffers now hang only
on the parent of a leaf that a buffer drives, and every chain shifts.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 (r16)
     - First layout
     - Final stages
   * - Setup, SS (sign-off)
     - +165.2 ps
     - +164.1 ps
     - +165.2 ps
   * - Hold, FF (sign-off)
     - +8.0 ps
     - +8.6 ps
     - +7.3 ps
   * - Pins over the slew limit
     - 0
     - 69
     - 0
   * - Cells added, removed, moved
     -
     - 682, 94, 0
     - 715, 94, 0
   * - Nets rerouted
     -
     - 1,186
     - 1,248
   * - Clock insertion and skew, ``clk`` SS
     - 312.4 / 47.1 ps
     - 313.1 / 47.2 ps
     - 313.1 / 47.2 ps
   * - Chain lengths
     - 3480 to 3481, 207
     - 3493 to 3495, 239
     - 3480 to 3521, 239

The ECO's stages take about 200 s at 8 threads from the start database to
the GDS, of which the GDS merge is 140 s.

Not checked here
================

The last layout's whole sign-off, recorded into ``runs/signoff.csv``, gave
SIGNOFF PASS (29 checks passed). The hand-off views of the final stages and
the release run are left to the clean-checkout run of release 1.2. The
25-graph rate of the patched copy is release 1.1's (1.145 on graph 14), and
``tests/perf/graph_rates.py`` now reads the patched testbench's register
lines, which it had counted as 150 unparsed lines. The project's own
equivalence script, run on the final netlist, gave no answer within its 900 s
budget (``INCONCLUSIVE``), while the sign-off command's equivalence and RTL
checks passed on the same netlist.
