===========================================
r14: hand-off views for both modes
===========================================

The faults below were found on the views of the layout of commit a87e48b,
with the views flow of commit 7d469cf run on a copy of that layout. The
tables and results after the fix come from the layout of run r13 (commit
6ffd397), on which ``make signoff`` built every view and ran
``make views-check`` from a clean checkout at eight threads. The views took
about a minute and the checks about four minutes.

Constraints read alone
======================

The written ``shift`` SDC set every ``clk`` budget against
``gen_bank[2].u_bank.u_table0.u_macro/clk``, the clock pin of an SRAM behind
its clock gate, because the sign-off helper picked the pin whose arrival lay
closest to the mean. With ``test_mode`` held at 1 the gate's test enable is
1, and OpenSTA passes no clock edge through it, so it dropped those budgets.
Read alone, the file left the scan inputs of chains 0 to 6 untimed::

    Warning: There are 7 unconstrained endpoints.
      gen_bank[1].u_bank.scan_buf_q[1][10]$_DFFE_PP_/SI
      ...
      u_stabilizer.tag[4010]$_DFFE_PP_/SI

Reading the files at the fast corner showed a second fault. Each
``set_driving_cell`` named the slow corner's library, so OpenSTA stopped
reading at the first of them::

    Error 115: wfst_decoder_func.sdc line 1097, library
    'asap7sc7p5t_INVBUF_RVT_SS_nldm_211120' not found.

``flow/views.tcl`` now moves every budget of a clock to the clock pin of one
plain flop that no clock gate feeds, the one whose arrival is closest to the
mean that the constraints used at both corners, and keeps the delays. It
drops the library from the port drivers. The constraint files of the project
were not changed.

.. code-block:: text

    views: clk reference u_stabilizer.tag[797]$_DFFE_PP_/CLK at 253.8 and 180.8 ps (ss, ff) against a mean of 253.7 and 181.0 ps
    views: hclk reference u_status_cdc.dst_data[8]$_DFFE_PP_/CLK at 65.3 and 41.5 ps (ss, ff) against a mean of 65.3 and 41.5 ps
    views: moved 752 budgets of clk from u_stabilizer.tag[797]$_DFFE_PP_/CLK

On run r13's layout the sign-off helper's own pick for ``clk`` is already a
plain flop, so the budgets keep their pin there. On a87e48b's layout the
script moved them off ``gen_bank[2].u_bank.u_table0.u_macro/clk``.

The check reads each SDC alone with ``wfst_decoder.v`` and one corner's SPEF
in OpenSTA, and ``check_setup -verbose`` must print nothing. In every
session 125 drivers have no wires, all of them unused ``CON`` outputs of
full adders with no load.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Before (views of a87e48b)
     - After (run r13)
   * - ``func``, SS
     - clean
     - clean
   * - ``func``, FF
     - not read, error 115 at line 1097
     - clean
   * - ``shift``, SS
     - 7 unconstrained endpoints (``scan_in[0]`` to ``scan_in[6]``)
     - clean
   * - ``shift``, FF
     - not read, error 115 at line 1097
     - clean

``make views-check-bad`` removes the two input delays of ``arc0_data[5]``
from the functional SDC, and the check fails as it must::

    views_timing: Warning: There is 1 input port missing set_input_delay.
    views_timing:   arc0_data[5]
    views_timing: func ss check_setup FAIL, 2 lines in .../block_func_ss.check_setup.txt

Timing models against the block
================================

There are now four models: ``wfst_decoder_ss.lib`` and
``wfst_decoder_ff.lib`` for ``func``, under their old names, and
``wfst_decoder_shift_ss.lib`` and ``wfst_decoder_shift_ff.lib``. Each is
written in a session with one corner, from its mode's SDC without
``set_driving_cell``. ``flow/views_compare.py`` tables each model's worst arc
by port group next to the block's own worst path, both timed in OpenSTA with
the same clocks, budgets, drivers and loads. An input arc is the setup or
hold time at the port against the clock edge at the block's clock pin, and an
output arc is the arrival at the port after that edge. The model is timed as
written, and again with the block's design-wide derates (0.95 early, 1.05
late) set on it.

.. csv-table:: Worst port arcs in func mode at SS, in ps
   :header: "Group", "Arc", "Model", "Model, derated", "Block", "Model - block", "Derated - block"

   "arcreq", "input setup", "14.8", "15.1", "15.2", "-0.4", "-0.1"
   "arcreq", "input hold", "164.2", "164.5", "164.0", "+0.2", "+0.5"
   "arcreq", "output, latest", "648.0", "680.4", "680.9", "-32.9", "-0.5"
   "arcreq", "output, earliest", "349.1", "331.7", "331.7", "+17.4", "+0.0"
   "arc", "input setup", "174.0", "174.3", "174.1", "-0.1", "+0.2"
   "arc", "input hold", "173.8", "174.2", "173.4", "+0.4", "+0.8"
   "arc", "output, latest", "644.5", "676.7", "677.3", "-32.8", "-0.6"
   "arc", "output, earliest", "472.6", "448.9", "449.1", "+23.5", "-0.2"
   "score", "input setup", "127.2", "127.5", "127.4", "-0.2", "+0.1"
   "score", "input hold", "170.7", "171.1", "170.3", "+0.4", "+0.8"
   "score", "output, latest", "573.6", "602.2", "602.6", "-29.0", "-0.4"
   "score", "output, earliest", "458.8", "435.9", "436.0", "+22.8", "-0.1"
   "word", "input setup", "134.9", "135.2", "128.9", "+6.0", "+6.3"
   "word", "input hold", "121.5", "121.9", "121.6", "-0.1", "+0.3"
   "word", "output, latest", "666.5", "699.8", "690.3", "-23.8", "+9.5"
   "word", "output, earliest", "359.5", "341.5", "341.5", "+18.0", "+0.0"
   "ahb", "input setup", "160.0", "160.6", "160.0", "+0.0", "+0.6"
   "ahb", "input hold", "22.0", "22.6", "22.3", "-0.3", "+0.3"
   "ahb", "output, latest", "577.5", "606.4", "594.1", "-16.6", "+12.3"
   "ahb", "output, earliest", "201.8", "191.8", "191.5", "+10.3", "+0.3"
   "scan", "input setup", "41.9", "42.2", "42.3", "-0.4", "-0.1"
   "scan", "input hold", "204.5", "204.9", "205.0", "-0.5", "-0.1"
   "scan", "output, latest", "571.1", "599.7", "599.2", "-28.1", "+0.5"
   "scan", "output, earliest", "193.5", "183.8", "183.6", "+9.9", "+0.2"
   "reset", "input setup", "-114.1*", "-113.8*", "-113.7*", "-0.4", "-0.1"

.. csv-table:: Worst port arcs in func mode at FF, in ps
   :header: "Group", "Arc", "Model", "Model, derated", "Block", "Model - block", "Derated - block"

   "arcreq", "input setup", "-34.5", "-34.3", "-34.3", "-0.2", "+0.0"
   "arcreq", "input hold", "137.0", "137.2", "137.0", "+0.0", "+0.2"
   "arcreq", "output, latest", "397.7", "417.6", "417.5", "-19.8", "+0.1"
   "arcreq", "output, earliest", "227.9", "216.5", "216.6", "+11.3", "-0.1"
   "arc", "input setup", "58.7", "58.9", "58.7", "+0.0", "+0.2"
   "arc", "input hold", "145.0", "145.2", "145.0", "+0.0", "+0.2"
   "arc", "output, latest", "398.6", "418.5", "418.4", "-19.8", "+0.1"
   "arc", "output, earliest", "294.7", "279.9", "279.9", "+14.8", "+0.0"
   "score", "input setup", "23.5", "23.7", "23.5", "+0.0", "+0.2"
   "score", "input hold", "145.3", "145.4", "145.2", "+0.1", "+0.2"
   "score", "output, latest", "363.2", "381.3", "381.2", "-18.0", "+0.1"
   "score", "output, earliest", "288.4", "274.0", "274.0", "+14.4", "+0.0"
   "word", "input setup", "25.9", "26.0", "23.6", "+2.3", "+2.4"
   "word", "input hold", "114.7", "114.9", "114.7", "+0.0", "+0.2"
   "word", "output, latest", "400.4", "420.5", "414.5", "-14.1", "+6.0"
   "word", "output, earliest", "232.2", "220.6", "220.7", "+11.5", "-0.1"
   "ahb", "input setup", "79.9", "80.2", "80.1", "-0.2", "+0.1"
   "ahb", "input hold", "21.1", "21.4", "21.0", "+0.1", "+0.4"
   "ahb", "output, latest", "311.9", "327.5", "320.0", "-8.1", "+7.5"
   "ahb", "output, earliest", "112.0", "106.4", "106.1", "+5.9", "+0.3"
   "scan", "input setup", "9.2", "9.5", "9.8", "-0.6", "-0.3"
   "scan", "input hold", "148.4", "148.6", "148.6", "-0.2", "+0.0"
   "scan", "output, latest", "367.4", "385.7", "385.2", "-17.8", "+0.5"
   "scan", "output, earliest", "108.3", "102.9", "102.6", "+5.7", "+0.3"
   "reset", "input setup", "-111.8*", "-111.6*", "-111.5*", "-0.3", "-0.1"

.. csv-table:: Worst port arcs in shift mode at SS, in ps
   :header: "Group", "Arc", "Model", "Model, derated", "Block", "Model - block", "Derated - block"

   "arcreq", "input setup", "14.8", "15.1", "15.2", "-0.4", "-0.1"
   "arcreq", "input hold", "164.2", "164.5", "164.0", "+0.2", "+0.5"
   "arcreq", "output, latest", "534.5", "561.3", "560.3", "-25.8", "+1.0"
   "arcreq", "output, earliest", "349.1", "331.7", "331.7", "+17.4", "+0.0"
   "arc", "input setup", "174.0", "174.3", "174.1", "-0.1", "+0.2"
   "arc", "input hold", "173.8", "174.2", "173.4", "+0.4", "+0.8"
   "arc", "output, latest", "533.7", "560.4", "560.3", "-26.6", "+0.1"
   "arc", "output, earliest", "472.6", "448.9", "449.1", "+23.5", "-0.2"
   "score", "input setup", "127.2", "127.5", "127.4", "-0.2", "+0.1"
   "score", "input hold", "170.7", "171.1", "170.3", "+0.4", "+0.8"
   "score", "output, latest", "485.5", "509.8", "509.6", "-24.1", "+0.2"
   "score", "output, earliest", "459.2", "436.2", "436.0", "+23.2", "+0.2"
   "word", "input setup", "134.9", "135.2", "128.9", "+6.0", "+6.3"
   "word", "input hold", "121.5", "121.9", "121.6", "-0.1", "+0.3"
   "word", "output, latest", "666.5", "699.8", "690.3", "-23.8", "+9.5"
   "word", "output, earliest", "359.5", "341.5", "341.5", "+18.0", "+0.0"
   "ahb", "input setup", "158.7", "159.2", "159.5", "-0.8", "-0.3"
   "ahb", "input hold", "21.9", "22.5", "22.3", "-0.4", "+0.2"
   "ahb", "output, latest", "577.5", "606.4", "594.1", "-16.6", "+12.3"
   "ahb", "output, earliest", "201.8", "191.8", "191.5", "+10.3", "+0.3"
   "scan", "input setup", "41.9", "42.2", "42.3", "-0.4", "-0.1"
   "scan", "input hold", "204.5", "204.9", "205.0", "-0.5", "-0.1"
   "scan", "output, latest", "571.1", "599.7", "599.2", "-28.1", "+0.5"
   "scan", "output, earliest", "193.5", "183.8", "183.6", "+9.9", "+0.2"
   "reset", "input setup", "-114.1*", "-113.8*", "-113.7*", "-0.4", "-0.1"

.. csv-table:: Worst port arcs in shift mode at FF, in ps
   :header: "Group", "Arc", "Model", "Model, derated", "Block", "Model - block", "Derated - block"

   "arcreq", "input setup", "-34.6", "-34.5", "-34.3", "-0.3", "-0.2"
   "arcreq", "input hold", "137.0", "137.2", "137.0", "+0.0", "+0.2"
   "arcreq", "output, latest", "339.3", "356.3", "355.7", "-16.4", "+0.6"
   "arcreq", "output, earliest", "227.9", "216.5", "216.6", "+11.3", "-0.1"
   "arc", "input setup", "58.7", "58.9", "58.7", "+0.0", "+0.2"
   "arc", "input hold", "145.0", "145.2", "145.0", "+0.0", "+0.2"
   "arc", "output, latest", "325.3", "341.5", "341.2", "-15.9", "+0.3"
   "arc", "output, earliest", "294.7", "279.9", "279.9", "+14.8", "+0.0"
   "score", "input setup", "23.5", "23.7", "23.5", "+0.0", "+0.2"
   "score", "input hold", "145.3", "145.4", "145.2", "+0.1", "+0.2"
   "score", "output, latest", "307.7", "323.1", "322.6", "-14.9", "+0.5"
   "score", "output, earliest", "288.5", "274.1", "274.0", "+14.5", "+0.1"
   "word", "input setup", "25.9", "26.0", "23.6", "+2.3", "+2.4"
   "word", "input hold", "114.7", "114.9", "114.7", "+0.0", "+0.2"
   "word", "output, latest", "400.4", "420.5", "414.5", "-14.1", "+6.0"
   "word", "output, earliest", "232.2", "220.6", "220.7", "+11.5", "-0.1"
   "ahb", "input setup", "79.5", "79.8", "80.1", "-0.6", "-0.3"
   "ahb", "input hold", "21.1", "21.3", "21.0", "+0.1", "+0.3"
   "ahb", "output, latest", "311.9", "327.5", "320.0", "-8.1", "+7.5"
   "ahb", "output, earliest", "112.0", "106.4", "106.1", "+5.9", "+0.3"
   "scan", "input setup", "9.2", "9.5", "9.8", "-0.6", "-0.3"
   "scan", "input hold", "148.4", "148.6", "148.6", "-0.2", "+0.0"
   "scan", "output, latest", "367.4", "385.7", "385.2", "-17.8", "+0.5"
   "scan", "output, earliest", "108.3", "102.9", "102.6", "+5.7", "+0.3"
   "reset", "input setup", "-111.8*", "-111.6*", "-111.5*", "-0.3", "-0.1"

A star marks a path that a max_delay bound times (the resets).

A star marks a path that a max_delay bound times (the resets).

The differences, from the largest:

* The model's clock-to-output arcs carry no derate, and its setup and hold
  arcs do. As written, the latest outputs are 17 to 33 ps early at SS and
  the earliest 10 to 24 ps late, which is 5% of the arc. With the derates set
  on the model, every group agrees within 2 ps except the three below.
* The latest AHB read data is 12.3 ps (SS) and 7.5 ps (FF) later in the
  derated model than in the block, the latest word output 9.5 ps and 6.0 ps
  later, and the setup arc of the word inputs 6.3 ps and 2.4 ps larger, in
  both modes. All three are pessimistic, and the cause was not found. On
  a87e48b's layout the same three were 7.1, 0.4 and 4.7 ps at SS.
* The resets have a setup arc in the model, where the block bounds the path
  with ``set_max_delay -ignore_clock_latency``. The two agree within 0.5 ps.
* Every other input arc agrees within 0.7 ps.

The functional models carry arcs at ``scan_in``, and so does the block's own
timing: the kit's scan flop checks its scan input whatever ``scan_en`` holds.
The functional models therefore do not lack the scan ports' arcs, and the
shift models carry them too. ``scan_en`` and ``test_mode`` have no arc in
any model, because both modes hold them constant. The shift models differ
from the functional ones mainly at the outputs that the reset logic drives,
which ``test_mode`` holds (latest arc request outputs 534.5 against 648.0 ps
at SS).
No port path crosses between ``clk`` and ``hclk`` in either mode at either
corner, so the crossing bounds that the models leave out concern no port.

Abstract
========

``flow/views_pins.tcl`` reads the technology LEF, the three cell LEFs and the
abstract into the router, places the block at (24, 24) in an empty 288 um
square top, puts a net on each signal pin and runs the pin access analysis.

.. code-block:: text

    views_pins: 470 of 470 signal pins reached, from SOUTH, EAST, NORTH
    access from SOUTH: 142
    access from EAST: 198
    access from NORTH: 130

Every access leads out through the pin's own edge, as it must with every
layer closed over the block. With ``word_data[3]`` moved 2 um under the
obstructions the check fails, but it lists ``word_data[4]`` as well, the next
pin in the abstract's order, which lies 1 um away and is untouched. A second
trial with another pin did the same. The router's analysis seems to take the
next pin with a failed one, so the list of pins without access can be one
too long. No net was routed to the pins.

``flow/views_bumps.py`` reads the ``VDD`` and ``VSS`` shapes of the abstract
and the bump map. All 75 shapes are upright M9 straps 1.6 um wide (38 VDD, 37
VSS), and for each of the 25 bumps the nearest strap of its own net is
centred 1.56 um to that net's side and runs on under the whole pad, with two
straps of its net wholly under a 16 um pad. The bump centres themselves lie
on no strap: they fall in the 1.52 um gap of their pair, 0.76 um from each
strap, so the check tests the placement that the grid was built for. The
straps under a VDD bump and under a VSS bump are the same, so a bump map with
one net swapped is caught only by the checkerboard rule, which the script
also checks. An abstract with one strap moved to the other net fails on the
strap placement (5 of 25 bumps).

What failed or went unchecked
=============================

* No top was timed flat or with the models. The model comparison is the only check of the models.
* The three residuals above are not explained.
* The pin access check can name one pin too many when a pin has no access.
* The strap check cannot tell a swapped bump net from the straps alone.
* The SPEF files of both corners hold the same wires, as the kit has one set
  of extraction rules.
* Capture (``scan_en`` 0, ``test_mode`` 1) is constrained by no mode.
