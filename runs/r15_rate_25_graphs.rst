===================================================
r15: the backpointer pool and the rate on 25 graphs
===================================================

Release 1.0 met the sustained rate on the workload's five graphs (lowest
1.230), but run r12 had found graphs of the same shape that miss it. The
workload was therefore run on 25 graphs (workload seeds 1, 6, 11, 16 and 21,
graphs 1 to 25) at the specification's graph-fetch latency of 32 cycles, and
at 48 and 64 cycles, by ``tests/perf/run_graph_rates.sh`` (``make
graph-rates``). The 32-cycle runs use the locked testbench as it is, and the
48- and 64-cycle runs the same testbench with the frame probe bound in, which
sets the fetch model's latency. On release 1.0 the lowest rates were 1.074,
1.069 and 1.036 arcs per cycle, all on graph 14, and graphs 9, 14 and 25
missed 1.2 at 32 cycles.

Cause
-----

The probe counted the backpointer pool in every full-beam frame of the graphs
below 1.26 (graphs 2, 9, 14 and 25). The per-frame tables are in
``r15_pool_before.rst`` and ``r15_pool_after.rst``. The counts tell the three
candidate causes apart as follows.

* The pool was not full of live entries. At the start of an emitting pass
  365 to 463 of the 2048 entries were live and not queued, and 1527 to 1627
  dead entries waited for the sweeper. Every visit returned an entry.
* The refill was too slow. The sweeper made 0.090 to 0.098 visits a cycle,
  against about 0.14 words allocated a cycle in word-heavy passes. It visited
  one entry at a time and waited 256 to 299 cycles a pass on the reference
  pipeline, which served commits first and was busy 480 to 545 cycles. The
  free list ran dry in 4 to 6 of 13 frames of graphs 9, 14 and 25 (131
  cycles a pass on graph 14), and frames with an empty list took 52 to 120
  cycles longer.
* Candidates waited behind a word at the queue head in every graph, also
  with entries in the list, because a bank held one prefetched entry and one
  word candidate at a time. The lanes lost 30 to 53 stall cycles a frame to
  this when the list was not empty, and 96 to 162 when it was.

Fix
---

Three attempts were made. Each was measured on the 25 graphs.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Attempt
     - Graph 14
     - Graph 25
     - Lowest of 25
   * - Release 1.0
     - 1.074
     - 1.123
     - 1.074
   * - 1 The sweeper overlaps up to four visits and sends a SWEEP in each
       spare cycle of the reference pipeline
     - 1.113
     - 1.144
     - 1.113
   * - 2 As 1, and each bank holds two prefetched entries and as many word
       candidates
     - 1.145
     - 1.158
     - 1.145
   * - 3 As 2, and bank queue credits reserve room per bank for the
       candidates in flight to it, not in every bank for all of them
       (simulated on a scratch copy of the RTL only)
     - 1.148
     - 1.159
     - 1.148

Attempt 2 is release 1.1 (commits fc116f2 and dfc99b7). Its review (rows U1
to U8 and V1 to V5 of the review table) added that an epsilon word win
commits its source's entry, that the age rule keeps an ALLOCATED entry whose
count is above 0, and that the epsilon pass's end does not wait for the
sweeper's operations. The rates did not move with these. Attempt 3 gained
0.003 and was not taken into the release, because it loosens the credit rule
that review finding R6 set for the eight-cycle bound and the gain does not
justify that. With attempt 2 the free list was empty for one cycle in all
the measured frames, the sweeper made 0.12 to 0.15 visits a cycle (it pauses
while the list is full), and the lanes lost 4 to 8 cycles a frame behind a
held word.

Per-part cycles of the graphs below 1.26 (``tests/perf/run_frame_probe.sh``,
tables of ``tests/perf/probe_table.py`` for both releases, merged). A reload
of -1 means that the 256-beat score reload ended after the epsilon pass.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Mean cycles per full-beam frame, release 1.0 / 1.1
     - Graph 2
     - Graph 9
     - Graph 14
     - Graph 25
   * - Frame
     - 964 / 958
     - 928 / 906
     - 874 / 820
     - 772 / 749
   * - Emitting pass, streaming
     - 633 / 628
     - 682 / 664
     - 686 / 644
     - 598 / 574
   * - Drain
     - 22 / 21
     - 23 / 20
     - 28 / 15
     - 17 / 18
   * - Epsilon pass
     - 277 / 277
     - 192 / 192
     - 129 / 129
     - 126 / 125
   * - Score reload (inside the epsilon pass)
     - 178 / 178
     - 99 / 99
     - -1 / -1
     - -1 / -1
   * - Epsilon cycles with one lane streaming
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - Cutoff and swap
     - 30 / 30
     - 30 / 30
     - 30 / 30
     - 30 / 30
   * - Stabilizer wait
     - 1 / 1
     - 1 / 1
     - 1 / 1
     - 1 / 1
   * - First emitting beat after the frame starts
     - 54 / 54
     - 91 / 92
     - 101 / 101
     - 102 / 103
   * - Cycles with a beat held off by ready
     - 116 / 111
     - 211 / 172
     - 266 / 170
     - 216 / 179
   * - Emitting cycles with one lane streaming
     - 181 / 180
     - 128 / 149
     - 85 / 142
     - 91 / 112
   * - Emitting cycles with no lane streaming
     - 86 / 80
     - 102 / 69
     - 132 / 50
     - 67 / 33
   * - Request issue held by a full survivor queue
     - 93 / 91
     - 49 / 57
     - 18 / 40
     - 7 / 7
   * - Request issue held by a full commit queue
     - 31 / 35
     - 23 / 30
     - 25 / 45
     - 30 / 41
   * - Request side without a token
     - 68 / 64
     - 91 / 75
     - 99 / 64
     - 82 / 63
   * - Emitting beats
     - 849 / 849
     - 896 / 896
     - 877 / 877
     - 800 / 800
   * - Epsilon beats
     - 364 / 364
     - 234 / 234
     - 80 / 80
     - 98 / 98
   * - Empty beats
     - 27 / 27
     - 24 / 24
     - 18 / 18
     - 31 / 31
   * - Arcs per cycle over these frames (empty beats left out)
     - 1.230 / 1.239
     - 1.192 / 1.221
     - 1.074 / 1.145
     - 1.123 / 1.158

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Lowest rate of 25 graphs, release 1.0 / 1.1
     - 32 cycles
     - 48 cycles
     - 64 cycles
   * - All 25 graphs
     - 1.074 / 1.145
     - 1.069 / 1.109
     - 1.036 / 1.056
   * - The workload's graphs 1 to 5
     - 1.230 / 1.239
     - 1.186 / 1.189
     - 1.131 / 1.135
   * - Graphs at 1.2 or more
     - 22 / 23
     - 21 / 21
     - 20 / 20

Each graph's rate (``make graph-rates``, ``graph_rates.rst``):

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Graph
     - Rate at 32, 1.0 / 1.1
     - Worst frame, its rate, 1.0 / 1.1
     - Rate at 48, 1.0 / 1.1
     - Rate at 64, 1.0 / 1.1
     - Met at 32 in 1.1
   * - 1
     - 1.390 / 1.420
     - 3, 1.236 / 3, 1.270
     - 1.336 / 1.361
     - 1.271 / 1.290
     - yes
   * - 2
     - 1.230 / 1.239
     - 3, 1.106 / 3, 1.119
     - 1.186 / 1.189
     - 1.131 / 1.135
     - yes
   * - 3
     - 1.402 / 1.415
     - 12, 1.315 / 12, 1.311
     - 1.344 / 1.354
     - 1.266 / 1.273
     - yes
   * - 4
     - 1.443 / 1.464
     - 12, 1.386 / 14, 1.418
     - 1.388 / 1.406
     - 1.312 / 1.332
     - yes
   * - 5
     - 1.363 / 1.373
     - 14, 1.260 / 14, 1.256
     - 1.313 / 1.323
     - 1.255 / 1.263
     - yes
   * - 6
     - 1.460 / 1.472
     - 13, 1.374 / 13, 1.365
     - 1.409 / 1.423
     - 1.356 / 1.366
     - yes
   * - 7
     - 1.412 / 1.437
     - 12, 1.363 / 12, 1.391
     - 1.344 / 1.368
     - 1.269 / 1.292
     - yes
   * - 8
     - 1.306 / 1.313
     - 13, 1.067 / 13, 1.066
     - 1.266 / 1.272
     - 1.216 / 1.222
     - yes
   * - 9
     - 1.192 / 1.221
     - 11, 1.041 / 2, 1.076
     - 1.175 / 1.194
     - 1.138 / 1.149
     - yes
   * - 10
     - 1.297 / 1.314
     - 14, 1.113 / 14, 1.121
     - 1.267 / 1.284
     - 1.222 / 1.236
     - yes
   * - 11
     - 1.345 / 1.357
     - 11, 1.245 / 13, 1.251
     - 1.301 / 1.316
     - 1.256 / 1.264
     - yes
   * - 12
     - 1.421 / 1.436
     - 12, 1.367 / 12, 1.367
     - 1.368 / 1.379
     - 1.312 / 1.326
     - yes
   * - 13
     - 1.353 / 1.378
     - 12, 1.239 / 12, 1.246
     - 1.303 / 1.329
     - 1.253 / 1.275
     - yes
   * - 14
     - 1.074 / 1.145
     - 12, 0.968 / 11, 1.059
     - 1.069 / 1.109
     - 1.036 / 1.056
     - no
   * - 15
     - 1.328 / 1.342
     - 11, 1.211 / 11, 1.218
     - 1.289 / 1.302
     - 1.240 / 1.249
     - yes
   * - 16
     - 1.340 / 1.373
     - 11, 1.251 / 11, 1.254
     - 1.300 / 1.323
     - 1.239 / 1.251
     - yes
   * - 17
     - 1.269 / 1.298
     - 13, 1.125 / 13, 1.123
     - 1.233 / 1.259
     - 1.182 / 1.195
     - yes
   * - 18
     - 1.349 / 1.368
     - 14, 1.213 / 14, 1.224
     - 1.287 / 1.300
     - 1.217 / 1.229
     - yes
   * - 19
     - 1.377 / 1.404
     - 2, 1.092 / 2, 1.130
     - 1.327 / 1.356
     - 1.278 / 1.298
     - yes
   * - 20
     - 1.321 / 1.334
     - 14, 1.229 / 14, 1.233
     - 1.284 / 1.299
     - 1.238 / 1.253
     - yes
   * - 21
     - 1.403 / 1.436
     - 2, 1.359 / 13, 1.385
     - 1.349 / 1.383
     - 1.278 / 1.303
     - yes
   * - 22
     - 1.384 / 1.424
     - 3, 1.213 / 3, 1.287
     - 1.340 / 1.376
     - 1.279 / 1.308
     - yes
   * - 23
     - 1.333 / 1.369
     - 13, 1.219 / 13, 1.219
     - 1.291 / 1.322
     - 1.247 / 1.274
     - yes
   * - 24
     - 1.422 / 1.436
     - 12, 1.349 / 11, 1.362
     - 1.369 / 1.383
     - 1.309 / 1.322
     - yes
   * - 25
     - 1.123 / 1.158
     - 12, 1.031 / 14, 1.106
     - 1.121 / 1.129
     - 1.062 / 1.064
     - no

What is left
------------

The lowest rate of the 25 graphs is 1.145, below 1.2, so the figure stands in
``signoff/pending`` as ``graph-rates``. After the fix the pool is no longer the
cause. Graphs 14 and 25 have short epsilon passes (about 125 to 130 cycles),
so the next frame's 256-beat score reload runs on past the pass and the first
emitting beat comes about 101 cycles after the frame starts, and their
full-beam frames carry only 870 to 960 arcs. Their emitting passes stream at
about 1.4 arcs per cycle, and both lanes are still held off by bank queue
credits for 170 to 180 cycles a frame, because the four single-port token
tables are busy with probes and writes. Attempt 3 shows that the credit rule
itself costs little. Neither cause can be removed within the fixed macros:
the score SRAMs hold one frame's scores, and each bank has one table port.

Not checked: streams longer than 16 frames, in which the sweeper starts to
visit used entries and returns fewer than one entry a visit, and graphs
other than the 25.
