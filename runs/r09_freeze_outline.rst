==========================================================
r09: frozen RTL on the freeze outline, whole sign-off
==========================================================

Run r09 took the frozen RTL (commit a6839f2, review findings F4 and F5
fixed) through every stage on the outline that 53% utilization gives, and
the sign-off command ran whole on commit 2d38407 with ``--record`` (8 cores,
47 minutes). Verdict: SIGNOFF OPEN, 27 checks passed, mutants open. The
testbench of that commit was the one before the new directed cases, so the
mutant figure is not the frozen design's (run r10 has it).

.. image:: r09_routed.png

Outline and floorplan
---------------------

The outline comes from the 29,482 um2 of cells and macros that r08 placed,
at 53%: a core of 236 by 236 um from (2, 2) and a die of 240 by 240 um. The
regions were redrawn on it with wider channels, the risers and taps moved to
the new channels and to y 120, and the placement density lowered from 0.72
to 0.65, since the core now has room to spread the cells. The frozen RTL
placed at 53.3% (29,633 um2).

The first global route on the new outline left one overflowing gcell edge
on M2, at the east pin edge of bank column A where the 0.48 um slot between
bank 0 and bank 1 opens. Closing the slots between stacked macros to
global routing below M5 did not remove it, because the crowding was at the
pins at the ends of both banks. The two banks of each column now stand
2.4 um apart, which left no overflow.

Grid
----

On the first outline the drop was 4.03% (VDD) and 5.01% (VSS) against 2.4%,
with an average drop of 2.9% on VDD: the whole mesh was too resistive, not
only its edges. M8 and M9 carried one VDD and one VSS strap every 50 um. They
now carry a pair every 12.5 um, one pair under each bump row and column with
the straps 3.12 um either side of the bump centre (pdngen needs a pitch of at
least twice the strap plus its spacing, which the 4 um offsets broke), and
three pairs between. The freeze outline also holds 25 bumps in place of 16,
with a bump row within 15 um of every edge. A trial on the old RTL gave
2.13% and 2.34%; this run gives 2.09% and 2.36%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 (d083a85)
     - r09 (2d38407)
   * - Outline, utilization placed
     - 205 um, 74.0%
     - 240 um, 53.3%
   * - Worst setup, func SS, ps
     - +113.8
     - +128.9
   * - Worst hold (FF), ps
     - +8.2
     - +6.8
   * - Global route overflow, router markers, DRC
     - 0, 0, 0
     - 0, 0, 0
   * - IR drop VDD / VSS at the workload's power (estimate)
     - 4.03% / 5.01%
     - 2.09% / 2.36%
   * - IR drop at 1.25 times the power, project script (estimate)
     - not run
     - 2.62% / 2.96% against 3%
   * - Power (estimate)
     - 71.4 mW
     - 71.3 mW
   * - Clock insertion / skew at SS, project script on the final layout
     - 288 ps / 35 ps
     - 310 ps / 48 ps
   * - Cells after synthesis, wire length
     - 97,544, 763,125 um
     - 97,263, 850,536 um
   * - Mutants, all / control (testbench before the new cases)
     - 24 of 30 / 19 of 20
     - 23 of 30 / 19 of 20

Excerpt::

  PASS  ir           2 of 2 items passed, 1539 s
  PASS  slack        36 of 36 items passed, 1085 s
  OPEN  mutants      1 of 2 items passed, 1957 s
          fail all: 76.667 % (at least 85), 23 of 30 caught
  SIGNOFF OPEN wfst_decoder (not signed off): 27 passed; open: mutants

The worst drops sit at macro supply pins, the count SRAM of ``ref_counter``
on VDD (13.2 mV) and a bank 2 table on VSS (14.9 mV), where the current
reaches M4 pins through M5 straps 0.12 um wide. VSS keeps 0.04 points of
margin at the workload's power. The worst hold path at FF (+6.8 ps) is a
bank's write data into its table SRAM. The project's own checks passed on
this layout: scan shift through all eight chains, the four-state reset
simulation, SLVT at 0.7% of 107,617 cells, the IR script at 1.25 times the
power, and the clock report (310 ps insertion, 48 ps skew, 53 ps slew at
SS).

One mutant that r08 caught survived here: an inverted propagate term in
lane 1's carry-lookahead sum (``rtl/arc_lane.sv``, line 59). The frozen lane
no longer feeds the sum's carry out to a saturating select, so a fault that
reaches only the top bit changes no output, which is the likely reason. The
proof did not decide it in its time, so it counts as a survivor.
