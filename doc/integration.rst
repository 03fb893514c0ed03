=====================
Wadi-WFST integration
=====================

Wadi-WFST goes into the chip as one hard block, ``wfst_decoder``, 240 um
square in ASAP7. Its signal pins lie on M4 and M5 along the bottom, right and
top edges, and its supplies are the M9 straps of its own grid. You place the
block, route to its pins, feed its grid from the bumps and time it with the
views that this document lists. The ports and their budgets are given in the
Wadi-WFST interface.

The figures in this document come from run r36, the clean-checkout sign-off
of release 1.7, which is not signed off (its mutant check stands open),
unless a row names another run. The sections below give what release 1.7
changes for the top level against release 1.6, which is the WORDS register,
the timing at the SRAM macros, the clock tree and the views, and nothing at
the pins, and what each earlier release changed. Release 1.6's views are
built by ``make signoff`` at its own commit, 37cbccb, release 1.5's at
2796baf, release 1.4's at 11ac324, release 1.3's at a7de868, release 1.2's
at fe0bcd2 and release 1.1's at 1ade56e.

Release 1.7
===========

Release 1.7 is a full rebuild of release 1.6 on the frozen outline with the
pins held. WORDS now counts the records with a word as they enter the word
FIFO, as the interface defines it, so it no longer lags the FIFO while
``word_ready`` is low, and records of an earlier stream still queued at a
START are not counted in the new stream. The SRAM macros' setup and hold
values now carry the 10% derate of their typical-only Liberty (55 ps
instead of 50 ps) in every mode and in the hand-off SDC.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Release 1.6 (r34)
     - Release 1.7 (r36)
     - What to do
   * - WORDS
     - Counted as records left the word FIFO
     - Counted as records enter the word FIFO
     - Nothing if software reads WORDS after a stream's final record
   * - Outline, pin positions and order, grid, bumps, other registers,
       ports, reset and crossing rules
     - As in the interface
     - Unchanged: the LEF abstract and the pin order equal release 1.5's
     - Nothing
   * - Timing models, SDC, SPEF, netlists
     - Written from r34
     - Written from the new layout, with a new clock tree, and the SDC
       carries the macros' check derate
     - Load them all anew
   * - Clock insertion and skew, SS
     - 301.6 ps, 25.5 ps
     - 337.7 ps, 44.1 ps
     - Balance the chip's tree to the new models
   * - Mean clock arrival at the port registers, SS
     - 270.9 ps (``clk``), 76.9 ps (``hclk``)
     - 306.3 ps, 70.2 ps
     - Balance the chip's tree to the new models
   * - Setup and hold slack inside the block (hold at FF)
     - +123.6 ps, +10.7 ps
     - +114.5 ps, +9.9 ps; at the macro inputs +120.5 ps and +13.4 ps
       (estimates on typical-only SRAM Liberty, run r35)
     - Nothing
   * - Peak workload power, IR drop at that power (estimates)
     - 70.3 mW, 1.64%
     - 71.1 mW, 1.70%
     - Nothing

Release 1.6
===========

Release 1.6 is a full rebuild of release 1.5 on the frozen outline with the
pins held. Its function at the ports is release 1.5's, FRAME_LOAD's busy
count included. Every queue and list entry now sits behind a clock gate of
its own, which takes the peak workload's power from 80.1 mW to 70.3 mW
(estimate, the SRAM figures of the requirements included) and the placed
utilization from 58.1% to 54.1%. The layout holds 823 spare cells for a
later metal-only change, in clusters beside the lanes and banks, the
stabilizer and the AHB-Lite and status logic.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Release 1.5 (r30)
     - Release 1.6 (r34)
     - What to do
   * - Outline, pin positions and order, grid, bumps
     - 240 um square
     - Unchanged: the LEF abstract and the pin order equal release 1.5's,
       and all 470 pins equal the held pin places
     - Nothing
   * - Registers, ports, reset and crossing rules
     - As in the interface
     - Unchanged
     - Nothing
   * - Peak workload power, IR drop at that power (estimates)
     - 80.1 mW, 1.72%
     - 70.3 mW, 1.64%
     - Budget the supply for the lower figure if the chip's budget is
       summed from the blocks
   * - Timing models, SDC, SPEF, netlists
     - Written from r30
     - Written from the new layout, with a new clock tree
     - Load them all anew
   * - Clock insertion and skew, SS
     - 312.6 ps, 54.2 ps
     - 301.6 ps, 25.5 ps
     - Balance the chip's tree to the new models
   * - Setup and hold slack inside the block
     - +111.2 ps, +10.9 ps (FF)
     - +123.6 ps, +10.7 ps (FF)
     - Nothing
   * - Mean clock arrival at the port registers, SS
     - 279.1 ps (``clk``), 61.8 ps (``hclk``)
     - 270.9 ps, 76.9 ps
     - Balance the chip's tree to the new models
   * - Clock gates
     - 15, all on macros
     - 15 on macros and 3,755 on registers, whose test pins take
       ``scan_en`` alone
     - Capture runs with the register gates in functional use; regenerate
       the patterns
   * - Spare cells
     - None
     - 823 cells (79 um2) named ``spare_*``, inputs tied low, outputs open,
       spare flops off the clock and the chains
     - Leave them to the block's next ECO

Release 1.5
===========

Release 1.5 is release 1.4 with ECO 2, a functional change made on release
1.4's routed database (see the Wadi-WFST specification, section ECOs). FRAME_LOAD's
top field (AHB offset 0x028, bits 31 to 16) counted every cycle of a frame's
rate window and saturated in every frame of a live stream. It now counts the
window's busy cycles, which leave out the cycles in which the core has
finished the frame and waits for the next frame's first score beat. Software
reads a frame's rate as the beat field divided by the busy field, and its
load as the busy field divided by the frame's period in core cycles
(8,500,000 for 10 ms at 850 MHz). The largest busy count of the workload's 25
graphs and of 200-frame streams, at fetch latencies of 32 to 64 cycles, is
1,178 (run r28), far below the field's limit. A frame's busy count does not
depend on when the next frame's scores arrive. A frame whose own scores
arrive after the core has finished the frame before counts the cycles its
arcs wait for them, so each frame of a live stream counts its reload.

The ECO added 90 cells, most of them beside the status counters, removed 79
and moved none, and the clock tree gained one flop. Everything at the block's boundary is release 1.4's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Release 1.4 (r27)
     - Release 1.5 (r30)
     - What to do
   * - FRAME_LOAD[31:16]
     - Every cycle of the window, saturating in live operation
     - Busy cycles of the window
     - Read a frame's load from it; its beat field is unchanged
   * - Other registers, ports, reset and crossing rules
     - As in the interface
     - Unchanged
     - Nothing
   * - Outline, pin positions and order, grid, bumps
     - 240 um square
     - Unchanged: the LEF abstract and the pin order equal release 1.4's,
       and all 470 pins equal the held pin places
     - Nothing
   * - Timing models, SDC, SPEF, netlists
     - Written from r27
     - Written from the ECO's layout
     - Load the netlist and SPEF anew; the models' arcs are unchanged
   * - Setup and hold slack inside the block
     - +111.0 ps, +10.9 ps (FF)
     - +111.2 ps, +10.9 ps (FF)
     - Nothing
   * - Scan chains (seven on ``clk``, one on ``hclk``)
     - 3996 to 3997 flops, 239
     - 3996 to 3997 flops, 239, with the new flop on chain 5
     - Regenerate the patterns
   * - Mean clock arrival at the port registers, SS
     - 279.1 ps (``clk``), 61.8 ps (``hclk``)
     - 279.1 ps, 61.7 ps
     - Nothing
   * - Peak workload power, IR drop at that power (estimates)
     - 80.1 mW, 1.72%
     - 80.1 mW, 1.72%
     - Nothing

Release 1.4
===========

Release 1.4 raises the sustained rate over long streams (see the Wadi-WFST
specification, section Frame cost and sustained rate): the reference counter
takes two operations a cycle, the sweeper skips the backpointer reads of
entries that their reference bytes show live, the stabilizer runs two walks,
and the free list holds 128 entries. It is a new layout from synthesis on
the frozen outline, with the same floorplan regions, grid and bumps. Every
pin stands where release 1.3 put it: the floorplan places each pin from a
file generated from release 1.3's final DEF, and the view checks compare the
new abstract's pins with that file.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Release 1.3 (r22)
     - Release 1.4 (r27)
     - What to do
   * - Registers, ports, reset and crossing rules
     - As in the interface
     - Unchanged
     - Nothing
   * - Outline, pin positions and order, grid, bumps
     - 240 um square
     - Unchanged: all 470 pins of the LEF abstract have release 1.3's name,
       direction, layer and shape
     - Nothing
   * - Timing models, SDC, SPEF, netlists
     - Written from r22
     - Written from r27; the models now agree with the block within 1.4 ps
     - Load all of them anew
   * - Setup and hold slack inside the block
     - +91.5 ps, +1.3 ps (FF, from ``scan_in[5]``)
     - +111.0 ps, +10.9 ps (FF)
     - Nothing
   * - Scan chains (seven on ``clk``, one on ``hclk``)
     - 4001 to 4002 flops, 239
     - 3996 to 3997 flops, 239; each ``clk`` chain starts near the clock
       root
     - Regenerate the patterns
   * - Mean clock arrival at the port registers, SS
     - 283.8 ps (``clk``), 56.6 ps (``hclk``)
     - 279.1 ps, 61.8 ps
     - Nothing, unless your tree balances to the block's latency
   * - Peak workload power, IR drop at that power (estimates)
     - 78.9 mW, 1.70%
     - 80.1 mW, 1.72%
     - Nothing
   * - Standard cells in the final layout, utilization
     - 128,022, 58.4%
     - 136,068, 58.8%
     - Nothing

Release 1.3
===========

Release 1.3 holds FRAME_LOAD in its RTL, where release 1.2 added it by an
ECO, and the rate changes of the Wadi-WFST specification, section Frame cost
and sustained rate: slot marks in the token banks, the lane's count of a
third request, deeper commit and survivor queues, and the release of a
frame's scores at its last score read. It is a new layout from synthesis on
the frozen outline, with the same floorplan regions, pin sides, grid and
bumps. Every view is written afresh.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Release 1.2 (r18)
     - Release 1.3 (r22)
     - What to do
   * - Score port
     - The next frame's beats after the emitting pass has drained
     - From the release of the frame's scores, no earlier than the sixth
       cycle after the frame's last emitting beat, while the banks still
       insert
     - Nothing, if the score source offers beats whenever ``score_ready``
       is 1; a source that counted on the drain sees ``score_ready`` a few
       cycles earlier
   * - Registers, ports, reset and crossing rules
     - FRAME_LOAD at 0x028
     - Unchanged
     - Nothing
   * - Outline, pin sides, grid, bumps
     - 240 um square
     - Unchanged
     - Nothing
   * - Pin positions and order along each edge, LEF abstract
     - Written from r16
     - 427 of 470 pins moved along their own edge with the new netlist, by
       up to 77 um on the bottom edge (``hclk`` among them), 55 um on the
       right and 15 um on the top. ``clk``, ``rst_n``, ``scan_en``,
       ``test_mode`` and ``scan_in`` stand where they stood, and
       ``scan_out`` keeps its place with its bits in a new order.
     - Take the new LEF and pin order, and route to the new positions
   * - Timing models, SDC, SPEF, netlists
     - Written from r18
     - Written from r22
     - Load all of them anew
   * - Setup and hold slack inside the block
     - +165.2 ps, +7.3 ps (FF)
     - +91.5 ps, +1.3 ps (FF, from ``scan_in[5]``)
     - Check hold on the ``scan_in`` ports at the top
   * - Mean clock arrival at the port registers, SS
     - 279.0 ps (``clk``), 61.6 ps (``hclk``)
     - 283.8 ps, 56.6 ps
     - Nothing, unless your tree balances to the block's latency
   * - Scan chains (seven on ``clk``, one on ``hclk``)
     - 3480 to 3521 flops, 239
     - 4001 to 4002 flops, 239
     - Regenerate the patterns; the longest chain sets 4002 shift cycles
   * - Peak workload power, IR drop at that power (estimates)
     - 74.1 mW, 1.61%
     - 78.9 mW, 1.70%
     - Nothing
   * - Standard cells in the final layout, utilization
     - 110,366, 54.5%
     - 128,022, 58.4%
     - Nothing

Release 1.2
===========

ECO 1 adds the read-only register FRAME_LOAD at AHB offset 0x028 (see the
Wadi-WFST interface). It was made on release 1.1's routed database, so the
block's outline, ports, pins, pin order and supply grid are release 1.1's,
and every start cell and clock tree cell stands where it stood. The LEF
abstract and the pin order written from the ECO's layout are byte for byte
release 1.1's (``make eco-views-compare``), so the top's floorplan, pin
access and grid need no change. At release 1.2's commit the other views are
written into the ECO's folder, ``build/eco/flow/views``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Release 1.1 (r16)
     - Release 1.2 (r18)
     - What to do
   * - Timing models and SDC
     - written from r16
     - written from r18
     - Load the new models. The read data of ``ahb_hrdata`` passes a new
       read multiplexer.
   * - Mean clock arrival at the port registers, SS
     - 278.5 ps (``clk``), 57.5 ps (``hclk``)
     - 279.0 ps, 61.6 ps
     - Nothing, unless your tree balances ``hclk`` to the block's latency
   * - Setup and hold slack inside the block
     - +165.2 ps, +8.0 ps (FF)
     - +165.2 ps, +7.3 ps (FF)
     - Keep the hold margin of release 1.1's notes
   * - Scan chains (seven on ``clk``, one on ``hclk``)
     - 3480 to 3481 flops, 207
     - 3480 to 3521 flops, 239
     - Regenerate the patterns; the longest chain sets 3521 shift cycles
   * - Peak workload power, IR drop at that power (estimates)
     - 73.9 mW, 1.61%
     - 74.1 mW, 1.61%
     - Nothing
   * - Placed cells, utilization
     - 109,745, 54.3%
     - 110,366, 54.5%
     - Nothing

The ECO adds 715 cells, removes 94, and moves none. The register FRAME_LOAD
adds no port and no crossing of its own: it travels in the existing status
transfer, whose held data grows from 80 to 112 bits.


Hand-off views
==============

Every view is written from the final layout of run r26. ``make views``
writes them into ``views/`` in the flow's output folder (``build/flow/views``,
or the folder that you give as ``VIEWS_OUT``).

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - File
     - Contents and how it is made
     - Corner and mode
   * - ``wfst_decoder.lef``
     - Abstract: outline, signal pins, supply pins and obstructions, written
       by the router from the final database
     - Any
   * - ``wfst_decoder_ss.lib``, ``wfst_decoder_ff.lib``
     - Timing model, one cell ``wfst_decoder`` in the library
       ``wfst_decoder_ss`` or ``wfst_decoder_ff``, written with the corner's
       libraries alone from ``wfst_decoder_func_model.sdc``
     - SS or FF, ``func``
   * - ``wfst_decoder_shift_ss.lib``, ``wfst_decoder_shift_ff.lib``
     - The same for shift, in the libraries ``wfst_decoder_shift_ss`` and
       ``wfst_decoder_shift_ff``, from ``wfst_decoder_shift_model.sdc``
     - SS or FF, ``shift``
   * - ``wfst_decoder_ss.spef``, ``wfst_decoder_ff.spef``
     - Parasitics of every routed net, with coupling capacitances, extracted
       from the final database
     - SS or FF, any mode
   * - ``wfst_decoder.v``
     - Netlist without supplies, fillers and taps
     - Any
   * - ``wfst_decoder_pg.v``
     - Netlist with ``VDD`` and ``VSS`` on every cell, fillers and taps
       included
     - Any
   * - ``wfst_decoder_func.sdc``, ``wfst_decoder_shift.sdc``
     - The block's constraints as the timer reads them, with the budgets
       set against one plain flop of each clock
     - Both corners, ``func`` or ``shift``
   * - ``wfst_decoder_func_model.sdc``, ``wfst_decoder_shift_model.sdc``
     - The same constraints without ``set_driving_cell``, from which the
       timing models are made
     - ``func`` or ``shift``
   * - ``wfst_decoder_pins.csv``
     - Pin order along each edge, from the final DEF
     - Any
   * - ``6_final.gds``, in the flow's output folder (``make final``)
     - Layout, with the SRAM and register file cells left empty
     - Any

Rebuilding and checking the views
---------------------------------

To rebuild the views after a new layout, run::

    make views

It first brings the final layout up to date, and then reruns a view only
when the content of its inputs has changed. The router runs once for the
abstract and both netlists, once for each mode's constraints, once for each
corner's parasitics and once for each mode and corner's model. The pin order
comes from the final DEF. The logs are in ``views/logs``. At four threads
(``THREADS=4``) the whole set takes about a minute.

To write the views from a layout that was built elsewhere, copy
``6_final.odb``, ``6_final.def`` and ``6_final.v`` into a folder of your own,
give it as ``FLOW_OUT``, and name the two layout files with ``-o`` so that
make does not try to build the layout again::

    make views FLOW_OUT=DIR -o DIR/6_final.odb -o DIR/6_final.def

``make views-check`` then checks the views, and writes its results into
``views/checks``. It takes about four minutes at four threads. As with the
views, each check runs again only when the content of a file that it reads
has changed, and a check that failed runs again on the next call.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Passes when
   * - Constraints read alone
     - The open timer (OpenSTA) reads each hand-off SDC alone with the
       netlist and one corner's SPEF, every driver with a load has wires,
       and ``check_setup`` reports nothing, in both modes at both corners
   * - Models against the block
     - Each model is read alone under the same clocks, budgets, drivers and
       loads, and the worst arc of each port group is tabled next to the
       block's own worst path (``model_vs_block.rst``)
   * - Pin access
     - The router finds a way into every signal pin of the abstract, placed
       in an empty top with 24 um of free area around it, and every way
       leads out through the pin's own edge of the block
   * - Supply straps
     - Every ``VDD`` and ``VSS`` shape of the abstract is an upright M9
       strap, the bump map is the checkerboard described below, and each
       bump has its own net's strap beside its centre on that net's side,
       running on under the whole pad
   * - Pins held
     - Every signal pin of the abstract has the name, direction, layer and
       rectangle that ``flow/pin_places.csv`` gives, which is generated from
       release 1.3's final DEF, and the abstract has no other signal pin

``make views-check-bad`` shows each check failing on a bad input: an SDC
without the input delays of ``arc0_data[5]``, an abstract with
``word_data[3]`` moved 2 um under the obstructions, a bump map with one net
swapped, an abstract with one M9 strap on the wrong net and an abstract with
``ahb_hrdata[7]`` slid ten M5 tracks along its edge.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Period
     - At the block
   * - ``clk``
     - 1176 ps (850 MHz)
     - Core clock. Its pin is at the southwest corner, on M5 at x 3.036 um
       on the bottom edge, 0.5 um long, where the chip's clock spine must
       arrive. Insertion to the latest register or macro pin is 337.7 ps at
       SS and 240.6 ps at FF, with 44.1 ps and 40.2 ps of skew over 27,997
       clock pins. The budgets count from the mean arrival at the
       registers, 306.3 ps at SS and 214.8 ps at FF.
   * - ``hclk``
     - 2500 ps (400 MHz), asynchronous to ``clk``
     - Fabric clock of the AHB-Lite slave. Insertion is 77.1 ps at SS and
       47.8 ps at FF, with 1.9 ps and 1.6 ps of skew over 245 clock pins, and
       the mean arrival is 70.2 ps and 43.6 ps.
   * - Shift
     - 10 ns (100 MHz) on ``clk`` and ``hclk``
     - Scan shift. The trees are the same as above.

The models hold the insertion delays, so you time the block with propagated
clocks and without a latency of your own on its clock pins.

Resets
======

Each reset is asynchronous at the block's pin and is released through a
two-flop synchronizer in its own domain.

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
       Commands written around the reset are described in the Wadi-WFST
       interface, section Resets.
   * - ``hresetn``
     - 8 ``hclk`` cycles
     - The AHB registers return to their reset values and are not sent. The
       core keeps its settings and its stream. Status reads show 0 until the
       first status transfer after the reset.

Both clocks must run while their reset is low. At other times ``hclk`` may
stop. The core decodes on, and settings and status transfers resume when
``hclk`` runs again. The resets may come in any order, and at power-up both
must be applied. The graph-fetch block and the score source must be reset
with ``rst_n``. In ``test_mode`` both synchronized resets are held inactive.

Crossings
=========

Settings go from ``hclk`` to ``clk`` and status comes back through
four-phase handshakes with held data, all inside the block. The block bounds
each path between the domains to one core period (1176 ps) with
``set_max_delay -ignore_clock_latency``, with no hold check, and its own
sign-off meets those bounds. No port path crosses between the clocks: in
both modes and at both corners every port's worst path starts and ends on
the same clock. The models leave out the bounds, because they are exceptions
with ``-to``, and they need none.

What you must constrain at the top:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Constraint
   * - ``rst_n`` and ``hresetn``
     - Treat both as asynchronous: no hold check into them
       (``set_false_path -hold``), and a ``set_max_delay
       -ignore_clock_latency`` of one period of the domain's clock (1176 ps
       for ``rst_n``, 2500 ps for ``hresetn``) from the reset source to the
       pin, as the block does from the pin to its synchronizer. The models
       carry a setup arc to ``clk`` or ``hclk`` on these pins, which you
       must not take as a synchronous budget.
   * - Flat timing with the netlist and a hand-off SDC
     - Keep the four crossing lines of the SDC (two ``set_max_delay`` and
       two ``set_false_path -hold``), but limit them to the block's own
       registers, for example with ``-from`` and ``-to`` on its clock and
       data pins. As written they name the clocks alone and would relax
       your own crossings between ``clk`` and ``hclk``.
   * - Your own paths between ``clk`` and ``hclk``
     - Constrain them yourself. The block adds none at its ports.

Scan
====

There are eight chains. Chains 0 to 6 hold the ``clk`` domain and chain 7
the ``hclk`` domain, so each chain shifts on one clock and needs no lockup
latch. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Each ``clk``
chain starts at a flop in the south band near the clock root and the
``hclk`` chain at the flop nearest its input, so a ``scan_in`` path carries
little clock skew. The scan flop of the kit has only an inverted output, so a
chain inverts when its length is odd.

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - Chain
     - Clock
     - Flops
     - Output
   * - 0, 2, 4
     - ``clk``
     - 3996 each
     - Not inverted
   * - 1, 3, 5, 6
     - ``clk``
     - 3997 each
     - Inverted
   * - 7
     - ``hclk``
     - 239
     - Inverted

Drive ``scan_en`` and ``test_mode`` from the chip's test controller and hold
both at 0 in functional operation. For shift, hold both at 1. ``scan_en``
selects the scan input of every flop through a buffer tree inside the block.
``scan_en`` forces every clock gate open. ``test_mode`` also forces the 15
SRAM clock gates open and holds both synchronized resets inactive. Neither pin has an arc in
either model, because each mode holds it constant. Capture is described
below.

The scan pins lie on the bottom edge: ``scan_en``, ``scan_out[0]`` to
``scan_out[7]`` and ``test_mode`` from x 202.1 um, and ``scan_in[0]`` to
``scan_in[7]`` from x 236.3 um. ``wfst_decoder_pins.csv`` gives their exact
order.

Capture
-------

Stuck-at capture runs with ``scan_en`` at 0 and ``test_mode`` at 1, on
``clk`` and ``hclk`` at the tester's shift period of 10 ns. The block takes
both clocks from its pins and has no test clock of its own, and neither the
specification nor the interface asks for capture at speed, so capture uses
the shift clocks. Every flop then takes its functional input, the SRAM clock
gates are open, the register clock gates open on their entries' writes as
in functional operation, and both synchronized resets are held inactive.

In the netlist ``test_mode`` reaches three cells through buffers and
inverters. Each of them is held constant in capture, as in shift, so no
timing path runs through any of them:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Cell
     - Reaches
     - Held at
   * - Test enable of the clock gates (``scan_en | test_mode``)
     - The test pins of the 15 SRAM clock gates
     - 1
   * - Reset select of the ``clk`` domain
     - The D logic of 8,351 flops and 5 outputs
     - 0
   * - Reset select of the ``hclk`` domain
     - The D logic of 239 flops and 1 output
     - 0

Capture needs its own constraints for these groups of paths:

* Paths into and out of the 13 macros and the flops behind the register
  clock gates, up to release 1.5. The kit's clock gate has only falling
  delays on its conditional arcs, and OpenSTA drops the unconditional arc
  once the gate's test pin is held at 1, so no rising edge reached a macro
  in ``shift`` and the macro input pins were left unconstrained there without
  a finding from ``check_setup``. From release 1.6 the shift constraints,
  like the capture constraints, hold every gate's test pin at 0 in the
  timer, so the clock passes on the open gate's own delay and ``shift``
  times the macros and the gated flops as well.
* Paths between ``clk`` and ``hclk``. Every mode bounds them as asynchronous
  crossings with no hold check. If both clocks capture on the same tester
  edge, hold fails at all 57 endpoints from ``hclk`` to ``clk``, by up to
  181.2 ps at SS and 151.2 ps at FF (one run with both clocks on one edge, on
  the release 1.0 layout), because the ``clk`` tree arrives about
  190 ps (SS) and 140 ps (FF) later than the ``hclk`` tree. You must
  therefore pulse ``clk`` and ``hclk`` in separate capture cycles, and the
  capture constraints keep the crossing bounds of the other modes.

``constraints/capture.sdc`` holds the capture constraints: the shift clocks,
the two pins held by case analysis, the gates' test pins held at 0 for the
timer, and the port budgets and crossings of ``shift``. ``make
capture-timing`` reads ``6_final.v`` with each corner's SPEF and these
constraints in OpenSTA, one corner a session, and writes its results into
``views/checks``. It fails on negative slack, on an endpoint without a setup
check, on a finding of ``check_setup`` and on a ``test_mode`` select that
the case analysis does not hold. A gate input at which a path ends only
because another input of the gate is held is counted apart and does not fail
the check. ``make capture-timing-bad`` shows the check failing with both
clocks at 500 ps.

These figures come from run r36. On release 1.3's layout (run r22) hold was
+20.2 ps (SS) and +0.4 ps (FF).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Capture timing
     - SS
     - FF
   * - Setup, worst slack
     - +987.4 ps
     - +1078.1 ps
   * - Hold, worst slack
     - +27.8 ps
     - +10.4 ps
   * - Endpoints timed
     - 61,922
     - 61,922
   * - Unconstrained endpoints
     - 0
     - 0
   * - Gate inputs blocked by the held selects
     - 21
     - 21
   * - Output pins left unconnected by synthesis
     - 0
     - 0
   * - Timed paths through the ``test_mode`` selects
     - 0
     - 0
   * - Paths into the macros, setup and hold
     - +8957.3 ps, +63.8 ps
     - +9365.2 ps, +13.5 ps
   * - Paths out of the macros, setup and hold
     - +8954.2 ps, +165.7 ps
     - +9275.2 ps, +160.2 ps

The worst setup path is the bound of one core period on the status crossing
(``u_status_cdc.held_data[79]`` to ``dst_data[79]``). The worst hold path
at both corners runs from ``scan_in[0]`` to the scan input of the first flop
of chain 0, as in shift.

Port budgets
============

The budgets are given in the Wadi-WFST interface. Each is counted from the
mean clock arrival at the block's registers, and assumes a
``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each output, in both
modes. With a model you time the ports against the clock at the block's
``clk`` or ``hclk`` pin, so the model's arcs already hold the clock
insertion.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - ``func``
     - ``shift``
     - Clock
   * - Arc requests and arc streams
     - 470 ps
     - 4.0 ns
     - ``clk``
   * - Score stream
     - 590 ps
     - 4.0 ns
     - ``clk``
   * - Committed words
     - 530 ps
     - 4.0 ns
     - ``clk``
   * - AHB-Lite
     - 1250 ps
     - 4.0 ns
     - ``hclk``
   * - ``scan_in[0:6]``, ``scan_out[0:6]``
     - 470 ps
     - 4.0 ns
     - ``clk``
   * - ``scan_in[7]``, ``scan_out[7]``
     - 1000 ps
     - 4.0 ns
     - ``hclk``

Timing models
-------------

Each model is written with its corner's libraries alone, because with
several corners loaded the fast model would take the slow clock-to-output
delays. The ports are driven ideally in the model, so the driver that your
netlist puts on a port is timed by your own design and not counted twice.
Use the ``func`` models for functional timing and the ``shift`` models for
scan shift.

* The setup and hold arcs of the inputs already hold the block's on-chip
  variation derate (5% on cells and wires). The clock-to-output arcs do not:
  apply the derate of your own cells to the block's delay arcs, which leaves
  its setup and hold arcs as they are.
* Inside the block, the paths from and to the SRAM macros are timed on the
  macros' typical-only Liberty, with its delays and its setup and hold values
  derated by 10% at every corner. The block's setup and hold figures at the
  macros are therefore estimates.
* Early (hold) delays stand in the timing groups that have an ``sdf_cond``,
  late (setup) delays in the others.
* ``ahb_hreadyout`` is always 1 and ``ahb_hresp`` always 0, so neither has an
  arc. ``scan_en`` and ``test_mode`` have none either.
* The kit's scan flop checks its scan input whatever ``scan_en`` holds, so the
  functional models also carry setup and hold arcs at ``scan_in``, as the
  block's own timing does. Set a false path to them in functional timing if
  your scan routing is not timed there.
* The ``shift`` models differ from the functional ones at the outputs, where
  ``test_mode`` holds the reset logic: the latest arc request, arc stream and
  score outputs come 73 ps, 199 ps and 55 ps earlier at SS.

Against the block's own worst paths, with the block's derates applied to the
model, every group agrees within 1.0 ps. The table is
``views/checks/model_vs_block.rst`` of the build, and run r14 has the one of
release 1.0. Up to release 1.3 the models were up to 11.8 ps pessimistic on
the latest AHB read data and 4.2 ps on the word inputs' setup. The router
that writes the models timed two inputs of a gate that share one net as
switching together, while the sign-off timer times each alone, and release
1.3's netlist has about 30,000 such gates (one OA332 on the ``ahb_hrdata[7]``
path took 81.2 ps in the model against 70.3 ps at sign-off). The models are
now written with each input timed alone.

Constraints and parasitics
--------------------------

The hand-off SDC files are written by the timer after it has read the
project's constraints with both corners loaded, the routed wires extracted
and the clock trees built. Each port budget is set against the clock pin of
one plain flop of its clock, not behind a clock gate, whose arrival is the
closest to the mean arrival that the budgets count from (``-reference_pin``):

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Clock
     - Reference flop
     - SS, ps (mean)
     - FF, ps (mean)
   * - ``clk``
     - ``gen_bank[2].u_bank.issue_cand_q[27]$_DFFE_PP_/CLK``
     - 302.5 (301.5)
     - 209.6 (210.6)
   * - ``hclk``
     - ``u_status_cdc.dst_data[91]$_DFFE_PP_/CLK``
     - 70.1 (70.1)
     - 43.6 (43.6)

The port drivers name the cell alone, not its library, so that the file
reads at either corner. The file needs no other script. The reasons for the
exceptions are not carried over, and you find them in the constraint files of
the project.

The kit has one set of extraction rules, so the two SPEF files hold the same
wires. For flat timing, read the netlist and a SPEF file under the block's
instance (``read_spef -path``).

Abstract
========

Every layer that the block uses, M1 to M9 and the threshold implants, is
closed over the whole outline, so nothing of yours can cross the block.
``VDD`` and ``VSS`` are the M9 straps of the grid, which run over the full
height of the core.

You must place the block with its origin on a multiple of 0.048 um in x and
y, so that its M4 and M5 pins lie on the platform's routing tracks. Off that
grid the router finds no access to the pins. On that grid, with free area
around the block, the router reaches all 470 signal pins from outside: the
bottom and top pins from below and above on M5, the right-hand pins from the
east on M4. Keep the area just outside each pin free of your own wires on
the pin's layer.

Bumps, grid and pad keep-outs
=============================

The bump map that the grid is built for is ``flow/bumps.csv``: 25 bumps on a
50 um grid from (25, 25), 13 VDD and 12 VSS in a checkerboard with VDD at
(25, 25).

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - Layer
     - Width, um
     - Pitch of a pair, um
     - Placement
   * - M9 (vertical)
     - 1.6
     - 6.25
     - A pair under each bump column, centred 1.56 um left (VDD) and right
       (VSS) of the bump centre, and seven more pairs between columns
   * - M8 (horizontal)
     - 1.6
     - 6.25
     - As M9, under each bump row, VDD below and VSS above the centre

The two straps of a pair leave a gap of 1.52 um, so a bump centre lies in
the gap, 0.76 um from each. A bump pad about 16 um wide covers two straps of
its own net in full and parts of others, and straps of the other net lie
under it too. The pad's vias must land on its own net's straps alone: under
a VDD pad the VSS straps are keep-outs for vias, and under a VSS pad the VDD
straps.

Power and IR drop
=================

Each figure rests on the SRAM power figures of the requirements and is an
estimate.

The workload's peak power is 71.1 mW.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Static IR drop
     - VDD
     - VSS
   * - At the workload's power (limit 2.4%)
     - 1.70%
     - 1.22%
   * - At 1.25 times that power (limit 3%)
     - 2.12%
     - 1.52%

Pin order
=========

``wfst_decoder_pins.csv`` has one row for each signal pin. The supply pins
are not listed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Meaning
   * - ``port``
     - Port and bit
   * - ``direction``
     - ``input`` or ``output``
   * - ``edge``
     - ``bottom``, ``right``, ``top`` or ``left``
   * - ``layer``
     - Layer of the pin shape
   * - ``x_um``, ``y_um``
     - Centre of the pin shape from the block's origin
   * - ``order``
     - Place along the edge from 1, west to east on the bottom and top
       edges, south to north on the left and right edges

Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - State
   * - Hold at FF
     - The block has +9.9 ps of margin in both modes, on an arc stream
       input. Flat timing at a top can read a few ps worse hold than the
       block alone.
   * - Scan capture
     - Capture runs at 10 ns on both clocks and is timed by its own
       constraints (``make capture-timing``), with +27.8 ps (SS) and +10.4 ps
       (FF) of hold margin. ``clk`` and ``hclk``
       must capture in separate cycles, because the paths from ``hclk`` to
       ``clk`` missed hold by up to 181.2 ps on the release 1.0 layout when
       both clocks captured on the same edge.
   * - Sustained rate and fetch latency
     - The lowest rate of the workload's five graphs is 1.440 arcs per
       cycle at the 32-cycle fetch latency, 1.379 at 48 and 1.273 at 64
       cycles. All 25 graphs of the same shape reach 1.2 at 32 and 48 cycles
       (lowest 1.277 and 1.237), and over streams of 200 frames graphs 14,
       25 and 1 give 1.267, 1.263 and 1.513 at 32 cycles and 1.252, 1.253
       and 1.443 at 48. At 64 cycles graphs 14 and 25 fall below 1.2 (run
       r24). Budget the graph-fetch block for 48 cycles or less.
