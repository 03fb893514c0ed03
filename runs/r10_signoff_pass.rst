================================================
r10: whole sign-off of commit b04d95f, passed
================================================

Commit b04d95f holds the layout of r09 unchanged (the same RTL, settings and
flow, so every stage's inputs hashed the same and no stage ran again) with
the testbench's new directed cases and macro-model checks, the review
table's F4 and F5 rows closed and an empty list of open items. The sign-off
command ran whole on it (8 cores, 54 minutes) and compared its figures with
the record of r09. Verdict: SIGNOFF PASS, 29 checks passed, five not
applicable (frozen, antenna, rebuilt, levels, faults).

The picture is that of r09 (``r09_routed.png``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (2d38407)
     - r10 (b04d95f)
   * - Mutants, all / control
     - 23 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - Coverage, lines / branches
     - 98.9% / 96.8%
     - 98.9% / 96.9%
   * - Worst setup (func, SS) / hold (FF), ps
     - +128.9 / +6.8
     - +128.9 / +6.8
   * - IR drop VDD / VSS (estimate)
     - 2.09% / 2.36%
     - 2.09% / 2.36%
   * - Power (estimate)
     - 71.3 mW
     - 71.3 mW

Excerpt::

  PASS  mutants      2 of 2 items passed, 2181 s
  PASS  ir           2 of 2 items passed, 1837 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS wfst_decoder: 29 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults

The three survivors of the full draw are the stabilizer's tag write (a
fault that only changes how soon queued survivors settle, so the words and
the stable entry stay the same and the sustained rate falls from 1.220 to
1.217), the sweeper's entry age (a fault that frees young allocated entries
only when nearly the whole pool is live, next to exhaustion, where the model
does not predict the lost-word count) and the top bit of lane 1's sum (see
r09). The control draw's survivor changes the sweeper's visiting order
only.

The project's own checks passed on this layout with this run's report:
scan shift through all eight chains, the four-state reset simulation, SLVT
0.7%, the IR script at 1.25 times the power (2.62% and 2.96% against 3%,
estimate) and the clock report. Not run in this record: the hand-off views
were built from the same layout by ``make views`` and read back, and were
not compared with anything else.
