===================
Wadi-WFST interface
===================

Wadi-WFST sends arc requests to the graph-fetch block and takes the answers on
two arc streams, one per lane. It takes acoustic scores on a score stream,
sends stable words on a committed-word stream, and is set up and watched
through an AHB-Lite slave on the fabric clock. This document gives what you
see at these ports and registers. The function behind them is given in the
Wadi-WFST specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 16 36

   * - Port
     - Direction
     - Width
     - Clock
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1176 ps
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Active low, synchronized inside
   * - ``arcreq_valid``
     - out
     - 1
     - ``clk``
     - 470 ps
   * - ``arcreq_ready``
     - in
     - 1
     - ``clk``
     - 470 ps
   * - ``arcreq_data``
     - out
     - 48
     - ``clk``
     - 470 ps
   * - ``arc0_valid``, ``arc1_valid``
     - in
     - 1 each
     - ``clk``
     - 470 ps
   * - ``arc0_ready``, ``arc1_ready``
     - out
     - 1 each
     - ``clk``
     - 470 ps
   * - ``arc0_data``, ``arc1_data``
     - in
     - 72 each
     - ``clk``
     - 470 ps
   * - ``score_valid``
     - in
     - 1
     - ``clk``
     - 590 ps
   * - ``score_ready``
     - out
     - 1
     - ``clk``
     - 590 ps
   * - ``score_data``
     - in
     - 128
     - ``clk``
     - 590 ps
   * - ``word_valid``
     - out
     - 1
     - ``clk``
     - 530 ps
   * - ``word_ready``
     - in
     - 1
     - ``clk``
     - 530 ps
   * - ``word_data``
     - out
     - 32
     - ``clk``
     - 530 ps
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 2500 ps, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - asynchronous
     - Active low, synchronized inside
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1 each
     - ``hclk``
     - 1250 ps
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - 1250 ps
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - 1250 ps
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - 1250 ps
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - 1250 ps
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - 1250 ps
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1 each
     - ``hclk``
     - 1250 ps
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static in ``func``
     - 4.0 ns in ``shift``
   * - ``scan_in``
     - in
     - 8
     - bits 0 to 6 ``clk``, bit 7 ``hclk``
     - 4.0 ns in ``shift``
   * - ``scan_out``
     - out
     - 8
     - bits 0 to 6 ``clk``, bit 7 ``hclk``
     - 4.0 ns in ``shift``

A budget is the input or output delay that the outside of the block takes,
counted from the mean clock arrival at the block's registers. In ``func``
``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1, both clocks run
at 10 ns and all ports have the 4.0 ns budget. Each input is driven by a
``BUFx4_ASAP7_75t_R`` and each output drives 5 fF, in both modes. No output
depends combinationally on an input, so the block adds no combinational path
between its neighbours.

Handshakes
==========

The arc request, arc, score and word ports use valid and ready. A transfer
happens at a rising ``clk`` edge at which valid and ready are both 1. Once
valid is raised, it stays high and the data stays stable until the transfer,
unless the side that drives valid is reset, after which valid falls without a
transfer (see `Resets`_). The block keeps this rule on its outputs and you
must keep it on its inputs. Ready may rise and fall freely.

Arc requests
============

The block sends one request for each token kept by the emitting scan and one
for each slot taken from an epsilon work list. An emitting request names the
lane that takes its answer. An epsilon request is split: it names no lane,
and every lane takes a part of its answer.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [47:46]
     - lane
     - Lane whose arc stream carries the answer (0 or 1), 0 in a split
       request
   * - [45]
     - pass
     - 0 for the emitting arcs, 1 for the epsilon arcs
   * - [44:21]
     - state
     - Source state
   * - [20:19]
     - bank
     - Source bank (for debug, not echoed)
   * - [18:11]
     - slot
     - Source slot (for debug, not echoed)
   * - [10]
     - split
     - 1 when every lane takes a part of the answer (every epsilon request),
       0 when the lane field names the one lane (every emitting request)
   * - [9:0]
     - reserved
     - 0

Arc streams
===========

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [71:48]
     - dest
     - Destination state
   * - [47:36]
     - pdf
     - Input label (acoustic score index), ignored in epsilon answers
   * - [35:20]
     - word
     - Output word, 0 for none
   * - [19:4]
     - weight
     - Arc weight
   * - [3]
     - last
     - Last beat of this request's answer, or of this lane's part of a
       split answer
   * - [2]
     - empty
     - The answer, or this lane's part of a split answer, holds no arc
   * - [1]
     - dest_eps
     - The destination state has epsilon arcs
   * - [0]
     - reserved
     - Ignored

The graph-fetch block answers each request with one or more beats on the arc
stream of the lane named in the request, in request order for that lane. An
answer to an emitting request holds the state's arcs whose input label is not
epsilon, and an answer to an epsilon request holds its arcs with epsilon
input. An empty beat is the only beat of its answer and has last 1, and its
other fields are ignored. ``dest_eps`` describes the destination state, so it
must be the same on all arcs into one state.

A split request is answered on every lane's stream, and each lane takes its
part in its own request order, as if the request had named that lane. The
graph-fetch block is built for the same number of lanes as the decoder (two).
It deals the ``L`` arcs of the list out over the lanes, every arc exactly
once, so that each lane's part holds ``floor(L / 2)`` or ``ceil(L / 2)``
arcs (for example arc ``i`` of the list to lane ``i mod 2``). A lane whose
part holds no arc takes a single empty beat. The sustained rate rests on this
balance, because a long list on one lane leaves the other idle.

Which arcs go to which lane is free. It changes only the order in which
candidates arrive, and, as for any arrival order, that order decides which of
two equal-cost candidates for one state is kept, which token's backpointer
becomes ``best_bp`` when two tokens reach the best cost (and so the words of
a forced move or of the end of the stream), and which new states are dropped
at a probe bound or a bank's cap. The Wadi-WFST specification, sections
Insert and Pruning, gives these rules.

A lane takes beats only while it has an outstanding request. It takes the
beats of an emitting answer only after all 256 score beats of the frame have
been written, and it holds ``arcN_ready`` low until then. An answer may take
any number of cycles. The sustained rate holds for the graph-fetch latency
given in the Wadi-WFST specification, section Frame cost and sustained rate.

Score stream
============

Beat ``k`` (0 to 255) of a frame holds pdfs ``16k`` to ``16k + 15``, and pdf
``16k + j`` is ``score_data[8j+7:8j]``. 256 beats make one frame's scores.
Beat ``k`` of a frame is the ``k``-th beat accepted for it, and the count
wraps after 256.

``score_ready`` is 1 only when the core is out of reset and done clearing, a
stream is active, and the beat belongs to a frame that may be loaded.

* Frame 0 may be loaded from START on.
* Frame ``f + 1`` may be loaded from the release of frame ``f``'s scores
  until its 256 beats are in. The release comes in frame ``f``'s emitting
  pass once no lane can read a score of frame ``f`` again (the
  specification, section Emitting pass, gives the condition). At the port it
  comes after every emitting request of frame ``f`` has been accepted and
  its last beat taken, and ``score_ready`` for frame ``f + 1`` rises no
  earlier than the sixth cycle after the transfer of frame ``f``'s last
  emitting beat. The banks may still be inserting frame ``f``'s candidates
  then.
* During the emitting pass of frame ``f`` and before the release, only the
  beats of frame ``f`` that are still missing are accepted.

You must deliver whole frames. After END you send only the beats that
complete a frame already begun, and then none until STATUS.stream_active
reads 0, because a beat that is accepted before END takes effect starts one
more frame.

Committed words
===============

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [31:16]
     - word
     - Output word
   * - [15:4]
     - end frame
     - Frame in which the word's arc was taken
   * - [3]
     - final
     - Last record of a stream
   * - [2:0]
     - reserved
     - 0

Records come in the order of the words in the decoded sentence. All records
but the final one carry a word that is not 0. The last record of a stream
has final 1. It carries the last word, or word 0 with the frame number at the
end of the stream when no word was left to send.

AHB-Lite slave
==============

A transfer is taken at a rising ``hclk`` edge at which ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are 1, so NONSEQ and SEQ are handled
alike and IDLE and BUSY are ignored. The write data is taken in the next
cycle, and read data is driven in that cycle. Only 32-bit accesses are
supported. ``ahb_hsize`` and ``ahb_haddr[1:0]`` are ignored, so a narrower
write writes the whole word. ``ahb_hreadyout`` is always 1 (no wait states)
and ``ahb_hresp`` is always OKAY.

.. list-table::
   :header-rows: 1
   :widths: 10 15 8 14 53

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5746_0001
     - [31:0] identifier
   * - 0x004
     - CTRL
     - WO
     - 0
     - [0] START, [1] END. Write 1 to send a command, and a 0 does nothing.
       Reads return 0.
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] stream_active, [1] core_ready (the core is out of reset and done
       clearing), [2] settings_pending, [3] pool_exhausted, [27:16] frame
   * - 0x00C
     - BEAM
     - RW
     - 0x00C8
     - [15:0] beam (200)
   * - 0x010
     - MAX_ACTIVE
     - RW
     - 0x200
     - [9:0] histogram survivor limit (512)
   * - 0x014
     - HIST_SHIFT
     - RW
     - 3
     - [2:0] histogram bin width as a power of two
   * - 0x018
     - START_STATE
     - RW
     - 0
     - [23:0] state of the start token
   * - 0x01C
     - DROPS
     - RO
     - 0
     - [15:0] cap drops, [31:16] probe drops, each saturating at 0xFFFF
   * - 0x020
     - LOST_WORDS
     - RO
     - 0
     - [15:0] words lost to an exhausted pool, saturating
   * - 0x024
     - WORDS
     - RO
     - 0
     - [15:0] word records with a word that is not 0, counted as they enter
       the word FIFO, wrapping
   * - 0x028
     - FRAME_LOAD
     - RO
     - 0
     - [15:0] arc beats with ``empty`` at 0 accepted on both arc streams,
       [31:16] busy core clock cycles, both over the last completed rate
       window and each saturating at 0xFFFF

Other offsets read 0 and ignore writes, and so do the unused bits of each
register. Writes to RO registers are ignored. START clears DROPS, LOST_WORDS,
WORDS and FRAME_LOAD.

FRAME_LOAD holds the beat and busy cycle counts of the last rate window that
closed. A busy cycle is a cycle of the window in which the core does not wait
for the next frame's scores, so the cycle count does not grow while the
core waits for the first beat of a live stream's next frame. Divide the beat count by the busy count
for the frame's rate, and the busy count by the frame's period in core cycles
for its load. The window, the busy cycles, what the last frame of a stream
leaves in the register, and when the counts saturate are given in the
specification's section Frame load.

STATUS (except settings_pending), DROPS, LOST_WORDS, WORDS and FRAME_LOAD are
copies of the core's values as of the last completed status transfer. The core sends
status continuously, so a copy is at most two handshake rounds late. A round
takes at most ``2 x (3 x 2.5 + 3 x 1.176) = 22.1`` ns, so a value that the
core holds from cycle ``t`` on reads back from ``t + 50`` ns on, which leaves
a few cycles of each clock to spare. settings_pending is a
flag of the AHB side, set while settings are waiting to be sent or a settings
transfer is in flight.

Settings and commands
---------------------

A write to BEAM, MAX_ACTIVE, HIST_SHIFT, START_STATE or CTRL marks the
settings as waiting. When they are waiting and no settings transfer is in
flight, the AHB side sends the four settings and the pending commands in one
four-phase transfer with held data, and clears the commands. When START and
END travel in one transfer, the core applies START first. The core applies a
command at once (see the specification's sections Stream and End of stream),
and samples the settings as the specification states.

To run a stream, wait until STATUS.core_ready reads 1, write the settings,
write START, then deliver the frames of scores, answer the arc requests and
take the words. Write END after the last beat of the last frame. The final
record follows, and STATUS.stream_active falls.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - One state inserted twice, back to back, into one bank
     - The second insert sees the first through the bank's forwarding. The
       result is that of the two inserts applied in arrival order.
   * - Two states that hash to one empty slot, in consecutive cycles
     - The first claims the slot. The second counts it as occupied and
       probes the next slot. Both states are kept, and which one takes the
       home slot follows arrival order.
   * - Equal costs for one state
     - The resident is kept with its history.
   * - A new state at a bank that holds the resident cap
     - The state is dropped and counted as a cap drop. Resident states still
       improve. Which states are dropped follows arrival order at the bank.
   * - A new state that reaches the probe bound
     - The state is dropped and counted as a probe drop.
   * - Candidates of both lanes for one bank queue in one cycle
     - They enter in the order lane 0, lane 1. The start token is pushed
       only while both lanes are idle, in lane 0's place.
   * - All arcs of a frame for one bank
     - The lanes drop ``ready`` by the credit rule, and no candidate is lost.
   * - A word candidate while the bank has no prefetched entry to spare
     - The bank waits, with the candidates behind it, until it is granted an
       entry or the pool is exhausted (the free list is empty and the
       sweeper has read every entry that is not queued without a push). A
       winning word insert
       that finds no prefetched entry at its compare loses its word, which
       is counted.
   * - A losing word candidate
     - It uses no entry.
   * - Score beats of frame ``f + 1`` during frame ``f``'s emitting pass
     - ``score_ready`` is 0 for them until frame ``f``'s scores are
       released, after every emitting request of frame ``f`` has been
       answered. They may then be accepted while the banks still insert
       frame ``f``'s candidates.
   * - Score beats of frame ``f`` still missing when its emitting pass
       starts
     - They are accepted, and the lanes take no emitting beat until the
       last of them is written.
   * - Score beats with no stream active
     - Not accepted.
   * - Word stream held off
     - The word FIFO fills, the stabilizer waits, and the next frame's
       emitting pass waits for it. Requests already sent are answered and
       inserted, and the score stream fills the next frame and then stops.
       Nothing is dropped.
   * - START during a stream
     - Ignored. FRAME_LOAD and the open rate window are kept.
   * - END with no stream
     - Ignored.
   * - END with a partial frame of scores
     - The frame is completed once its remaining beats arrive, and the
       stream ends at the following frame boundary.
   * - START and END in one settings transfer
     - START first, then END.
   * - Commands and AHB accesses during a frame
     - Accesses complete at once. END takes effect at the next frame
       boundary without a beat of the next frame, and STATUS shows the last
       status transfer.
   * - Settings changed in mid-frame
     - The core keeps the values sampled at the last table swap and takes
       the new ones at the next swap.
   * - A write followed by a read of the same register
     - The read returns the written value.
   * - A setting written while a settings transfer is in flight
     - It is sent in the next transfer.
   * - AHB accesses during a core reset
     - They complete normally. A settings transfer waits until the clearing
       has ended, and settings_pending reads 1 meanwhile. A command written
       after ``rst_n`` rises takes effect then. STATUS keeps the last values
       until the first status transfer after the reset, which shows
       core_ready 0.
   * - Core activity during an AHB reset
     - The stream goes on with the core's settings. A settings transfer in
       flight either completes with the values it was sent with or is lost.
       Status transfers resume after the reset.
   * - Operations on one reference byte
     - They apply in the order in which the pipeline of the entry's count
       SRAM takes them. ALLOC(x) is taken before any COMMIT of ``x`` and
       before any INC of ``x``.
   * - An allocation and a sweeper visit of one entry
     - If the allocation writes the backpointer entry after the sweeper has
       read it and before its SWEEP is sent, the visit is abandoned.
   * - Allocation writes and walk or sweep reads of the backpointer SRAM
     - Allocation writes go first. The order between the stabilizer's and
       the sweeper's reads is free.
   * - Scanned tokens of the four banks and epsilon tokens for the request
       port
     - The order is free.
   * - A rate window that closes while a status transfer is in flight
     - The transfer in flight carries the FRAME_LOAD value from before the
       close, and the next transfer carries the new value.
   * - END in mid-window
     - END waits for the first frame boundary at which no score beat of the
       next frame has been accepted, and the stream ends there. The window
       that the last frame opened is dropped, and FRAME_LOAD keeps the
       window before it.
   * - A tie for the best cost of a frame
     - ``best_bp`` stays with the token that first reported that cost.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum low time
     - Effect of the reset alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - The stream in progress is lost. The core clears its token tables and
       reference bytes, which takes 256 cycles after the reset, and its
       settings return to their reset values. The core then asks the AHB
       side to send its settings again. The AHB registers keep their values.
       A command written before ``rst_n`` rises that the core has not yet
       taken may be lost or take effect after the clearing, and which one is
       free. The core's FRAME_LOAD and its open rate window are cleared. A
       status transfer in flight either completes with the values that it
       was sent with or is lost, and reads keep the last copy until the first
       status transfer after the reset, which carries 0.
   * - ``hresetn``
     - 8 ``hclk`` cycles
     - The AHB registers return to their reset values and are not sent. The
       core keeps its settings and its stream, so BEAM and the other
       settings can read their reset values while the core uses others until
       you write them. Status reads show 0 until the first status transfer
       after the reset. FRAME_LOAD reads 0 until then too, and the core's
       counts and rate window go on.

Each reset is released through a two-flop synchronizer for both edges. The
falling edge reaches the flops at the third or fourth rising edge of the
domain's clock after the reset input falls, and transfers at earlier edges
complete normally. Eight cycles keep the synchronized reset asserted for at
least seven edges, which covers the synchronizer's latency of up to three
edges on each side and the synchronous reset acting on the flops. The
four-phase crossings need nothing more, because their synchronizer flops and
held data keep their values through either reset. Both clocks must run while
their reset is low. At other times ``hclk`` may stop. The core decodes on,
and settings and status transfers resume when ``hclk`` runs again. The two
resets are independent and may come in any order, and at power-up both must
be applied.

No port accepts a transfer while the logic behind it is in reset or clearing
its SRAMs. From the edge at which ``rst_n`` reaches the flops until clearing
ends, ``arcreq_valid``, ``arc0_ready``, ``arc1_ready``, ``score_ready`` and
``word_valid`` are 0, and a word or request that was valid is withdrawn
without a transfer. The graph-fetch block and the score source must be reset
with ``rst_n``, because the arc beats carry no tag and answers to requests
sent before the reset could not be told from answers to later ones. After
clearing the core is idle and STATUS.core_ready becomes 1.

During ``hresetn`` the slave keeps ``ahb_hreadyout`` at 1 and ignores
transfers, so writes have no effect and reads return 0, with OKAY. A transfer
is taken if its address phase ends at the fourth rising ``hclk`` edge after
``hresetn`` rises or later (the third when ``hresetn`` meets the
synchronizer's setup time), and earlier ones are ignored in the same way.

In ``test_mode`` both synchronized resets are held inactive.
