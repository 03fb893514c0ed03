===========================================
r06: sustained rate from 0.871 to 1.220
===========================================

The workload (``test=workload``, seed 1) first gave 0.871 arcs per cycle
against the goal of 1.2. A full-beam frame took about 1669 cycles, and the
request port was busy in only 44% of the emitting pass. Counting the cycles
of one frame in an instrumented copy of the RTL showed that the scan waited
on the stabilizer: every kept token handed its backpointer to the
stabilizer, whose walks take a backpointer read per step, and to the
reference counter, whose pipeline also serves the sweeper.

.. list-table::
   :header-rows: 1

   * - Part of a frame, cycles (seed 1)
     - 5f2e741
     - 34c25b2
     - 4fe8e22
   * - Emitting pass
     - 1165
     - 804
     - 649
   * - Epsilon pass
     - 470
     - 476
     - 485
   * - Cutoff, swap, stabilizer wait
     - 35
     - 32
     - 32
   * - Frame
     - 1669
     - 1311
     - 1166
   * - ``FIGURE sustained_arcs_per_cycle``
     - 0.871
     - 1.105
     - 1.220

Commit 34c25b2 queued the commit (16) and survivor (32) hand-offs, dropped
repeated commits of one entry in a frame, settled survivors that hold the
stable entry on arrival and shortened the sweeper's visit. Commit 4fe8e22
deepened the survivor queue to 128 with a registered head, let the
stabilizer settle a queued survivor while a walk waits for its read, grew
the free list to 64, the bank queues to 16 and the bank scan buffers to 4,
and gave each bank two allocation places. Synthesis grew from 83,931 to
98,115 cells.

The epsilon pass is now the larger cost: about 440 of its 485 cycles are one
400-beat answer on a single lane, which the drain rule keeps from
overlapping the emitting pass. The figure depends on the graph: seeds 2 to 5
of the same workload give 1.106, 1.190, 1.224 and 1.168, so the goal is met
on the sign-off run's seed only, with little margin.
