=================================================
r23: where release 1.3's long streams lose cycles
=================================================

Release 1.3 (commit a7de868) sustains 1.375 arcs per cycle over the
workload's 16-frame streams but only 0.990, 1.000 and 1.287 over 200-frame
streams on graphs 14, 25 and 1. The stream probe
(``tests/perf/run_stream_probe.sh``, tables by ``tests/perf/stream_table.py``)
was bound into the long-stream bench and run on those graphs at a fetch
latency of 32 cycles and on graph 14 at 64. It counts every frame, and the
tables in ``r23_stream_causes_release13.rst`` give the means of blocks of 10
frames. The table script checks that the counts reconcile: entries freed
equal entries allocated plus the change of the queued entries (18,691 freed,
18,717 allocated, queued entries from 72 to 46 on graph 14), each sweeper
cycle falls into one class, each port cycle into one use, and the frame's
parts add up to its cycles. All 199 counted frames of each stream reconcile,
and the script fails on ``tests/cases/stream_probe_unreconciled.log``, from
which one freed entry was removed.

Cause
-----

Graph 14 at 32 cycles, means per frame:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Frames
     - 1-10
     - 11-20
     - 21-30
     - 41-50
     - 71-80
     - 191-199
   * - Cycles
     - 714
     - 884
     - 920
     - 1019
     - 1013
     - 1001
   * - Arcs per cycle
     - 1.231
     - 1.082
     - 1.043
     - 0.966
     - 0.872
     - 0.977
   * - Free list empty, cycles
     - 17
     - 168
     - 267
     - 377
     - 590
     - 454
   * - Scan COMMITs
     - 219
     - 404
     - 387
     - 424
     - 376
     - 425
   * - Entries freed per sweeper visit
     - 1.00
     - 1.00
     - 0.54
     - 0.46
     - 0.32
     - 0.46
   * - Survivors queued at the end of the emitting pass
     - 42
     - 133
     - 128
     - 138
     - 12
     - 78

The frames slow down in two steps.

* From about the tenth frame the scan's COMMITs nearly double, from about 220
  to about 400 a frame, because the survivors' histories diverge and the
  filter of repeated commits in one frame catches fewer. The decoder's
  COMMITs, ALLOCs and INCs then take 570 of the emitting pass's 662 cycles on
  the one reference pipeline, the sweeper's SWEEPs wait behind them (it lost
  35 to 37% of all cycles to the scan's COMMITs), and the 72 queued entries
  run out. Every visit still frees an entry here, so this step is the
  pipeline's operation rate.
* From about the twentieth frame the sweeper's first lap is over. About 1,300
  of the 2,048 entries are live: about 290 are the survivors' ancestors,
  about 690 are kept only by a tag of the last two frames and about 250 only
  by a count above 0. One visit in 2.2 to 3.2 frees an entry, each freed
  entry costs 8.8 to 9.9 reference operations, and a lap takes about nine
  frames. This step is the number of visits that each freed entry costs.

The backpointer SRAM port was idle in about 300 cycles of each frame, so it
was not the limit in release 1.3. Over the stream the free list was empty for
74,047 cycles against 8,347 in which the epsilon pass waited for the
stabilizer's survivor queue, so about 60% of the loss was the pipeline's
rate, about 25% the visits per freed entry and the rest the stabilizer. The
same pattern holds on graphs 25 and 1, and graph 14 at 64 cycles is no
slower than at 32 in the steady state, because the pool's wait hides the
latency.

What each candidate fix was expected to give, from the counts alone: a
different order of the one pipeline's operations could win back at most its
140 idle cycles a frame (about 1.13 arcs per cycle; run r19's trial of the
sweeper ahead of the commits gave 1.018). Two operations a cycle would leave
each count SRAM about 55% busy and make the backpointer port the next limit.
Reading the count bytes a row at a time and skipping plainly live entries
would cut the sweeper's port reads to about one per freed entry. Run r24
records what the changes gave.

Not done
--------

Each stream was run once, and the pool is sampled at frame starts only.
