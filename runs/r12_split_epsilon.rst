==============================================
r12: epsilon answers split over both lanes
==============================================

With the workload run on five graphs of one shape (graph seeds 1 to 5), the
frozen RTL of commit a87e48b gave 1.220, 1.106, 1.190, 1.224 and 1.168 arcs
per cycle, so four of the five graphs missed the goal of 1.2. The cycles of
each full-beam frame were counted by part with a probe bound into the block
(``tests/perf/run_frame_probe.sh``, which builds the testbench with the
probe and prints a table for each workload seed). The probe's rates equal the
testbench's figures, so its frames are the testbench's full-beam frames.

The epsilon pass took 382 to 498 cycles a frame, and in 287 to 414 of them
only one lane streamed. The graph's start state has 400 epsilon arcs and is
reached in most frames, and its whole answer went to the lane that the
request named. The score reload of the next frame (256 beats) runs inside
the epsilon pass, so about 230 cycles of every frame were lost to the one
long answer. The emitting pass streamed at about 1.5 arcs per cycle in
every graph, held back by bank queue credits and, on graph 2, by the
stabilizer's survivor queue.

Commit c473347 sends every epsilon request with a split bit. The
graph-fetch block deals its arcs over both lanes in balanced parts, and each
lane FIFO records the request. The workload deals alternately. The change
was reviewed against the requirements and the changed documents before the
RTL was written (review rows T1 to T7).

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Mean cycles per full-beam frame, before / after
     - Graph 1
     - Graph 2
     - Graph 3
     - Graph 4
     - Graph 5
   * - Frame
     - 1179 / 1035
     - 1073 / 964
     - 1129 / 958
     - 1150 / 975
     - 1150 / 985
   * - Emitting pass, streaming
     - 629 / 629
     - 637 / 633
     - 585 / 585
     - 608 / 608
     - 603 / 603
   * - Drain
     - 38 / 37
     - 23 / 22
     - 21 / 21
     - 20 / 20
     - 18 / 18
   * - Epsilon pass
     - 481 / 338
     - 382 / 277
     - 493 / 321
     - 491 / 316
     - 498 / 333
   * - Score reload (inside the epsilon pass)
     - 240 / 240
     - 178 / 178
     - 258 / 258
     - 258 / 258
     - 258 / 258
   * - Epsilon cycles with one lane streaming
     - 365 / 0
     - 287 / 0
     - 414 / 0
     - 410 / 0
     - 393 / 0
   * - Cutoff and swap
     - 30 / 30
     - 30 / 30
     - 31 / 31
     - 30 / 30
     - 31 / 31
   * - Stabilizer wait
     - 1 / 1
     - 1 / 1
     - 1 / 1
     - 1 / 1
     - 1 / 1
   * - First emitting beat after the frame starts
     - 43 / 42
     - 58 / 54
     - 41 / 41
     - 40 / 40
     - 40 / 40
   * - Cycles with a beat held off by ready
     - 154 / 176
     - 103 / 116
     - 112 / 134
     - 142 / 161
     - 121 / 138
   * - Emitting cycles with one lane streaming
     - 107 / 108
     - 179 / 181
     - 124 / 124
     - 118 / 118
     - 155 / 155
   * - Emitting cycles with no lane streaming
     - 85 / 84
     - 87 / 86
     - 63 / 63
     - 58 / 58
     - 72 / 72
   * - Request issue held by a full survivor queue
     - 4 / 4
     - 92 / 93
     - 7 / 7
     - 0 / 0
     - 48 / 48
   * - Request issue held by a full commit queue
     - 34 / 34
     - 31 / 31
     - 41 / 41
     - 28 / 28
     - 43 / 43
   * - Emitting beats
     - 971 / 971
     - 849 / 849
     - 878 / 878
     - 942 / 942
     - 861 / 861
   * - Epsilon beats
     - 468 / 499
     - 337 / 364
     - 466 / 491
     - 465 / 485
     - 481 / 509
   * - Empty beats
     - 0 / 32
     - 0 / 27
     - 0 / 25
     - 0 / 20
     - 0 / 28
   * - Arcs per cycle
     - 1.220 / 1.390
     - 1.106 / 1.230
     - 1.190 / 1.402
     - 1.224 / 1.443
     - 1.168 / 1.363

The epsilon pass fell to 277 to 338 cycles, with no cycle of one lane
alone, and the lowest rate of the five graphs rose from 1.106 to 1.230 (the
testbench's ``FIGURE sustained_arcs_per_cycle``, 0.615 per lane). The
epsilon pass is still longer than the reload in every graph, because the
other epsilon arcs, about 25 empty parts a frame and one graph-fetch round
trip for each wave of the closure come on top of the 200 beats a lane.

Other graphs of the same shape
------------------------------

The same run with workload seeds 6 and 11 (graphs 6 to 15) gave:

.. list-table::
   :header-rows: 1

   * - Graph
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - Arcs per cycle
     - 1.460
     - 1.412
     - 1.306
     - 1.192
     - 1.297
     - 1.345
     - 1.421
     - 1.353
     - 1.074
     - 1.328

Graphs 9 and 14 miss 1.2. On graph 14 the start state is rarely reached and
the epsilon pass is short, but from frame 9 on the free list of backpointer
entries is empty for 186 to 355 cycles of each emitting pass. A bank holds a
word candidate at the head of its queue until it has a prefetched entry, so
the queue backs up and the lanes lose 290 to 330 cycles a frame to credits.
Graph 9 shows the same in frames 11 and 12 (237 and 365 cycles with an empty
free list). This is a second cause, in the refill of the free list under
many word arcs, which the split does not touch. It is listed as open in the
README.

Not checked: the rate at graph-fetch latencies other than 32 cycles (the
review measured 1.186 on graph 2 at 48 cycles), and graphs other than the
fifteen above.
