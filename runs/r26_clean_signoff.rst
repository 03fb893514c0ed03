=====================================================
r26: clean-checkout make signoff of release 1.4's design
=====================================================

Commit 11ac324 was cloned into a new folder with an empty build folder, and
``make signoff`` ran there at eight threads as one command: synthesis to the
GDS, the views, the view checks (the abstract's pins against release 1.3's
among them), the capture timing, the whole sign-off and the project's own
checks, in 68 minutes. The final DEF is the same to the byte as the one of
run r25 in the working tree, and the sign-off's figures lie within the
record of ``runs/signoff.csv``.

Verdicts::

  SIGNOFF PASS wfst_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s
  own-checks: scan-shift PASS in 6 s
  own-checks: xcheck PASS in 0 s
  own-checks: xcheck-netlist PASS in 4 s
  own-checks: check-vt PASS in 16 s
  own-checks: ir-report PASS in 0 s
  own-checks: graph-rates PASS in 431 s
  own-checks: stream-rate PASS in 15 s
  own-checks: PASS

Lines of the checks::

  views_pin_places: pass, all 470 pins match flow/pin_places.csv in name, direction, layer and shape
  capture_timing: ff hold worst slack 12.0 ps, tns 0.0 ps
  clock_report: func SS clk: 27996 pins, insertion 312.6 ps, skew 54.2 ps, slew 53.2 ps
  ir_report: PASS worst drop at 1.25 times the power is 13.500 mV, within 18.9 mV
  graph_rates: PASS, every graph at least 1.2 at latency 32
  stream_rate: graph 14 gives 1.247 over frames 151-200

The lock check is not applicable in the clone, which has no copy of the lock
beside it; it passes in the working tree. The figures are run r25's. After
the clock tree, on the placement's estimate, ``clk`` insertion is 328.8 ps
and skew 56.4 ps at SS, 21.2 ps and 23.6 ps inside the limits; on the final
layout they are 312.6 ps and 54.2 ps.

The first start of the run stopped in synthesis after 10 seconds, because the
machine's disk was full of earlier scratch builds (``can't write
build/flow/synth/stages/sized.v: No space left on device``). The scratch
builds were deleted and the run started again from an empty build folder;
the run above is that second start.
