Build guide
===========

Every release of ``rid_imager`` is built from this checkout. Release 1.0
is synthesized and laid out from the RTL in ``rtl/``. Release 1.1 is a
patched copy of those sources, taken as an ECO on release 1.0's routed
database. Releases 1.2, 1.3 and 1.4 are built from their own synthesis
of that patched copy, with their own settings. Release 1.5 is a
metal-only change on release 1.4's routed database, with its own patches
on that copy in ``eco/restart/``. Release 1.6 is built from its own
synthesis of release 1.5's patched copy with the patches in
``eco/power/`` and the window-table repair in ``eco/table/``, in release
1.0's outline with release 1.4's spares, and its flow settings add three
stages of its own: ``memory_gates`` after placement, ``memory_clocks``
after the tree and ``trunk_repair`` after routing
(``PLACE_EXTRA_STAGES``, ``CTS_EXTRA_STAGES`` and ``ROUTE_EXTRA_STAGES``
in ``power/settings.mk``). Its settings also repair setup to 20 ps on
the routed database (``ECO_SETUP_MARGIN``) and stop the final stage on
any rule count (``RULE_COUNT_STOP``). The final stage of every earlier
release counts the rules into its ``reports/rules.rpt`` and goes on, so
that make rebuilds each released layout as it was, and its
``rules-count`` check reports what it finds. Each stage of the flow
keeps a content stamp, so a stage is redone when the content of its
inputs changes and never for a file's date alone.

========  ======================  ===================  =====================  ========================
release   sign-off level          build folder         layout target          flow settings
========  ======================  ===================  =====================  ========================
1.0       ``rid_imager``          ``build/``           ``make gds``           the ``Makefile``
1.1       ``rid_imager_1_1``      ``build/eco``        ``make eco-gds``       release 1.0's
1.2       ``rid_imager_1200``     ``build/grade1200``  ``make grade-gds``     ``grade1200/settings.mk``
1.3       ``rid_imager_lanes3``   ``build/lanes3``     ``make lanes3-gds``    ``lanes3/settings.mk``
1.4       ``rid_imager_1_4``      ``build/spares``     ``make spares-gds``    ``spares/settings.mk``
1.5       ``rid_imager_1_5``      ``build/metal``      ``make metal-gds``     ``metal/settings.mk``
1.6       ``rid_imager_1_6``      ``build/power``      ``make power-gds``     ``power/settings.mk``
========  ======================  ===================  =====================  ========================

Setting up
----------

Make ``build/`` a link to a folder with room for a few gigabytes before
you build, or give another folder with ``BUILD=``. You need the
installed ``signoff`` command, which is the project's sign-off. The
tools of synthesis, layout, simulation and equivalence, and their
versions, are listed in `tools/README.rst <../tools/README.rst>`_.
Verilator, OpenROAD and KLayout do the rest.

``THREADS`` (4 unless you give it) sets the threads of synthesis, the
testbench builds, the checks and the sign-off runs. The layout and ECO
stages do not follow it. Each release sets the thread count that it was
released at, ``LAYOUT_THREADS``, in its flow settings (release 1.0 in the
``Makefile``, which release 1.1's ECO also takes), and the stages' stamps
take it in. Every release so far was laid out at 8 threads. A release
therefore rebuilds at its own count whatever ``THREADS`` and ``-j`` you
give, and its layout never rests on how you run make.

The test command
----------------

CI runs ``.ci/run``, which runs::

   make -j 3 --output-sync=target ci THREADS=4

It synthesizes the block, runs the flow through placement, proves the
placed netlist equal to the RTL, runs the sign-off command's lock,
design, bench, coverage and mutation checks and its early check on the
placed DEF, and holds the placed design to the floorplan and scan
targets. It also patches the copy of release 1.1, runs the model test on
the models of releases 1.0, 1.1 and 1.5, and runs the sign-off command's
design and bench checks on release 1.1, on the grade (12 bench runs at
0.833 ns), on the derivative (12 at 0.909 ns) and on release 1.4. The
layouts of releases 1.1 to 1.4, the whole sign-offs, the own checks, the
fault cases and the reset seed sweeps run only in ``make signoff`` or
when you start them.

Each later model test is the released test with patches, applied in a
copy of its own beside that release's model. Release 1.1's test takes
``eco/model_test.patch``, which expects rounded bins. Release 1.5's test
takes ``eco/restart/model_test.patch`` on top of it, which expects the
cell number and the lane to start again at each accepted geometry packet.
``metal_src.mk`` leaves that patch out of the patches of release 1.5's
sources by name, so that a change to the test leaves the release's
synthesis and layout alone.

Building the releases
---------------------

``make release-defs`` builds the final DEF of every release and holds
each to its SHA-256 in ``runs/release-defs.sha256``. Each sum is that of
the DEF rebuilt from the release's commit on a clean checkout. A
difference ends the target with ``RELEASE DEFS DIFFER``. Look for a
changed flow script, setting or tool version before you go on, because
a later change made on that database would no longer fit the released
layout.

``make gds`` and its twins in the table above build one release. Release
1.1's ECO starts from release 1.0's final database, and releases 1.2
and 1.4 take their pins and macro places from release 1.0's final DEF,
so each of them builds release 1.0 first where it is not yet built.

Views and own checks
--------------------

``make views`` writes the hand-off views of the final layout: netlist,
abstract, parasitics, and the timing models and constraints of both
modes at SS and FF. The views follow the content of the final database
and DEF through a stamp in the views folder, so they are written again
after a new layout and never for a new date alone.

``make checks`` runs the project's own checks on the layout as built,
without rebuilding the layout: skew and insertion delay, the three rule
counts, the four-state run, scan shift, the SLVT share, the floorplan
and scan targets, the abstract's reserved M7 tracks and the timing
models against the block's own timing. It writes the views first, so a
new layout is never compared with old views. It names every check that
fails in ``CHECKS FAIL``. ``make eco-checks``, ``make grade-checks``,
``make lanes3-checks``, ``make spares-checks`` and ``make metal-checks``
do the same for the other releases.

Release 1.5 uses eight spares, so its own checks also run the spare
check with the metal-only stage's change report
(``build/metal/layout/reports/metal_changes.txt``). Every pin in the
report must be on its new net, and each spare that it lists must have an
input off its group's tie and an output that drives a net. A spare in
use that the report does not list fails the check, and every other spare
is checked as in release 1.4.

Signing off every release
-------------------------

``make signoff`` builds and signs off every release and names whatever
fails. It runs in two parts:

1. ``make release-defs`` alone, which builds every release's layout and
   holds its DEF to its sum. The later releases share release 1.0's
   layout and release 1.1's patched copy, so these are built once, before
   any release's steps start.
2. One target for each release, ``signoff-1.0`` to ``signoff-1.6``, each
   running its steps in order.

============  ==============================================================
target        steps
============  ==============================================================
signoff-1.0   ``whole-signoff``, ``checks``, ``check-sdc``, ``model-test``
signoff-1.1   ``eco-whole-signoff``, ``eco-checks``, ``eco-check-sdc``,
              ``eco-bench-cross``, ``eco-model-test``, ``eco-except-check``
signoff-1.2   ``grade-whole-signoff``, ``grade-checks``, ``grade-check-sdc``
signoff-1.3   ``lanes3-whole-signoff``, ``lanes3-checks``,
              ``lanes3-check-sdc``, ``lanes3-check-fault``,
              ``lanes3-fab-reset-fault``
signoff-1.4   ``spares-whole-signoff``, ``spares-checks``,
              ``spares-check-sdc``, ``spares-check-spares``,
              ``spares-check-spares-fault``, ``spares-check-clock-nets``,
              ``spares-check-clock-nets-fault``
signoff-1.5   ``metal-whole-signoff``, ``metal-checks``, ``metal-check-sdc``,
              ``metal-bench-cross``, ``metal-enable-fault``,
              ``metal-splice-fault``, ``metal-spare-table``,
              ``metal-model-test``, ``metal-model-test-fault``,
              ``metal-check-spares``, ``metal-check-spares-fault``,
              ``metal-mask-list``, ``metal-mask-list-fault``,
              ``metal-paths-through``
signoff-1.6   ``power-whole-signoff``, ``power-checks``,
              ``power-clocks-fault``, ``power-rules-count-fault``,
              ``power-check-sdc``, ``power-bench-cross``,
              ``power-gate-fault``, ``power-table-fault``,
              ``power-table-lanes3``, ``power-table-earlier``,
              ``power-equivalence-1-5``, ``power-equivalence-1-5-whole``,
              ``power-check-spares-fault``, ``power-spare-table``,
              ``power-gating-slack``, ``power-table``
============  ==============================================================

Each ``*-whole-signoff`` step streams the GDS, writes the views and runs
the whole sign-off of its configuration (``signoff/rid_imager.toml``,
``signoff/rid_imager_1_1.toml``, ``signoff/rid_imager_1200.toml``,
``signoff/rid_imager_lanes3.toml``, ``signoff/rid_imager_1_4.toml``,
``signoff/rid_imager_1_5.toml``, ``signoff/rid_imager_1_6.toml``),
keeping its exit status in ``build/signoff/CONFIG.status``. Without
``-j`` the releases run one after another. With ``make -j N signoff``
up to N jobs run at once, so releases run side by side::

   make -j 3 signoff THREADS=4

Each line of a release's output starts with its number, such as
``[1.2]``. Every step's log and exit status are kept in
``build/signoff/steps``, and you can run one release's steps alone, for
example ``make signoff-1.3``. ``SIGNOFF_FLAGS=--record`` writes every
whole run's figures to ``runs/signoff.csv``.

A whole sign-off run takes much of the machine's memory, so each run
holds one of ``SIGNOFF_SLOTS`` slots (1 unless you give it) before it
starts. The slots are lock files beside the link ``build/``, which every
build folder shares, and a run that finds every slot taken waits for
one. Runs with ``--record`` take one slot at a time whatever you give,
because each writes ``runs/signoff.csv``. With more than one slot, a run
starts only ``SIGNOFF_STAGGER_S`` seconds (600) after the last one
started and once ``SIGNOFF_FREE_GB`` (26) of memory is free, because a
whole run takes the most memory, about 25 GB, in its first minutes.

While it runs, ``make signoff`` samples the machine's memory every 30 s
into ``build/signoff/memory.log``, with the count of whole runs going at
each sample. At its end it prints each config's exit status, the time
that each release's steps took, the wall time and the peak memory, and
then one of::

   SIGNOFF TARGET PASS: release-defs whole-signoff checks ...
   SIGNOFF TARGET FAIL: grade-checks rid_imager_lanes3

with the failing steps and configurations. Raise ``SIGNOFF_SLOTS`` only
where that log shows room for another whole run at the peak.

A later release joins from its own make include. It appends its number
to ``SIGNOFF_RELEASES``, lists its steps in the variable
``SIGNOFF_STEPS_`` followed by that number, and appends its
configuration to ``SIGNOFF_CONFIGS``. Its whole run takes a slot through
``$(signoff-slot)``, as the other releases' runs do.

Make targets
------------

================================  ==================================================
target                            what it does
================================  ==================================================
``make ci``                       the test command's steps, as above
``make release-defs``             every release's layout, and the final DEFs of
                                  releases 1.0 to 1.6 against their SHA-256
``make signoff``                  every release's layout, whole sign-off, own
                                  checks and faults, side by side with ``-j N``
``make signoff-1.0`` to           one release's sign-off steps (start several
``make signoff-1.6``              only after ``make release-defs``)
``make views``                    netlist, abstract, parasitics, timing models and
                                  constraints of both modes into ``build/views``
``make views-commit``             copies the small views into ``views/``
``make checks``                   the views, then every own check on the layout
                                  as built
``make check-sdc``                port slacks under the hand-off and sign-off
                                  constraints, within 1 ps (about 15 minutes)
``make check-models``             each timing model against the block's own timing
``make abstract``                 reserved M7 tracks of the written abstract
``make whole-signoff``            the GDS, the views and the whole sign-off of
                                  release 1.0
``make worst-paths``              five worst setup and hold paths of each mode
``make picture``                  the placed and the routed picture
``make bench-lanesN``,            the testbench or synthesis at one or three lanes
``make synth-lanesN``             (``N`` of 1 or 3), each bench about four minutes
``make eco-gds``                  release 1.1: the patched copy, its synthesis, the
                                  ECO on the release 1.0 database, and the GDS
``make eco-views``,               release 1.1's views into ``build/eco/views``, and
``make eco-views-commit``         the small ones into ``eco/views/``
``make eco-checks``,              the own checks and the port slack check on
``make eco-check-sdc``            release 1.1's layout
``make eco-bench-cross``          each release's bench on the other release's
                                  sources, which must fail
``make eco-paths``                worst paths through the cells that the ECO added
``make eco-picture``              the layout with the ECO's cells marked
``make eco-except``,              release 1.1's frozen except list, written from
``make eco-except-check``         the ECO's report, or checked against it
``make model-test``,              the reference model's own test on release 1.0's
``make eco-model-test``,          and release 1.1's model, and with the restart
``make metal-model-test``         cases on release 1.5's model
``make grade-gds``                release 1.2: synthesis of the patched copy at
                                  833 ps and its layout in ``build/grade1200``
``make lanes3-gds``               release 1.3: synthesis at three lanes and the
                                  layout in ``build/lanes3``
``make spares-gds``               release 1.4: synthesis of the patched copy at
                                  909 ps and its layout with spares in
                                  ``build/spares``
``make grade-TARGET``,            ``views``, ``views-commit``, ``checks``,
``make lanes3-TARGET``,           ``check-sdc``, ``worst-paths``, ``picture``,
``make spares-TARGET``            ``bench`` and more on releases 1.2 to 1.4
``make grade-whole-signoff``,     the GDS, the views and the whole sign-off of
``make lanes3-whole-signoff``,    releases 1.2 to 1.4
``make spares-whole-signoff``
``make lanes3-placed-ir``         the flow's placement-stage estimate of the
                                  derivative's static drop, with the
                                  specification's macro power
``make lanes3-macro-table``       writes ``lanes3/macros.txt`` from the placed
                                  derivative
``make lanes3-check-fault``       the floorplan check on a table with one macro
                                  moved, which must fail
``make lanes3-fab-reset-fault``   the corrected testbench on a copy that drops
                                  one frame more than the rule, which must fail
``make reset-seeds``              both reset runs, seeds 1 to 32 at 0.909 and
                                  0.833 ns, on release 1.1 at two lanes and on
                                  the derivative
``make spares-spare-table``       the spare table and the coverage count
``make spares-check-spares``,     the spare check and the clock net check, each
``make spares-check-clock-nets``  with a ``-fault`` twin that must fail
``make spares-congestion``        the congestion map of the placed layout
``make spares-picture-marked``    the routed layout with the spares marked
``make metal-gds``                release 1.5: release 1.4's final DEF held to
                                  its sum (``metal-base``), the spares connected,
                                  the changed nets routed and spliced, and the GDS
``make metal-TARGET``             ``views``, ``views-commit``, ``checks``,
                                  ``check-sdc``, ``worst-paths`` and more on
                                  release 1.5's layout
``make metal-whole-signoff``      the GDS, the views and the whole sign-off of
                                  release 1.5
``make metal-bench``,             release 1.5's testbench runs, and each of
``make metal-bench-cross``        releases 1.4 and 1.5's testbench on the other's
                                  sources, which must fail
``make metal-enable-fault``,      the stage on the enable's inverse and the splice
``make metal-splice-fault``       on a wire on M6, each of which must fail
``make metal-paths-through``      worst paths through the used spares
``make metal-model-test-fault``   release 1.5's model test on release 1.1's model,
                                  which must fail in its restart cases
``make metal-spare-table``        the spare table with the used spares and the
                                  free-spare coverage
``make metal-check-spares``       the spare check with the used spares of the
                                  change report, with a ``-fault`` twin on a copy
                                  of the report that leaves one out
``make metal-mask-list``          the masks that release 1.5 changes, against
                                  release 1.4's GDS, with a ``-fault`` twin
``make metal-picture-used``       the used spares and the changed nets' wiring
``make power-gds``                release 1.6: release 1.5's copy with the power
                                  patches and the window-table repair, its
                                  synthesis and its layout in ``build/power``
``make power-TARGET``             ``views``, ``views-commit``, ``check-sdc``,
                                  ``worst-paths``, ``clocks`` and more on
                                  release 1.6's layout
``make power-whole-signoff``      the GDS, the views and the whole sign-off of
                                  release 1.6
``make power-checks``             the own checks, with the spare and clock net
                                  checks
``make power-clocks-fault``       the clock check on a copy whose memory gate has
                                  the small cell, which must fail
``make power-bench``,             release 1.6's testbench runs, release 1.5's
``make power-bench-cross``        bench on release 1.6's sources and the geometry
                                  reset run on release 1.5's, which must pass
``make power-gate-fault``         the geometry reset run on a copy whose geometry
                                  gate opens on the load alone, which must fail
``make power-table-fault``        the window-table reset run on release 1.6's
                                  sources before the repair, which must fail on
                                  frames 4 and 5
``make power-table-lanes3``       the same run at three lanes, which must pass
                                  with the repair and fail before it
``make power-table-earlier``      the same run on the sources of releases 1.0,
                                  1.1 (also at three lanes) and 1.5, each of
                                  which fails, as these releases lose the entry
``make power-equivalence-1-5``    release 1.6's netlist, memory gates made wires,
                                  against release 1.5's RTL with the window-table
                                  repair, with a ``-whole`` twin that must differ
                                  at a macro clock pin
``make power-check-spares``,      the spare and clock net checks of release 1.4 on
``make power-check-clock-nets``   release 1.6's layout, with a ``-fault`` twin of
                                  the first
``make power-gating-slack``       setup and hold slack of every clock gate's
                                  enable at SS, on the whole run's parasitics
``make power-table``              access rates and power by group and memory,
                                  against release 1.5's whole run
``make power-picture-gates``      the routed layout with the memory gates marked
================================  ==================================================

Each of ``check-sdc``, ``check-models``, ``abstract``, ``rules-count``
and ``lanes3-placed-ir`` has a ``-fault`` twin that runs it on a bad input
and passes only when the check fails on it. The derivative's testbench
builds without C++ optimization in the project's own targets, because
release 1.1's testbench took 95 minutes to compile at -O1 under load.

What stays open
---------------

The whole sign-off runs end SIGNOFF OPEN with the items of
``signoff/pending``, which gives the reason for each:

* Mutants. 25 of 30 are caught against a bar of 26 in releases 1.0,
  1.1, 1.2, 1.4 and 1.5, the same five survivors in code that neither the
  ECO, the grade nor the spares change, and 24 of 30 in release 1.3
  (r19). Release 1.6's draw also catches 25 of 30, with four of the
  earlier survivors and one that holds a memory gate open, which only
  the power shows (r26). Three attempts with new stimulus and exact checks caught none
  of release 1.0's survivors (r03, r09). A fourth, with the sign-off's
  ``patience`` at 10, gave the same verdicts, because the prover keeps
  its own processor-time limits of 20 s and 15 s, so the row starts with
  ``tool:`` (r21), and a retry under the command's version 1.6d still
  ran the proofs at those limits (r24). Release 1.3's survivors were simulated by hand in all
  twelve runs, and none changes a port (r20).
* Release 1.3's throughput. It gives one distribution every 11.00 core
  cycles with the egress bus 100.0% busy (r19), against the goal of
  10.67. 11.0 is the egress bus's own bound at 909 ps (specification,
  Throughput).
* The grade's timing models at SS. They give the arc from
  ``core_rst_n`` to ``in_ready`` 2.02 ps later than the block, against
  the check's tolerance of 1.97 ps (r16), so ``make grade-checks`` fails
  on ``check-models``. The model is pessimistic on that arc.

Other points that you will meet:

* The saturating case at exponent 7 cannot be produced from the ports,
  because it needs an FFT output of at least 4,194,240 and the FFT's
  inputs and scaling keep its outputs below that. The bench checks
  saturation at exponents 1 to 6.
* In release 1.4, 12 of the 173 spare flops stand where none of their 16
  nearest registers has their clock, all in egress groups, which hold
  one flop of each clock by rule. Two of them are on the ``core_clk``
  root among lane 0's gated registers and do not suit a register inside
  the lane (r22).
* Release 1.5's metal-only stage stops with an error when a net that the
  change rewires has any wiring on M6 or above. The design keeps such
  wiring and rewires only the branches below M6, but the stage has no
  code for that: it takes off a changed net's whole wiring and routes it
  again on M2 to M5. None of release 1.5's 17 nets had wiring above M5,
  so nothing stopped (r24). A later change on a net with M6 or M7
  wiring, such as a wide enable, needs that code first.
* The abstract's M7 bands have not been tried in a chip-level route, and
  the hand-off constraints need a timer that takes ``-reference_pin``.
* One lane is simulated and synthesized only, with no layout. It gives
  one distribution every 32.00 core cycles (r11).
* The released testbenches of releases 1.1 and 1.2 keep the three-lane
  ``fab_reset`` weakness of r18, so ``make bench-lanes3`` and ``make
  grade-bench-lanes3`` fail for some seeds. They run at two lanes, where
  every seed from 1 to 32 passes.
