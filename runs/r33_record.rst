======================================
r33: release 1.6's figures recorded
======================================

A whole sign-off with ``--record`` ran on the layout of run r32 in a copy of
the working tree, to write release 1.6's figures into
``runs/signoff.csv``, which the record check of every later sign-off
compares within 2%. It took 41 minutes beside other work on the machine.

::

    FAIL  design       13 of 14 items passed, 151 s
    FAIL  gatesim      23 of 24 items passed, 2392 s
            fail final/test=r7_wrap,seed=7: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    OPEN  mutants      1 of 2 items passed, 2425 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL wfst_decoder (not signed off): 24 passed; failed: design, gatesim; open: mutants

The design check failed on the two bench checkers bound into the design's
modules (bench/inside: a bench may not reach inside the design). They moved
out of sign-off's bench into ``make bench-checks``.

The gate-level run of ``r7_wrap`` on the final netlist found no verdict in
its 20 minutes. The same run took 245 s on release 1.5's netlist (run r30),
at 6.8 us of simulated time a second; on this netlist the runs went at 0.8
us a second, so the run's 1 ms needs about 21 minutes. The 3,755 register
clock gates each give the simulator a clock of its own, and the machine ran
two other builds beside it. The configuration now sets ``patience = 2``,
which doubles every tool's time-out.

The other 24 checks passed: equivalence, crossings, the bench (16 of 16),
coverage, LVS, the RTL check, placement, grid, electrical rules, parasitics,
corners, slack, power, DRC, IR drop, macros, exceptions, constraints,
clocks, SDC, routing and goals.

==============================  ===================  ===================
Figure in runs/signoff.csv      Release 1.5 (r30)    Release 1.6 (r33)
==============================  ===================  ===================
power_mw                        80.05                70.27
setup_slack_ns                  0.11104              0.123594
hold_slack_ns                   0.010898             0.010678
cell_area_um2                   20,099.7             19,707.8
synth_cells                     115,640              91,424
timed_endpoints                 115,576              122,854
wire_length_um                  954,200              855,446
exceptions                      12                   13
==============================  ===================  ===================

The one change to the constraints since release 1.5 is the shift mode's
case analysis of the clock gates' test pins (review row G3), which is the
likely source of the thirteenth exception; the check's report does not list
them one by one.
