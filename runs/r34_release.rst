====================
r34: release 1.6
====================

``make signoff`` ran as one command from a clean checkout of commit 37cbccb
with an empty build folder, at eight threads: every stage to the GDS and
the views with their checks, the whole sign-off, and the project's own
checks on the final layout. ``signoff run signoff/wfst_decoder.toml
--release`` then ran on that layout. The final DEF is the same to the byte
as the one of run r32, whose figures run r33 recorded.

Verdicts
========

``make signoff`` took 84 minutes. Its sign-off::

    PASS  gatesim      24 of 24 items passed, 2568 s
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN wfst_decoder (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks then passed::

    own-checks: scan-shift PASS in 191 s
    own-checks: xcheck PASS in 1 s
    own-checks: xcheck-netlist PASS in 3 s
    own-checks: check-vt PASS in 15 s
    own-checks: ir-report PASS in 1 s
    own-checks: graph-rates PASS in 1172 s
    own-checks: stream-rate PASS in 56 s
    own-checks: spares PASS in 6 s
    own-checks: PASS

and the target stopped in the clock report of the tree stage::

    clock_report: build/flow/4_1_cts.odb, func mode, SS corner
    clock_report: wires estimated from the placement
    clock_report: func SS clk: 27997 pins, insertion 323.2 ps, skew 31.7 ps, slew 61.5 ps
    FAIL clk clock pin slew 61.5 ps over 60.0 ps

The slowest edge belongs to a flop of a survivor-queue entry, whose 11 flops
one gate copy drives within the 12 um split. On the routed layout the same
report reads 53.2 ps at SS and 29.1 ps at FF in both modes, and sign-off's
clock check reads 32.8 ps at TT, so the miss is the tree stage's estimate.
A narrower split would change the layout; it was not rebuilt in this
release, and the item is listed in ``signoff/pending``.

The release run on the same layout took 49 minutes::

    FAIL  mutants      1 of 2 items passed, 2787 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  gatesim
    PASS  record
    SIGNOFF FAIL wfst_decoder (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars allow no open item, so the listed mutant row fails there.
Every other check passed, the record check among them, within 2% of run
r33's figures.

Before that, the views' checks passed in the same run: every hand-off SDC
read alone is clean, the models agree with the block, all 470 pins sit at
their held places, and the abstract and the pin order equal release 1.5's.
The scan capture check reads +984.3 ps of setup at SS and +12.0 ps of hold
at FF. CI (``.ci/run`` on a clean clone of commit 37cbccb with an empty
home) passed in 62 minutes at low priority beside this run.

Against release 1.5
===================

=====================================  ===================  ===================
Figure                                 Release 1.5 (r30)    Release 1.6 (r34)
=====================================  ===================  ===================
Placed utilization (floorplan check)   58.1%                54.1%
Final utilization                      58.8%                58.1%
Standard cell area (sign-off)          20,099.7 um2         19,707.8 um2
Cells after synthesis (sign-off)       115,911              91,424
Cells in the final layout              136,079              120,734
Power, peak workload (estimate)        80.05 mW             70.27 mW
Clock network / registers              10.27 / 25.09 mW     15.54 / 9.81 mW
Other logic / macros (Liberty)         4.50 / 16.70 mW      4.72 / 16.71 mW
Static IR drop VDD / VSS               1.72% / 1.24%        1.64% / 1.26%
Setup, SS                              +111.2 ps            +123.6 ps
Hold, FF                               +10.9 ps             +10.7 ps
Clock insertion / skew, SS             312.6 / 54.2 ps      301.6 / 25.5 ps
Coverage, lines / branches             99.3% / 98.0%        99.3% / 98.0%
Mutants, all / control                 26 / 19              25 / 17 (open)
=====================================  ===================  ===================

The register clock gates drive 19,280 of the 28,227 flops (68%). In the
peak workload the registers draw 9.8 mW against 25.1 mW, and the clock
network 15.5 mW against 10.3 mW, of which the 3,770 gates take 4.4 mW.

The picture shows the final layout with the 823 spare cells marked in red:
the east cluster in the bank channel, the west cluster beside the
stabilizer and the south cluster beside the status crossing, each placed at
the centroid of its units' cells.

.. image:: r34_spares.png
