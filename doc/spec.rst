=======================
Wadi-WFST specification
=======================

Design
======

Wadi-WFST decodes one speech stream at a time for a live-captioning server
chip that carries sixteen of these blocks behind one acoustic-model engine.
For each 10 ms frame it takes 4096 acoustic scores, expands the active tokens
through a weighted finite-state transducer whose arcs come from the
neighbouring graph-fetch block, keeps the cheapest token per graph state in
four hashed token banks, prunes by beam and histogram, records word histories
in a backpointer store, and sends a word on the committed-word stream as soon
as every surviving hypothesis agrees on it. The block is one flat level,
``wfst_decoder``, in ASAP7 at 850 MHz (1176 ps), with about 50,000 standard
cells and 13 SRAM macros. Because the level is flat, there is no hierarchy to
time flat, and the whole static IR-drop limit belongs to this level.

Ports, transfer formats, registers and the behaviour of each reset as seen
from outside are given in the Wadi-WFST interface document.

The RTL is frozen at commit a6839f2, which took in the last changes that the
review and the sign-off runs called for (review findings F4 and F5). The
outline that goes with the freeze is derived in `Outline`_. A later RTL
change needs a reason from a report, a review finding or a failing test, and
is listed with it in the review table or the run records. These changes
have been made. Every epsilon request is split over both lanes (`Epsilon
pass`_), because the sustained rate missed its goal on four of the workload's
five graphs (run r12, review rows T1 to T7). The sweeper overlaps its visits
and each bank holds two prefetched entries (`Words and histories`_,
`Liveness`_), because the free list ran dry in word-heavy frames and two of
25 graphs of the workload's shape missed the goal (run r15, review rows U1
onwards). A free home slot skips its probe read, the lane counts a third
outstanding request, the commit and survivor queues are deeper and the score
SRAMs are released at the last score read, because run r19's cause probe
found the request side and the score reload holding the frames back (review
rows X1 to X7). The reference counter has two pipelines, one per count SRAM,
and the sweeper skips entries whose reference byte shows them live, because
over long streams the one reference operation a cycle and the sweeper's
backpointer reads held the frames back (run r23, review rows Y1 onwards).

Numbers
-------

Costs are 16-bit unsigned negative log scores, and lower is better. Cost
additions saturate at 0xFFFF. Frames are counted by a 12-bit frame number that
wraps after 4096 frames. The age of a frame number ``a`` is
``(frame - a) mod 4096``, and ``a`` is older than ``b`` when
``(b - a) mod 4096`` lies in 1 to 2047.

``LANES`` is 2. The RTL takes 1 to 3 as a parameter, and the top-level ports
are written for two lanes.

Normal operation
================

Stream
------

After reset the block clears its SRAMs (the token tables to all-zero entries
and the reference bytes to FREE) and is idle with no stream. You start a
stream with the START command, which does the following.

1. The token tables are already clear, after reset or after the previous
   stream's end.
2. All reference bytes become FREE except that of entry 0, the root, which
   becomes COMMITTED with tag 0 and count 0. Backpointer entry 0 is written
   as word 0, parent 0 and end frame 0. The stable entry ``S`` becomes entry
   0, the horizon ``H`` and the frame number become 0, and the free list is
   emptied for the sweeper to refill.
3. The start token (state START_STATE, cost 0, backpointer 0, parent 0) is
   inserted into the next table through the normal insert path as a
   candidate whose destination has epsilon arcs.
4. An epsilon pass runs. Words crossed in it get end frame 0.
5. The pass ends like any other, with a cutoff and a swap, but the frame
   number stays 0. The start's epsilon pass and frame 0 therefore share one
   number, and the frame number increments at each later swap.

The core samples the settings (BEAM, MAX_ACTIVE, HIST_SHIFT and START_STATE)
when it starts a stream and again at each table swap, and uses the values
sampled at a swap until the next swap. A setting that reaches the core in
mid-frame therefore takes effect at the next swap. The cutoff that is computed
just before a swap uses the settings of the frame that is ending.

Frame
-----

Each bank holds two tables, current and next, which swap roles at each table
swap. Frame ``f`` reads the current table and builds the next table in two
passes, the emitting pass and then the epsilon pass, and ends with the cutoff
and the swap.

The emitting pass of frame ``f`` starts when the swap is done, the stabilizer
has finished the previous frame's survivors, and at least one score beat of
frame ``f`` has been accepted. If END is pending and no beat of frame ``f``
has been accepted, the stream ends instead (see `End of stream`_).

Emitting pass
-------------

The frame sequencer scans all 256 slots of the current table of each bank, in
any order. A valid entry with stored cost ``c`` (on the previous frame's
scale) is kept when ``c <= sat(best_prev + BEAM)`` and, if a cutoff applies,
``c < cutoff``. ``best_prev`` and the cutoff were fixed at the swap. After a
forced move one more rule applies (see `Forced move`_). The scan writes each
valid slot that it reads back as empty (all 64 bits 0), whether the token is
kept or not, so the table is clean when it next becomes the next table.

For each kept token the scan does the following.

* It normalizes the cost to ``n = c - best_prev``.
* It commits the token's backpointer (COMMIT with the token's parent field).
* It passes the backpointer to the stabilizer as a survivor.
* It sends one arc request for the emitting arcs of the token's state, to the
  lane with fewer outstanding requests (lane 0 on a tie). The lane is chosen
  when the request enters the request port's two-entry queue, and a request
  is outstanding from then until the cycle after its lane takes the last beat
  of its answer. The lane's outstanding-request FIFO records ``n``, the
  backpointer, the parent and the pass.

Once the frame's scores are in (see the Wadi-WFST interface document, section
Arc streams), each beat of an emitting answer that is not empty gives a
candidate of cost ``sat(n + weight + score[pdf])``, where ``score[pdf]`` is
the 8-bit score of frame ``f``. The candidate passes the running beam test
when its cost is at most ``sat(running_best + BEAM)`` and is discarded
otherwise. ``running_best`` is the lowest cost of a winning insert so far in
the frame. It is 0xFFFF when the emitting pass starts, and it may lag the
banks by a few cycles, which only loosens the test. A candidate whose sum
before saturation is 0xFFFF or more is discarded whatever the beam, so no
table ever holds the cost 0xFFFF and a source that improves always gives its
destinations a strictly lower candidate. A candidate that passes
goes to the queue of its bank with its state, its cost, the source's
backpointer and parent, the output word and the flag that says whether the
destination has epsilon arcs.

Frame ``f``'s scores are released to the next frame's beats as soon as no
lane can read a score of frame ``f`` again. That is the first cycle of frame
``f``'s emitting pass, at least eight cycles after it starts, in which the
scan of every bank has ended with its last token taken by the request side,
the request side holds no token and no request (every emitting request has
been accepted at the request port and its last beat taken), the lanes'
stages are empty, and all 256 beats of frame ``f`` were written. A frame
whose current table is empty sends no request, so its release follows the
end of its scan and its last score beat. The banks may still be inserting
frame ``f``'s candidates at the release. The start token's epsilon pass
releases nothing, because it is not an emitting pass.

Epsilon pass
------------

The epsilon pass starts when the emitting pass has drained, that is when the
scan is done, all requests have been answered, all candidates have been
inserted and the bank queues are empty. Each bank keeps an epsilon work list
of next-table slots whose token has epsilon pending. A winning insert (a new
or improved token) whose destination has epsilon arcs puts its slot on the
list unless the slot is already there, so a slot is listed at most once.

The pass takes a listed slot, reads its token (cost ``c``, backpointer and
parent), clears the pending flag and sends a request for the epsilon arcs of
the token's state. An epsilon request is split: the graph-fetch block deals
its arcs out over all lanes, and each lane takes one answer for it, which may
be a single empty beat. The request is sent only when every lane's
outstanding-request FIFO has room, and each of those FIFOs records ``c``, the
backpointer, the parent and the pass. Each beat of each part gives a candidate of cost
``sat(c + weight)``, which goes through the same running beam and
saturation tests and insert. A token that improves during the pass is listed again, so the pass
ends at the shortest-path epsilon closure within the beam. The pass ends when
the work lists are empty and nothing is in flight, which means no request
outstanding, no candidate in a lane, queue or bank, no commit queued, no
allocation held in the backpointer store and no COMMIT, ALLOC or INC queued
or in either reference pipeline. The sweeper's SWEEP and DEC operations do not count,
because they never depend on the frame number's change at the swap, and an
overlapped sweeper could otherwise keep the reference pipeline busy for as
long as the pool is exhausted. The order in which listed
slots are taken is free.

Pruning
-------

When the epsilon pass has drained, prune control fixes the frame's results.

* ``best`` is the lowest cost in the next table. It equals ``running_best``,
  because only winning inserts report costs. If the table is empty, ``best``
  is 0xFFFF and the next frame reads nothing.
* ``best_bp`` is the backpointer of the token that first reported ``best``. A
  later report of the same cost does not replace it.
* The histogram counts the next table's tokens, in 64 bins of 10-bit
  counts, with ``bin(c) = min(c >> HIST_SHIFT, 63)``. A new token increments
  its bin, and an improved token moves from the bin of its old cost to the
  bin of its new cost.
* A bin ``b`` below 63 is inside the beam when
  ``((b + 1) << HIST_SHIFT) - 1 <= sat(best + BEAM)``. The inside bins are
  summed upward from bin 0. At the first bin ``b`` where the sum exceeds
  MAX_ACTIVE, the cutoff becomes ``max(b, bin(best) + 1) << HIST_SHIFT``. If
  the sum stays at or below MAX_ACTIVE, no cutoff applies.

A cutoff leaves at most MAX_ACTIVE tokens, except when the best token's bin
alone holds more. That bin is then kept whole, because the best token must
survive. Without a cutoff only the beam limits the survivors. A bin is
``2^HIST_SHIFT`` cost units wide, and a bin holds at most the 640 tokens of
four full banks, which fits its 10-bit count. With the 8-unit bins of the
reset shift, the 63 bins that can be inside span 504 cost units, more than
twice the beam after reset.

The tables then swap, ``best_prev`` takes the value of ``best``, and the frame
number increments (except after the start's epsilon pass).

Insert
------

The destination state ``s`` (24 bits) is hashed to 10 bits::

   h[9:0] = s[9:0] ^ s[19:10] ^ {s[23:20], s[23:18]}

``h[1:0]`` selects the bank and ``h[9:2]`` the home slot. Probe ``i`` reads
slot ``(home + i) mod 256`` of that bank's next table, for ``i`` from 0 up to
the probe bound. Each slot read is handled as follows.

* A valid slot that holds ``s`` ends the insert. A lower candidate cost
  replaces the resident's cost, backpointer and parent, and lists the slot if
  the destination has epsilon arcs. An equal or higher cost is discarded, so
  an equal-cost merge keeps the resident.
* An empty slot ends the insert. If the bank holds fewer tokens than the
  resident cap, the candidate is written there as a new valid token.
  Otherwise it is dropped and counted as a cap drop.
* A valid slot that holds another state moves the probe to the next slot.

A candidate that reaches the probe bound without a match or an empty slot is
dropped and counted as a probe drop. Two inserts in flight to one slot see
each other through the bank's forwarding, and a slot claimed in flight by
another state counts as occupied. A winning insert reports its cost and
backpointer to prune control.

Each bank marks the slots of its next table that an insert or an epsilon
read has written since the last swap, one bit a slot, and clears every mark
at the swap and on a clear. Slots are never emptied between swaps, so a
candidate whose home slot holds no token and has no write decided for it is
a new state, and the bank takes probe 0 as an empty slot without reading
it. The bank's pipeline has an issue stage, in which a probe reads the
SRAM, then a compare stage, which decides the write that the port makes in
the following cycle. A slot's mark is set at the end of that write, so it
lags the decision by two cycles. A candidate's free-home flag is therefore
taken when the candidate enters the bank's two-entry input buffer, as the
home slot being unmarked, not written by the port in that cycle and not
named by a write decided in that cycle, and it is cleared by every write to
the home slot decided while the candidate waits, up to the cycle in which
it leaves the buffer. The flag is then exact. A candidate with the flag
enters the issue stage without a read, in any cycle in which the issue
stage is free, also when the port writes in that cycle the result of the
candidate ahead, so a run of new states into free home slots goes at one
candidate a cycle. In the compare stage it is handled as a read that found
the slot empty, and a write to its home slot that is in flight is forwarded
as for a read, so the outcome is the one that a read would give. Probes
after the first always read.

Each token table entry is 64 bits.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [63:40]
     - state
     - Graph state
   * - [39:24]
     - cost
     - Cost on the scale of the frame that built the table
   * - [23:13]
     - bp
     - Backpointer entry of the token's history
   * - [12:2]
     - parent
     - Parent of that entry, carried for its first commit
   * - [1]
     - eps_pending
     - The slot is on the epsilon work list
   * - [0]
     - valid
     - The slot holds a token

Words and histories
-------------------

A backpointer entry records one word of a hypothesis. A token holds the entry
of its latest word, and entry 0 is the root, which a token holds until it
crosses its first word.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [38:23]
     - word
     - Output word
   * - [22:12]
     - parent
     - Entry of the previous word of the hypothesis
   * - [11:0]
     - end frame
     - Frame in which the word's arc was taken

A candidate whose output word is not 0 needs an entry only if it wins. Each
bank keeps up to two prefetched entries taken from the free list, and asks
for another whenever it holds fewer than two. The word candidates of a bank
are those in its input buffer and its insert pipeline, up to the compare that
decides them. A bank takes a word candidate into its input buffer only while
its word candidates are fewer than its free allocation places in the
backpointer store, and either fewer than its prefetched entries or the pool
is exhausted. The pool is exhausted when the free list is empty and the
sweeper has read every entry that is not QUEUED since its last push (see
`Liveness`_). A bank drops its
prefetched entries at START and END, and no grant reaches it after either.
Candidates can pass each other in
the insert pipeline when one of them probes again, so an entry is not tied to
a candidate before the compare. A winning word insert takes one of the
bank's prefetched entries ``e``, sets the token's backpointer to ``e`` and
its parent to the candidate's source backpointer, writes entry ``e`` with the
word, that parent and the current frame, and sends ALLOC(e) together with or
after that write. In the epsilon pass the source token lives in the table
being built, so its entry ``x`` may not have been committed yet. A winning
word insert of the epsilon pass therefore also sends COMMIT(x, p) in the
current frame after ALLOC(e), with the source's backpointer ``x`` and parent
``p``. The first commit of ``x`` then raises the count of ``p``, so ``x`` and
``p`` stay live for as long as the history of ``e`` passes through them, even
when the source token is replaced later in the pass. The banks' operations
reach the reference pipelines in no fixed order, so the store offers a
source COMMIT only while none of its other allocation places holds an ALLOC
that no pipeline has taken. ALLOC(x) is then taken before COMMIT(x, p), and
ALLOC(p), when ``p`` was allocated in the same pass, before the INC(p) that
the COMMIT can cause. An INC that met a QUEUED entry would be undone by the
entry's ALLOC, which clears the count. The store offers the ALLOC or source
COMMIT of its lowest-numbered eligible place, and offers it again in each
cycle until a pipeline takes it. The backpointer store holds up to two such allocations per
bank until their SRAM writes and operations (the ALLOC, and in the epsilon
pass the source COMMIT) are done. A winning word
insert that finds no prefetched entry at its compare loses its word (counted),
whatever the state of the pool, and the token keeps the source's backpointer
and parent. A losing word candidate uses nothing.

Reference bytes
~~~~~~~~~~~~~~~

Each entry has one reference byte. Entry ``e`` lives in count SRAM ``e[0]``,
row ``e[10:4]``, byte ``e[3:1]``, so the two 128x64 SRAMs hold the 2048
bytes. A count per token would need ten bits, because one common history
can carry all 640 tokens, and it would need an update on each insert, which
the 1R1W SRAMs cannot sustain at two arcs per cycle. The byte therefore counts
committed children and keeps a small state.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Value
     - Meaning
   * - [7:5]
     - 0
     - FREE
   * - [7:5]
     - 1
     - QUEUED (in the free list or prefetched by a bank)
   * - [7:5]
     - 2
     - ALLOCATED (written, not yet committed)
   * - [7:5]
     - 3
     - Unused
   * - [7:5]
     - 4 to 7
     - COMMITTED, with tag ``[6:5]`` equal to bits [1:0] of the frame of its
       last commit
   * - [4:0]
     - 0 to 31
     - Count of committed children. It saturates at 31 and then stays.

The byte is changed by the following operations. They are read-modify-write
operations on one entry at a time, and operations on one entry apply in the
order in which they were sent. An operation counts as sent when the pipeline
of its entry's count SRAM takes it (see `Pipelines`_).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Operation
     - Effect
   * - ALLOC(e)
     - State ALLOCATED, count 0.
   * - COMMIT(e, p, f)
     - An ALLOCATED entry becomes COMMITTED with tag ``f[1:0]``, and INC(p)
       follows (first commit). A COMMITTED entry takes tag ``f[1:0]``. Any
       other state is a design error, which an RTL assertion reports.
   * - INC(p)
     - ``count = min(count + 1, 31)``.
   * - DEC(p)
     - A count of 1 to 30 decrements. Counts of 0 and 31 are unchanged.
   * - ROW(r)
     - Sent by the sweeper to one pipeline. No byte changes. Returns, for
       each byte of row ``r``, whether the sweeper may skip its entry (see
       `Liveness`_).
   * - SWEEP(e)
     - The sweeper's decision below, taken on the byte as it is when the
       operation applies. A freed entry becomes QUEUED and goes to the free
       list.

Liveness
~~~~~~~~

The sweeper visits entries 0 to 2047 in turn and starts again, for as long as
a stream is active. For each entry ``e`` that it does not skip (see below),
it reads the backpointer entry (end frame ``a``, parent ``p``) and the
reference byte, and frees ``e`` when ``e`` is not ``S`` and one of these
holds.

* The state is FREE.
* The state is ALLOCATED, ``age(a) >= 2`` and the count is 0. The age comes
  from the stored 12-bit end frame, so an entry that lost or was pruned
  expires two frames after its allocation. An ALLOCATED entry can take an
  INC before its own first COMMIT applies, when a child's COMMIT passes the
  scan's COMMIT of the entry, and it is kept until that COMMIT arrives.
* The state is COMMITTED, the tag is neither ``frame[1:0]`` nor
  ``(frame - 1)[1:0]``, and the count is 0.
* The state is ALLOCATED or COMMITTED and ``a`` is older than the horizon,
  that is ``(H - a) mod 4096`` lies in 1 to 2047.

No rule frees a QUEUED entry. If an allocation writes the entry's
backpointer SRAM word after the sweeper has read it and before its SWEEP
is sent, the visit is abandoned. When a COMMITTED entry is freed, DEC(p) is
applied if ``p`` ends no later than ``a`` and is not older than ``H``, judged
from ``end(p)`` read from the backpointer SRAM at that time
(``(a - end(p)) mod 4096`` in 0 to 2047, and ``(H - end(p)) mod 4096`` not in
1 to 2047). A parent that was freed and allocated again is therefore left
alone. Entry 0 is swept like any other once ``S`` has moved away from it.

The sweeper overlaps up to four visits. It reads the backpointer entries
of the next entries in turn, as the SRAM port allows, and sends their SWEEP
operations in visiting order, each as soon as its read data has arrived and
the pipeline of its count SRAM takes it. It sends one operation a cycle at
most, and both pipelines return a SWEEP's decision or a ROW's skips two
cycles after taking it, so the results come back in the order sent. Each visit is decided as if it were alone.
The stable entry, the horizon test and the age test of an ALLOCATED entry use
the values at the visit's read, which can only keep an entry longer, and the
state, tag and count tests use the byte and the frame number when the SWEEP
applies. A visit starts only while the free places in the list exceed the
visits in flight, so the sweeper pauses while the list is full. At START and
END the sweeper abandons its visits in flight. A SWEEP already sent may
still apply, to a byte that START clears again. The DEC of a freed COMMITTED entry needs its parent's end frame,
so the parent's read takes the sweeper's next read, and the DEC goes ahead of
the SWEEP operations not yet sent. A lap is complete when 2048 visits have
ended, abandoned and skipped visits included. The count of visits since the
last push, which decides the pool's exhaustion, takes only the visits of full
laps, so the pool is exhausted only after every entry that is not QUEUED has
been read since the last push.

The sweeper reads the reference bytes ahead of its visits, sixteen entries
at a time, and skips the entries that are plainly live. Entries ``16r`` to
``16r + 15`` hold the bytes of row ``r`` in both count SRAMs. Before it
visits them, the sweeper sends a ROW operation for row ``r`` to pipeline 0
and then to pipeline 1. A ROW operation changes no byte. It returns, for
each of the row's eight bytes, whether the byte is QUEUED, and whether it is
COMMITTED with a tag equal to ``frame[1:0]`` or ``(frame - 1)[1:0]``. It
judges the row as the SRAM returns it, so it can miss the changes of the
operations that its pipeline took in the two cycles before it. Laps
alternate between two kinds. In a skipping lap the sweeper skips every
entry that its ROW showed QUEUED or recently COMMITTED, and in a full lap it
skips only the QUEUED ones. A skipped entry's visit ends with no backpointer
read and no SWEEP. An entry with a recent tag is held by a token of the last
two frames unless its tag is four or more frames old, and it may be older
than the horizon, which a ROW cannot see. A skip therefore only keeps an
entry longer, and every entry that is not QUEUED is read once in every full
lap.

The sweeper skips any number of entries of one row pair in one cycle, up to
the next entry that it must read. Skipped entries need no free place in the
list and are not visits in flight. The sweeper sends the ROW operations of
the next row pair as soon as it has taken the results of the current pair
for its visits, and a visit of the next pair waits for them. It holds those
results for as long as the current pair's visits take, any number of frames,
which again only keeps entries longer. In the sweeper's one send a cycle, a
DEC goes ahead of a ROW and a ROW ahead of a SWEEP. At START and END the
sweeper drops its ROW results, in flight and held. After START it resumes
at entry 1 with the ROW operations of row 0, in a skipping lap.

Over long streams, once the sweeper's first lap is over, about 1,300 of the
2,048 entries are live at any time, most of them kept by a recent tag or a
count above 0 rather than by a survivor. A lap then takes about 7,700 cycles
(about ten frames of the workload's shape), a full lap frees one entry for
about two reads, and a skipping lap passes about 30% of its entries unread
and frees one for about 1.4 reads (runs r23 and r24).

A first COMMIT sends INC(p) to the pipeline of ``p``, which takes it two or
more cycles later (see `Pipelines`_), so a SWEEP or DEC of ``p`` can apply
between the two. This frees nothing that is live. A first COMMIT in frame
``f`` belongs to an entry allocated in frame ``g``, which is ``f`` or ``f -
1``, and its parent ``p`` was the backpointer of a source token read in
frame ``g``. ``p`` is therefore ALLOCATED in frame ``g`` or its tag names
frame ``g``, so it is live by the age or tag rules at least until the swap
that ends frame ``f``, and the INC has applied before that swap, because the
epsilon pass waits for every INC. A DEC of ``p`` follows only the freeing of
a COMMITTED child by the tag rule (a child older than ``H`` has a parent
older than ``H``, which takes no DEC). That child's first COMMIT, and so its
INC of ``p``, came at least two swaps earlier, so a DEC never finds at 0 the
count that its own child raised.

In short, the stable entry and queued entries are always live. Any other
entry is live while it is not older than the horizon and it was allocated in
the frame in progress or the one before, or its tag names one of the last two
committed frames, or its count is above zero.

All survivors descend from ``S``, so no entry below ``S`` that a survivor
holds can be older than ``H``, which is the oldest end frame below ``S``. The
horizon rule also frees saturated entries, whose counts cannot return to 0.
The modular comparisons are exact while the live end frames span less than
2048 frames. The forced move, taken one frame after the horizon is 1024
frames old, keeps them within that window with 1022 frames to spare, and a
sweeper lap takes a few thousand cycles, which is far shorter than one frame
in real time.

Stabilization
-------------

During frame ``f`` the stabilizer works on the survivors of frame ``f - 1``,
which are the backpointers of the tokens kept by frame ``f``'s scan, and on
``best_bp`` recorded at the swap. The new stable entry ``S'`` is the deepest
entry that is an ancestor or self of every survivor's backpointer, following
parent links. If ``S'`` differs from ``S``, the stabilizer sends the words of
the entries on the path below ``S`` down to and including ``S'``, top first,
each as a record with its word and end frame and final 0. It then sets ``S``
to ``S'``. The horizon ``H`` becomes the oldest end frame, in modular order
from the current frame, among the entries strictly below ``S`` on the
survivors' paths, or the current frame if there are none. With no survivors,
``S`` stays and ``H`` becomes the current frame.

The stabilizer walks from ``best_bp`` up to ``S`` and marks that chain. It
then walks each other survivor up until it reaches a marked or already
visited entry. The highest marked entry that a walk reaches is ``S'``. A walk
that reaches an entry whose parent is itself (the root as written at START)
without meeting ``S`` is treated as meeting at ``S``. Once entry 0 has been
freed and allocated again it is an ordinary entry, and a walk does not stop
at it because of its number. The marks keep the walks short when survivors
share histories, because a walk ends at the first entry that an earlier walk
has read. The next frame's emitting pass waits for the stabilizer to finish.

The stabilizer runs up to two survivor walks at once. A walk step looks up
and marks its entry in one cycle and offers the read of the entry's
backpointer in the same cycle. The data comes back in the next cycle, so one
walk steps every second cycle and the second walk uses the cycles between.
In each cycle at most one walk looks up and marks an entry. While both walks
are under way they take the look-ups of alternate cycles, and a walk that is
alone takes every cycle's, so the entry of a look-up is chosen by one flop. A walk whose read loses the port keeps its
mark and offers the read again in each cycle until it is granted, without a
new look-up. Of two walks waiting for their reads, the one that has waited
longer goes first, and a waiting walk goes ahead of one that has just looked
up. A look-up that ends its walk makes no read, and the walk takes the next
survivor from the queue in the same cycle and looks it up in a later one. At
most one survivor leaves the queue in a cycle. When neither walk takes one,
the survivor at the head of the queue is settled at once if its entry was
already visited or hit, through a look-up of its own, because its walk would
end there without a change. A walk that reaches an entry that the other walk
has marked ends there, as it would had the other walk run first, and the
other walk goes on up that path. The marks, ``S'`` and ``H`` therefore do
not depend on the order in which the walks take their steps. The walk of
the best chain, the walk that finds ``S'`` on it, and the emission walks run
alone.

End of stream
-------------

The END command stays pending until the sequencer reaches a frame boundary at
which no beat of the next frame has been accepted. A frame whose score beats
have partly arrived is completed first, so you must deliver whole frames. At
the boundary the block waits for the stabilizer and then sends the words on
the path below ``S`` down to ``best_bp`` of the last frame, in order. The last
record has final 1. If there is no such word, or the last table was empty, a
single record with word 0, the current frame number and final 1 is sent. The
token tables (current and next) are then cleared by a scan that sends no
requests, the free list is emptied, the sweeper stops and the stream becomes
inactive. The final record may still wait in the word FIFO at that point.

Frame load
----------

The core counts the arc beats and the busy cycles of each frame's rate
window, the window over which the sustained rate is measured (see `Frame cost
and sustained rate`_), and keeps the counts of the last window that closed in
the FRAME_LOAD register. Software reads the frame's rate as the beat count
divided by the busy count, and its load as the busy count divided by the
frame's period in core cycles (8,500,000 for a 10 ms frame at 850 MHz).

A frame's first emitting request is the first emitting request accepted at
the request port after the table swap that starts the frame. At the ports it
is the first emitting request accepted after the frame's first score beat,
because the next frame's beats wait until every emitting request of the frame
has been answered (see `Emitting pass`_). A
window opens with the cycle after the one in which a frame's first emitting
request is accepted, and it closes with the cycle in which the next frame's
first emitting request is accepted, so a window from a request in cycle
``t0`` to the next in cycle ``t1`` holds ``t1 - t0`` cycles. Its beat count
is the number of arc beats with ``empty`` at 0 accepted on both arc streams
in those cycles, up to two a cycle, emitting and epsilon alike. A beat
accepted in the cycle of a first emitting request therefore belongs to the
window that closes there. Its busy count is the number of its cycles in which
the core does not wait for scores, as defined below. Each count stops at
0xFFFF. When a window closes, both counts are copied into FRAME_LOAD, and the
next window opens with the following cycle.

Busy cycles
~~~~~~~~~~~

The core waits for scores in a cycle when it has finished the frame and has
not yet registered a beat of the next frame. It has finished the frame from
the first cycle after the table swap in which the swap has settled (three
cycles after the swap) and the stabilizer has finished the survivors of the
frame's scan. It registers a beat two cycles after the cycle in which the
beat is accepted, so the wait runs up to and including the cycle after the
acceptance. When END is pending and no beat is registered at the finish, the
core checks for a beat that raced END for five cycles, and every cycle of
that check is a wait, a beat registered during it included. If a beat was
registered, the core then starts the next frame as it would have at the
finish. Every other cycle of the window is busy. In particular, these count
as busy:

* the cycles in which the frame's arcs wait for the rest of its own score
  beats, because the lanes take no emitting arc before all 256 beats are
  written, pauses between those beats included;
* the cycles in which the stabilizer waits for room in the word FIFO while
  the word stream is held not ready, because the frame's words are part of
  its work and the next frame cannot start before they have entered the
  FIFO;
* the cycles in which the lanes wait for the graph-fetch block's answers or
  hold ``ready`` low for room in the bank queues, and those in which the
  request port is held not ready.

Words that are still in the word FIFO when the stabilizer has finished do not
make the core busy.

At the ports the finish can be placed against the score port. The core
finishes a frame at least 20 cycles after ``score_ready`` first rises for the
next frame's first beat, and ``score_ready`` then stays high until that beat
is accepted. A window whose next frame's first beat is accepted within 18
cycles of that rise is therefore busy in every cycle. A window whose next
frame's first beat is accepted later has the busy count of the same run with
that beat accepted at the rise.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Busy count
   * - The next frame's first beat is accepted two or more cycles before the
       core finishes the frame (scores queued ahead)
     - Every cycle of the window
   * - The first beat is accepted in the cycle before the core finishes
     - One cycle left out, the cycle in which it finishes
   * - The first beat is accepted in the cycle in which the core finishes
     - Two cycles left out, that cycle and the next
   * - The first beat is accepted ``g`` cycles after the core finishes
     - ``g + 2`` cycles left out
   * - END is pending and the first beat is accepted from one cycle before
       to one cycle after the finish
     - Six cycles left out, the finish and the five cycles of the check
   * - END is pending and no beat is accepted by one cycle after the finish
     - The stream ends and its open window is dropped
   * - The word stream is held not ready at the frame's end
     - Busy up to and including the cycle after the stabilizer puts the
       frame's last word into the FIFO, which at the ports is the second
       cycle after the word transfer that makes room for it. Waiting from the
       next cycle if the swap has settled and no beat is registered
   * - The frame's own beats arrive after the core finished the frame before
     - The cycles in which its arcs wait for those beats are busy

Up to its finish the core's work on a frame does not depend on the next
frame's scores, because they are loaded into the score SRAMs while no lane
reads them. From the registered beat to the next frame's first emitting
request the core runs the fixed steps of a frame's start and the scan up to
the first kept token, which wait on neither the score port nor the sweeper.
A frame's busy count is therefore the same whether the next frame's scores
are queued ahead or arrive after a gap of any length, provided the request
port takes the frame's first request alike.

A frame's own scores are another matter. When they arrive after the core has
finished the frame before, its arcs wait for them. With the 256 beats in
consecutive cycles and a graph-fetch latency of 32 cycles, about 218 of
those cycles are not covered by the first request's latency, and they count,
as does any pause between the beats. The sweeper also runs on while the core
waits, so the free list and the sweeper's place at the frame's start differ
from a run with the scores queued ahead, and the frame's later work can take
more or fewer cycles. In live operation the scores of each 10 ms frame
arrive in real time, so every frame's busy count includes this part of its
reload.

A frame sends no emitting request only when its current table is empty, and
then no later frame of the stream sends one either. The window that is open
at that point never closes. The last frame of a stream that sends an
emitting request therefore opens a window that never closes, and after the
stream FRAME_LOAD holds the window of the frame before it, or 0 when fewer
than two frames sent a request. The open window is dropped when the stream
ends.

A START that starts a stream clears FRAME_LOAD. A START that the core
ignores, during a stream, changes nothing. A core reset clears FRAME_LOAD and
drops the open window. An AHB reset does not reach the counts. FRAME_LOAD
reaches the AHB side in the status transfer, as the drop counters do, with
the lag that the Wadi-WFST interface document gives.

Special cases
=============

Limits and drops
----------------

A new state is dropped when its bank already holds the resident cap or when
its probe reaches the probe bound. Improvements of resident states are not
dropped. Only winning inserts update ``best`` and ``running_best``, so a
dropped candidate cannot tighten the beam, and the best kept token always
survives the next scan. Arrival order at a bank still decides which states a
full bank drops. Drops are counted, cap drops and probe drops separately.

Pool exhaustion
---------------

When the free list is empty, a bank with a word candidate at the head of its
queue waits for a prefetched entry to spare, and the candidates behind it
wait too. The wait ends when the sweeper pushes an entry or has read every
entry that is not QUEUED without pushing one, which takes the visits of full
laps only. In the second case the pool is exhausted, and a winning word
insert that finds no prefetched entry loses its word (counted) until the
next push. An accepted arc waits on
the pool for two sweeper laps at most, one of them a skipping lap.

Forced move
-----------

If ``age(H) >= 1024`` at the end of a frame's stabilization, a forced move is
pending. The next emitting scan then keeps only the tokens whose backpointer
equals ``best_bp`` as recorded at the swap just before that scan, on top of
the beam and cutoff tests. The best token of that table holds this entry and
passes both tests, so at least one token is kept. The stabilization that
follows finds every survivor on that entry, so it moves ``S`` down to it and
sends the words on the path as in an ordinary frame. START and END clear a
pending move.

The sweeper keeps the old horizon until that scan and its stabilization are
complete, and the new horizon comes from that stabilization. The old horizon
protects the entries that tokens not yet dropped still hold, so no such entry
is freed and reused under a token that the scan would then keep.

Note that the move is taken one frame after the horizon reaches 1024 frames.
Taken at once, with ``best_bp`` of the frame just stabilized, it can keep no
token at all, because that entry's token can lose its state to a cheaper
token while its other successors all cross word arcs.

Resets
------

A core reset loses the stream in progress. The core then clears its token
tables and reference bytes, returns its settings to their reset values and
asks the AHB side to send its settings again. An AHB reset returns the
registers to their reset values and leaves the core and its stream running.
The minimum lengths and what each port does are given in the Wadi-WFST
interface document, section Resets.

Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Size
     - Value
     - Reason
   * - Probe bound
     - 8 reads
     - `Probe bound and resident cap`_
   * - Resident cap per bank (next table)
     - 160 tokens
     - `Probe bound and resident cap`_
   * - Bank queue depth
     - 16 candidates
     - `Bank queues and credits`_
   * - Outstanding requests per lane
     - 32
     - `Frame cost and sustained rate`_. A split epsilon request takes an
       entry in every lane, so in the epsilon pass the FIFOs cover 32 cycles
       of latency at one request a cycle, and 64 in the emitting pass
   * - Free list
     - 128 entries
     - Carries the refill across the stabilizer's busy stretches of the
       backpointer port. With 64 entries the list ran empty for about 12,500
       cycles of a 200-frame stream on graph 14, and with 128 for none
       (run r24)
   * - Prefetched entries per bank
     - 2
     - A bank's second word candidate can start while its first is still in
       the pipeline
   * - Sweeper visits in flight
     - 4
     - Covers the backpointer read and the reference pipeline's two cycles to
       a sweep result, so the sweeper can send a SWEEP in every spare cycle
       of the pipeline that the SWEEP needs
   * - Commits queued in the reference counter
     - 2 per pipeline
     - A pipeline takes one a cycle, so a run of commits of one SRAM streams
       through its queue while the other queue waits
   * - Follow-on increments queued
     - 4 per pipeline
     - Both pipelines can send an INC to one queue in a cycle, and the queue
       drains one a cycle. The limit of two in the queue and the change
       stages leaves room for the two COMMITs that the pipelines can take in
       the cycle of the check, and a queue holds three at most
   * - Survivor queue (request issue to stabilizer)
     - 256 entries
     - Lets the scan run ahead of the stabilizer, whose walks take two cycles
       for each backpointer read, two walks at a time, and can fall behind
       the scan in a full-beam frame. When the queue is full the scan waits.
       With 128 entries it was full for up to 93 cycles of a full-beam
       frame's emitting pass (run r19).
   * - Commit queue (request issue to reference counter)
     - 16 entries
     - Lets the scan run on while a reference pipeline serves allocations
       and follow-on increments, which go first. With two pipelines, 16, 32
       and 64 entries gave the same long-stream rates within 0.002, so the
       queue went back from 64 to 16 (run r24).
       A commit of an entry already committed in the same frame is dropped,
       since it leaves the byte unchanged.
   * - Allocations held in the backpointer store
     - 2 per bank
     - A bank can win its next word insert while the previous allocation
       still waits for the SRAM write or for the reference pipeline
   * - Word FIFO
     - 16 records
     - Decouples the stabilizer from word-stream back-pressure
   * - Histogram
     - 64 bins of 10 bits
     - `Pruning`_
   * - Backpointer entries
     - 2048
     - One 2048x39 SRAM

The queue depths were measured against their peak occupancy over the
workload's 25 graphs and the 200-frame streams at fetch latencies of 32, 48
and 64 cycles (``make occupancy``). The bank queues reach 15 of 16 and the
credit rule's count reaches 16, and the lane FIFOs, the commit and survivor
queues, the bank buffers, the allocation slots and the stabilizer's lists all
reach their depths, so none of them is shortened. The word FIFO holds at most
one record, because the testbench's word stream is always ready in these
runs, and it stays at 16 for back-pressure.

Area and power
--------------

Release 1.5 placed at 58.1% of the core, against the 53% from which the
outline was fixed, and drew 80.1 mW in the peak workload (estimate). Run r31
found the causes: no flop was behind a clock gate, so the 28,227 registers
drew 25.1 mW and the clock network 10.3 mW; the hold multiplexers before the
enable flops and the inverters after the QN-only flops took up to 4,065 um2;
the scan swap added 2,057 um2 and the placer's own buffering 558 um2 before
the repair stage. The macros' own power (16.7 mW) and the requirements' SRAM
figures (23.5 mW) are fixed.

Release 1.6 therefore aims at these figures:

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Figure
     - Target
     - Basis
   * - Placed utilization (floorplan check, cells and macros over the core
       at detailed placement)
     - 53% at most
     - The figure that the outline was fixed from, about 2,800 um2 less
       than release 1.5 placed on the 55,610 um2 of rows
   * - Peak workload's power at SS with the SRAM figures (estimate)
     - 72.0 mW at most
     - 10% below release 1.5's 80.1 mW. With the 40.2 mW of the macros
       fixed, the logic must fall from 39.9 to 31.8 mW, which the registers'
       and the clock network's 35.4 mW can give only if most flops stop
       taking the clock

Stage budget
------------

The slow corner (SS, 0.63 V, 100 C) sets the budget of one pipeline stage.
The SRAM macros have typical-only Liberty, so their delays and their setup and
hold values carry a 10% derate instead of the 5% OCV of the standard cells.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock period at 850 MHz
     - 1176
   * - Setup uncertainty
     - -35
   * - Clock OCV on the unshared leaf tree of launch and capture
       (5% of about 160 ps, each way)
     - -16
   * - Setup of the capturing register (estimate)
     - -25
   * - Left for launch delay and logic, both derated
     - 1100

Two paths must close in one cycle. Their figures are estimates until
synthesis reports them.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 12 12

   * - Path
     - Launch
     - Logic and wire
     - Derated
     - Slack
   * - Bank forwarding (24-bit state match, slot match, 16-bit cost compare,
       select)
     - SRAM access 218 ps x 1.10 = 240 ps
     - About 427 ps x 1.05 = 448 ps
     - 688 ps
     - 412 ps
   * - Lane add and beam compare
     - Register 50 ps x 1.05 = 53 ps
     - About 620 ps x 1.05 = 651 ps
     - 704 ps
     - 396 ps

Paths that end at an SRAM input see the macro's 50 ps setup, 55 ps with the
derate, which leaves 1070 ps. Its 50 ps hold is checked as 55 ps.

Frame cost and sustained rate
-----------------------------

The peak rate is one arc per lane per cycle, two with two lanes. A frame runs
its emitting pass, then the epsilon pass, fixes the cutoff and swaps the
tables. The next frame's score reload (256 beats, one a cycle) starts a few
cycles after the frame's last emitting beat, at the release of its scores
(see `Emitting pass`_), and runs under the drain, the epsilon pass, the
cutoff and the swap. The next emitting pass takes no beat before it ends.
No emitting arc flows from the last emitting beat of one frame to the first
of the next, and this gap is the frame's fixed cost ``F``.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Part
     - Cycles
     - Notes
   * - Last emitting beat to the release of the scores
     - 5 to 7
     - The lanes' stages empty, then the register of the release
   * - Score reload
     - 256
     - Hides the drain, the epsilon pass, the cutoff and the swap while
       they are shorter
   * - Reload's end to the first emitting beat
     - 3 to 5
     - The scores' ready flag and the lanes' registered ``ready``
   * - Fixed cost ``F``
     - about 265
     - With the drain, epsilon pass, cutoff, swap and first request's
       latency no longer than the reload

When they are longer, ``F`` is their sum: the drain (15 to 30 cycles), the
epsilon pass, the cutoff and swap (31 cycles), the seven cycles from the
frame's start to its first request, and the graph-fetch latency plus one. A
frame of ``N`` arcs whose lanes stream at ``R`` emitting arcs per cycle
takes about ``N / R + F`` cycles.

The lanes stream at 1.75 to 1.87 emitting arcs per cycle on the full-beam
frames of the workload's graphs (run r19), not 2, for these reasons, in
about this order of weight.

* The request port sends one request a cycle, and a full-beam frame's kept
  tokens have about two arcs each, so the lanes reach 2 only if the request
  side never pauses. A lane whose requests are short waits for the answer of
  a request that went to the other lane (20 to 34 lane-cycles a frame).
* The backpointer store's work shares one SRAM port and, in release 1.3,
  one reference operation a cycle. Each kept token costs a COMMIT, each new
  word entry an ALLOC, an INC and an SRAM write, and each entry that the
  sweeper reads a backpointer read and a SWEEP. The stabilizer reads every
  entry below ``S`` on the survivors' paths in every frame. When the
  sweeper's refill falls behind, a word candidate without a backpointer
  entry holds its bank queue's head, so the other candidates of that bank
  wait and the credit rule stops both lanes.
* The answers of the last requests arrive a latency after them, with the
  lanes partly idle (38 to 56 cycles from the last request to the last
  beat).

The epsilon pass is short unless one state has many epsilon arcs. A state of
``L`` epsilon arcs takes about ``L / LANES`` cycles of the lanes, because its
request is split over all lanes, and about ``L / 2`` bank accesses in each
bank, so a 400-arc state takes about 250 cycles and stays inside the reload.
Sent to one lane, the same answer took about 440 cycles, the epsilon pass
about 490, and the full-beam frame about 1200 cycles (run r12 records the
counts). Each round of an epsilon closure waits one fetch latency, so the
pass grows with the latency (it waited 5 to 31 cycles on the latency at 32
cycles and 57 to 90 at 64, run r19).

The full-beam frame is about 1000 emitting arcs. Its arcs reach about 500
states (two arcs per survivor, with about half merging), which sets the next
table's load and the reset value of MAX_ACTIVE. The request port sends one
request per cycle, so the peak also needs about two arcs per kept token.

The sustained rate must be at least 0.6 arcs per lane per cycle, 1.2 with two
lanes. It is measured by the testbench's workload as the arc beats accepted
on all arc streams that carry an arc (``empty`` is 0) divided by the cycles, counted over the full-beam frames,
each from its first emitting request to the first emitting request of the
next frame. The window therefore holds the whole fixed cost, the cutoff, the
swap, any wait for the stabilizer and any wait for the next frame's score
beats or for the word stream. The workload offers every score beat as soon as
the port can take it and takes every word at once, so its windows hold no
such wait. The workload runs five graphs of one
shape, each with its own scores, and its figure is the lowest of the five
graphs' rates. The workload uses a graph-fetch latency of at least 32
cycles. At the peak each lane takes one request every two cycles, so a
latency of 32 cycles keeps about 16 requests outstanding per lane, and the
32-entry FIFOs cover a latency of up to 64 cycles.

Long streams cost more than the workload's 16 frames. The counts of 200-frame
streams (runs r23 and r24) show three stages. In the first 16 frames or so
the pool still holds entries that were never used, every visit frees one,
and the free list stays full. Then the scan's COMMITs nearly double, from
about 220 to about 400 a frame, because the survivors' histories diverge and
the filter of repeated commits catches fewer. From about the twentieth frame
the sweeper's first lap is over, and it meets entries that it has handed out
before. About 1,300 of the 2,048 entries are then live: about 300 are the
survivors' ancestors below ``S``, about 700 are held only by a tag of the
last two frames, and about 250 only by a count above 0. One visit in about
2.3 frees an entry, and a lap takes about nine frames. With one reference
operation a cycle (release 1.3), the decoder's COMMITs, ALLOCs and INCs took
86% of the emitting pass, the sweeper's SWEEPs and DECs waited, the free
list ran empty for 300 to 600 cycles a frame, and frames grew from about 700
to about 1,000 cycles (0.990 arcs per cycle on graph 14 over 200 frames).
The stabilizer's single walk added about 100 cycles a frame, because about
150 survivors were still queued when the emitting pass ended.

Release 1.4 takes up to two reference operations a cycle, skips the
sweeper's reads of entries that a ROW shows live, runs two stabilizer walks
and lets the sweeper read ahead of the stabilizer while the free list holds
fewer than 16 entries. The backpointer SRAM port is then the shared limit:
in the emitting pass of a long stream it is busy in about 87% of cycles,
the stabilizer's walks taking about 43% of them, the sweeper's reads about
27% and the allocation writes 16% (run r24). The free list of 128 entries carries the
sweeper's refill across the stabilizer's busy stretches.

The rates below are the testbench's figures. The workload's five graphs, the
25 graphs of the workload's shape and the 200-frame streams of graphs 14, 25
and 1 reach 1.2 up to a graph-fetch latency of 48 cycles. At 64 cycles the
workload's graphs reach it (lowest 1.273), but graphs 14 and 25 of the 25
(1.157 and 1.132) and their long streams (1.174 and 1.188) do not, because
each epsilon round and the first emitting request wait one latency. The
figures hold at 48 cycles or less, and the specification's minimum of 32 is
the latency for which the block is built. The long streams' last 50 frames
run at 1.247, 1.296 and 1.494 arcs per cycle at 32 cycles (run r24).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Graph-fetch latency (cycles)
     - 32
     - 48
     - 64
   * - Lowest rate of the workload's five graphs
     - 1.440
     - 1.379
     - 1.273
   * - Lowest rate of 25 graphs
     - 1.277
     - 1.237
     - 1.132
   * - Graphs of 25 at 1.2 or more
     - 25
     - 25
     - 23
   * - 200-frame streams, graphs 14, 25 and 1
     - 1.267, 1.263, 1.513
     - 1.252, 1.253, 1.443
     - 1.174, 1.188, 1.339

Bank accesses and table load
----------------------------

A token table is a single-port SRAM that makes one access per cycle. Inserts
and epsilon reads use the next table only, since the scan reads the current
table. Four banks sustaining 1.2 arcs per cycle therefore allow
``4 / 1.2 = 3.3`` accesses per arc. An insert costs its probe reads plus one
write if it wins. With linear probing at load ``a``, a new state needs about
``(1 + 1 / (1 - a)^2) / 2`` reads and a resident state about
``(1 + 1 / (1 - a)) / 2``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Load
     - Reads, new state
     - Reads, resident state
   * - 0.25
     - 1.39
     - 1.17
   * - 0.49 (125 of 256)
     - 2.41
     - 1.48
   * - 0.625 (160 of 256)
     - 4.06
     - 1.83
   * - 0.75 (192 of 256)
     - 8.5
     - 2.5

A full-beam frame fills each bank to about 125 tokens. Averaged over that
filling, a frame of 1000 inserts to 500 states costs about 2.1 accesses per
insert when every probe reads, which leaves room for the epsilon reads and an
uneven spread. Filled to 75%, a new state averages 3.5 accesses and the last
ones take 9.5, over the budget. The next table is therefore held to about
half its slots.

A new state whose home slot is free skips its first read (see `Insert`_),
which happens with probability ``1 - a`` at load ``a``, so averaged over the
filling a new state saves about 0.75 accesses. Run r19 counted the full-beam
frames of five graphs of the workload's shape: a new state took 1.41 to 1.59
accesses against 2.26 to 2.37 with every probe read, a resident state 1.61 to
1.71, and an insert 1.51 to 1.65 against 1.95 to 2.07. The banks' ports were
then idle in about a third of the emitting pass's cycles.

Probe bound and resident cap
----------------------------

The full-beam frame's 500 states spread over four banks with a mean of 125
per bank and a standard deviation of ``sqrt(500 x 1/4 x 3/4) = 9.7``. The cap
of 160 is 3.6 standard deviations above the mean, and a bank exceeds it in
about 2 of 10,000 full-beam frames. At the cap the load is 62.5%, where a new
state still needs only about 4.1 reads. Four full banks hold 640 tokens, well
above the full-beam frame's 500.

The probe bound of 8 reads is twice the mean cost of a new state at the cap
and more than three times that at full beam. It limits an insert to 9 bank
accesses. For uniformly random home slots, about 0.4% of the new states of a
full-beam frame (about two a frame) and 1.7% of those in a bank filled to its
cap reach the bound and are dropped and counted.

Bank queues and credits
-----------------------

An accepted arc must reach its bank queue within eight cycles, because the
graph-fetch block sizes its credits for that, so a lane does not stall after
acceptance. The lane has four stages (accept, score read, add and beam test
with the hash, and the crossbar, which writes the queue), so a candidate is
in its queue four cycles after its beat's transfer. That leaves four cycles
for stages added during timing repair.

A lane's candidates in flight are the beats it has accepted whose candidates
are not yet in a queue. At full rate a lane has three, one in each of the
first three stages. A lane raises
``ready`` only when each bank queue has at least as many free entries as the
candidates in flight of all lanes plus ``2 x LANES``. The ``ready`` is
registered, so a check made at one edge must also cover the beats accepted in
the cycle before the new ``ready`` takes effect and in the cycle it holds,
which is ``2 x LANES``. The rule holds even when all of those beats go
to one bank that takes nothing from its queue, so no queue can overflow.

A lane's ``ready`` also needs an open request. The lane sees its outstanding
request count up to three, so when it takes the last beat of one request
while the last beat of the one before is in its first stage, ``ready`` stays
high if a third request is outstanding. With the count known only up to two,
``ready`` fell for a cycle at each such pair of short answers, 72 to 116 lane
cycles of a full-beam frame (run r19).

At full rate with an empty queue the rule needs ``3 x LANES + 2 x LANES = 5 x
LANES`` free entries, 10 with two lanes. The depth of 16 leaves three entries
per lane, so a queue that holds six candidates does not throttle the lanes.
A bank whose head waits for its prefetched entry, or whose port is taken by
a run of long probes, therefore stalls both lanes only after six candidates
have gathered in its queue. With a depth of 12 the lanes stopped at the third
candidate, and the credit stalls cost about 70 cycles of a full-beam frame.
Each stage added to a lane adds ``LANES`` to the depth that full rate needs.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``arc_lane`` (x LANES)
     - Takes the beats of one arc stream, reads the acoustic score, adds
       and beam-tests, hashes the destination state and passes the
       candidate to the crossbar. Holds one score SRAM.
   * - ``score_loader``
     - Takes score beats and writes each into the score SRAM of each lane
       at row ``k``.
   * - ``arc_requester``
     - Takes scanned and epsilon tokens from the banks, applies the keep
       rules, sends requests, balances the lanes, splits each epsilon request
       over all lanes, keeps each lane's outstanding requests in order, and
       sends commits and survivors.
   * - ``bank_crossbar``
     - Routes lane candidates and the start token into four bank queues and
       computes the credit check, which each lane registers into its
       ``ready``.
   * - ``token_bank`` (x 4)
     - Holds the current and next tables, inserts with bounded linear
       probing and in-flight forwarding, keeps the epsilon work list and the
       prefetched entry, scans and clears.
   * - ``prune_control``
     - Running best, histogram, best cost and ``best_bp``, cutoff.
   * - ``frame_sequencer``
     - Pass order, drains, table swap, start and end of a stream, start
       token.
   * - ``bp_store``
     - Backpointer SRAM, allocation queue and read arbitration.
   * - ``ref_counter``
     - Reference-byte SRAMs and their two read-modify-write pipelines, one
       per SRAM.
   * - ``bp_sweeper``
     - Visits the entries in turn and refills the free list.
   * - ``stabilizer``
     - Walks the survivors' histories, moves ``S`` and ``H``, sends stable
       words, forced move and final words.
   * - ``word_output``
     - Word FIFO and the committed-word stream.
   * - ``ahb_regs``
     - AHB-Lite slave and register file in the ``hclk`` domain, settings
       source and status sink.
   * - ``cdc_handshake``, ``sync_cell``, ``reset_sync``
     - Four-phase crossings with held data, two-flop synchronizers, reset
       synchronizers.
   * - ``clock_gate``, ``sram_256x64``, ``sram_256x128``, ``sram_2048x39``,
       ``rf_128x64``
     - The only modules that name kit cells or macros.

Pipelines
---------

The lane's four stages do not stall. The score read stage addresses the score
SRAM with ``pdf[11:4]`` and selects the byte with ``pdf[3:0]``. The add stage
reduces the three operands with one carry-save stage. One carry-lookahead
adder forms the saturating sum, and in parallel a second carry-save level adds
the complement of the registered threshold ``sat(running_best + BEAM)`` and a
carry-lookahead compare gives the beam test, so the stage is one carry chain
deep. This follows the reference paper on a ROM-free CORDIC processor with
carry-lookahead and carry-save adders (section III), which keeps carry-save
adders where no carry must propagate and uses a carry-lookahead adder where a
sign must be known within the cycle.

A bank insert reads the probed slot, compares the state and the cost in the
next cycle, and writes the winner two cycles after the read. The compare also
matches the state and slot of each write in flight, with the SRAM's read
data, within one cycle, so a second insert to the same state in the next
cycle sees the first. A probe that moves on reads the next slot. The bank's
single port serves one read or write per cycle, with inserts and epsilon
reads sharing it.

The reference counter has two pipelines, one for each count SRAM, so it
applies up to two operations a cycle, one on an even entry and one on an odd
entry. Each pipeline reads a row, changes one byte in the next cycle and
writes the row back in the cycle after that, with a byte mask. It forwards
its own two bytes in flight to an operation on the same entry, so
back-to-back operations on one entry see each other. Operations on bytes of
one row that are not the same entry need no forwarding, because the masked
write leaves the other bytes as they were read. An operation on entry ``e``
goes only to pipeline ``e[0]``, so the operations on one entry apply in the
order in which that pipeline took them, which is the order in which they
were sent.

Each pipeline takes one operation a cycle from its own sources, in the order
follow-on INC, ALLOC or the epsilon pass's source COMMIT, COMMIT of the scan,
then the sweeper's DEC, SWEEP or ROW. The backpointer store offers one ALLOC or
source COMMIT a cycle and the sweeper one DEC, SWEEP or ROW a cycle, and each is
taken by the pipeline of its entry, so an operation for one SRAM never holds
back the other pipeline. The scan's commits arrive one a cycle and wait in a
two-entry queue for each pipeline, and a commit is accepted only while
neither queue was full at the start of the cycle.

A first COMMIT in either pipeline sends INC(p) to a four-entry queue in front
of pipeline ``p[0]``, and both pipelines can add to one queue in the same
cycle, pipeline 0's INC ahead of pipeline 1's. A queue that holds an INC
gives its oldest to its pipeline in every cycle, ahead of the other sources.
A COMMIT of either kind is taken by a pipeline only while, for each of the
two queues, the increments it held at the start of the cycle plus the
COMMITs in both pipelines' change stages, first or not, are at most two. In
the worst case a queue then holds three increments, so it never overflows.

The counter's idle flag, which the end of the epsilon pass reads, and its
ready flag after a clear are registers, so each follows what it reports by
one cycle. An operation can be taken in the cycle before the ready flag
rises, and a scan commit queued two cycles before, because the clear's last
write is then done. An ALLOC or a commit shows on ``alloc_busy`` or
``commit_valid`` before the flag can rise, and the drain that ends the pass
holds for several cycles.

Queues and lists
----------------

The bank queues, lane FIFOs, free list and word FIFO are sized in `Sizes and
margins`_. Each bank's epsilon work list is a pending flag per slot with a
search for the next flagged slot, so it can hold all 256 slots. Each bank's
scan holds up to four tokens, counting the reads still in flight, so it keeps
reading while the request side serves the other banks. The backpointer
SRAM takes allocation writes first, then the stabilizer's reads, and gives
the cycles left to the sweeper. The stabilizer goes ahead of the sweeper
because the next frame waits for it, except while the free list held fewer
than 16 entries at the start of the cycle, when the sweeper goes ahead
because word candidates wait for the list.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 20 16 8 36

   * - Use
     - Macro
     - Wrapper
     - Count
     - Organization
   * - Token tables
     - ``fakeram_256x64``
     - ``sram_256x64``
     - 8
     - 256 x 64, one token per row, two per bank (current and next)
   * - Acoustic scores
     - ``fakeram_256x128``
     - ``sram_256x128``
     - 2
     - 256 x 128, one per lane, row ``k`` holds pdfs ``16k`` to ``16k + 15``
   * - Backpointer store
     - ``fakeram7_2048x39``
     - ``sram_2048x39``
     - 1
     - 2048 x 39, one entry per row
   * - Reference bytes
     - ``fakeregfile_128x64``
     - ``rf_128x64``
     - 2
     - 128 x 64 1R1W, eight bytes per row, even entries in one and odd in
       the other

The macros' Liberty is typical only, with an access time of 218 ps and an
input setup of 50 ps at all corners, which is why they carry the 10% derate.
The kit's behavioural model of the fakeram macros ORs write data into the
array, and its register-file model has the wrong ports. The RTL model inside
each wrapper therefore follows the Liberty. A write replaces the row of a
fakeram macro, and read data appears one cycle after the clock edge. The
register file writes only the bits whose mask bit is set, so a byte write
leaves the row's other bytes as they were. A read and a write of one
register-file row in the same cycle return the old contents, and a reference
pipeline forwards the written byte when the read is for the same entry. Each SRAM's clock is gated by
its enable through ``clock_gate``.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 15 30 40

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 1176 ps (850 MHz)
     - Everything but the AHB slave
   * - ``hclk``
     - ``hclk``
     - 2500 ps (400 MHz), asynchronous to ``clk``
     - ``ahb_regs`` and its side of each crossing
   * - Shift
     - ``clk`` and ``hclk``
     - 10 ns (100 MHz) each
     - Scan shift, one chain set per domain

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Each
passes through a ``reset_sync`` in that domain, whose two flops take both the
falling and the rising edge, and the synchronizer's output is the synchronous
reset of the other flops in that domain. No ASAP7 scan flop has an
asynchronous reset. Synchronizing the falling edge as well keeps an assertion
from reaching the D logic of thousands of flops just before a clock edge,
where it could split a transfer at a live port or leave flops metastable. A
clock gate whose flops take a synchronous reset (the walk tags of
`Register clock gates`_) is enabled while its domain is in reset, so the
reset reaches the flops behind it. The other register gates drive queue and
list entries, which hold no reset and are read only behind a count or a
pointer that the reset clears. In ``test_mode`` the
synchronized resets are forced inactive.

Settings and commands cross into the core, and status crosses back, through
two ``cdc_handshake`` instances. Each is a four-phase request and acknowledge
with held data, and ``sync_cell`` holds the only synchronizer flops. The
synchronizer flops and the held data registers have no reset, so each side
sees the other's true handshake level through a reset of either domain, and
the data that a receiver captures does not change under it. After a reset of
its domain, a sending side raises a new request only once it sees acknowledge
low. The status transfer carries a flag that the core sets at its reset and
clears when the next settings transfer arrives. While the AHB side sees the
flag, it marks its settings as waiting, so they are sent again.

The modes are ``func`` (``scan_en`` and ``test_mode`` at 0) and ``shift``
(both at 1). In ``shift`` the clock gates are forced open by
``scan_en | test_mode``. Timing is closed in both modes at the slow and fast
corners.

Register clock gates
--------------------

Most of the block's flops sit in queues and lists that take one entry a
cycle. In release 1.5 none of the 28,227 flops had a clock gate, so each
was clocked in every cycle and held its value through a multiplexer. The
registers drew 25.1 mW of the peak workload's 80.1 mW and the multiplexers
and the inverters after the flops' QN outputs took about 2,800 um2 (run r31).
From release 1.6 each such entry is therefore a
``gated_register``, a register behind its own ``clock_gate`` whose enable is
the entry's write. A gated register loads in exactly the cycles in which the
register that it replaces would have taken new data, and its clock stays
closed in every other cycle, so the function at the ports and every unit's
cycle behavior are unchanged. The entries hold no reset, as before.

.. list-table::
   :header-rows: 1
   :widths: 34 22 12 32

   * - Registers
     - Unit
     - Gates
     - Enable
   * - Bank queue entries (4 x 16 x 79 bits)
     - ``bank_crossbar``
     - 64
     - A push, from either lane or the start token, lands on the entry
   * - Outstanding requests (2 x 32 x 39 bits)
     - ``arc_requester``
     - 64
     - A request is issued to the lane and the write pointer names the
       entry
   * - Request port buffer (2 x 48 bits)
     - ``arc_requester``
     - 2
     - A request is issued and the write pointer names the entry
   * - Commit queue (16 x 22 bits)
     - ``arc_requester``
     - 16
     - A commit is queued on the entry
   * - Survivor queue (256 x 11 bits)
     - ``arc_requester``
     - 256
     - A survivor is queued on the entry
   * - Free list (128 x 11 bits)
     - ``bp_store``
     - 128
     - The sweeper pushes an entry onto the list at this place
   * - Word FIFO (16 x 32 bits)
     - ``word_output``
     - 16
     - A record is pushed on the entry
   * - Bank insert buffer (2 x 87 bits), epsilon buffer (2 x 73 bits) and
       scan buffer (4 x 73 bits), per bank
     - ``token_bank``
     - 32
     - The buffer takes an insert, an epsilon token or a scanned token on
       the entry
   * - Walk tags (2048 x 2 bits, in groups of 32 entries)
     - ``stabilizer``
     - 64
     - The core is in reset, the tags are cleared at the start of a
       stabilization, or a tag of the group is marked

The walk tags change only while the stabilizer walks, and a group's gate
opens for the reset, the clear and each mark in the group. A register gate
is forced open by ``scan_en`` alone, so shift loads every flop, and capture
(``scan_en`` at 0, ``test_mode`` at 1) runs with the functional enables,
which the capture constraints time. The entries' write decodes are then
observed in capture as the multiplexers were before. The SRAM gates keep
``scan_en | test_mode``. In ``func`` the enable is timed against the gate's
own clock pin, which is earlier than its flops' by the gate's delay. The
clock tree stage gives every register gate the drive of an ICGx5 and splits
it into copies by location, so that each copy drives at most 20 flops spread
over at most 12 um (half-perimeter) without a buffer, and stands where a leaf
buffer would (`Clock tree`_). The copies share the gate's enable, test and
clock inputs, so they are the same gate to the equivalence check.

Scan
====

Full scan covers all flops except the reset synchronizers and the
synchronizer flops of ``sync_cell``. There are eight chains. Chains 0 to 6
hold the ``clk`` domain, stitched by location after the first global
placement and balanced to within one flop of each other. Each starts at a
flop in the south band under the clock riser nearest the clock root, taken by
distance to its ``scan_in`` pin, so that the path from the pin does not
carry the skew of a late tap. Chain 7 holds the ``hclk`` domain and starts at
the ``hclk`` flop nearest its input. Chains stay within one clock domain, so no lockup latch is
needed, and no chain ends on a synchronizer's first stage. The RTL ties
``scan_out`` low, and the flow connects it when it stitches the chains.

Floorplan and clocking
======================

Outline
-------

The outline was set at RTL freeze from the placed design of run r08 (commit
d083a85) on the first 205 by 205 um outline. After detailed placement that
design held 29,482 um2 of cells and macros (12,376 um2 of macros, 8 x 16.72 x
42, 2 x 16.72 x 84, 20.33 x 166.6 and 2 x 8.36 x 33.6, and 17,106 um2 of
cells with scan, taps and repair buffers). At 53% utilization it needs a core
of ``29,482 / 0.53 = 55,626`` um2, a square of 235.9 um. The core is
therefore 236 by 236 um, from (2, 2) to (238, 238), and the die is 240 by 240
um (57,600 um2). The rows snap the core to 55,610 um2. The frozen RTL placed
on it at 53.3% (29,633 um2 of cells and macros, run r09).

Release 1.3 adds about 3,500 flops: 1,024 slot marks in the banks and 128
survivor and 48 commit queue entries in the arc requester, with their
lookups, decoders and read multiplexers. Synthesis gives 115,831 cells
against release 1.1's 100,045, and the placed design holds 32,459 um2 of
cells and macros, 58.4% of the core against 54.5% in release 1.2 (run r20).
The banks' share lands in the bank channel and the queues' in the center.
The outline stays frozen, so the floorplan check's utilization ceiling was
raised from 58% to 60%. The layout of run r20 routed with no violation and
met setup and hold at both corners.

Release 1.4 adds the second reference pipeline, the sweeper's row pairs, the
second stabilizer walk and 64 free-list entries, and takes 48 entries off the
commit queue. Synthesis gives 115,653 cells, and the design places at 58.1%
of the core (run r25), so the floorplan check's ceiling stays at 60%.

Macros stand upright, with their pins (all on the left edge, on M4) facing the
logic they serve. The macros of a column stand 0.48 um apart, so that no wire
on an end pin comes within the spacing rule of the neighbour's obstruction,
and the two banks of a column stand 2.4 um apart, because their end pins
overflowed a narrower slot in global routing. Global routing keeps the
0.48 um slots free on M2 to M4, and M5 to M7 cross the macros. A channel
between columns, or between a macro and logic that it does not serve, is at
least 20 um wide.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Region
     - Place (x, y in um)
     - Contents
   * - West edge
     - x 2 to 22.33, y 40 to 206.6
     - Backpointer SRAM, mirrored so its pins face east
   * - Store channel
     - x 22.33 to 54
     - ``bp_store``, ``ref_counter``, ``bp_sweeper``
   * - Count SRAMs
     - x 54 to 62.36, y 86 to 119.6 and 140 to 173.6
     - Both count SRAMs, pins facing west into the channel
   * - South-west band
     - x 22.33 to 112, y 2 to 40
     - ``stabilizer``, ``word_output``, word pins
   * - South band
     - x 112 to 238, y 2 to 30
     - ``ahb_regs``, crossings, AHB and test pins, clock trunk
   * - Center
     - x 62.36 to 112
     - ``frame_sequencer``, ``prune_control``, ``arc_requester``
   * - Bank column A
     - x 112 to 128.72, y 30 to 201.36
     - Bank 0 at y 30 to 114.48 and bank 1 at y 116.88 to 201.36, each
       current over next, pins facing east
   * - Bank channel
     - x 128.72 to 164
     - Four ``token_bank`` pipelines and ``bank_crossbar``
   * - Bank column B
     - x 164 to 180.72, y 30 to 201.36
     - Banks 2 and 3, placed as in column A, pins facing west
   * - Score column
     - x 180.72 to 197.44, abutting column B
     - Lane 0's score SRAM at y 30 to 114, lane 1's at y 114.48 to 198.48,
       pins facing east
   * - Lane strip
     - x 197.44 to 238
     - Lane 0 in the south half, lane 1 in the north, arc pins on the east
       edge
   * - North band
     - y 201.36 to 238, east of x 112
     - ``score_loader``, score pins on the north edge

The arc ports are on the east edge, the score stream on the north edge, and
AHB-Lite, the committed words, the resets and the test ports on the south
edge. ``clk`` is at the southwest corner, where the chip's clock spine
arrives. Signals route on M1 to M7.

Release 1.6 puts the queue and list entries behind clock gates (`Register
clock gates`_), which removes their hold multiplexers, and places at 54.1%
of the core with its spare cells (run r32). The floorplan check's ceiling
comes down from 60% to 55%, the placed figure and about twice the 0.4 points
that the repair stage adds before the check. The target of 53% is missed,
because the scan flops, the stabilizer's 4,096 walk tags and the queues
that reach their full depth in the measured runs set the area (`Area and
power`_).

Spare cells
-----------

The layout holds spare cells so that a later change can be made in metal
alone, with the base layers of a release frozen. The detailed placement
stage adds them just before legalization (``flow/spares.tcl``), so the
legalizer places them and the utilization counts them. Each cluster is found
from its units' placed cells: the stage takes their centroid, anchors the
cluster on the unit cell nearest to it, and spreads the cluster's cells over
a square in which they take 30% of the area, with the masters interleaved so
that every part of a cluster holds each kind.

.. list-table::
   :header-rows: 1
   :widths: 12 48 8 8 12

   * - Region
     - Units that place the cluster
     - Sets
     - Cells
     - Area, um2
   * - East
     - ``gen_lane``, ``gen_bank``, ``u_crossbar``
     - 2
     - 329
     - 31.8
   * - West
     - ``u_bp_store``, ``u_ref_counter``, ``u_sweeper``, ``u_stabilizer``
     - 1
     - 165
     - 15.9
   * - South
     - ``u_ahb``, ``u_status_counters``, ``u_status_cdc``,
       ``u_settings_cdc``
     - 2
     - 329
     - 31.8

The mix comes from the edit lists of the two ECOs. ECO 1 added 508 gates,
133 scan flops and 74 buffers, and ECO 2 added 83 gates, one flop and six
buffers. A set holds ECO 2's change with a margin of 1.5, so its 83 gates
become about 125, shared out in proportion to the 591 gates that both ECOs
added, and its six buffers become ten. The margin allows for a change mapped
by hand onto a fixed mix, which takes more cells than synthesis, and for
spares at the far side of a cluster. NAND2 and NOR2 are kept at eight at
least, because any missing function can be built from them, and XOR2 is
added for counter bits. A set has eight flops, because a flop cannot be made
from spare gates, and two sets give a 16-bit field such as ECO 1's. The
south band took both ECOs' cells and the east region holds the replicated
banks and lanes, so both get two sets.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 28 14

   * - Kind
     - ECO 1
     - ECO 2
     - Spare master
     - Per set
   * - Inverters
     - 172
     - 16
     - INVx1
     - 40
   * - AO32
     - 110
     - 23
     - AO32x1
     - 28
   * - AO21, AO221, AO331
     - 28
     - 9
     - AO21x1
     - 8
   * - AND2 to AND4
     - 58
     - 16
     - AND2x2
     - 16
   * - OR2, OR3
     - 32
     - 11
     - OR2x2
     - 10
   * - OA21 to OA332, OAI21
     - 72
     - 3
     - OA21x2, OAI21x1
     - 10, 6
   * - NAND2, NOR2
     - 35
     - 5
     - NAND2x1, NOR2x1
     - 8, 8
   * - Full adder
     - 1
     - 0
     - XOR2x1
     - 4
   * - Buffers
     - 74
     - 6
     - BUFx2, BUFx4
     - 8, 2
   * - Flops
     - 133
     - 1
     - SDFHx1
     - 8

A spare is named ``spare_<region>_<master>_<index>``
(``spare_south_NAND2x1_41``) and its tie net ``spare_<region>_tie_<n>``.
Every input is tied low through a TIELOx1 that serves at most 48 inputs, and
the outputs are left open. A spare flop has CLK, D, SE and SI tied low, so it
is on no clock net and in no scan chain, and the clock report and the scan
check leave it out. The spares and their tie nets are dont-touch, so repair
neither sizes nor removes them, and the ECO netlist stage never sweeps them.
``make spares`` lists the spares of the final DEF by region and master, and
fails where a spare drives a net with a load, leaves an input floating or
tied to anything but a spare tie cell, or has its clock on a clock net, or
where it finds no spare.

For a metal-only change you take spares from the cluster nearest the logic,
cut their inputs from the tie net and wire them in metal. No cell is added,
moved or removed. A spare flop taken into use is connected to the nearest
leaf of its clock and stays out of the scan chains. The ECO's sign-off
configuration keeps ``base_layers`` in its frozen check and excepts
``spare_*``, and the spare report runs on the ECO's layout with ``--in-use``
for each spare that was taken.

Clock tree
----------

The clock enters at the southwest corner and must reach the lanes and banks on
the far side, about 215 um east and up to 236 um north. The south band below
y 30 is kept free of macros for the trunk, which runs east in M6 and M7 with a
double-width, double-space rule. M7 risers climb the store channel, the bank
channel and the lane strip to y 120, the middle of the core, and the taps sit
there, so the tree builder reaches no more than about 118 um up or down. The tree is built from the
root with the trunk as its top level, and taps near the root are padded to
match the far ones. The SRAM clock pins join the register tree after the
trunk is built. The ``hclk`` tree stays in the south band.

The register clock gates are sinks of the tree. A gate that drove a tree of
its own below it made the tree builder delay every ungated branch to match
the gate and its buffers, and insertion rose from 313 to 382 ps. The tree
stage therefore splits each gate into copies, each driving at most 20 flops
within 12 um, which an ICGx5 drives within 50 ps of slew at SS, so a gate's
branch costs about what a leaf buffer does. In run r32 that gave 3,755
gates in place of 642, and 301.6 ps of insertion with 25.5 ps of skew on the
routed layout at SS. The SRAM gates are hung on the tree as before, at
the nearest leaf that no register gate drives.

Insertion must stay within 350 ps and skew within 80 ps at the slow corner,
split as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Budget
     - Basis
   * - Trunk (root buffer and about 215 um east)
     - 120 ps
     - Repeaters about every 50 um on wide M7
   * - Riser (about 110 um north to the tap)
     - 70 ps
     - Two repeaters and the tap buffer
   * - Leaves (tap to register or macro pin, up to 118 um)
     - 160 ps
     - Three buffer levels and the clock gate, or two levels and a register
       clock gate
   * - Insertion
     - 350 ps
     -

The skew budget of 80 ps gives 20 ps to tap matching after padding, 50 ps to
the leaves under one tap, and keeps 10 ps in reserve. The leaf figure is also
the unshared clock path used in the `Stage budget`_.

Power grid
==========

The bumps sit on a 50 um grid aligned to the outline at (25, 25), with VDD and
VSS alternating in a checkerboard, 25 bumps on the freeze outline (13 VDD
and 12 VSS). The grid carries their current down to the M1 and M2 rails
through the straps below. M5 straps cross each macro so that its M4 supply
pins are reached. The via stacks from M9 to M1 land in the channels, so the
stacks and the clock trunk are placed before signals.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Layer
     - Width, um
     - Pitch of a pair, um
     - Placement
   * - M9 (vertical)
     - 1.6
     - 6.25
     - A pair under each bump column, VDD 1.56 um left of the bump centre and
       VSS 1.56 um right of it, and seven more pairs between columns
   * - M8 (horizontal)
     - 1.6
     - 6.25
     - As M9, under each bump row, VDD below and VSS above the centre
   * - M7 (vertical)
     - 0.544
     - 10.8
     - Across the core
   * - M6 (horizontal)
     - 0.288
     - 5.4
     - Across the core
   * - M5 (vertical)
     - 0.12
     - 5.4
     - Across the core and each macro
   * - M1, M2
     - 0.018
     - 0.54
     - Rails on every row

Each bump lands on the M9 strap of its own net. Sign-off feeds each bump at
three points on that strap, 6 um apart, which stand for a pad about 16 um
wide (``flow/bump_sources.py`` writes them from the bump map). On the first
outline, with a single pair under each bump row and column, the drop was 4.0%
(VDD) and 5.0% (VSS) at the workload's power (run r08). It was highest
between the bumps and beyond the outer rows, where the current crossed up to
50 um of a single strap. The freeze outline places a bump row within 15 um of
every edge. With four pairs per bump pitch the drop fell to 2.09% and 2.36%
(run r09), and a trial with M8 and M9 made ideal left 0.54% on VSS, so those
two layers still held three quarters of it. Eight pairs per bump pitch, which
cover about half of M8 and M9, give 1.54% and 1.09% (run r11).

The peak workload is full-beam frames with both lanes streaming, all banks
busy, and the sweeper and stabilizer running. Each figure below rests on the
SRAM estimates or on typical-only Liberty, and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Power (estimate)
   * - Logic at 850 MHz
     - 40 to 60 mW
   * - SRAM figures of the requirements (8 x 1.5 + 2 x 2.5 + 3.5 + 2 x 1.5)
     - 23.5 mW
   * - Macro Liberty clock energy, 1.345 pJ per edge or 2.29 mW per clock
       pin at 850 MHz, on 15 pins (the register files have two each)
     - 34.3 mW
   * - Workload power
     - 97.8 to 117.8 mW
   * - Current at 0.63 V
     - 0.155 to 0.187 A
   * - Current at 1.25 times the workload's power
     - 0.194 to 0.234 A

Static drop must stay within 3% of 0.63 V, 18.9 mV per rail, at 1.25 times the
workload's power. A resistive grid's drop scales with its current, so at the
workload's power the limit is ``18.9 / 1.25 = 15.1`` mV, which is 2.4%, and
sign-off checks that figure. The first sizing of the grid, for 0.15 A and 0.19
A, matches the low end of the logic estimate. To hold 2.4% at the high end as
well, the grid's effective resistance from the bumps to the farthest rail is
held to ``15.1 mV / 0.187 A = 81`` mOhm per rail, against 97 mOhm at the low
end.
ECOs
====

An ECO changes a routed database by scripted stages (``flow/eco_*.tcl``,
rules in ``flow/eco.mk``), so that synthesis, placement and the clock tree of
the block are not run again. Its RTL, unit bench and testbench changes are
patches in ``eco/``, which ``make`` applies to a copy of the sources under
``build/eco/src``. The copy is synthesized with the release's script and
settings, and its netlist is the ECO's synthesized netlist. The start
database, the patches and the ECO's sign-off configuration are named at the
top of ``flow/eco.mk``.

Release 1.5 was release 1.4 with ECO 2, which makes FRAME_LOAD's cycle
field count the window's busy cycles. From release 1.6 on, that change is
part of the RTL, the testbench and this specification (sections Frame load
and Busy cycles), and the ECO's patches and sign-off configuration are no
longer in the sources. They stay in the history at the commit of release
1.5. The section ECO 2 below is the record of the ECO as it was built and
signed off in run r30.

Release 1.2 was release 1.1 with ECO 1, which added the FRAME_LOAD register
(see `Frame load`_). From release 1.3 on, that change is part of the RTL and
the testbench, and the ECO's patches and sign-off configuration are no longer
in the sources. They stay in the history at the commit of release 1.2. The
section below is the record of ECO 1 as it was built and signed off in run
r18.

ECO 1
-----

The patch adds 133 registers: the frame load counters (32 result bits, two
16-bit window counts, the window and arming flags and a register stage for
the port events) and 32 bits on each side of the status transfer. The new
field is the status record's top field, so the transfer's existing bits keep
their indices and names. Synthesis of the patched copy gives 100,351 cells
against release 1.1's 100,045.

The netlists of release 1.1 and of the patched copy differ in structure almost
everywhere, because synthesis decomposes the logic afresh. The ECO therefore
compares the two netlists endpoint by endpoint (register inputs, macro pins
and output ports) and copies a cone only where its endpoint is new, its
function differs in 1024 random patterns, or it reads a new register. Cones
that read other existing registers with the same function in every pattern
are left as placed (nine register inputs in ``u_bp_store``, ``u_prune`` and
``u_ref_counter``), and the equivalence proof of the ECO's netlist against the
patched RTL covers them. The edit list holds 165 endpoints (the 133 new
registers and the 32 bits of ``ahb_hrdata``), 508 gates and 133 registers to
copy, 509 new nets and 302 existing nets that the copied cones read.

The stages are run in this order, each from the database of the one before:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - What it does
   * - ``eco_netlist``
     - Removes the fill, copies the cones of the edit list with registers
       matched by name, reconnects the changed endpoints, and sweeps the
       gates that drive nothing
   * - ``eco_place``
     - Places each new cell at the mean of the cells that it shares a net
       with, then legalizes the new cells with every start cell locked
   * - ``eco_clock``
     - Connects each new register to the nearest leaf of its own clock that
       stays within the tree's slew bound, or to a new leaf buffer beside a
       full one
   * - ``eco_scan``
     - Swaps the new registers to scan flops and stitches them into the
       nearest chains of their clock, keeping the chains balanced
   * - ``eco_route``
     - Destroys the wires of every net whose pins changed and routes them
       incrementally
   * - ``eco_repair``
     - Repairs setup, hold, slew, capacitance and antennas on the paths
       through the changed nets, and routes what repair changed
   * - ``eco_fill``
     - Fills the rows, connects the supplies and writes the final database,
       from which the GDS is merged

The ECO's own targets bound the frozen check's figures. They were set from
the edit list above before the ECO's release run.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 810
     - 641 cells of the edit list, at most one clock leaf buffer for every
       24 new registers (6), and repair buffers up to a quarter of the
       copied cells (160)
   * - ``cells_removed``
     - 200
     - The old read-data cones of ``ahb_hrdata`` hold 154 gates after
       synthesis, and at most that many with their repair buffers can be
       left without a load
   * - ``cells_moved``
     - 0
     - No start cell may move
   * - ``nets_rerouted``
     - 1500
     - 509 new nets, 302 existing nets read by the cones, 32 port nets, about
       32 clock leaf nets and two scan nets for each new register (266), about
       1,140 in all, with a quarter of it for repair and the router's
       detours

The ECO's sign-off configuration (``signoff/wfst_decoder_eco1.toml`` at
release 1.2) included the locked limits unchanged and named the patched
copy's design and testbench and the ECO's synthesized netlist. Its frozen
check started from release 1.1's routed layout and kept the ports, pins, pin
order, outline, placement and clock tree, and the supply layers V7 to M9. The
new registers, the new clock leaf buffers and the swept gates were listed as
exceptions with their reason. The check did not keep the netlist or the
logic, which the ECO changed by design. Sign-off's equivalence check proved
the ECO's netlist against the patched copy's synthesized netlist, and its RTL
check against the patched RTL. The project's own checks ran on the ECO's
netlist and layout as on release 1.1's.

ECO 2
-----

The patch adds one register, the registered wait of the busy count in
``status_counters``, and one output of the frame sequencer, its wait
condition (the END check, or the frame wait with the stabilizer done and no
beat registered). The busy count keeps the register names of the cycle
count, so the changed endpoints are the 16 bits of the count, the 16 bits of
FRAME_LOAD's top field and the new register. Synthesis of the patched copy
gives 115,924 cells against release 1.4's 115,653.

Two steps were added to the stages of ECO 1, because the cones of the
patched copy read the core's reset term at its source. Synthesis shares that
term with other logic, and the start layout has buffered it from the reset
synchronizer across the block, so a copied gate that reads the source adds a
wire of about 100 um to the synchronizer's output, and every path through the
reset tree then lost about 55 ps (in the flow's timing the worst, to
``arc1_ready``, read 98 ps of setup slack against release 1.4's 104 ps). The cone comparison therefore
stops a copied cone at any net of the patched copy whose simulated function
and leaves equal those of a gate output of the start layout, and the copy
reads that gate instead, which the equivalence proof of the ECO's netlist
then covers. The placement stage then moves each read of a start net by a
new cell to the nearest copy of that net behind the start layout's buffers
and inverter pairs. With both steps the ECO's worst setup path is release
1.4's.

The edit list holds 33 endpoints, 83 gates and one register to copy, 83 new
nets, and 24 gates of the start layout that the copied cones read in place
of copies of 25 nets. The netlist stage sweeps 79 gates of the old count
that nothing else reads, and the placement stage moves 33 reads on 6 start
nets to nearer copies.

The stages are those of ECO 1, each from the database of the one before:
``eco_netlist``, ``eco_place`` (with the move of far reads), ``eco_clock``,
``eco_scan``, ``eco_route``, ``eco_repair`` and ``eco_fill``. Cell locking
around legalization, leaf buffers and the count of router violations are
procedures that the stages share (``flow/eco_procs.tcl``). The netlist stage's
manifest gives the frozen check's exceptions: ``flow/eco_except.tcl`` writes
them, ``signoff/wfst_decoder_eco2_except.toml`` holds the copy that the
configuration includes, and ``make`` stops before the ECO's sign-off if the
two differ.

The ECO's own targets were set from the edit list and from release 1.4's
sign-off figures (run r27) before the ECO's release run.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 112
     - 88 cells of the edit list when the bound was set (84 in the last
       run), at most one clock leaf buffer and one scan enable leaf buffer
       for the new register (2), and repair buffers up to a quarter of the
       copied cells (22)
   * - ``cells_removed``
     - 100
     - The old count's gates that nothing else reads (79 in the edit list's
       sweep), with room for layout buffers that drove only them
   * - ``cells_moved``
     - 0
     - No start cell may move
   * - ``nets_rerouted``
     - 300
     - About 140 nets of the netlist and placement stages, the clock and scan
       nets of the new register and the repair's nets, about 160 in all,
       with room for the router's detours around them
   * - ``setup_slack_ns``
     - 0.100
     - Release 1.4's 0.111 ns less 10%. The ECO changes no path of the
       block's worst setup paths, which lie in the score loader and at the
       arc ports
   * - ``hold_slack_ns``
     - 0.008
     - Release 1.4's 0.0109 ns less 3 ps. The repair holds every changed
       path to the routed hold margin of 12 ps, and the new register's scan
       hops are such paths

The ECO's sign-off configuration, ``signoff/wfst_decoder_eco2.toml``,
includes the locked limits unchanged and names the patched copy's design and
testbench and the ECO's synthesized netlist. Its frozen check starts from
release 1.4's routed layout and keeps the ports, pins, pin order, outline,
placement and clock tree, and the supply layers V7 to M9, with the
exceptions above and their reason. Sign-off's equivalence check proves the
ECO's netlist against the patched copy's synthesized netlist, and its RTL
check against the patched RTL. The project's own checks run on the ECO's
netlist and layout as on release 1.4's, with both rate checks on the patched
copy.
