r23: release 1.4, release runs
==============================

Release 1.4's release commit is 0d034e7. Each run below started from a
clean checkout of it in a folder of its own, with its own build folder,
at eight threads.

Release run of the sign-off command
-----------------------------------

``make spares-gds spares-views THREADS=8`` built release 1.0, the patched
copy and release 1.4 to GDS and views in 385 s. Then::

   signoff run signoff/rid_imager_1_4.toml -D build=build -j 8 --release --out OUT

ran 22 minutes (1,713 s in all) and ended::

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  goals        5 of 5 items passed
   PASS  record
   SIGNOFF FAIL rid_imager_1_4 (not signed off): 29 passed; failed: mutants; not applicable: lock,
   antenna, levels, faults

Every other check passed, the record check among them, so the figures
of the clean checkout equal those of r22 in ``runs/signoff.csv``. A
release admits nothing open, so the mutants, which are pending, fail it.
The lock check reads the locked limits from a folder beside the
checkout, which a checkout outside the project's own place does not
have, so it was not applicable there. ``signoff lock`` passes in the
project's checkout.

CI
--

``.ci/run`` on a clean clone of the release commit, with an empty HOME,
passed in 10 minutes 56 seconds with its steps three at a time, while
the release run above shared the machine. Memory in use on the machine
peaked at 34 GB.

make signoff
------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a third clean
checkout of the release commit from 22:19. It did not finish in this
session. Its steps run one after another, five releases take about four
hours, and the run was stopped at the session's end while release 1.3's
whole sign-off was running (2 h 30 min in). The steps that ended:

==========================  =====================================================
step                        result
==========================  =====================================================
``whole-signoff``           SIGNOFF OPEN ``rid_imager``, 27 passed, mutants open
``checks``                  CHECKS PASS
``check-sdc``               PORT SLACK PASS, 2,108 slacks within 1 ps
``eco-whole-signoff``       SIGNOFF OPEN ``rid_imager_1_1``, 28 passed, mutants
                            open
``eco-checks``              CHECKS PASS
``eco-check-sdc``           PORT SLACK PASS, 2,108 slacks
``eco-bench-cross``         ECO BENCH CROSS PASS, each bench fails on the other
                            release's design
``grade-whole-signoff``     SIGNOFF OPEN ``rid_imager_1200``, 28 passed, mutants
                            open
``grade-checks``            CHECKS FAIL: check-models, the pending arc from
                            ``core_rst_n`` to ``in_ready`` (+2.02 ps over
                            1.96 ps)
``grade-check-sdc``         PORT SLACK PASS, 2,108 slacks
==========================  =====================================================

The figures that these three whole runs recorded equal the committed
``runs/signoff.csv``. The lock check was not applicable in that checkout,
as in the release run above. Not reached: release 1.3's whole run,
checks and faults, all of release 1.4's steps within ``make signoff``,
the model tests, the except-list check and the DEF sums. Release 1.4's
steps were each run on their own on the release's layout (r22: the whole
run with ``--record``, ``make spares-checks``, ``make spares-check-sdc``,
the spare and clock net checks and both faults), and the DEF sums of
releases 1.0 to 1.3 were checked by ``make release-defs`` on the flow of
the release commit before it was made, all of them equal.
