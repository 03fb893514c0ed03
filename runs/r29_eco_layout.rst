=================================================
r29: ECO 2's layout signs off in the working tree
=================================================

``signoff run signoff/wfst_decoder_eco2.toml --record`` ran on the ECO's
layout of run r28 (commit of this record's parent, working tree with release
1.4's build of run r25) and wrote the configuration's figures to
``runs/signoff.csv``. It took 49 minutes.

.. code-block:: text

   PASS  frozen       11 of 11 items passed
           note: placement: frozen.except allows 79 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        9 of 9 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=1.1591e+05 power_mw=80.053 setup_slack_ns=0.11118 hold_slack_ns=0.010898
   SIGNOFF PASS wfst_decoder_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Goal
     - Bound
     - r29
     - Note
   * - ``cells_added``
     - at most 112
     - 90
     - 84 cells of the edit list, one scan enable leaf buffer and five
       repair buffers
   * - ``cells_removed``
     - at most 100
     - 79
     - The old count's swept gates
   * - ``cells_moved``
     - 0
     - 0
     -
   * - ``nets_rerouted``
     - at most 300
     - 217
     -
   * - ``setup_slack_ns``
     - at least 0.100
     - 0.11118
     - Release 1.4: 0.11104 (r27)
   * - ``hold_slack_ns``
     - at least 0.008
     - 0.010898
     - Release 1.4: 0.010898 (r27)

The project's own checks ran on the ECO's netlist and layout and on the
patched copy: scan shift through all eight chains, the four-state reset
simulation on the patched RTL and on the ECO's netlist, the SLVT share (1.2%
of 128,625 cells), the 25-graph rates (lowest 1.277 at 32 cycles, 1.237 at 48,
1.132 at 64) and the 200-frame streams (1.267, 1.263 and 1.513; last 50
frames 1.247, 1.296 and 1.494), all passing. The IR report at 1.25 times the
power ran in run r30.

Four mutants of the whole draw survive, the same four as in release 1.4 (run
r25), and none of the draw falls in the logic that the ECO changed. Six
mutants of that logic were run by hand on the patched testbench's runs
``restart``, ``resets`` and ``workload``. Without the END check in the wait,
the gap streams fail. Without the registered beat, with the wait stuck at 0
or with the wait inverted, ``restart`` and ``resets`` fail. With the wait
counted unregistered, every run passes, because the wait then shifts by one
cycle but never across a window's edge; ``frame_load_tb`` fails on it.
Without the stabilizer-done term every run passed, because in the test
frames the stabilizer had always finished before the frame wait began. The
testbench gained a frame whose words are held at its end after release 1.5's
clean-checkout run (commit 65ebe6d), and that mutant now fails the
``restart`` run.
