=======================
Wadi-WFST design review
=======================

The plan of Wadi-WFST was reviewed before design work against the
requirements alone, by working concrete cases through it and recomputing its
budgets. Rows R1 to R11 come from that review, rows S1 to S6 from a second
reading of the plan, and rows F1 to F7 were found while the specification was
written. Rows T1 to T7 come from the review of the split epsilon request,
which was made after RTL freeze, against the requirements and the changed
specification and interface. Rows U1 to U8 come from the review of the
overlapped sweeper and the two prefetched entries per bank, also made after
RTL freeze, against the requirements and the changed specification. The
bank's part was reviewed before its RTL was written. The sweeper's overlap,
which keeps every freeing rule, was written while that review ran. Rows V1 to
V5 come from a further review of the fix of row U8 (the epsilon pass's source
COMMIT) and of the epsilon pass's end, made on the changed specification
while their RTL was written and before it was committed. Rows W1 to W6 come
from the review of the FRAME_LOAD register of ECO 1, made after release 1.1
against the requirements and the changed specification and interface, before
the ECO's patch was written. From release 1.3 the register is part of the
sources, and the covering runs of rows W1 to W6 run on them. Rows X1 to X7
come from the review of the release 1.3 changes to the rate (slot marks and
skipped first reads in the token banks, the lane's count of a third request,
the deeper commit and survivor queues and the earlier score release), made
against the requirements and the changed specification and interface before
their RTL was committed. Rows Y1 to Y4, Z1 to Z7 and Q1 to Q3 come from three
reviews of the release 1.4 changes to the long-stream rate (two reference
pipelines, the sweeper's skips, and two stabilizer walks), each by a
reviewer who had no part in the change, against the requirements and the
changed specification. The review of the two pipelines ran before their RTL
was written. The skips' and the walks' RTL was written while their reviews
ran and changed after them. Rows P1 to P4 come from the review of ECO 2's
busy count in FRAME_LOAD, made after release 1.4 by a reviewer who had no part
in the change, against the requirements and the changed specification and
interface, before the ECO's patch was written. Rows G1 to G8 come from the
review of the register clock gates of release 1.6, by a reviewer who had no
part in the change, against the requirements and the changed specification
and interface. The gates' RTL was drafted while the review ran and changed
after it. Each row gives the case that fails, the fix now in the Wadi-WFST
specification or interface document (or, for an open row, the proposed fix),
and the bench run (by its plusarg), assertion or flow check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 12 8 32 30 18

   * - Finding
     - Severity
     - Failing case
     - Fix or reason for none
     - Covering test or run
   * - R1 Table epoch aliases
     - Serious
     - A one-bit table epoch repeats every second use of a table. A state
       written in frame 10 and left alone in frame 12 reads as valid in
       frame 14, so an insert loses to a stale cost and the next frame
       expands a token that no lane produced, with a freed backpointer.
     - The emitting scan writes each slot it reads back as empty, and the
       epoch bit is gone.
     - ``test=r1_stale_slot`` (insert in frame N, slot untouched in N+2,
       insert again in N+4, checked against the model)
   * - R2 Token tables overflow
     - Serious
     - At 768 candidates a new state needs about 8.5 probe reads against a
       budget of 3.3 accesses per insert, and at 1024 some bank almost
       always needs a 257th slot, so an insert probes forever.
     - The next table is held to about half load. A probe ends at 8 reads,
       a bank holds at most 160 tokens, and a new state that meets either
       limit is dropped and counted. The full-beam frame is about 1000 arcs
       to 500 states.
     - ``test=r2_overflow`` (one bank filled, drop counts, STATUS and frame
       completion checked), and the sustained-rate figure of
       ``test=workload``
   * - R3 Two states claim one slot
     - Serious
     - Two states that hash to one empty slot in consecutive cycles both
       read it as empty. The in-flight compare matched the state only, so
       the second write overwrote the first and a state was lost.
     - The forwarding compare also matches the slot of each write in
       flight, and a slot claimed in flight by another state counts as
       occupied.
     - ``test=r3_slot_race`` (both orders, checked against the model)
   * - R4 Young entry freed
     - Serious
     - An entry allocated in frame N is committed only when its token is
       read in frame N+1. Between the swap and that read the sweeper took it
       as dead, freed it, and an insert reused it for another word.
     - An entry allocated in the frame in progress or the one before is
       live (judged from its end frame, see S2).
     - ``test=r5_pool`` with the RTL assertion that no young entry is
       freed, and the words of ``test=workload``
   * - R5 Reference byte without free, queued or uncommitted codes
     - Serious
     - The freeing of a losing entry decremented a live parent, and an
       entry waiting in the free list was pushed again, so two words used
       one entry.
     - Three state bits (FREE, QUEUED, ALLOCATED, COMMITTED with a two-bit
       tag) and a five-bit count that saturates at 31. Only committed
       entries decrement their parent, and queued entries are skipped.
     - ``test=r5_pool`` with the RTL assertion that no entry is pushed to
       the free list twice
   * - R6 Credit rule short by one acceptance per lane
     - Serious
     - With a queue of 8, eight candidates in flight for one bank and that
       bank held by a long probe, both lanes still accepted, and ten
       candidates reached a queue with eight free entries while the lanes
       cannot stall.
     - A lane raises ``ready`` only when each queue has free entries for
       the candidates in flight plus twice LANES (registered ``ready``), and
       each queue holds 12 candidates, at least five times LANES.
     - ``test=r6_one_bank`` with the RTL assertion that each accepted arc
       reaches its queue within eight cycles and no queue overflows
   * - R7 Age rule breaks after a long pause
     - Serious
     - The age rule compared end frames with the stable entry's. After a
       pause of more than 2048 frames a new word's 12-bit end frame reads
       as older than the stable entry, so it is freed while tokens hold it.
     - Ages are judged against the horizon, the oldest end frame below the
       stable entry. If the horizon falls 1024 frames behind, the stable
       entry is forced down the best chain.
     - ``test=r7_wrap`` (past 4096 frames, words before and after a long
       pause, an unresolved pair of hypotheses)
   * - R8 Fixed frame cost
     - Serious
     - Each frame has about 300 cycles without emitting arcs (drain, the
       part of the score reload that is not hidden, the first request's
       latency). A frame of 300 survivors with two arcs each gave 1.12 arcs
       per cycle.
     - Requests start with the frame and the lanes hold ``ready`` until the
       scores are written. The specification derives the fixed cost and the
       smallest full-beam frame (about 1000 arcs), and the workload uses
       such frames.
     - ``FIGURE sustained_arcs_per_cycle`` of ``test=workload`` against the
       goal of 0.6 arcs per lane per cycle
   * - R9 Clock insertion and skew
     - Serious
     - A trunk along the south band with the tree builder climbing 190 um
       to the lane strip gave about 375 ps of insertion, and taps 160 um
       apart differed by about 70 ps.
     - M7 risers climb the channels to about y 110 and the taps sit there.
       The tree is built from the root with the trunk as its top level, taps
       near the root are padded, and the 350 ps are split between trunk,
       risers and leaves.
     - The project's insertion and skew script at SS on the clock-tree and
       routed layouts
   * - R10 Grid current understated
     - Serious
     - The plan stated 0.1 A, but its figures gave 0.133 A, and sign-off
       adds the SRAM figures to the macros' Liberty clock power (about
       2.3 mW a clock pin), which makes about 0.15 A. A grid sized for 2.4%
       at 0.1 A would read 3.6%.
     - The grid is sized from the full estimate (see F6), SRAM clocks are
       gated by their enables, and the figures that rest on the SRAM
       estimates is marked as an estimate.
     - Sign-off's power and ir checks at SS with the real bump map
   * - R11 Region table inconsistent
     - Minor
     - The region table broke its own 20 um channel rule and the LEF sizes
       in five places, and its span gave 50.4% utilization instead of 53%.
     - The regions were redrawn on a 205 by 205 um outline with the core
       from (2, 2) to (203, 203), columns abutting and the backpointer slot
       20.33 um wide.
     - The floorplan script and its CI check of macro placement, halos and
       utilization
   * - S1 A full bank drops the frame's best new token
     - Serious
     - Beam 200. Early in a frame the best cost seen is 300, candidates of
       300 to 400 fill each bank to its cap, and a new state of cost 50 then
       passes the beam but is dropped at its full bank. If it still set the
       running best to 50, the final beam of 250 would reject all residents
       at the next scan and the stream would lose all its tokens.
     - Fixed. The best cost and the running best count only tokens kept by
       a winning insert, so a dropped candidate never tightens the beam and
       the best kept token always survives. Arrival order still decides
       which tokens a full bank drops, and every drop is counted.
     - ``test=r2_overflow``
   * - S2 Allocated entries cannot age
     - Serious
     - With three state bits only one bit of frame is left for allocated
       entries. An entry allocated in frame 10 and then beaten looks current
       again in frame 12 and is freed only by the horizon. With 40 losing
       word entries a frame, the 2048 entries are gone after about 51
       frames of disagreement, and new words are lost.
     - Fixed. An allocated entry's age is judged from its stored 12-bit end
       frame.
     - ``test=r5_pool``
   * - S3 A forced move frees histories still held
     - Serious
     - The stable entry R has children X (frame 20) and Y (frame 21). In
       frame 1044 the stable entry is forced to X, and Z (frame 1000) below
       X sets the horizon. Token T still holds Y until it is read in frame
       1045. Y is older than the horizon, is freed, and is allocated again
       with parent Z, so T's chain reads Y, Z, X and T is kept with another
       hypothesis's words.
     - Fixed, with another rule than the one first proposed. After a forced
       move the next scan keeps only the tokens that hold the new stable
       entry, and the sweeper keeps the old horizon until that scan and its
       stabilization are complete.
     - ``test=r7_wrap``
   * - S4 The horizon rule pushes an entry twice
     - Serious
     - Entry E (end frame 40) waits in the free list while the horizon is
       at 60. The sweeper completes another lap before E is allocated, the
       horizon rule frees E again, and two word inserts receive E. The same
       happens while E's allocation write still waits and the SRAM holds
       frame 40.
     - Fixed. The horizon rule never frees a queued entry, and a visit is
       abandoned when an allocation writes the entry between the sweeper's
       read and its SWEEP.
     - ``test=r5_pool`` with the RTL assertions that no young entry is
       freed and no entry is pushed twice
   * - S5 Early requests stick at the end of a stream
     - Serious
     - After the last frame's swap the requests of the next frame went out
       at once and cleared their tokens. No scores follow, so the answers
       cannot be accepted and the pass does not drain. If the next stream's
       scores arrive instead, they open the lanes to the old stream's arcs.
     - Fixed. A frame's requests go out only after its first score beat has
       been accepted, and END takes effect at a frame boundary at which no
       beat of the next frame has arrived.
     - ``test=end_of_stream``
   * - S6 Asynchronous reset assertion into synchronous reset logic
     - Serious
     - ``rst_n`` falls while ``word_valid`` and ``word_ready`` are high. The
       synchronizer's output falls at once and reaches the D logic of
       thousands of flops just before a ``clk`` edge. Some ``word_data``
       flops take their reset value while ``word_valid`` keeps its 1, and
       the receiver takes a corrupted word, or flops go metastable.
       ``hresetn`` does the same to settings held for a crossing.
     - Fixed. Both edges of each reset pass through the two-flop
       synchronizer, and the minimum reset length counts that latency.
     - ``test=resets``
   * - F1 A reset of the sending side changes held data
     - Serious
     - The AHB side holds a settings transfer (BEAM 100) with its request
       high, and ``hresetn`` alone falls. The synchronous reset clears the
       request and sets the held data to its reset value (BEAM 200) at one
       edge, after the core's synchronizer has already seen the request. The
       core then captures changing data and applies a BEAM that is neither
       the host's nor its own. A reset acknowledge synchronizer also reads
       low for two cycles after the reset while the other side still holds
       acknowledge high, so a new request can be taken as acknowledged and
       lost.
     - Fixed. Held data registers and synchronizer flops have no reset, and
       after its reset a sending side raises a request only once it sees
       acknowledge low. A transfer in flight at a reset then either
       completes with its values or is lost.
     - ``test=resets`` (each reset in each cycle of a transfer between the
       clocks) and ``test=ahb``
   * - F2 Answers outstanding at a core reset
     - Serious
     - ``rst_n`` alone falls in mid-frame with ten requests outstanding. The
       graph-fetch block is not reset and keeps its answers on ``arc0`` and
       ``arc1``. After the reset and a new START, the first emitting
       request's answer is taken from these stale beats, because beats carry
       no tag.
     - Fixed in the interface. The graph-fetch block and the score source
       are reset with ``rst_n``, and the testbench's models drop their
       traffic at ``rst_n``.
     - ``test=resets``
   * - F3 A walk stops at a reused entry 0
     - Serious
     - The stable entry moves from 0 to entry 5 in frame 3. Entry 0 is then
       freed by the horizon rule and allocated in frame 20 for a word with
       parent 5. All survivors now descend through entry 0, and a walk that
       stops at entry 0 by its number is treated as meeting at the stable
       entry, so the stable entry stays at 5 and no word is sent until the
       forced move 1024 frames later.
     - Fixed. The stable entry's definition governs. A walk counts as
       meeting the stable entry only at an entry whose parent is itself,
       and a reused entry 0 is an ordinary entry.
     - ``test=r5_pool`` and ``test=workload``, words checked against the
       model
   * - F4 Saturated tie leaves a committed child under an uncommitted parent
     - Minor
     - BEAM 0xFFFF (beam pruning off). In the epsilon pass token X (cost
       0xFFF0, entry p allocated in this frame) reaches Y through a word arc
       of weight 0x100, so Y holds a new entry e with parent p at cost
       0xFFFF. X then improves to 0xFFE0 with another history, and its new
       candidate for Y saturates to 0xFFFF, ties and loses, so Y keeps e. In
       the next frame X commits its new entry, while e is committed and
       increments p, which no token holds and which stays ALLOCATED. One
       frame later the age rule frees p whatever its count, and p is reused
       under Y's descendants.
     - Fixed. A candidate whose sum reaches 0xFFFF is discarded whatever the
       beam, so no token holds 0xFFFF and an improved source always gives
       its destinations a strictly lower candidate. The lane caps its beam
       threshold at 0xFFFE, which puts the test into the existing compare.
     - ``test=r5_pool`` (second stream, BEAM 0xFFFF, fails on the RTL before
       the fix) and the lane unit bench at the cost ceiling
   * - F5 A forced move can empty the search
     - Serious
     - The horizon is 1024 frames old at the end of frame f's stabilization,
       so the stable entry moves to ``best_bp``, the entry of frame f-1's
       best token T in state A. In frame f, A's emitting arcs are a
       self-loop and one word arc. Another token reaches A at a lower cost
       and takes A with its entry, and T's word arc gives its successor
       a new entry. No token of frame f holds ``best_bp``, so frame f+1's
       scan keeps nothing and the rest of the stream gives no word.
     - Fixed. The move is only made pending, and the next scan keeps the
       tokens on ``best_bp`` of the table that it reads (recorded at the swap
       just before it). The best token always holds that entry and passes
       the beam and the cutoff, so at least one token is kept, and the
       ordinary stabilization moves the stable entry. The sweeper keeps the
       old horizon as in S3.
     - ``test=r7_wrap`` (frame 1064 builds this case and fails on the RTL
       before the fix), the history and sequencer unit benches
   * - F6 Grid current at the top of the logic estimate
     - Minor
     - With 60 mW of logic the workload draws 117.8 mW, which is 0.187 A at
       0.63 V and 0.234 A at 1.25 times the power. A grid sized for 2.4% at
       the first figure of 0.155 A reads 2.9% at 0.187 A.
     - Fixed. The grid's effective resistance is held to 81 mOhm per rail,
       which keeps 2.4% at the top of the estimate.
     - Sign-off's power and ir checks at SS with the real bump map
   * - F7 A prefetched entry survives into the next stream
     - Serious
     - A bank takes a prefetched backpointer entry after END has cleared the
       tables and before the stream stops. START then sets every reference
       byte free and refills the free list with that entry too, so it is
       handed out twice and a surviving history takes another word's entry.
     - Fixed. START clears the banks as END does, which drops the
       prefetched entry.
     - ``test=restart``, a stream started right after another one ends
   * - T1 Frame cost of the split epsilon pass
     - Serious
     - The first estimate put a 400-arc epsilon answer at about 250 cycles
       inside the 256-beat reload and the fixed cost at about 350 cycles.
       Measured with the split, the epsilon pass takes 316 to 351 cycles,
       because the other epsilon arcs, the empty parts and a fetch round trip
       for each closure wave come on top, and the lowest graph's rate is
       about 1.23, not 1.38. At a graph-fetch latency of 48 cycles it falls
       below 1.2.
     - Fixed in the specification, section Frame cost and sustained rate,
       which now gives the measured parts and states the rate at the
       32-cycle latency of the workload.
     - ``test=workload`` (lowest of five graphs), run r12's cycle counts
   * - T2 Empty beats counted as arcs
     - Serious
     - A split answer adds an empty beat for every lane that is dealt no
       arc. Counted as arcs, they lift the lowest graph's rate from 1.186 to
       1.213 at a 48-cycle latency, over the goal that the arcs alone miss.
     - Fixed. The rate counts only beats with ``empty`` at 0.
     - ``test=workload``, which prints the empty beats of each graph
   * - T3 The deal's balance was only advised
     - Serious
     - Any deal was allowed, so dealing every arc to lane 0 with an empty
       beat on lane 1 was legal and gave the first rate (1.107). A
       graph-fetch block built for other lane counts could leave a record
       that no beat pops, so the epsilon pass never drains.
     - Fixed. Each lane's part holds ``floor(L / 2)`` or ``ceil(L / 2)`` of
       the ``L`` arcs, and the graph-fetch block is built for the decoder's
       two lanes.
     - Every run deals balanced parts, alternately in ``test=workload`` and
       at random in the directed runs
   * - T4 The last flag of a split part
     - Minor
     - The field table still defined ``last`` as the last beat of the
       request's answer. A graph-fetch block that followed it would set
       ``last`` on one lane only, the other lane would never pop its record,
       and later beats would take the wrong source's cost.
     - Fixed. ``last`` ends each lane's part.
     - Every run with an epsilon pass (a lane that keeps its record stops
       the pass, which the watchdog reports)
   * - T5 What the deal can change
     - Minor
     - Two new states reached at the best cost from one epsilon source
       report in deal order, so ``best_bp``, and with it the words at END
       and at a forced move, can follow the deal. Probe drops in a crowded
       cluster can too. The first text named only equal-cost merges and
       full banks.
     - Fixed. The interface names every rule that arrival order touches.
     - The model marks such results as order-dependent, and the directed
       runs deal at random
   * - T6 FIFO cover in the epsilon pass
     - Minor
     - A split request takes an entry in both 32-entry lane FIFOs, so 64
       one-arc epsilon slots at a latency of 64 cycles stop the issue at the
       33rd request, against the stated cover of 64 cycles.
     - Fixed in the sizes table: 32 cycles of cover in the epsilon pass.
       The pass is not rate-critical there.
     - ``arc_requester_tb`` (a split request waits for room in both lanes),
       and the bench run that fills both FIFOs in an epsilon pass
   * - T7 A cited run that did not exist
     - Minor
     - The changed specification cited run r12 before any record of it.
     - Fixed. Run r12 records the cycle counts before and after the split.
     - Run r12
   * - U1 A visit decided on a stale frame
     - Serious
     - The text took each overlapped visit's decision on the frame at its
       read. An entry read in the last cycle of frame ``f - 1``, held behind a
       DEC, and committed early in frame ``f`` would then be judged against
       tags ``f - 1`` and ``f - 2`` and freed while its token lives.
     - Fixed in the text. The state, tag and count tests use the byte and the
       frame when the SWEEP applies, as the reference pipeline has always
       done. Only the age flag of an ALLOCATED entry and the horizon test
       come from the read, and both can only keep an entry longer.
     - ``history_tb`` (sweeps across a frame change, checked against its own
       reference of every byte), the sweeper's assertion ``a_young_flag``
   * - U2 Exhaustion waived the allocation places
     - Serious
     - With the pool exhausted, the text let a bank take word candidates
       without counting its free allocation places. Two pushes end the
       exhaustion, two words win with the new entries, and a third wins at
       once with a third entry while both places are still busy.
     - Fixed. The place test always applies, and only the entry test is
       waived when the pool is exhausted.
     - ``token_bank_tb`` (a word waits for a place with the pool exhausted),
       the bank's assertion ``a_word_places``
   * - U3 Prefetched entries across START
     - Serious
     - A bank that kept a prefetched entry across START would hold an entry
       that START sets FREE, so the sweeper could give it to another bank
       as well and two words would share it.
     - Fixed. A bank drops its entries at START and END, and the backpointer
       store gives no grant in either cycle, so none arrives after the
       flush.
     - ``test=ahb`` (a START while a stream runs), ``test=restart``, the
       reference counter's assertion ``a_commit_state``
   * - U4 The word-loss rule given three ways
     - Minor
     - The text said that a winning word without an entry occurs only when
       the pool is exhausted, and the exhaustion section that every winning
       word is lost during exhaustion, even one that finds an entry.
     - Fixed. One rule: a winning word insert that finds no prefetched
       entry at its compare loses its word, whatever the pool state.
     - ``token_bank_tb`` (a winning word without an entry is counted as
       lost and keeps the source's backpointer)
   * - U5 The free list's room
     - Minor
     - "Room for a push from every visit in flight" could be read without
       the visit being started, so a fourth visit could start with three
       places left.
     - Fixed. A visit starts only while the free places exceed the visits
       in flight.
     - ``history_tb`` (the free list fills at START with every entry FREE),
       the store's assertion ``a_push_room``
   * - U6 Visits in flight at the end of a stream
     - Minor
     - The text did not say what becomes of visits in flight at END, nor of
       a SWEEP already sent when a START follows at once.
     - Fixed. The sweeper abandons its visits at START and END, and a SWEEP
       already sent applies to a byte that START clears again.
     - ``test=end_of_stream``, ``test=restart``, the sweeper's assertion
       ``a_result_owner``
   * - U7 The interface's abandonment window
     - Minor
     - The interface still ended the window at the SWEEP's application,
       the specification at its sending. The outcome is the same, because
       a SWEEP sent before the write finds the entry QUEUED.
     - Fixed in the interface.
     - None needed
   * - U8 An ALLOCATED entry with a committed child
     - Serious
     - Found in the released rules. Token X holds entry ``x`` (ALLOCATED),
       expands a word arc in the epsilon pass to child ``y``, and is then
       replaced. ``y`` survives and its first commit raises the count of
       ``x`` to 1, but the age rule freed ``x`` at age 2 while the history
       of ``y`` still passes through it, so a reused ``x`` could change the
       committed words.
     - Fixed. The age rule frees an ALLOCATED entry only with count 0. A
       DEC from the child's own freeing, or the horizon rule, frees it
       later. A unit bench then showed that the parent ``p`` of ``x`` was
       still freed, because ``x`` was never committed and never raised its
       count. A winning word insert of the epsilon pass therefore also sends
       COMMIT(x, p) for its source.
     - ``history_tb`` (an ALLOCATED entry with count 1 swept at age 2 is
       kept, and an epsilon word win commits its source), which fails on the
       released units
   * - X1 A free-home flag taken after a decided write
     - Serious
     - The text cleared the flag only for a candidate already in the input
       buffer when a write to its home slot was decided, while the mark lags
       the decision by two cycles. A second state of the same home slot that
       reached the buffer in that window, three candidates or two cycles
       behind the first, would take the slot as empty and overwrite the
       first token.
     - Fixed in the text. The flag is taken at buffer entry from the mark,
       the write in the SRAM in that cycle and the write decided in that
       cycle, and every later decided write to the home slot clears it, so
       it is exact. The RTL took the flag that way.
     - ``token_bank_tb`` frames "unmarked races" (both sequences, the same
       state again at equal, higher and lower cost) and "new states"; the
       bank's checks on skipped reads. A copy of the bank without the term
       for the write in the SRAM fails them.
   * - X2 The score port still waited for the drain
     - Serious
     - The interface's Score stream bullet and the row for beats of frame
       ``f + 1`` during frame ``f``'s emitting pass, and the specification's
       Frame load section, said that the next frame's beats wait until the
       emitting pass has drained, which the earlier release contradicts.
     - Fixed. Both documents now name the release, which comes after every
       emitting request of the frame has been answered, so FRAME_LOAD's port
       rule still holds.
     - ``frame_sequencer_tb`` (release before the drain, never with the scan
       or a request open), ``+test=workload`` (every window checked by the
       port rule)
   * - X3 The release point stated twice
     - Minor
     - The interface and the specification gave the release at different
       cycles, the interface gave none for a frame without emitting
       requests, and the specification's wording would release during the
       start token's epsilon pass.
     - Fixed. The specification's Emitting pass states the condition once,
       for frame ``f``'s emitting pass only, with the empty frame, and the
       interface gives the observable bound (no earlier than the sixth cycle
       after the last emitting beat's transfer).
     - ``frame_sequencer_tb``, ``+test=end_of_stream``, ``+test=restart``
   * - X4 Entry cycle of a candidate with a free home
     - Minor
     - The sentence on when such a candidate enters the pipeline could be
       read as one new state every two cycles.
     - Fixed. It enters the issue stage without a read in any cycle in which
       that stage is free, also when the port writes, so a run of new states
       goes at one a cycle.
     - ``token_bank_tb`` frame "new states" (64 new states in 64 cycles; a
       copy of release 1.2's bank takes 124 and fails)
   * - X5 END with a partial frame
     - Minor
     - The Score stream section told you to send no beat after END, while the
       row for END with a partial frame completes that frame with its
       remaining beats. The fault predates release 1.3.
     - Fixed. After END you send only the beats that complete a frame
       already begun.
     - ``+test=end_of_stream``
   * - X6 Area against the frozen outline
     - Minor
     - The change adds about 3,500 flops (the marks and the deeper queues),
       which the specification did not derive against the frozen outline.
     - Derived in the specification's Outline section from the placed
       design of run r20 (58.4% of the core against 54.5%). A survivor queue
       of 128 entries lost up to 0.11 arcs per cycle on graph 2 (run r19),
       so the depths stay, and the floorplan check's ceiling was raised from
       58% to 60% with its reason.
     - The flow's floorplan check on the placed design (``check_floorplan``),
       run r20's routed layout
   * - X7 Stale derivations
     - Minor
     - The access budget still charged every new state its first read, and
       the new figures in the sizes and credits sections cited no run.
     - Fixed. Bank accesses and table load gives the cost with the skipped
       read and the counts of run r19, which the other new figures cite too.
     - Run r19 (cause probe)
   * - Y1 An INC of an entry before its ALLOC
     - Serious
     - With two pipelines, pipeline 0 can take an INC in every cycle while
       pipeline 1 takes first COMMITs with even parents, and an ALLOC(6)
       waits in the store. In an epsilon chain of word wins, a source
       COMMIT(9, 6) can then be taken before ALLOC(6), its INC(6) meets the
       QUEUED byte, and ALLOC(6) clears the count. Entry 6 is freed two
       frames later under its committed child 9.
     - Fixed. The store offers a source COMMIT only while none of its other
       allocation places holds an ALLOC that no pipeline has taken, so
       ALLOC(p) goes before the INC(p) that the COMMIT can cause. An INC on
       a FREE or QUEUED byte is an error that an RTL assertion reports.
     - ``history_tb`` (epsilon word wins, source COMMITs), the reference
       counter's assertion ``a_inc_state``, every bench run
   * - Y2 A masked write against a row-replacing write
     - Serious
     - The specification said that the macros' writes replace the row,
       while the two pipelines forward only the same entry's byte. Under a
       row-replacing write, INC(6) followed by ALLOC(4) of the same row
       would write entry 6's old byte back.
     - Fixed in the text. The register file writes only the bits whose
       mask bit is set, which its model and the RTL already did, and a
       pipeline forwards the written byte only to the same entry.
     - ``ref_counter_tb`` (two entries of one row back to back, then the
       first again)
   * - Y3 Stale statements on the one pipeline
     - Minor
     - The rate section still said that the reference pipeline makes one
       operation a cycle, and the list of changes after RTL freeze said
       that two had been made.
     - Fixed. The rate section and the list of changes give the new
       design with run r23 as the reason.
     - Run r23
   * - Y4 The operations taken per cycle
     - Minor
     - The guard on the increment queues could be read in three ways, and
       the order of two INCs added to one queue in a cycle, the time at
       which a commit queue counts as full and the store's choice were not
       given, so a unit testbench could not check the operations taken.
     - Fixed. The guard counts the queue at the start of the cycle and
       every COMMIT in both change stages, pipeline 0's INC goes first,
       fullness is judged at the start of the cycle and the store offers
       its lowest eligible place until it is taken.
     - ``ref_counter_tb`` (operations taken per cycle)
   * - Z1 A recent tag that aliases
     - Serious
     - A 2-bit tag reads as recent again four frames later. If the sweeper
       runs only in the two frames out of four in which an entry's tag
       reads recent, an entry older than the horizon with a count above 0
       is skipped on every lap and never freed, and the pool is declared
       exhausted while such entries are free by the rules.
     - Fixed. Laps alternate between skipping laps and full laps, which
       skip only QUEUED entries, so every entry that is not QUEUED is read
       once in every full lap.
     - ``sweep_skip_tb`` (lap kinds, reads per lap)
   * - Z2 Skipped entries and exhaustion
     - Minor
     - An entry with a recent tag can be older than the horizon, so it is
       not live at the ROW, and a lap of skips does not show every entry
       judged by the rules, yet it counted toward exhaustion.
     - Fixed. The text says that a skip only keeps an entry longer, and the
       count toward exhaustion takes only the visits of full laps. An arc
       waits on the pool for two laps at most, one of them a skipping lap.
     - ``sweep_skip_tb`` (exhaustion only after a full lap), ``history_tb``
       (pool exhaustion under churn)
   * - Z3 What a ROW sees of the operations before it
     - Minor
     - A ROW taken one cycle after a COMMIT on its row could be read as
       seeing the COMMIT's byte or not.
     - Fixed. A ROW judges the row as the SRAM returns it and can miss the
       changes of the two operations before it in its pipeline, which only
       keeps entries longer.
     - ``sweep_skip_tb`` (tolerance at the ROW)
   * - Z4 When the next ROWs are sent
     - Minor
     - The text allowed the next pair's ROWs to go one pair ahead or only
       when the pair's visits were done, and did not order them against a
       SWEEP or DEC.
     - Fixed. The ROWs of the next pair go, to pipeline 0 and then 1, as
       soon as the current pair's results are taken for its visits, and
       are held for any time. A DEC goes ahead of a ROW and a ROW ahead of
       a SWEEP.
     - ``sweep_skip_tb``
   * - Z5 Skips and the free places
     - Minor
     - Whether a skipped visit needs a free place in the list was not
       given, and the two readings skip and free different entries.
     - Fixed. Skipped entries need no free place and are not visits in
       flight.
     - ``sweep_skip_tb``
   * - Z6 ROW results at START and END
     - Minor
     - Held or late ROW results could skip FREE entries after START.
     - Fixed. START and END drop ROW results in flight and held, and the
       sweeper resumes at entry 1 with the ROWs of row 0.
     - ``sweep_skip_tb`` (first lap after START), ``history_tb`` (restart)
   * - Z7 Stale cost sentence
     - Minor
     - The rate section still charged a SWEEP for each entry visited.
     - Fixed with row Y3's rewrite of the section.
     - Run r24
   * - Q1 The port shared by two walks and the sweeper
     - Serious
     - The text gave the stabilizer and the sweeper the port in turn, under
       which two walks read no faster than one, and the new paragraph said
       the second walk takes the cycles between, which would starve the
       sweeper.
     - Fixed. The order is allocation writes, the stabilizer, then the
       sweeper, as the RTL has it, because the next frame waits for the
       stabilizer. The long streams were measured with it (run r24),
       including the free list's empty cycles.
     - Run r24 (``make stream-rate``)
   * - Q2 A look-up whose read loses the port
     - Serious
     - If a walk whose read lost the port repeated its look-up, it would
       find its own mark and end without reading, and ``S'`` would come out
       deeper than the true meeting point.
     - Fixed in the text. A walk keeps its mark and offers the read again
       without a new look-up, which the RTL did for one walk and does for
       two.
     - ``walk_rate_tb`` (an allocation write in the look-up cycle)
   * - Q3 The walk rate was not stated
     - Minor
     - The reads per cycle were undefined for waiting reads, walks ending at
       a look-up and settling from the queue head.
     - Fixed. The text gives the alternation, the order of waiting reads,
       no read for an ending look-up, one survivor a cycle and the settle
       look-up of its own.
     - ``walk_rate_tb`` (reads per cycle)
   * - W1 END after the last score beat
     - Serious
     - You write END after frame ``k``'s last beat, which the core takes
       during frame ``k - 1``'s epsilon pass. One row said that the stream
       ends at the next frame boundary, so FRAME_LOAD would keep window
       ``k - 2``, while the End of stream rule runs frame ``k`` and leaves
       window ``k - 1``.
     - Fixed. The END row now follows the End of stream rule, and the
       window of the last frame that sent a request is dropped.
     - ``+test=end_of_stream`` (FRAME_LOAD after the stream's end)
   * - W2 A stream that dies
     - Serious
     - A frame whose table is empty sends no emitting request, and no later
       frame sends one. The text said that such a frame's cycles fall into
       the window before it, and that a stream leaves the window of the
       frame before the last one, which has no window.
     - Fixed. The open window never closes, FRAME_LOAD keeps the last window
       that closed, and after a stream it holds the window of the frame
       before the last one that sent a request.
     - ``+test=restart`` (a stream whose table empties, then END)
   * - W3 Live operation
     - Serious
     - With scores arriving in real time a frame lasts about 8.5 million
       cycles, so the cycle field saturates in every frame. The rate section
       left the waits for scores and words out of the window, and the
       workload's score and word behaviour was not stated.
     - Fixed in the text. The window holds those waits, the cycle field
       saturates in live operation, and the workload queues scores ahead
       and takes words at once. The register's definition is kept.
     - ``+test=workload`` (every frame compared), ``+test=ahb`` (scores held
       back past 65,535 cycles)
   * - W4 Frame labels and the window's first cycle
     - Minor
     - "After the frame's table swap" could name the next frame's request,
       the swap cannot be seen at the ports, and one sentence counted the
       closing cycle twice.
     - Fixed. The swap that starts the frame is named, the port rule (the
       first emitting request after the frame's first score beat) is given,
       and the next window opens with the following cycle.
     - ``+test=workload`` (the bench finds each window by the port rule)
   * - W5 A core reset during a status transfer
     - Minor
     - A status transfer launched just before ``rst_n`` can still deliver a
       closed window, so reads may show the new value before they show 0.
       The text gave no outcome.
     - Fixed. The transfer either completes with its values or is lost.
     - ``+test=resets``
   * - W6 Rules stated more than once
     - Minor
     - The window, the last-frame rule, START and the lag were each stated
       two or three times, and the copies had drifted apart. The lag was
       given only as about 22 ns a round.
     - Fixed. The window is stated once in the specification, the register's
       behaviour at the ports once in the interface, and the lag as a bound
       of 50 ns.
     - ``+test=workload`` (reads after the bound)
   * - V1 A source COMMIT ahead of its entry's ALLOC
     - Serious
     - Bank A allocates ``x`` and still holds ALLOC(x) when bank B's word win
       from token X sends COMMIT(x, p). The pipeline takes the banks'
       operations in no fixed order, so the COMMIT could meet ``x`` QUEUED,
       the ALLOC then resets it, and ``p`` is left unprotected as in U8.
     - Fixed. The store holds a source COMMIT of ``x`` while another of its
       allocation places still holds the ALLOC of ``x``.
     - ``history_tb`` (a source COMMIT behind a held ALLOC), the reference
       counter's assertion ``a_commit_state``
   * - V2 An INC can meet an ALLOCATED entry
     - Minor
     - The changed text claimed that no INC meets an ALLOCATED entry, but a
       child's COMMIT can pass the scan's COMMIT of its parent, which waits
       in the commit queue at the start of the epsilon pass.
     - Fixed in the text. The outcome is harmless, because the age rule
       keeps an ALLOCATED entry with a count above 0 until its own COMMIT
       arrives.
     - ``history_tb`` (an ALLOCATED entry with count 1 is kept)
   * - V3 What is in flight at the end of the epsilon pass
     - Minor
     - The text named only what does not count. A commit, an allocation or
       an INC that crossed the swap could leave a parent unprotected when a
       SWEEP of it applies first.
     - Fixed. The text names the queues, the held allocations and the
       COMMIT, ALLOC and INC operations that must be empty.
     - The sequencer's assertion that a drained pass stays drained, every
       bench run
   * - V4 Places held for the source COMMIT, and its frame
     - Minor
     - The places were said to be held until the write and the ALLOC, and
       the source COMMIT's frame was not given.
     - Fixed. A place is held until its source COMMIT is sent, and the
       COMMIT takes the current frame.
     - ``token_bank_tb`` (back to back epsilon word wins with the pipeline
       held)
   * - V5 The pipeline's cost of source COMMITs
     - Minor
     - Each epsilon word win now costs two operations, and repeated COMMITs
       of one source are not filtered. The commit queue's stated reason no
       longer matched the order of the pipeline.
     - The rate was measured again with the change (run r15) and did not
       move. No filter was added. The commit queue's reason is corrected.
     - ``make graph-rates``, run r15
   * - P1 END racing the next frame's first beat
     - Serious
     - With END pending, the core checks for a raced beat for five cycles
       before it ends the stream. A first beat accepted from one cycle
       before to one cycle after the finish was registered during that
       check, and the check's later cycles counted as busy, so the frame's
       busy count came out 3 to 5 higher than with its successor's scores
       queued ahead.
     - Fixed. Every cycle of the END check is a wait, a beat registered
       during it included, and the table of cases gives the six cycles left
       out.
     - ``+test=restart`` (the gap streams, END pending and the first beat
       delayed across the finish), ``frame_load_tb``
   * - P2 No port-level rule for a testbench
     - Serious
     - The finish was defined by internal events only (the swap settled and
       the stabilizer done), so a testbench that sees the ports could not
       check the busy count in any window, not even with the scores queued
       ahead.
     - Fixed. The core finishes at least 20 cycles after ``score_ready``
       rises for the next frame's first beat (26 in the RTL), a window whose
       closing frame's first beat comes within 18 cycles of that rise is
       busy in every cycle, and a later beat gives the count of the same run
       with the beat at the rise.
     - Every bench run (the distance measured in each window),
       ``+test=restart`` (the gap streams)
   * - P3 A frame's own late scores
     - Minor
     - The text said that a frame whose own scores arrive late counts at
       most about 215 cycles more and reads a lower rate. A pause between
       its beats counts in full, and the sweeper runs on while the core
       waits, so the frame's later work can take more or fewer cycles.
     - Fixed in the text, which states both effects and no direction. The
       property that the bench compares is the successor's timing alone.
     - ``+test=restart`` (frames after a delayed one checked by the rule of
       P2)
   * - P4 The word stream's edge
     - Minor
     - The row for a word stream held not ready at the frame's end put the
       first wait one cycle early, in the cycle after the stabilizer's last
       push, which is still busy.
     - Fixed. The wait starts two cycles after the push, the third after the
       word transfer that makes room, and only once the swap has settled.
     - ``+test=restart`` (the gap streams' word stall: words held from
       frame 1's first request to 600 cycles after the rise, with frame 2's
       first beat at the rise and after 1,000 and 100,000 cycles)

   * - G1 A gate cannot stand where a leaf buffer would be
     - Serious
     - The draft kept every register gate as the wrapper's ICGx1 and let it
       drive its entry's flops directly. At SS the smallest entry's 11 clock
       pins already give the gate 86 ps of slew, and an 87-bit entry's pins
       exceed the gate's capacitance limit, so each gated net needs a tree
       below the gate. A gated flop then sees the gate and a buffer where an
       ungated flop sees one leaf buffer, which costs insertion and skew, and
       the tap padding measured the buffer above the gate. The first tree
       (gates driving their flops) gave 1,191 ps of insertion, 908 ps of skew
       and 1,363 ps of slew in the clock report.
     - The tree builder builds a tree below each register gate, balances the
       gated branches against the rest and may copy a gate. The tap padding
       measures at the leaves below the gates.
     - ``make clock-report`` (insertion, skew and slew at SS and FF in both
       modes, after the tree and on the final layout)
   * - G2 An SRAM gate hung on a gated net
     - Serious
     - The SRAM gates are hung one level above the nearest leaf of a flop's
       clock net. For a flop below a register gate, that level is the gate's
       own output, so a macro would be clocked only when a queue entry is
       written.
     - The leaf search skips every clock net that lies below a register gate.
     - Sign-off's equivalence check of the final netlist against the RTL,
       and the testbench on the final netlist
   * - G3 Shift timing loses every gated flop
     - Serious
     - In ``shift`` the gates' test pins are held at 1, and the timer then
       drops the kit gate's unconditional arc, so no rising edge reaches the
       19,280 flops behind the register gates and their scan hops go
       untimed without a finding.
     - The shift constraints hold the gates' test pins at 0 in the timer, as
       the capture constraints do, so the clock passes on the open gate's
       delay.
     - Sign-off's setup and hold in ``shift`` at SS and FF
   * - G4 The write enables go untested
     - Serious
     - With every gate forced open by ``scan_en | test_mode``, capture loads
       every entry in every cycle, so a write decode stuck at 0 (survivor
       entry 17 never loaded) is not observed by any pattern, where the
       multiplexer that it replaced was.
     - A register gate is forced open by ``scan_en`` alone, so capture runs
       with the functional enables. The SRAM gates keep ``scan_en |
       test_mode``.
     - ``make capture-timing`` (the enables timed in capture) and the scan
       shift simulation through every chain
   * - G5 The reset rule and the table disagreed
     - Minor
     - The text said that a gate feeding flops is enabled in reset, while
       only the walk tags' gates take the reset.
     - Fixed in the text. The rule covers gates whose flops take a
       synchronous reset, and the entries hold no reset and are read only
       behind counts and pointers that the reset clears.
     - ``+test=resets`` (each reset alone in mid-frame and mid-transfer)
   * - G6 No report behind the change, stale ECO text
     - Minor
     - The subsection gave no report for the change, and the ECOs section
       still said that the sources describe release 1.4.
     - Fixed. The subsection cites run r31, and the ECOs section says that
       ECO 2 is part of the sources from release 1.6.
     - Reading of the text
   * - G7 Three pushes promised to one queue
     - Minor
     - The interface listed the start token, lane 0 and lane 1 entering one
       queue in one cycle, but the start token takes lane 0's place.
     - Fixed in the interface: the start token is pushed only while both
       lanes are idle.
     - The ``a_start_alone`` assertion in every bench run
   * - G8 The SRAM gates' lift compared with gated flops
     - Minor
     - The step that lifts an SRAM gate a level while its macro is clocked
       after the latest register took the gated flops into that latest
       arrival.
     - The latest arrival is taken over the flops that no gate drives.
     - The tree stage's log and ``make clock-report``

The review of the register clock gates found sound the table's widths and
gate counts against the RTL, back to back inserts to one state (the
forwarding registers are not gated), the credit rule, a full queue and the
eight-cycle bound, two pushes into one queue in a cycle, reads of an entry
in the cycle it is written (the survivor head, the stabilizer's head, the
bank queue head and the word FIFO), each reset alone with a push in the first
cycle after, the tag clear and a mark in the same or the next cycle,
FRAME_LOAD's busy count, the chains' clock domains through the gates, the
gates' latch state after power-up and the enables' timing.

The review of ECO 2's busy count found sound the table's cases without END,
the next frame's scores queued ahead or delayed by 1, 1,000 or 100,000
cycles, the independence of the work up to the finish from the next frame's
scores, a frame's work ending in the cycle of the next first emitting
request, the registered wait's alignment with the window, saturation, each
reset alone in mid-window, a window closing during a status transfer, START
during a stream, the first frame of a stream, END in mid-window with the
scores queued, and the workload's agreement with the testbench's rate.

The reviews of release 1.4 found sound two operations in one cycle on the
same row and byte of the two SRAMs, a COMMIT in one SRAM with the INC of its
parent in the other, a DEC racing the INC of the same parent, a SWEEP of an
entry whose child's COMMIT is in flight, START and END during a lap, each
reset alone in mid-lap, the forced move, the frame counter's wrap, the free
list full and empty, the guard's bound of three increments in a queue,
no entry pushed twice with skips, the order of ROW results and SWEEP
decisions, and, for the two walks, joins reached in adjacent cycles in both
orders, the root, the horizon from two walks and the forced move.

The FRAME_LOAD review found sound a START during a stream, the resets alone
in mid-window, a window that closes during a status transfer, the start
token's epsilon pass ahead of the first window, and the register's agreement
with the sustained-rate measurement for every frame but a stream's last.

The second review found sound an allocation during other visits, a parent
among the visits in flight, a DEC overtaking a SWEEP of its entry, the stable
entry or horizon changing between a read and its SWEEP, the lap count with
abandoned visits, word candidates passing each other after a reprobe, back to
back word wins, and the eight-cycle bound, the one backpointer SRAM, the two
count register files and the bank's one-cycle forwarding, which the change
leaves as they were.

The first review also found sound the score SRAM addressing, the count SRAMs'
capacity of 2048 bytes, the highest meeting point as the deepest common entry,
the order independence of the running beam apart from equal-cost ties, the
macro area of 12,376 um2, the pin counts of each edge, both one-cycle paths
against the stage budget, the port budgets' room inside the block, the four
lane stages against the eight-cycle rule, and the IR limit of 2.4% at the
workload's power.
