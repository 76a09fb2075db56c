r17: release 1.2, whole sign-off of three releases and release bars
=====================================================================

Release 1.2 is commit bdfb93d. On a clean checkout of it,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` built release 1.0 from
the RTL through its eco stage to GDS, the rounding ECO of release 1.1 on
that database, and the 1.2 GHz grade from its own synthesis. For each it
wrote the hand-off views and ran the whole sign-off, every project check
and the port slack check of the hand-off constraints. It then ran the
cross benches of releases 1.0 and 1.1, both model tests, the check of
release 1.1's except list and the check of both released DEFs. It ran to
its end in 1 hour 46 minutes. The figures that it recorded in
``runs/signoff.csv`` equal those already committed. The same checkout
then ran the sign-off command with ``--release`` on the grade's
configuration.

Verdicts
--------

::

   make signoff:
   SIGNOFF OPEN rid_imager (not signed off): 28 passed; open: mutants;
   not applicable: frozen, antenna, levels, faults, record
   CHECKS PASS: rules-count clocks fourstate scan-shift vt check abstract check-models
   PORT SLACK PASS: 2108 port slacks in 4 mode and corner pairs agree within 1.0 ps
   SIGNOFF OPEN rid_imager_1_1 (not signed off): 29 passed; open: mutants;
   not applicable: antenna, levels, faults, record
   CHECKS PASS: rules-count clocks fourstate scan-shift vt check abstract check-models
   PORT SLACK PASS: 2108 port slacks in 4 mode and corner pairs agree within 1.0 ps
   eco: built the released bench in 55 s
   eco: built the patched bench in 179 s
   ECO BENCH CROSS PASS: each bench fails on the other release's design
   SIGNOFF OPEN rid_imager_1200 (not signed off): 29 passed; open: mutants;
   not applicable: antenna, levels, faults, record
   MODELS FAIL: func_SS shift_SS
   CHECKS FAIL: check-models
   PORT SLACK PASS: 2108 port slacks in 4 mode and corner pairs agree within 1.0 ps
   model test: PASS                                   (release 1.0's model)
   model test: PASS                                   (release 1.1's model)
   ECO EXCEPT CHECK PASS: the except list matches the ECO report
   layout/final.def: OK
   eco/layout/final.def: OK
   signoff: rid_imager sign-off exit status 0
   signoff: rid_imager_1_1 sign-off exit status 0
   SIGNOFF TARGET FAIL: grade-checks

::

   signoff run signoff/rid_imager_1200.toml --release (21 minutes):
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  record       16 of 16 items passed
   SIGNOFF FAIL rid_imager_1200 (not signed off): 30 passed; failed: mutants;
   not applicable: antenna, levels, faults

The release run fails on the mutation check alone, since a release
admits nothing open.

The target names ``grade-checks`` alone, for the timing model check of
the grade that ``signoff/pending`` lists as ``grade-check-models`` (r16).
Its verdict printed the exit status of releases 1.0 and 1.1 only: the
list of configurations was expanded before the grade's make include named
the grade. The grade's whole run had written its status, 0, beside the
others, and commit d05bdc0 reads it (shown with
``make signoff SIGNOFF_STEPS=release-defs``, which names all three as not
run). Nothing that the run built or checked depends on that line.

What the run showed
-------------------

- Every layout is deterministic across checkouts. Releases 1.0 and 1.1
  gave the DEFs of ``runs/release-defs.sha256``, and the grade gave the
  final DEF of r16 (SHA-256 ``64f20905...``), with the figures of r16:
  setup +23.9 ps at SS, hold +13.1 ps at FF, 53,444 logic cells, SLVT
  9.8%, 189.8 mW and 1.22% / 1.76% static drop [est.].
- The three whole runs took 15, 20 and 21 minutes by their longest
  check. The cross benches built in under 4 minutes, where r15 stopped
  the same step after an hour.
- The mutation check gave 25 of 30 in each configuration, with the same
  five survivors.

Views of release 1.2
--------------------

The small views are committed in ``grade1200/views`` and the sign-off's
rebuilt check held all nine equal to the ones built here. The others stay
in the build folder:

==============================  ===========  ==================
view                            bytes        SHA-256 (first 16)
==============================  ===========  ==================
``rid_imager.v`` (netlist)      7,969,759    fed55df25d0124de
``rid_imager.spef``             98,962,230   a618b188b88a7acb
``final.gds``                   107,044,018  383d403056a422f6
``final.def``                   104,695,339  64f20905c11a747d
==============================  ===========  ==================
