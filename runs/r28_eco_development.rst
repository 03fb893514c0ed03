=====================================
r28: ECO 2 stages on release 1.4
=====================================

ECO 2 makes FRAME_LOAD's cycle field count the window's busy cycles. These
runs took the ECO's stages, last run on release 1.1 (run r17), to release
1.4's routed database in the working tree (the layout of run r25, equal to
r26's) and to a layout that passes the sign-off command's frozen,
equivalence, timing, layout and deck checks. Each finding below changed a
stage before the next run. All runs used 8 threads.

The patch
=========

The specification's text was reviewed before the patch was written (rows P1
to P4). The RTL patch adds the frame sequencer's wait output and one
register in ``status_counters``. Synthesis of the patched copy gives 115,924
cells against 115,653. The unit bench ``frame_load_tb`` passes on the
patched counter and fails on release 1.4's at its first window with waits
(``frame_load busy count 0028, expected 001c``). The patched testbench
passes all twelve runs in 16.5 s on the patched copy, and its runs
``resets`` and ``restart`` (which now holds the gap streams) fail on release
1.4's RTL.

.. code-block:: text

   endpoints: 29591 old, 29592 new, 33 changed
   registers: 1 new, 0 removed, 32 existing with a new cone, 13 with another master (kept as placed)
   gates to copy: 83 of 87669 in the new netlist (87399 in the old), 83 nets, 325 connections
   gates of the start layout read in place of a copy: 24, for 25 nets of the new netlist

A read of the reset tree at its source
======================================

The first layout's flow timing read 98.1 ps of setup slack at SS, against
107.6 ps for release 1.4. The worst path ran from the core reset
synchronizer to ``arc1_ready``. The synchronizer's output had driven one
gate beside it (0.6 fF, 47 ps). A copied AND gate, 103 um away beside the
status counters, now loaded it too (14.3 fF, 103 ps), because synthesis of
the patched copy shares the reset term with other logic and the cone copy
read it at its source, where the start layout has a buffer tree instead.
Every path through the reset tree lost about 55 ps.

A move of each new read to the nearest copy of its net behind buffers and
inverter pairs changed nothing for that read, because the source feeds an
AND gate first. The cone comparison now also stops at any new net whose
simulated function and leaves equal a gate output that is already placed,
and the copy reads that gate. The second run read 24 such gates and setup
came back to 104.6 ps, with the same worst path as release 1.4.

The equivalence check then failed on the 16 bits of FRAME_LOAD's busy field.
The index had been built from release 1.4's synthesized netlist, but the
layout's repair had moved an inversion: gate ``_167824_`` is an inverter of
``_080042_`` in that netlist, and in the layout its input is an inverted
copy of ``_080042_``, so it drives the complement. The index is now built
from the start layout's own netlist (``6_final.v``). The next run passed the
equivalence check (6 of 6), and a simulation of the 33 changed endpoints
against the patched copy's netlist agreed in 1,024 patterns.

.. code-block:: text

   eco_netlist: copied 83 gates and 1 registers with 0 tie cells, reconnected 33 endpoints,
     removed 79 cells (0 registers, 79 swept), 83 new nets, 128 nets changed
   eco_place: 6 start nets changed by 33 reads from nearer copies
   eco_clock: connected 1 flops, added 0 leaf buffers, changed 1 clock nets, worst leaf slew 32.9 ps
   eco_scan: stitched 1 flops into 8 chains, lengths 3996 3996 3997 3996 3997 3996 3997 239
     -> 3996 3996 3997 3996 3997 3997 3997 239
   eco_route: routed 133 nets, 0 more after pin access failures, 0 router violations
   eco_repair: added 5 cells, rerouted 10 nets, 0 router violations, setup 104.6 ps at SS, hold 11.7 ps at FF
   eco: 150 s from the start database to the GDS

Sign-off checks on the last layout
==================================

.. code-block:: text

   PASS  frozen       11 of 11 items passed
           note: placement: frozen.except allows 79 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=80.053 setup_slack_ns=0.11118 hold_slack_ns=0.010898

The ECO's views passed ``make eco-views-compare``: all 470 pins equal
``flow/pin_places.csv``, and the LEF abstract and the pin order equal release
1.4's. The sign-off command's design check allows twelve bench runs, and the
testbench's new gap run made thirteen, so the gap streams now run at the end
of the ``restart`` run.

The busy count's peak
=====================

``make eco-busy-peak`` ran the workload's five seeds (25 graphs) and the
200-frame streams of graphs 14, 25 and 1 at fetch latencies of 32, 48 and 64
cycles with a monitor bound into the counter. No count saturated. The
largest was 1,178 (graph 1's stream at 64 cycles), against 1,006 for the
workload at 32 cycles.

What failed or went unchecked
=============================

The first equivalence failure is above. The picture (``r28_eco.png``) marks
the ECO's cells in red: most sit beside the status counters in the south
band, and a few beside the frame sequencer, the score loader and the lanes,
whose signals the wait reads. The whole sign-off of this layout is run r29.
