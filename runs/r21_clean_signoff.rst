=====================================================
r21: clean-checkout make signoff of release 1.3's design
=====================================================

Commit a7de868 was cloned into a new folder with an empty build folder, and
``make signoff`` ran there at eight threads as one command: synthesis to the
GDS, the views, the view checks, the capture timing, the whole sign-off and
the project's own checks, in 66 minutes. Its make rules found every
file that a stage needs, so the targets of ``make signoff`` are complete. The
final DEF is the same to the byte as the one of run r20 in the working tree,
and the sign-off's figures lie within the record of ``runs/signoff.csv``.

Verdicts::

  SIGNOFF PASS wfst_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  record 18 of 18 items passed
  own-checks: scan-shift, xcheck, xcheck-netlist, check-vt, ir-report PASS;
              graph-rates and stream-rate OPEN (listed in signoff/pending)

The lock check is not applicable in the clone, which has no copy of the
lock beside it; it passes in the working tree. The figures are run r20's.

Not done: ``signoff run signoff/wfst_decoder.toml --release`` on this layout,
so release 1.3 is not released. The rebuilt views of this build were checked
by ``make signoff`` (views-check and capture-timing passed) but are not yet
handed off as a release.
