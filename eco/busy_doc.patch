diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-25 18:39:44.479146384 +0000
+++ b/doc/interface.rst	2026-12-25 18:47:37.585601692 +0000
@@ -411,17 +411,21 @@
      - RO
      - 0
      - [15:0] arc beats with ``empty`` at 0 accepted on both arc streams,
-       [31:16] core clock cycles, both over the last completed rate window
-       and each saturating at 0xFFFF
+       [31:16] busy core clock cycles, both over the last completed rate
+       window and each saturating at 0xFFFF
 
 Other offsets read 0 and ignore writes, and so do the unused bits of each
 register. Writes to RO registers are ignored. START clears DROPS, LOST_WORDS,
 WORDS and FRAME_LOAD.
 
-FRAME_LOAD holds the beat and cycle counts of the last rate window that
-closed. The window, what the last frame of a stream leaves in the register,
-and when the cycle count saturates are given in the specification's section
-Frame load.
+FRAME_LOAD holds the beat and busy cycle counts of the last rate window that
+closed. A busy cycle is a cycle of the window in which the core does not wait
+for the next frame's scores, so the cycle count does not grow while the
+core waits for the first beat of a live stream's next frame. Divide the beat count by the busy count
+for the frame's rate, and the busy count by the frame's period in core cycles
+for its load. The window, the busy cycles, what the last frame of a stream
+leaves in the register, and when the counts saturate are given in the
+specification's section Frame load.
 
 STATUS (except settings_pending), DROPS, LOST_WORDS, WORDS and FRAME_LOAD are
 copies of the core's values as of the last completed status transfer. The core sends
diff -ru a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst	2026-12-25 18:39:44.479195766 +0000
+++ b/doc/spec.rst	2026-12-25 18:47:37.585010956 +0000
@@ -586,10 +586,12 @@
 Frame load
 ----------
 
-The core counts the arc beats and the cycles of each frame's rate window, the
-window over which the sustained rate is measured (see `Frame cost and
-sustained rate`_), and keeps the counts of the last window that closed in the
-FRAME_LOAD register.
+The core counts the arc beats and the busy cycles of each frame's rate
+window, the window over which the sustained rate is measured (see `Frame cost
+and sustained rate`_), and keeps the counts of the last window that closed in
+the FRAME_LOAD register. Software reads the frame's rate as the beat count
+divided by the busy count, and its load as the busy count divided by the
+frame's period in core cycles (8,500,000 for a 10 ms frame at 850 MHz).
 
 A frame's first emitting request is the first emitting request accepted at
 the request port after the table swap that starts the frame. At the ports it
@@ -603,16 +605,96 @@
 is the number of arc beats with ``empty`` at 0 accepted on both arc streams
 in those cycles, up to two a cycle, emitting and epsilon alike. A beat
 accepted in the cycle of a first emitting request therefore belongs to the
-window that closes there. Each count stops at 0xFFFF. When a window closes,
-both counts are copied into FRAME_LOAD, and the next window opens with the
-following cycle.
-
-The window holds every wait of the frame, including the wait for the next
-frame's score beats and for the word stream. In live operation, where the
-scores of a 10 ms frame arrive in real time, the cycle count therefore
-saturates in every frame and only the beat count is of use. The two counts
-give the sustained rate only when the scores are queued ahead and the words
-are taken at once, as in the testbench's workload.
+window that closes there. Its busy count is the number of its cycles in which
+the core does not wait for scores, as defined below. Each count stops at
+0xFFFF. When a window closes, both counts are copied into FRAME_LOAD, and the
+next window opens with the following cycle.
+
+Busy cycles
+~~~~~~~~~~~
+
+The core waits for scores in a cycle when it has finished the frame and has
+not yet registered a beat of the next frame. It has finished the frame from
+the first cycle after the table swap in which the swap has settled (three
+cycles after the swap) and the stabilizer has finished the survivors of the
+frame's scan. It registers a beat two cycles after the cycle in which the
+beat is accepted, so the wait runs up to and including the cycle after the
+acceptance. When END is pending and no beat is registered at the finish, the
+core checks for a beat that raced END for five cycles, and every cycle of
+that check is a wait, a beat registered during it included. If a beat was
+registered, the core then starts the next frame as it would have at the
+finish. Every other cycle of the window is busy. In particular, these count
+as busy:
+
+* the cycles in which the frame's arcs wait for the rest of its own score
+  beats, because the lanes take no emitting arc before all 256 beats are
+  written, pauses between those beats included;
+* the cycles in which the stabilizer waits for room in the word FIFO while
+  the word stream is held not ready, because the frame's words are part of
+  its work and the next frame cannot start before they have entered the
+  FIFO;
+* the cycles in which the lanes wait for the graph-fetch block's answers or
+  hold ``ready`` low for room in the bank queues, and those in which the
+  request port is held not ready.
+
+Words that are still in the word FIFO when the stabilizer has finished do not
+make the core busy.
+
+At the ports the finish can be placed against the score port. The core
+finishes a frame at least 20 cycles after ``score_ready`` first rises for the
+next frame's first beat, and ``score_ready`` then stays high until that beat
+is accepted. A window whose next frame's first beat is accepted within 18
+cycles of that rise is therefore busy in every cycle. A window whose next
+frame's first beat is accepted later has the busy count of the same run with
+that beat accepted at the rise.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 50 50
+
+   * - Case
+     - Busy count
+   * - The next frame's first beat is accepted two or more cycles before the
+       core finishes the frame (scores queued ahead)
+     - Every cycle of the window
+   * - The first beat is accepted in the cycle before the core finishes
+     - One cycle left out, the cycle in which it finishes
+   * - The first beat is accepted in the cycle in which the core finishes
+     - Two cycles left out, that cycle and the next
+   * - The first beat is accepted ``g`` cycles after the core finishes
+     - ``g + 2`` cycles left out
+   * - END is pending and the first beat is accepted from one cycle before
+       to one cycle after the finish
+     - Six cycles left out, the finish and the five cycles of the check
+   * - END is pending and no beat is accepted by one cycle after the finish
+     - The stream ends and its open window is dropped
+   * - The word stream is held not ready at the frame's end
+     - Busy up to and including the cycle after the stabilizer puts the
+       frame's last word into the FIFO, which at the ports is the second
+       cycle after the word transfer that makes room for it. Waiting from the
+       next cycle if the swap has settled and no beat is registered
+   * - The frame's own beats arrive after the core finished the frame before
+     - The cycles in which its arcs wait for those beats are busy
+
+Up to its finish the core's work on a frame does not depend on the next
+frame's scores, because they are loaded into the score SRAMs while no lane
+reads them. From the registered beat to the next frame's first emitting
+request the core runs the fixed steps of a frame's start and the scan up to
+the first kept token, which wait on neither the score port nor the sweeper.
+A frame's busy count is therefore the same whether the next frame's scores
+are queued ahead or arrive after a gap of any length, provided the request
+port takes the frame's first request alike.
+
+A frame's own scores are another matter. When they arrive after the core has
+finished the frame before, its arcs wait for them. With the 256 beats in
+consecutive cycles and a graph-fetch latency of 32 cycles, about 218 of
+those cycles are not covered by the first request's latency, and they count,
+as does any pause between the beats. The sweeper also runs on while the core
+waits, so the free list and the sweeper's place at the frame's start differ
+from a run with the scores queued ahead, and the frame's later work can take
+more or fewer cycles. In live operation the scores of each 10 ms frame
+arrive in real time, so every frame's busy count includes this part of its
+reload.
 
 A frame sends no emitting request only when its current table is empty, and
 then no later frame of the stream sends one either. The window that is open
