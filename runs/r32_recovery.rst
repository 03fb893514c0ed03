=========================================
r32: area and power recovery, release 1.6
=========================================

This record covers the layout work of release 1.6 on the frozen outline,
from the causes that run r31 named: none of the 28,227 flops behind a clock
gate (the registers drew 25.1 mW of 80.1 mW), hold multiplexers and QN
inverters of up to 4,065 um2, the scan swap's 2,057 um2 and the placer's
own buffering of 558 um2. Each attempt ran from the working tree in a build
folder of its own at eight threads. The layout figures at the end come from
the last attempt, built with the flow's stages from the sources that commit
66e84d5 holds (its floorplan check still had the ceiling of 60%, which
changes no stage), and from sign-off's ``--only
slack,electrical,power,ir``.

Register clock gates
====================

Every queue and list entry that takes one write a cycle became a register
behind its own clock gate (the specification's Register clock gates). The
gate opens on the entry's write, so no cycle changes, and the hold
multiplexer in front of each flop goes. Synthesis fell from 29,090 to
27,012 um2 and from 115,653 to 91,437 cells, and the floorplan check's
placed figure from 58.1% to 54.1%.

The clock tree took five tries, judged at the tree stage on the placement's
wires (SS, ``func``):

==========================================================  ============  ======  ====================
Tree                                                        Insertion     Skew    Result
==========================================================  ============  ======  ====================
Release 1.5                                                 313 ps        54 ps   within limits
Gates as sinks of the tap trees, gated nets left unbuilt    1,191 ps      908 ps  slew 1,363 ps
Gates taken off, hung one level above the nearest leaf,     1,324 ps      1,040   upper nets overloaded
lifted while late
Gated nets built in the same call as the taps               505 ps        249 ps  not balanced
Gated nets built first, then the taps                       382 ps        43 ps   insertion over 350
Gates split into copies of at most 20 flops within 12 um    327 ps        30 ps   slew 61.5 ps at 16 um
Same, 12 um                                                 302 ps        26 ps   within limits (routed)
==========================================================  ============  ======  ====================

The cause in every failed try was the gate's own branch: a gate with a tree
below it is one level deeper than a leaf buffer, and the tree builder
delayed every ungated branch to match it (the latest pin was an ungated
bank flop at 382 ps). Split into copies that each drive their flops
directly, a gate costs about what a leaf buffer does. The 642 gates became
3,755, which take 4.4 mW of their own.

A review of the change (rows G1 to G8 of the design review) found that the
shift constraints left every gated flop without a clock in the timer, that
capture opened every gate and left the write decodes untested, and that an
SRAM gate could be hung below a register gate. All three were fixed before
this layout.

Three attempts at 53%
=====================

==========================================================  ===============  =====================================
Attempt and cause                                           Placed (check)   Result
==========================================================  ===============  =====================================
Register clock gates (hold multiplexers, r31)               58.1% to 54.1%   kept
Placer's buffering not kept (8,280 buffers, 558 um2, r31)   54.1% (-61 um2)  kept; the repair stage added 4,306
                                                                             buffers (430 um2) on the placed wires
Gated registers hold the complement, so the QN output       synthesis        not kept: 27,371 um2 against 27,012,
gives the true value without an inverter (19,102                             the inverters grew from 14,797 to
inverters, r31)                                                              20,139
==========================================================  ===============  =====================================

With the spare cells (79 um2) the design places at 54.1%, 1.1 points over
the target, which stays open with that figure. What holds it there is
measured: the scan flops are 10,280 um2 of the 17,732 um2 of cells, the
stabilizer's 4,096 walk tags cover every backpointer entry (the walks reach
entry 2047), and ``make occupancy`` found the bank queues, lane FIFOs,
commit and survivor queues, bank buffers and allocation slots at their full
depths over the 25 graphs and the 200-frame streams at 32, 48 and 64
cycles. Only the word FIFO (1 of 16) has room, and its 12 spare entries are
about 0.3 points.

Figures
=======

Sign-off's lines on the last attempt's layout::

    PASS  electrical   13 of 13 items passed, 647 s
    PASS  slack        36 of 36 items passed, 649 s
    PASS  power        4 of 4 items passed, 1031 s
    PASS  ir           2 of 2 items passed, 1369 s
    figures: power_mw=70.275 period_ns=1.176 setup_slack_ns=0.12359 hold_slack_ns=0.010678

The power split (``flow/power_report.py`` on sign-off's per-instance power):

=====================  ==============  ==============
Part, mW               Release 1.5     This layout
=====================  ==============  ==============
Clock network          10.269          15.542
Registers              25.091          9.807
Other logic            4.496           4.718
Macros (Liberty)       16.698          16.707
SRAM figures           23.500          23.500
Total (estimate)       80.053          70.275
=====================  ==============  ==============

=====================================  ===================  ===================
Figure                                 Release 1.5 (r30)    This layout
=====================================  ===================  ===================
Cells after synthesis                  115,924              91,437
Cells in the final layout              136,079              120,734
Placed utilization (floorplan check)   58.1%                54.1%
Final utilization                      58.8%                58.1%
Setup, SS                              +111.2 ps            +123.6 ps
Hold, FF                               +10.9 ps             +10.7 ps
Clock insertion / skew, SS             312.6 / 54.2 ps      301.6 / 25.5 ps
Static IR drop, VDD                    1.72%                1.64%
=====================================  ===================  ===================

The clock gates' hold cost shows in the final layout: 11,891 hold cells
against 3,750, because the shift constraints now time the scan hops between
flops behind different gates. They draw 0.3 mW.

Mutants
=======

Sign-off's function group on the gated RTL (bench 16 of 16, workload 1.44)
caught 25 of the 30 mutants of the whole draw, against the bar of 26, and 17
of 20 in control logic. Four survivors are release 1.5's. The new one,
mutant 8, inverts the clock at the gate of free-list entry 42, which then
takes its write half a cycle early. The list pops only while it holds an
entry, so no read of that entry falls in the half cycle, and no port
differs in a zero-delay simulation. Two control survivors sit in the walk
tags' group logic (a group that takes every mark, a group that loses its
marks).

Two checkers bind into the design under the testbench (``make
bench-checks``): every gated register changes only at a rising edge of its
clock, and the walk tags equal one array with the same clears and marks.
Each was seen to fail on a copy of the RTL with the fault put in by hand: an
inverted gate clock in every gated register failed all twelve runs, and tag
group 55 taking every mark failed four of them. Sign-off's design check
fails a bench that reaches inside the design (bench/inside), so the
checkers run outside sign-off, and its mutant runs simulate a flattened
netlist in any case. The count stays at 25 and the item is listed as
open.

Not run on this layout: the whole sign-off, the own checks and the views'
timing checks, which the release run covers.
