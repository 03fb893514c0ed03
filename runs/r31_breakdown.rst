===========================================
r31: where the area and the power go
===========================================

This record breaks release 1.5's area and power down by unit and by cell
class, at the RTL freeze, after synthesis, after detailed placement and in
the final layout. The layout figures come from run r30 (commit 2796baf, a
clean checkout with its own build folder). The RTL freeze (commit a6839f2)
was synthesized again here with the scripts of the current main, and so was
the ECO 2 copy of release 1.5. Area is the LEF size of each cell, read from
the kit's LEF files. Power is sign-off's per-instance power of the peak
workload at the SS corner.

Two scripts make every table below. ``flow/area_report.py`` reads DEFs or
flat netlists and prints area and cell counts by unit and class, the growth
from stage to stage (``--growth``) and the register arrays with the cells in
front of the flops' D pins (``--registers N``). ``flow/power_report.py``
reads sign-off's ``instances.tsv`` and ``activity.tcl`` with the layout's
DEF. Both exit 1 with a message on an input that they can't parse, on a cell
without a LEF size and on an instance that no unit or class rule matches.

Which build is which
====================

Release 1.5 is release 1.4 with ECO 2. In run r30 the folder ``build/flow``
holds release 1.4's stages, rebuilt from the RTL, and ``build/eco/flow``
holds the ECO's layout, which is release 1.5's. The stage DEFs
(``2_4_scan`` to ``6_final``) are therefore release 1.4's, and only the final
layout is release 1.5's own. The ECO's netlist (``build/eco/synth``) was not
kept in r30, so the patched copy (``build/eco/src/rtl``) was synthesized
again here. It gives 115,924 cells and 28,227 registers, as in r30's log.

The cell counts differ by source:

=============================================  =========  ===========================================
Count                                          Cells      What it counts
=============================================  =========  ===========================================
``synth/results.txt`` (release 1.4 RTL)        115,653    gates, registers and the 13 macros
``2_1_floorplan.def`` COMPONENTS               115,653    the same netlist, read into the layout
sign-off ``synth_cells`` (release 1.4)         115,640    the same, without the macros
Synthesis of the patched copy (release 1.5)    115,924    gates, registers and macros
sign-off ``synth_cells`` (release 1.5)         115,911    the same, without the macros
``build/flow/6_final.def`` (release 1.4)       136,068    without fillers, with taps
``build/eco/flow/6_final.def`` (release 1.5)   136,079    136,068 + 90 added by ECO 2 - 79 removed
=============================================  =========  ===========================================

The figure of 115,924 cells was never placed as a whole. ECO 2 copied 83
gates and one register of the patched copy into release 1.4's routed layout
and added one scan enable buffer and five hold buffers, so the growth from
synthesis to the final layout is measured from release 1.4's 115,653 cells.

Units and classes
=================

Gates that synthesis left unnamed (``_123456_``) and ECO 2's copies
(``eco2_*``) are charged to the unit of the nearest registers that they feed,
through other gates and layout buffers. Gates that feed no register are
charged to the unit that drives them, and the last few, which touch only
ports (constant outputs), to the top-level ports. Cells that the layout adds
form the unit ``layout``. Their classes come from the names that the stages
give them:

==============================================  ========================
Name in the DEF                                 Class
==============================================  ========================
``PHY_EDGE_ROW_*``, ``TAP_TAPCELL_*``           tap cells
``clkbuf_*``                                    clock tree
``clock_*``                                     clock trunk (hand-built)
``hold*``                                       hold
``rebuffer*``, ``remap*``, ``load_slew*``       repair
``input*``, ``output*``                         port buffers
``scan_en_tree_*``, ``eco2_scan_enable_buf_*``  scan enable tree
``FILLER*`` masters                             left out
==============================================  ========================

Area in um2 at the four points. The freeze column is the resynthesis of
a6839f2; "1.4 synth" is r30's ``build/flow/synth``; "placed" is r30's
``3_4_place_detail.def``; "final" is release 1.5's final layout.

=================  ========  =========  =========  ========  ========
Unit               Freeze    1.4 synth  1.5 synth  Placed    Final
=================  ========  =========  =========  ========  ========
lanes              3,330.7   3,328.4    3,324.7    3,370.5   3,368.9
token bank 0       2,240.1   2,422.4    2,414.2    2,532.0   2,531.1
token bank 1       2,234.4   2,425.4    2,418.7    2,528.0   2,527.9
token bank 2       2,237.7   2,422.2    2,421.0    2,526.1   2,525.3
token bank 3       2,233.3   2,422.0    2,422.2    2,528.1   2,528.2
pruning            815.0     809.6      806.7      886.2     885.9
backpointer store  4,863.7   5,623.3    5,628.4    5,818.4   5,816.7
stabilizer         3,204.1   3,150.4    3,161.4    3,467.8   3,461.0
score loader       71.2      71.2       71.2       76.7      76.7
frame sequencer    101.7     101.5      100.9      115.3     114.6
arc requester      2,388.9   3,199.0    3,202.6    3,628.0   3,623.3
bank crossbar      2,749.0   2,750.6    2,761.6    3,093.9   3,088.2
word output        301.5     304.9      307.3      345.0     345.4
AHB and crossings  174.4     206.9      206.6      235.0     235.1
status             29.6      67.6       68.5       74.7      75.7
top-level ports    0.8       0.8        0.8        0.2       0.2
layout             0.0       0.0        0.0        1,027.3   1,489.3
total              26,976.1  29,306.0   29,317.0   32,253.3  32,693.4
=================  ========  =========  =========  ========  ========

Units include their macros (lanes: two score register files; each bank:
two 256x64 SRAMs; backpointer store: the 2048x39 and the two 256x128
SRAMs). The macros' LEF area is 12,375.6 um2, against 12,159.9 um2 in their
Liberty, so synthesis's own total (29,090.3 um2) is 215.7 um2 lower than the
LEF total. The standard cells agree to 0.1 um2.

Cells and area by class at the same points:

=====================  ======  =========  =========  =======  =======
Class (cells)          Freeze  1.4 synth  1.5 synth  Placed   Final
=====================  ======  =========  =========  =======  =======
flip-flops             24,210  28,226     28,227     28,226   28,227
clock gates            15      15         15         15       15
other logic            53,423  61,861     61,838     61,069   60,807
buffers and inverters  19,615  25,538     25,831     24,750   24,685
tap cells              0       0          0          7,441    7,441
clock tree             0       0          0          0        747
clock trunk            0       0          0          0        8
hold                   0       0          0          0        3,750
repair                 0       0          0          8,775    9,027
port buffers           0       0          0          448      448
scan enable tree       0       0          0          910      911
macros                 13      13         13         13       13
total                  97,276  115,653    115,924    131,647  136,079
=====================  ======  =========  =========  =======  =======

=====================  ========  =========  =========  ========  ========
Class (um2)            Freeze    1.4 synth  1.5 synth  Placed    Final
=====================  ========  =========  =========  ========  ========
flip-flops             7,059.9   8,230.9    8,231.2    10,287.7  10,288.0
clock gates            3.9       3.9        3.9        3.9       4.8
other logic            6,614.2   7,514.2    7,513.1    7,444.9   7,428.2
buffers and inverters  922.4     1,181.4    1,193.1    1,113.9   1,107.4
tap cells              0.0       0.0        0.0        217.0     217.0
clock tree             0.0       0.0        0.0        0.0       152.2
clock trunk            0.0       0.0        0.0        0.0       2.8
hold                   0.0       0.0        0.0        0.0       294.9
repair                 0.0       0.0        0.0        679.7     692.2
port buffers           0.0       0.0        0.0        33.2      33.2
scan enable tree       0.0       0.0        0.0        97.4      97.0
macros                 12,375.6  12,375.6   12,375.6   12,375.6  12,375.6
total                  26,976.1  29,306.0   29,317.0   32,253.3  32,693.4
=====================  ========  =========  =========  ========  ========

From the freeze to release 1.4's synthesis the block grew by 18,377 cells
and 2,329.9 um2. The arc requester (+5,802 cells, +810.1 um2), the
backpointer store (+5,226 cells, +759.6 um2) and the four token banks (+1,150
to +1,411 cells, +182.3 to +191.0 um2 each) account for 2,316.2 um2 of it. The flops rose
from 24,210 to 28,226. Two arrays doubled: ``u_requester.survivor_entries``
(1,408 to 2,816 flops) and ``u_bp_store.free_mem`` (704 to 1,408).

Growth by stage
===============

Growth of release 1.4 from its synthesis to its final layout (r30
``build/flow``), then ECO 2's layout. "New master" counts cells kept by name
with another master, with the area that this changed.

===================  =======  =========  ===========  =================================================
Stage                Cells    Area um2   Area change  What changed
===================  =======  =========  ===========  =================================================
Synthesis            115,653  29,306.0
2_4_scan             123,094  31,579.8   +2,273.8     7,441 taps (+217.0); 28,214 flops swapped to scan
                                                      flops (+2,056.8)
3_1_place_global     130,905  32,138.3   +558.5       8,280 repair buffers (+598.3); 469 synthesis
                                                      buffers removed (-67.1); 4,659 resized (+27.2)
3_2_scan_stitch      131,807  32,235.1   +96.8        910 scan enable buffers (+97.4); 8 buffers
                                                      removed (-0.6)
3_3_repair           131,647  32,253.3   +18.2        1,603 repair and 448 port buffers added (+180.2);
                                                      2,211 removed (-181.6), 1,108 of them repair's own
3_4_place_detail     131,647  32,253.3   0.0          none
4_1_cts              134,248  32,552.7   +299.4       747 clock tree and 8 trunk cells (+155.0); 1,938
                                                      hold (+154.9); 800 repair (+67.5); 892 removed
                                                      (-73.3)
5_1_global_route     135,237  32,631.7   +79.0        976 hold (+74.6); 13 repair (+0.9)
5_2_detailed_route   136,068  32,692.3   +60.6        831 hold (+60.6)
6_final              136,068  32,692.3   0.0          fillers only
ECO 2 (release 1.5)  136,079  32,693.4   +1.1         90 added (+8.4), 79 removed (-7.2)
===================  =======  =========  ===========  =================================================

Of the 3,387.4 um2 that the layout adds, the swap to scan flops is 2,056.8
um2 (61%), with no new cell. Repair cells net 692.2 um2, hold buffers 294.9,
taps 217.0, the clock tree and trunk 155.0, the scan enable tree 97.0 and
the port buffers 33.2. Synthesis's own logic and buffers shrank by 86.0 and
74.0 um2, removed or resized by repair.

Register arrays and the enable multiplexers
===========================================

The ten largest register arrays of release 1.4's synthesis (flop names with
bit and index brackets emptied; area at synthesis, before the scan swap):

=====================================  =====  ======
Register array                         Flops  um2
=====================================  =====  ======
``u_crossbar.g_queue[].entries[][]``   5,056  1,474.3
``u_stabilizer.tag[]``                 4,096  1,194.4
``u_requester.survivor_entries[][]``   2,816  821.1
``u_requester.lane_entries[][]``       2,496  727.8
``u_bp_store.free_mem[][]``            1,408  410.6
``gen_bank[].u_bank.scan_buf_q[][]``   1,168  340.6
``gen_bank[].u_bank.listed_q[]``       1,024  298.6
``gen_bank[].u_bank.occupied_q[]``     1,024  298.6
``gen_bank[].u_bank.buf_cand_q[][]``   632    184.3
``u_prune.counts[]``                   630    183.7
=====================================  =====  ======

In the final layout the same ten arrays take 7,417.4 um2 as scan flops
(the crossbar queue alone 1,842.9 um2).

Every register is a QN-only flop (``DFFHQNx1``), and synthesis builds each
enable as a multiplexer in front of D. The netlist shows the pattern, for
example at ``u_status_cdc.dst_data[0]``: an ``AO32x1`` whose B pins take the
flop's own QN through an ``INVx1`` and the hold condition, and whose A pins
take the new data and the enable. The D-pin drivers of release 1.4's
synthesis, counted by ``--registers``:

==========================================  =====================  =======
Cells                                       Freeze                 1.4 synth
==========================================  =====================  =======
AO32x1 driving an enable flop's D           11,784 (1,374.5 um2)   16,871 (1,967.8 um2)
AO331x1 driving an enable flop's D          4,750 (692.6 um2)      4,676 (681.8 um2)
OAI22x1 driving an enable flop's D          3,399 (495.6 um2)      1,880 (274.1 um2)
All D drivers that read their own flop      22,484 (2,821.6 um2)   26,412 (3,226.1 um2)
Inverters on a QN-only flop's output        14,052 (619.0 um2)     19,102 (839.3 um2)
==========================================  =====================  =======

The hold-path drivers and the QN inverters together are at most 4,065.4 um2
(the two sets can share the few hundred inverters that drive a D pin from
their own flop), 24% of the 16,930.4 um2 of standard cells at synthesis. A D driver "reads its own
flop" when the flop's QN reaches it directly or through one gate.

Power
=====

The final power figure of release 1.5 is ``power_mw`` = 80.053 mW in
``build/signoff/wfst_decoder_eco2/report.json`` (release 1.4's report,
``build/signoff/wfst_decoder``, gives 80.050 mW). It is the sum of the 56.553
mW of ``instances.tsv`` and the requirements' SRAM figures, 23.5 mW (8 x 1.5
+ 2 x 2.5 + 3.5 + 2 x 1.5 mW). Sign-off's ``macro_power_mw`` of 40.198 mW is
the macros' Liberty power (16.698 mW) plus those 23.5 mW. The script's split
equals sign-off's clock, sequential and combinational figures.

=======================  ========  =========  =======  ======  =====
Part (release 1.5, mW)   Internal  Switching  Leakage  Total   Share
=======================  ========  =========  =======  ======  =====
clock network            3.718     6.415      0.136    10.269  18.2%
registers                24.186    0.259      0.646    25.091  44.4%
other logic              1.089     2.475      0.931    4.496   7.9%
macros (Liberty)         14.944    0.078      1.676    16.698  29.5%
Liberty total            43.938    9.228      3.388    56.553  100%
SRAM figures (estimate)                                23.500
total                                                  80.053
=======================  ========  =========  =======  ======  =====

The clock network is the 747 tree buffers (10.062 mW), the 8 trunk cells
(0.136 mW) and the 15 clock gates (0.071 mW). Repair cells take 1.747 mW and
hold buffers 0.181 mW.

=================  ======  ======  ======
Unit (mW)          Total   Macros  Cells
=================  ======  ======  ======
lanes              4.579   3.626   0.953
token bank 0       4.004   2.312   1.692
token bank 1       3.972   2.286   1.687
token bank 2       3.957   2.261   1.696
token bank 3       4.017   2.327   1.689
pruning            1.096   0.000   1.096
backpointer store  6.698   3.885   2.813
stabilizer         4.650   0.000   4.650
score loader       0.164   0.000   0.164
frame sequencer    0.181   0.000   0.181
arc requester      5.499   0.000   5.499
bank crossbar      4.620   0.000   4.620
word output        0.504   0.000   0.504
AHB and crossings  0.271   0.000   0.271
status             0.123   0.000   0.123
layout             12.220  0.000   12.220
total              56.553  16.698  39.855
=================  ======  ======  ======

Clock gates
-----------

No flop is behind a clock gate: all 28,227 flops are clocked from the tree
without a gate. Each of the 15 gates clocks one macro pin. The closed share
below is 1 minus the probability that the gate's ENA is 1 over the workload,
which is the share of cycles in which the gate is closed if ENA changes only
once a cycle. The clock's own toggle rate gives the same figure (1 minus
twice the probability that GCLK is 1) to three places.

=================================================  ==============  ==============
Clock gate (macro pins)                            P(ENA)          Closed
=================================================  ==============  ==============
``gen_bank[0..3]``, tables 0 and 1 (8 SRAMs)       0.433 to 0.449  0.551 to 0.567
``gen_lane[0]``, score register file               0.736           0.264
``gen_lane[1]``, score register file               0.730           0.270
``u_bp_store.u_sram`` (2048x39)                    0.394           0.606
``u_ref_counter`` count 0, read and write          0.296, 0.300    0.704, 0.700
``u_ref_counter`` count 1, read and write          0.262, 0.265    0.738, 0.735
=================================================  ==============  ==============

Largest causes
==============

* Registers draw 25.091 mW, 44% of the Liberty power, and none of the 28,227
  flops is behind a clock gate (release 1.5, r30).
* The enable multiplexers in front of the flops (D drivers that read their
  own flop) and the inverters after the QN-only flops take up to 4,065.4 um2 at
  release 1.4's synthesis, 24% of its standard-cell area, with 16,871
  ``AO32x1`` cells the largest part (r30's netlist).
* The swap to scan flops adds 2,056.8 um2, 61% of the area that the layout
  adds (r30, stage ``2_4_scan``).
* The arc requester and the backpointer store grew by 810.1 and 759.6 um2
  between the freeze and release 1.4, and two of their arrays doubled
  (resynthesis of a6839f2 here, against r30's netlist).
* The clock tree draws 10.062 mW, 18% of the Liberty power (release 1.5).

Commands
========

The freeze resynthesis ran with the current constraints unchanged, which the
old RTL read without an SDC warning (97,276 cells, 24,210 registers, worst
slack by ideal clocks -47.8 ps, the same warnings as the patched copy). It
took 12 s at 4 threads.

.. code-block:: sh

   R=/var/cache/wfst/r30/src/build
   H=/var/cache/wfst/h1

   # Resynthesize the RTL freeze and the patched copy with the current scripts
   mkdir -p $H/freeze_src $H/r15_src
   git archive HEAD | tar -x -C $H/freeze_src
   rm -rf $H/freeze_src/rtl && git archive a6839f2 rtl | tar -x -C $H/freeze_src
   make -C $H/freeze_src synth FLOW_OUT=$H/freeze THREADS=4
   git archive HEAD | tar -x -C $H/r15_src
   rm -rf $H/r15_src/rtl && cp -r $R/eco/src/rtl $H/r15_src/rtl
   make -C $H/r15_src synth FLOW_OUT=$H/r15 THREADS=4

   # Units, classes and registers at the four points
   python3 flow/area_report.py $H/freeze/synth/wfst_decoder.v $R/flow/synth/wfst_decoder.v \
     $H/r15/synth/wfst_decoder.v $R/flow/3_4_place_detail.def $R/eco/flow/6_final.def \
     --label freeze --label "1.4 synth" --label "1.5 synth" --label placed --label final \
     --registers 10

   # Growth by stage
   python3 flow/area_report.py $R/flow/synth/wfst_decoder.v $R/flow/2_4_scan.def \
     $R/flow/3_1_place_global.def $R/flow/3_2_scan_stitch.def $R/flow/3_3_repair.def \
     $R/flow/3_4_place_detail.def $R/flow/4_1_cts.def $R/flow/5_1_global_route.def \
     $R/flow/5_2_detailed_route.def $R/flow/6_final.def $R/eco/flow/6_final.def \
     --label synthesis --label 2_4_scan --label 3_1_place_global --label 3_2_scan_stitch \
     --label 3_3_repair --label 3_4_place_detail --label 4_1_cts --label 5_1_global_route \
     --label 5_2_detailed_route --label 6_final --label eco_final --growth

   # Power split, units and clock gates of release 1.5
   python3 flow/power_report.py $R/eco/flow/6_final.def \
     --instances $R/signoff/wfst_decoder_eco2/power/instances.tsv \
     --activity $R/signoff/wfst_decoder_eco2/activity/activity.tcl \
     --report $R/signoff/wfst_decoder_eco2/report.json

The outputs of this run are kept in
``/var/cache/wfst/h1/tables``. Both scripts were run on broken inputs (a
netlist and a DEF cut short, a text file, a cell renamed to one without a
LEF size, a register moved to an unknown unit, a power table without its
columns), and each exited 1 with a message.

Not measured
============

* Power at the freeze and at synthesis: there is no layout or activity for
  them, so only area is compared there.
* The SRAM figures (23.5 mW) are the requirements' estimates and were not
  checked against any model.
* Power by unit for unnamed gates rests on the rule above (nearest fed
  register), not on the RTL hierarchy, which the flat netlist no longer has.
* The closed share of the clock gates is from one workload, the peak one, and
  from probabilities, not from a count of cycles.
* No change was tried: the area and power that clock gating or flops with a
  Q output would save were not measured.
