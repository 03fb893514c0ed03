=============================================
r35: word count and SRAM check derate, layout
=============================================

Two changes went into one new layout on the frozen outline with the pins
held. The word output now counts WORDS as records enter the word FIFO, and
the derate constraints now scale the SRAM macros' setup and hold values by
10%, as well as their delays. Both change the inputs of synthesis, so the
flow ran from synthesis to the GDS and the views at eight threads in the
working tree (commits 939ab01 and 39b5001), and a sign-off without the
function group ran on the result with ``--record``.

Why a new run and not an ECO
============================

The derate is read by synthesis, repair, hold fixing and every timing view,
so the frozen scripts would no longer rebuild release 1.6's database from
the changed constraints, and an ECO would have to repair hold at the macros
on a database whose own constraints say otherwise. The word count is one
counter's enable. A new run from the changed sources gives one database that
its own constraints describe, at the cost of a new placement and tree.

The check derate
================

``runs/r35_macro_inputs.tcl`` reports the worst setup and hold path into any
of the 1,208 macro inputs, with the checkout's own constraints, on a tree
stage database with estimated wires or a final one with its SPEF. It runs as
the flow's stages do (``PNR_RUN`` in ``tools/tools.mk``), with ``PROBE_DB``,
``PROBE_CORNER`` and, for a final database, ``PROBE_SPEF`` set. On release
1.6's tree stage (rebuilt from commit 37cbccb) the macros' check values
stand as written::

     -50.0 1368.2   library setup time        SS, 115.3 ps of slack
      50.0  261.0   library hold time         FF, 13.1 ps of slack

With the check derate every mode and corner reads 55 ps. On this run's
tree stage and final layout::

     -55.0 1400.4   library setup time        SS, tree stage, 116.6 ps
      55.0  279.7   library hold time         FF, tree stage, 11.9 ps
     -55.0 1384.9   library setup time        SS, final, 120.5 ps
      55.0  253.1   library hold time         FF, final, 13.4 ps

The worst final paths end at the backpointer SRAM. The check derate takes
5 ps from each check, and the layout meets it without a miss. The hand-off
SDC carries the check derate beside the delay derate.

Sign-off
========

::

    PASS  size         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    ERROR goals        2 of 3 items passed
            error sustained_arcs_per_lane: this run measured no figure bench_sustained_arcs_per_cycle
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL wfst_decoder (not signed off): 21 passed; failed: goals

The run left out the function group (lock, design, bench, coverage, mutants
and gate-level simulation), so the goal on the bench's rate had no figure,
and the bench figures in ``runs/signoff.csv`` stay release 1.6's. The
function group ran on its own on the RTL: lock, design and bench passed,
and the mutants stand at 25 of 30 and 17 of 20 with release 1.6's
survivors. The word output's unit bench passes and fails on release 1.6's
word output at the WORDS count (``make unit-bad``).

The worst hold path at FF, +9.9 ps in both modes, runs from ``arc1_data[51]``
to a lane flop and has nothing to do with the macros. The layout's own timer
read +12.0 ps as its worst hold after the hold fixing, on another path (a
scan hop between two bank buffer entries), against the 12 ps margin.

The clock tree
==============

The tree stage's clock report now fails on insertion at 351.5 ps, on wires
estimated from the placement, against 350 ps. The final layout reads 337.7
ps and 44.1 ps of skew. The tree stage split the register gates into 4,250
copies against 3,755 in release 1.6, because the placer spread the gated
flops more widely from the new netlist (190 cells fewer after synthesis).
The arrivals at the tree's buffer outputs on the tree-stage databases of
both releases (release 1.6 rebuilt from commit 37cbccb to the tree stage,
where its report again read 323.2 ps and 61.5 ps of slew):

==========================  ===================  ===================
Tree stage, SS, estimated   Release 1.6          This run
==========================  ===================  ===================
Register gates after split  3,755                4,250
Bank tap, latest leaf       313.8 ps             346.4 ps
Lane tap, latest leaf       319.8 ps             333.9 ps
Store tap, latest leaf      302.7 ps             347.0 ps
Tap pads                    none                 lane and store taps
Hold cells                  8,112                10,445
Hold cells at macro inputs  154                  127
==========================  ===================  ===================

The subtrees below the taps grew by up to 31 ps, and the lane and store
taps were padded to match the bank tap. The larger skew gave more hold
fixing, 2,333 cells more, and the macros' hold derate none of it: fewer
hold cells end at macro inputs than before. The tree was not changed in
this release, and the tree stage's report stays in ``signoff/pending`` with
the new figure.

Against release 1.6
===================

=====================================  ===================  ===================
Figure                                 Release 1.6 (r33)    This run (r35)
=====================================  ===================  ===================
Setup, SS, func                        +123.6 ps            +114.5 ps
Hold, FF, both modes                   +10.7 ps             +9.9 ps
Macro inputs, setup SS / hold FF       with 50 ps checks    +120.5 / +13.4 ps
Power, peak workload (estimate)        70.27 mW             71.05 mW
IR drop VDD, at 1.25 times (estimate)  2.04%                2.12%
Clock insertion / skew, final, SS      301.6 / 25.5 ps      337.7 / 44.1 ps
Mean arrival at port registers, SS     270.9 ps             306.3 ps
Cells after synthesis (sign-off)       91,424               91,234
Cells, tree stage / final              116,809 / 120,734    119,217 / 124,612
Standard cell area (sign-off)          19,707.8 um2         20,136.7 um2
Placed / final utilization             54.1% / 58.1%        54.2% / 58.9%
Wire length                            855,446 um           880,976 um
SLVT share                             4.8%                 5.0%
Scan capture, setup SS / hold FF       +984.3 / +12.0 ps    +987.4 / +10.4 ps
Router markers, DRC, LVS               0, 0, clean          0, 0, clean
=====================================  ===================  ===================

Global routing had no overflow. The views' checks passed: every hand-off
SDC read alone, the models against the block, the 470 pins at their held
places, and the LEF abstract and pin order equal to release 1.5's.

Not run here: the gate-level simulations, coverage, the scan shift
simulation, the four-state checks and the rate benches, which the clean
checkout's ``make signoff`` runs.
