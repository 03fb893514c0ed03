=============================================
r19: what holds the frames back, and the fixes
=============================================

Release 1.2 reached 1.145 arcs per cycle on graph 14 of the 25 graphs of the
workload's shape, and the reading of run r15's table did not settle why. The
cause probe (``tests/perf/run_cause_probe.sh``, tables by
``tests/perf/cause_table.py``) was bound into the locked testbench and run on
workload seeds 1, 6, 11 and 21 at fetch latencies of 32 and 64 cycles. It
counts every full-beam frame of graphs 2, 9, 14 and 25 and of graph 4, which
is well above 1.2. The tables average each graph's full-beam frames:
``r19_causes_release12.rst`` for release 1.2's RTL (commit 42cd29f, with
``PROBE_DEFINES=+define+CAUSE_NO_SKIP``) and ``r19_causes_release13.rst`` for
the changed RTL (commit d164f2f). The parts of each frame add up to its
cycles, which the table script checks, and every lane-cycle of the streaming
time falls into exactly one class. The rate in these tables is the mean of
the frames' own rates, from one frame start to the next, so it differs from
the testbench's figure by up to 0.01.

Cause
-----

Release 1.2, latency 32, mean cycles of a full-beam frame:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Part
     - Graph 2
     - Graph 9
     - Graph 14
     - Graph 25
   * - Frame
     - 958
     - 906
     - 820
     - 749
   * - Start to first request, first request to first beat
     - 7 + 47
     - 7 + 85
     - 7 + 93
     - 8 + 95
   * - Lanes streaming
     - 574
     - 572
     - 544
     - 472
   * - Drain, epsilon pass, cutoff and swap
     - 21 + 277 + 31
     - 20 + 192 + 31
     - 15 + 129 + 31
     - 18 + 125 + 31
   * - Score reload ends, cycles into the next frame
     - -49
     - 51
     - 98
     - 100

The reading of r15's table holds for the reload: it started two cycles after
the drain, and on graphs 14 and 25 it ended 98 and 100 cycles into the next
frame, three cycles before the first emitting beat, so those frames were
bound by streaming, drain and reload. The counts of the streaming time do
not support the rest of that reading.

* Credits. Only 10 to 32 lane-cycles a frame had a beat held off because a
  bank queue was short of room, and the short bank's port was reading or
  writing in nearly every one of those cycles with 5.7 to 7.5 of its 16
  entries filled. The banks' ports were busy in 71 to 78% of the streaming
  cycles, at 2.25 to 2.37 accesses for a new state and 1.62 to 1.71 for a
  resident one. So throughput filled the queues to the rule's reserve, but
  this cost little.
* The lane's ready. 72 to 116 lane-cycles a frame had a beat held off
  because the lane's registered ``ready`` fell after two last beats in a
  row: the lane saw its outstanding requests only up to two.
* The request side. The request issue was held by a full survivor queue (1
  to 91 cycles) or commit queue (30 to 45 cycles), and the lanes then waited
  a latency later for answers that had not been requested (1 to 64
  lane-cycles charged to a blocked issue and 5 to 71 to the request
  pipeline's refill). Lane imbalance was small: the lanes' beats differed by
  6 to 13 a frame, and 15 to 72 lane-cycles waited for requests that had
  gone to the other lane.
* Latency. At 64 cycles the first beat waited on the latency (65 cycles
  after the first request), the epsilon pass waited 57 to 85 cycles on it,
  and the streaming time grew by 5 to 39 cycles. That accounts for the 70
  cycles a frame lost from 32 to 64.

Fix
---

Three changes were made at these causes, each measured before the next on a
scratch copy of the RTL, then two more were tried and left out.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Latency 32, mean per-frame rate of the cause tables
     - Graph 2
     - Graph 9
     - Graph 14
     - Graph 25
   * - Release 1.2
     - 1.236
     - 1.214
     - 1.149
     - 1.159
   * - 1 A free home slot skips the probe read; the lane sees a third
       request
     - 1.261
     - 1.249
     - 1.170
     - 1.180
   * - 2 As 1, with commit and survivor queues of 64 and 256 (measured with
       the valid-bit scan below)
     - 1.354
     - 1.319
     - 1.194
     - 1.230
   * - 3 As 2, with the scores released at the last score read
     - 1.384
     - 1.332
     - 1.207
     - 1.239
   * - Release 1.3's RTL: 1, 2 and 3 without the two trials below
     - 1.368
     - 1.326
     - 1.204
     - 1.242

The first trial left out kept a valid bit for every slot of both tables and
scanned only the set slots, with no write-back. It gained 0.004 to 0.012 and
cost 2,048 flops and two priority encoders a bank, because the scan was
never what starved the request side. The second put the sweeper ahead of the
commits while the free list held fewer than 16 entries. It kept the free
list from running empty but made the commits wait instead, and left graph 14
unchanged (1.195 against 1.196 by the testbench's figure). A survivor queue
of 128 entries with a commit queue of 64 lost 0.11 on graph 2, and a commit
queue of 32 lost 0.016 on graph 25, so the depths stayed at 256 and 64.

Release 1.3's RTL at latency 32 (``r19_causes_release13.rst``) streams at
1.75 to 1.87 arcs per cycle, against 1.52 to 1.70. The held-off ready is
gone, the survivor and commit queues blocked the issue for 8 to 29 cycles a
frame, and the reload now starts 12 to 24 cycles before the drain ends. What
limits graph 14 now is the reference pipeline: a frame of 785 cycles needs
318 COMMITs, 96 ALLOCs, 70 INCs and 96 SWEEPs, one a cycle, and while the
commits go first the free list ran empty for 78 cycles a frame (1 in release
1.2), so word candidates held their bank queues' heads (93 lane-cycles held
by the credit rule, with the short bank's port idle in 32 of its cycles).

Rates
-----

``make graph-rates`` on commit d164f2f (testbench figures):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Graph-fetch latency (cycles)
     - 32
     - 48
     - 64
   * - Lowest of the workload's five graphs (release 1.2)
     - 1.375 (1.239)
     - 1.323 (1.189)
     - 1.243 (1.135)
   * - Lowest of 25 graphs (release 1.2)
     - 1.196 (1.145), graph 14
     - 1.182 (1.109), graph 14
     - 1.119 (1.056), graph 14
   * - Graphs of 25 at 1.2 or more (release 1.2)
     - 24 (23)
     - 24 (21)
     - 23 (20)

Graph 14 misses 1.2 by 0.004 at 32 cycles, after three attempts in release
1.1 (run r15) and three here, so the figure stands in ``signoff/pending``
with its cause. The workload's own figure is 1.375.

Long streams
------------

``make stream-rate`` runs one stream of 200 frames on graphs 14, 25 and 1
with the bench ``tests/perf/stream_rate_tb.sv``, which reuses the locked
testbench's packages and models and gives the workload's figures exactly on
16 frames. Release 1.3's RTL gives 0.990, 1.000 and 1.287 arcs per cycle
(release 1.2: 0.983, 1.016 and 1.214), with no lost word and no pool
exhaustion, but with the free list empty for 74,537, 77,337 and 54,814
cycles. Frames slow down from about the sixteenth on, when the sweeper starts
to revisit used entries and more entries stay live. Putting the sweeper
ahead of the commits cut the empty cycles of graph 14 to 96 and raised its
rate only to 1.018, so the reference pipeline's one operation a cycle limits
long streams too. The check stands in ``signoff/pending``.

Not done
--------

The reference pipeline was not changed. Two operations a cycle, one on each
count SRAM, would be the next step, and it needs its own review of the
pipeline's forwarding.
