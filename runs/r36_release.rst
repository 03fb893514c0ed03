====================
r36: release 1.7
====================

``make signoff`` ran as one command from a clean checkout of commit 4689346
with an empty build folder, at eight threads: every stage to the GDS and
the views with their checks, the whole sign-off, and the project's own
checks on the final layout. ``signoff run signoff/wfst_decoder.toml
--release`` then ran on that layout. The final DEF is the same to the byte
as the one of run r35, whose figures are recorded in ``runs/signoff.csv``.

Verdicts
========

``make signoff`` took 113 minutes. Its sign-off::

    PASS  gatesim      24 of 24 items passed, 3427 s
    OPEN  mutants      1 of 2 items passed, 3268 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN wfst_decoder (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks then passed::

    own-checks: scan-shift PASS in 248 s
    own-checks: xcheck PASS in 0 s
    own-checks: xcheck-netlist PASS in 5 s
    own-checks: check-vt PASS in 21 s
    own-checks: ir-report PASS in 0 s
    own-checks: graph-rates PASS in 1669 s
    own-checks: stream-rate PASS in 84 s
    own-checks: spares PASS in 7 s
    own-checks: PASS

and the target stopped in the clock report of the tree stage::

    clock_report: build/flow/4_1_cts.odb, func mode, SS corner
    clock_report: wires estimated from the placement
    clock_report: func SS clk: 27997 pins, insertion 351.5 ps, skew 40.1 ps, slew 53.2 ps
    FAIL clk insertion 351.5 ps over 350.0 ps

The final layout's report reads 337.7 ps of insertion and 44.1 ps of skew
at SS, and sign-off's clock check passed. The item is listed in
``signoff/pending``, and run r35 gives its cause.

The release run on the same layout took 68 minutes::

    FAIL  mutants      1 of 2 items passed, 3393 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  gatesim      24 of 24 items passed, 3493 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL wfst_decoder (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars allow no open item, so the listed mutant row fails there.
Every other check passed, the record check among them, within 2% of run
r35's figures.

Before the sign-off, the views' checks passed in the same run: every
hand-off SDC read alone is clean, the models agree with the block within
1.0 ps, all 470 pins sit at their held places, and the abstract and the pin
order equal release 1.5's. The scan capture check reads +987.4 ps of setup
at SS and +10.4 ps of hold at FF. CI (``.ci/run`` on a clean clone of
commit 4689346 with an empty home) passed in 76 minutes at low priority
beside this run.

The word output's unit bench passes on the release's RTL and fails at the
WORDS count on release 1.6's word output, within ``make ci``.

Against release 1.6
===================

=====================================  ===================  ===================
Figure                                 Release 1.6 (r34)    Release 1.7 (r36)
=====================================  ===================  ===================
Placed / final utilization             54.1% / 58.1%        54.2% / 58.9%
Standard cell area (sign-off)          19,707.8 um2         20,136.7 um2
Cells after synthesis (sign-off)       91,424               91,234
Cells in the final layout              120,734              124,612
Power, peak workload (estimate)        70.27 mW             71.05 mW
Clock network / registers              15.54 / 9.81 mW      16.18 / 9.82 mW
Static IR drop VDD / VSS               1.64% / 1.26%        1.70% / 1.22%
Setup, SS                              +123.6 ps            +114.5 ps
Hold, FF                               +10.7 ps             +9.9 ps
SRAM inputs, setup SS / hold FF        with 50 ps checks    +120.5 / +13.4 ps with 55 ps
Clock insertion / skew, SS             301.6 / 25.5 ps      337.7 / 44.1 ps
Scan capture, setup SS / hold FF       +984.3 / +12.0 ps    +987.4 / +10.4 ps
Rates, five / 25 graphs / streams      1.440, 1.277, 1.263  1.440, 1.277, 1.263
Coverage, lines / branches             99.3% / 98.0%        99.3% / 98.0%
Mutants, all / control                 25 / 17 (open)       25 / 17 (open)
=====================================  ===================  ===================

The SRAM figures rest on the macros' typical-only Liberty and are
estimates. Run r35 gives the causes of the clock tree's and the hold
figures' changes.

The picture shows the final layout with the 823 spare cells marked in red.
It is the picture of run r35, whose layout this run rebuilt to the byte.

.. image:: r35_layout.png
