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
