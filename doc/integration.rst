=====================
Wadi-WFST integration
=====================

Wadi-WFST goes into the chip as one hard block, ``wfst_decoder``, 240 um
square in ASAP7. Its signal pins lie on M4 and M5 along the bottom, right and
top edges, and its supplies are the M9 straps of its own grid. You place the
block, route to its pins, feed its grid from the bumps and time it with the
views that this document lists. The ports and their budgets are given in the
Wadi-WFST interface.

Hand-off views
==============

Every view is written from the final layout of the block. ``make views``
writes them into ``views/`` in the flow's output folder (``build/flow/views``,
or the folder that you give as ``VIEWS_OUT``).

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - File
     - Contents
     - Corner and mode
   * - ``wfst_decoder.lef``
     - Abstract: outline, signal pins, supply pins and obstructions
     - Any
   * - ``wfst_decoder_ss.lib``, ``wfst_decoder_ff.lib``
     - Timing model, one cell ``wfst_decoder`` in the library
       ``wfst_decoder_ss`` or ``wfst_decoder_ff``
     - SS or FF, ``func``
   * - ``wfst_decoder_ss.spef``, ``wfst_decoder_ff.spef``
     - Parasitics of every routed net, with coupling capacitances
     - SS or FF, any mode
   * - ``wfst_decoder.v``
     - Netlist without supplies, fillers and taps
     - Any
   * - ``wfst_decoder_pg.v``
     - Netlist with ``VDD`` and ``VSS`` on every cell, fillers and taps
       included
     - Any
   * - ``wfst_decoder_func.sdc``, ``wfst_decoder_shift.sdc``
     - The block's constraints as the timer reads them
     - Both corners, ``func`` or ``shift``
   * - ``wfst_decoder_func_model.sdc``
     - The ``func`` constraints without ``set_driving_cell``, from which the
       timing models are made
     - ``func``
   * - ``wfst_decoder_pins.csv``
     - Pin order along each edge
     - Any
   * - ``6_final.gds``, in the flow's output folder (``make final``)
     - Layout, with the SRAM and register file cells left empty
     - Any

The bump map that the grid is built for is ``flow/bumps.csv``: 25 bumps on a
50 um grid from (25, 25), VDD and VSS in a checkerboard with VDD at (25, 25).
A VDD strap and a VSS strap, 1.6 um wide, run in pairs every 6.25 um on M8
(horizontal) and M9 (vertical). One pair lies under every bump row and
column, with the VDD strap 1.56 um below or left of the bump centre and the
VSS strap 1.56 um above or right of it, so each bump lands on a strap of its
own net, and seven more pairs lie between the bumps. A bump pad about 16 um
wide covers two or three straps of its own net, and the pad's vias must land on
those alone.

Rebuilding the views
--------------------

To rebuild the views after a new layout, run::

    make views

It first brings the final layout up to date, and then reruns a view only
when the content of its inputs has changed. The layout tool runs once for the
abstract and both netlists, once for each mode's constraints and once for
each corner, and the pin order comes from the final DEF. The logs are in
``views/logs``. At four threads (``THREADS=4``) the whole set takes about a
minute.

Abstract
--------

Every layer that the block uses, M1 to M9 and the threshold implants, is
closed over the whole outline, so nothing of yours can cross the block.
``VDD`` and ``VSS`` are the M9 straps of the grid, which run over the full
height of the core, and the bumps above the block land on them.

You must place the block with its origin on a multiple of 0.048 um in x and
y, so that its M4 and M5 pins lie on the platform's routing tracks. Off that
grid the router finds no access to the pins.

Timing models
-------------

Each model is written with its corner's libraries alone, because with several
corners loaded the fast model would take the slow clock-to-output delays. The
ports are driven ideally in the model, so the driver that your netlist puts on
a port is timed by your own design and not counted twice.

* The models carry no on-chip variation derate. Apply the derate of your own
  cells to the block's arcs.
* The insertion delay of the block's clock trees is in the model, so time the
  block with propagated clocks.
* Early (hold) delays stand in the timing groups that have an ``sdf_cond``,
  late (setup) delays in the others.
* ``ahb_hreadyout`` is always 1 and ``ahb_hresp`` always 0, so neither has an
  arc.
* The model leaves out the bounds of the crossings between ``clk`` and
  ``hclk``, because they are exceptions with ``-to``. A port path that crosses
  between the two clocks is therefore timed as a plain path.

Constraints and parasitics
--------------------------

The hand-off SDC files are written by the timer after it has read the
project's constraints with both corners loaded, the routed wires extracted
and the clock trees built. Each port budget is set against the clock pin of a
register near the mean clock arrival of this layout (``-reference_pin``), and
the file needs no other script. The reasons for the exceptions are not
carried over, and you find them in the constraint files of the project.

The reference pin for ``clk`` can be the clock pin of an SRAM, behind the
SRAM's clock gate. In ``shift`` mode the gate's test enable is held at 1, and
OpenSTA passes no clock edge through such a gate, so it leaves the budgets of
``scan_in[0]`` to ``scan_in[6]`` untimed when it reads
``wfst_decoder_shift.sdc``.

The kit has one set of extraction rules, so the two SPEF files hold the same
wires. For flat timing, read the netlist and a SPEF file under the block's
instance (``read_spef -path``).

Pin order
---------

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
