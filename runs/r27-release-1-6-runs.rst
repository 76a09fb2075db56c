r27: release 1.6 on a clean checkout
====================================

These runs took a clean checkout of commit 002bc18 in a fresh build
folder. CI took a clean checkout of commit a82cf44, which has the same
flow.

CI
--

``.ci/run`` with an empty ``HOME`` passed in 16 min 17 s, with release
1.6's design and bench checks (``power-signoff-ci``) among its steps.

make signoff
------------

``make -j 6 signoff THREADS=4 SIGNOFF_SLOTS=2`` built every release and
signed each off in turn. Its first step, ``make release-defs``, rebuilt
all seven final DEFs to their held sums, release 1.5's and release
1.6's for the first time::

   layout/final.def: OK
   eco/layout/final.def: OK
   grade1200/layout/final.def: OK
   lanes3/layout/final.def: OK
   spares/layout/final.def: OK
   metal/layout/final.def: OK
   power/layout/final.def: OK

The whole runs give these verdicts and figures, each as in its own
release's record:

===========  ======================  ==============  ========  ========
release      verdict                 power [est.]    setup     hold
===========  ======================  ==============  ========  ========
1.0          OPEN, mutants           173.8 mW        +27.4 ps  +13.2 ps
1.1          OPEN, mutants           173.9 mW        +32.3 ps  +13.2 ps
1.2          OPEN, mutants           189.8 mW        +23.9 ps  +13.1 ps
1.3          OPEN, mutants           248.8 mW        +23.5 ps  +12.6 ps
1.4          OPEN, mutants           174.4 mW        +24.8 ps  +13.0 ps
1.6          OPEN, mutants           136.3 mW        +22.1 ps  +12.9 ps
===========  ======================  ==============  ========  ========

Release 1.5's whole run gives SIGNOFF OPEN with the mutants too.
Release 1.6's whole run on the clean checkout gives SIGNOFF OPEN with
the mutants alone open, now that its pending row is in place. The
mutation proofs of release 1.0's 'tool:' row ran again under the
command's version 1.6d, with the same five survivors (10, 14, 26, 29 and
30). The target ran to its end::

   signoff: release 1.5 steps took 3 h 15 min
   signoff: release 1.6 steps took 1 h 57 min
   signoff: wall time 3 h 31 min at make -j6 with 2 whole-run slot(s)
   signoff: peak memory 43568 MB used of 48330 MB at 2026-12-23T13:21:32, with 2 whole sign-off runs going
   SIGNOFF TARGET FAIL: grade-checks power-table

The peak came while release 1.6's release run (below) held one of the
two slots. ``grade-checks`` fails on the grade's known model arc
(2.02 ps against 1.97 ps). ``power-table`` failed on a fault of the
target's order::

   power table: build/signoff/rid_imager_1_5/report.json is missing

Release 1.6's last step read release 1.5's whole run, which waited
122 minutes for a slot and had not yet written its report. The step
needs an order after release 1.5's whole run, and is open. Every other
step of every release passed.

Release run
-----------

``signoff run signoff/rid_imager_1_6.toml --release`` on the same clean
checkout, in a whole-run slot beside release 1.5's run, gives SIGNOFF
FAIL on the mutants alone, with its record check finding r26's
figures::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL rid_imager_1_6 (not signed off): 29 passed; failed: mutants; not applicable: lock, antenna, levels, faults

The lock check is not applicable there, since the clean checkout has no
locked copy beside it; ``signoff lock`` passes in the project.
