r25: release 1.5, release runs
==============================

Release 1.5's release commit is 6e2251c. Each run below started from a
clean checkout of it in a folder of its own, with its own build folder.

CI
--

``.ci/run`` on a clean clone, with an empty HOME, passed in 16 minutes
32 seconds. It now runs release 1.5's design and bench checks too, and
it shared the machine with the first 12 minutes of ``make signoff``
below, which laid out every release at eight threads.

Release run of the sign-off command
-----------------------------------

``make spares-gds``, then ``make metal-base metal-synth metal-gds
metal-views THREADS=4``, built releases 1.0 and 1.4, release 1.5's
sources and its metal-only stage in 526 s. Release 1.4's final DEF
matched its sum, and release 1.5's final DEF equals that of r24
(sha256 1ebacca8). Then::

   signoff run signoff/rid_imager_1_5.toml -D build=build -j 4 --release --out OUT

ran 52 minutes beside two whole runs of ``make signoff`` and ended::

   PASS  frozen       15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        12 of 12 items passed
   PASS  record       16 of 16 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF FAIL rid_imager_1_5 (not signed off): 29 passed; failed: mutants; not applicable: lock,
   antenna, levels, faults

Every other check passed, the record check among them, so the clean
checkout's figures equal r24's in ``runs/signoff.csv``. A release
admits nothing open, so the pending mutants fail it. The lock check is
not applicable in a checkout outside the project's own folder, as in
r23.

make signoff
------------

``make -j 3 signoff THREADS=4 SIGNOFF_SLOTS=2`` ran on a clean checkout
of the release commit.
``release-defs`` went first and alone. It rebuilt every release's layout
from its own synthesis at the pinned eight layout threads, and all five
final DEFs, release 1.4's among them, matched their sums. The releases'
steps then ran three at a time, their whole runs in two slots.

=======  =======================================  ========================================  ========
release  whole sign-off                           own steps                                 time
=======  =======================================  ========================================  ========
1.0      SIGNOFF OPEN, 28 passed, mutants open    CHECKS PASS, port slack, model test       1 h 50
1.1      SIGNOFF OPEN, 29 passed, mutants open    CHECKS PASS, port slack, cross benches,   1 h 21
                                                  model test, except list
1.2      SIGNOFF OPEN, 29 passed, mutants open    CHECKS FAIL on check-models (the known    1 h 19
                                                  +2.02 ps arc), port slack
1.3      SIGNOFF OPEN, 27 passed, mutants and     CHECKS PASS, port slack, floorplan and    1 h 32
         throughput goal open                     fab_reset faults
1.4      SIGNOFF OPEN, 29 passed, mutants open    CHECKS PASS, port slack, spare and        1 h 18
                                                  clock net checks with their faults
1.5      SIGNOFF OPEN, 29 passed, mutants open    CHECKS PASS, port slack, cross benches,   1 h 48
                                                  stage faults, spare table, mask list
                                                  and its fault, paths through the spares
=======  =======================================  ========================================  ========

A release's time counts from its first step, waits for a whole-run slot
included. Every port slack check passed with 2,108 slacks within 1 ps.

The run ended after 3 hours 52 minutes::

   signoff: wall time 3 h 52 min at make -j3 with 2 whole-run slot(s)
   signoff: peak memory 37615 MB used of 48330 MB at 2026-12-23T05:33:34, with 3 whole sign-off runs going (465 samples)
   SIGNOFF TARGET FAIL: grade-checks

Every configuration's whole run exited 0 (SIGNOFF OPEN) and every step
passed but the grade's own checks, whose timing model check fails on the
pending arc. The peak came with release 1.5's release run above going
beside two whole runs of this one, each at four threads. Two runs at
four threads stayed near 30 GB. In release 1.5's steps, both cross
benches failed on the other release's sources (METAL BENCH CROSS PASS,
built in 207 s and 297 s), the stage refused the enable's inverse and
the splice the M6 wire, and the mask list gave M2 to M5 and V1 to V4
and found its planted M3 shape.

Two things cost time and were mended after the release commit, in
commits that change no result. The slots' stagger counted from the lock
files' creation, so the first two whole runs of the fresh build folder
waited ten minutes (a58f939). With ``make -j 3`` a release that had
finished its whole run kept its job through its own steps, so a slot
stood empty for about 20 minutes while releases 1.3 to 1.5 waited for
a job. ``make -j 6 signoff SIGNOFF_SLOTS=2`` lets every release queue
for a slot at once.

Views follow the layout
-----------------------

On a build folder of its own, release 1.0's final database and DEF were
copied into a folder given as ``FINAL_DIR``, with views, check and
four-state folders of its own:

1. ``make checks`` built every view first and ended CHECKS PASS.
2. After ``touch`` alone, ``make views`` rebuilt nothing.
3. With release 1.1's final database and DEF copied over them, ``make
   checks`` printed ``views: inputs changed``, wrote every view again and
   ended CHECKS PASS, and the views equal the committed ``eco/views/``,
   9 of 9.
4. The Makefile of the commit before (ec784d5), in the same state after
   release 1.0's layout was copied back, rebuilt the parasitics and the
   models but not the netlist view, and ``check-models`` failed all four
   models on 207 partly unannotated drivers: the false failure that the
   review of release 1.4 saw.
5. The new Makefile in that state rebuilt every view and ended CHECKS
   PASS.

Layout threads
--------------

``make release-defs`` with no ``THREADS`` given, and again with
``THREADS=4``, rebuilt all five final DEFs to their sums, the second
time with nothing laid out again. Releases 1.0 and 1.4 laid out at four
threads also matched their sums, and the synthesized netlist is the same
at four and eight threads, so the pinned count guards the layouts and
changed none of them.
