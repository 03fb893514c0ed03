===========================================================
r24: two reference pipelines, skipped reads and two walks
===========================================================

Run r23 found release 1.3's long streams held back first by the one
reference operation a cycle and then by the sweeper's visits per freed
entry. The changes below were made one at a time on the RTL and measured
with ``make stream-rate`` (200 frames on graphs 14, 25 and 1 at 32 cycles).
Each design change was specified first and read by a reviewer who had no part
in it (rows Y1 to Y4, Z1 to Z7 and Q1 to Q3 of the design review).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - 200-frame streams at 32 cycles, whole stream (last 50 frames)
     - Graph 14
     - Graph 25
     - Graph 1
   * - Release 1.3
     - 0.990 (0.959)
     - 1.000 (1.033)
     - 1.287 (1.194)
   * - 1 Two reference pipelines, one per count SRAM
     - 1.019 (0.984)
     - 1.048 (1.088)
     - 1.435 (1.350)
   * - 2 As 1, with the sweeper's skips of entries that a ROW shows live
     - 1.020 (0.984)
     - 1.048 (1.089)
     - 1.435 (1.350)
   * - 3 As 2, with two stabilizer walks chosen freely in each cycle
     - 1.255 (1.221)
     - 1.269 (1.294)
     - 1.521 (1.501)
   * - 4 As 3, with the walks' look-ups chosen by one flop (for timing)
     - 1.246 (1.198)
     - 1.256 (1.290)
     - 1.518 (1.496)
   * - 5 As 4, with the sweeper ahead of the stabilizer below 16 free
       entries and a lone walk looking up in every cycle
     - 1.254 (1.238)
     - 1.249 (1.291)
     - 1.520 (1.496)
   * - 6 As 5, with a free list of 128 entries and a commit queue of 16
       (release 1.4)
     - 1.267 (1.247)
     - 1.263 (1.296)
     - 1.513 (1.494)

Step 1 removed the free list's empty cycles on graph 25 (6 left) but gained
little, because the frames then waited for the stabilizer: with about 300
backpointer reads a frame at two cycles each, about 230 survivors were still
queued when the emitting pass ended, and the epsilon pass cannot end before
they are handed over. Step 2 cut the sweeper's reads but could not show
until the stabilizer kept up. Step 3 runs two survivor walks in the cycles
that one walk leaves between its read and its data, and the long streams
passed. Synthesis then missed by 230 ps on the marks' look-up, whose entry
went through the walk choice, so step 4 chose the look-up's entry by one flop
and wrote each mark a cycle after its look-up, with forwarding; synthesis
then missed by 64 ps, as release 1.3 did before repair. Step 5 gave back the
free list's reserve, and step 6 gave the margin.

Run r24's probe tables (``r24_stream_causes_release14.rst``) count release
1.4's streams. The backpointer SRAM port is now the shared limit: in the
emitting pass it is busy in about 87% of cycles, with the stabilizer's walks
about 43%, the sweeper's backpointer and DEC reads about 27% and the
allocation writes 16% (graph 14, frames 31 to 40). Each pipeline is idle in
about a third of the emitting pass's cycles.

Queue depths
------------

With the pipelines keeping up, the queue depths of release 1.3 were measured
again on the streams of step 6.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Commit and survivor queues, whole stream
     - Graph 14
     - Graph 25
     - Graph 1
   * - 64 and 256 (release 1.3)
     - 1.267
     - 1.263
     - 1.528
   * - 32 and 256
     - 1.267
     - 1.263
     - 1.528
   * - 16 and 256 (release 1.4)
     - 1.267
     - 1.263
     - 1.513
   * - 64 and 128
     - 1.252
     - 1.262
     - 1.444

The commit queue went back to 16 entries, which saves 1,056 flops against the
64 more entries of the free list (704 flops). The survivor queue stays at 256,
because 128 cost graph 1 0.08 arcs per cycle. Placed utilization is 58.1%
(run r25), above the 58% at which the floorplan check's ceiling would return
from 60%, so the ceiling stays.

Rates
-----

``make graph-rates`` and ``make stream-rate`` on release 1.4's RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Graph-fetch latency (cycles)
     - 32
     - 48
     - 64
   * - Lowest of the workload's five graphs (release 1.3)
     - 1.440 (1.375)
     - 1.379 (1.323)
     - 1.273 (1.243)
   * - Lowest of 25 graphs (release 1.3)
     - 1.277 (1.196), graph 25
     - 1.237 (1.182), graph 25
     - 1.132 (1.119), graph 25
   * - Graphs of 25 at 1.2 or more (release 1.3)
     - 25 (24)
     - 25 (24)
     - 23 (23)
   * - 200-frame streams, graphs 14, 25 and 1
     - 1.267, 1.263, 1.513
     - 1.252, 1.253, 1.443
     - 1.174, 1.188, 1.339

Both figures reach 1.2 up to 48 cycles. At 64 cycles graphs 14 and 25 do
not, in short or long streams, because each epsilon round and each frame's
first request wait one latency more. The third quarter of graph 25's stream
runs at 1.204, its lowest stretch.

Unit tests
----------

``ref_counter_tb`` takes the reference counter alone and fails on release
1.3's counter, which takes 1.0 operations a cycle against the 1.9 it asks
for (2.02 on release 1.4). ``sweep_skip_tb`` fails on release 1.3's sweeper,
which reads every entry on every lap (2,047 reads in a skipping lap where the
rules give 1,254). ``walk_rate_tb`` fails on release 1.3's stabilizer, which
reads 0.495 entries a cycle against the 0.85 it asks for (0.921 to 0.942 on
release 1.4). ``history_tb`` follows the two pipelines' operations and
forces stale skip bits to race an allocation against a visit, which the
skips otherwise never let happen. The sweeper's age-flag assertion fired in
``sweep_skip_tb`` on a FREE entry whose word, left from an earlier stream,
holds an end frame one ahead of the frame; it now lets age 0 through.

Not done
--------

Each stream was run once. The free list's low mark (16) and its depth (128)
were chosen from one and two measurements, not a search.
