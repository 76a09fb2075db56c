r20: release 1.3, the release runs on the release commit
========================================================

Release 1.3 is commit 6a2bb2f. Both release runs ran on a clean checkout
of it, on 8 threads: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
(3 hours 9 minutes, 11,330 s), and, beside that run's last steps (after
its four whole sign-offs had ended), ``signoff run
signoff/rid_imager_lanes3.toml --release -j 6`` into a folder of its own
(37 minutes). An earlier start of ``make signoff`` on another machine
ended with that machine and left no result; an earlier ``--release`` run
on the same commit there gave the same verdict as below (28 passed;
failed: mutants, goals; record 17/17; 27 minutes), and its log went with
that machine.

Verdicts
--------

``make signoff``, step by step (verdict lines as printed)::

   SIGNOFF OPEN rid_imager (not signed off): 28 passed; open: mutants
   CHECKS PASS: rules-count clocks fourstate scan-shift vt check abstract check-models
   PORT SLACK PASS: 2108 port slacks in 4 mode and corner pairs agree within 1.0 ps, 36 untimed under both
   SIGNOFF OPEN rid_imager_1_1 (not signed off): 29 passed; open: mutants
   CHECKS PASS (release 1.1), PORT SLACK PASS (2108 slacks)
   ECO BENCH CROSS PASS: each bench fails on the other release's design
   SIGNOFF OPEN rid_imager_1200 (not signed off): 29 passed; open: mutants
   CHECKS FAIL: check-models   (the grade's listed item grade-check-models)
   PORT SLACK PASS (grade, 2108 slacks)
   SIGNOFF OPEN rid_imager_lanes3 (not signed off): 27 passed; open: mutants, goals
   SCAN SHIFT PASS: 8 chains, lengths 1975 1976 1976 1975 1976 1976 1976 427
   SLVT PASS: 6.6% of 87032 standard cells, limit 28%
   ABSTRACT PASS: 693 of 693 reserved M7 tracks free, 2077 of 2077 usable tracks covered
   MODELS PASS: func_SS func_FF shift_SS shift_FF
   CHECKS PASS: rules-count clocks fourstate scan-shift vt check abstract check-models
   PORT SLACK PASS: 2108 port slacks in 4 mode and corner pairs agree within 1.0 ps, 36 untimed under both
   lanes3: the floorplan check refused the moved macro, as it must
   LANES3 FAB RESET FAULT PASS: the corrected bench catches the extra drop
   model test: PASS (both releases' models)
   ECO EXCEPT CHECK PASS: the except list matches the ECO report
   layout/final.def: OK
   eco/layout/final.def: OK
   grade1200/layout/final.def: OK
   SIGNOFF TARGET FAIL: grade-checks

The recorded figures (``runs/signoff.csv``) equal the committed ones.

``signoff run signoff/rid_imager_lanes3.toml --release``::

   figures: bench_core_cycles_per_distribution=11 bench_egress_occupancy_pct=100
   synth_cells=77083 die_area_um2=46813 core_area_um2=44925 cell_area_um2=13105
   power_mw=248.82 period_ns=0.909 setup_slack_ns=0.023459 hold_slack_ns=0.012647
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL rid_imager_lanes3 (not signed off): 28 passed; failed: mutants, goals

Both fail on the listed items alone: mutants (24 of 30, bar 26) and the
throughput goal (11.00 against 10.67); the release bar admits nothing
open.

Placement-stage estimate of the static drop
-------------------------------------------

The drop that the specification limits is judged by the sign-off on the
routed layout: 1.21% on VDD and 1.74% on VSS (r19). Its ir check is made
for a routed layout, so the message that it gives on the derivative's
placed DEF (``--only power,ir``), "extraction found no routed net", is no
fault of the command. The command at version 1.6d gives the same message
on the placed DEF of the release checkout above (``--only ir``, its own
output folder, after 585 s).

For an earlier view, ``scripts/placed_ir.tcl`` (``make
lanes3-placed-ir``, added after the release commit and run on the placed
database of the development build, whose inputs equal the release
commit's) gives the flow's placement-stage estimate. It takes cell power
from the timer at its default activity with the SS Liberty, counts the
specification's 5 and 2 mW for each macro, feeds each rail over its top
straps and holds the worst drop to 3% of 0.7 V:

::

   Placed drop: 26 macros at 70.0 mW in all (scale 1.0)
   Placed drop: VDD worst 3.25 mV, 0.46% of 0.70 V, within 3%
   Placed drop: VSS worst 4.50 mV, 0.64% of 0.70 V, within 3%
   PLACED DROP PASS

With twenty times the macro power it fails, as it must (``make
lanes3-placed-ir-fault``: 9.25% on VDD, 12.84% on VSS). Its total power,
86.3 mW, is about a third of the sign-off's 248.8 mW for the routed
layout, which takes the workload's activity and the macros' own Liberty
power (198.6 mW), so the estimate is the lower of the two. Because the
routed figure is the judged one, the estimate is no open item, and
``signoff/pending`` no longer lists it.

Mutant survivors of the derivative
----------------------------------

The four survivors that are new at three lanes (9, 11, 14, 22) were each
applied by hand to a scratch copy of the derivative's sources, switched
on by a plusarg and limited to the named instance, and all twelve runs of
its design file were simulated with each at -O0 (60 runs, all passing,
with the block's ports, the units' outputs and the internals involved
compared against the unmutated copy). No port changes in any run:

- 9, lane 2's FFT memory enable stuck at 1: the enable was low on 2,584
  to 18,606 running lane edges a run, so the lane clock does not hide it.
  The delay-line addresses step on every lane edge, each word is read 29
  or 13 edges after its write and rewritten only 32 edges later, and
  idle frames flush the lines with zeros. FFT outputs differ only in
  ``core_reset`` seed 1, on 1,290 edges with ``out_valid`` low, which the
  output stage ignores.
- 11, lane 1's held history select stuck at 0: buffer 1 is read 379 to
  1,480 times a run and the read data differ on up to 9,177 edges, but
  the kernel takes a differing word on 0 to 32 edges a run, each a word
  past the history that no request names and whose sample it zeroes.
  Kernel operands are identical in all runs.
- 14, the fabric reset synchronizer's first stage without its reset: the
  port gate and the reset rise one ``fab_clk`` edge early, once a run and
  five more times in ``fab_reset``, but a legal pulse has already cleared
  the output register and nothing is committed for 50 core cycles. A
  scratch testbench with a 100 ps pulse, which holds no ``fab_clk`` edge,
  shows a dropped beat, and fails on the unmutated design too; the
  specification's eight-cycle minimum pulse excludes it.
- 22, lane 2's FFT delay-line write clock inverted at the macro pin: the
  write pins come from rising-edge registers and the read address runs
  three words ahead, so a write half a cycle early stores the same word
  where no read sees it. It is a timing path only.

No legal test catches any of the four, so the bar of 26 is out of reach
with this draw; ``signoff/pending`` now gives these reasons. The scratch
copies and testbench variant are not committed.

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of the
release commit in 21 minutes 21 seconds at 4 threads, on the machine
that was later replaced. It runs the derivative's design and bench
checks too.
