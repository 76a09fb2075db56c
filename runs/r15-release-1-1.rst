r15: release 1.1, whole sign-off of both releases and release bars
===================================================================

Release 1.1 is commit 4745aae. On a clean checkout of it,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` built release 1.0 from
the RTL through its eco stage to GDS and then the rounding ECO of release
1.1 on that database. For each release it wrote the hand-off views, ran
the whole sign-off, every project check and the port slack check of the
hand-off constraints, and at the end each release's bench on the other
release's sources. It ran for 2 hours 14 minutes and was stopped in its
last step (below). The figures it recorded in
``runs/signoff.csv`` equal those already committed. The same checkout
then ran the sign-off command with ``--release`` on release 1.1's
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
   make[1]: *** [eco.mk:124: build/eco/cross/patched_bench/obj/bench] Error 1
   SIGNOFF TARGET FAIL: eco-bench-cross

   signoff run signoff/rid_imager_1_1.toml --release (23 minutes):
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  record       16 of 16 items passed
   SIGNOFF FAIL rid_imager_1_1 (not signed off): 30 passed; failed: mutants;
   not applicable: antenna, levels, faults

The target's last step, ``eco-bench-cross``, was stopped by hand after
the C++ compiler had spent 62 minutes on one file of the patched bench
at -O1, so ``make signoff`` ends in SIGNOFF TARGET FAIL for that step
alone; every earlier step passed. The bench patch inlines the rounding
search into the bench's main sequence, and its largest C++ file is about
121 MB against 35 MB for the released bench. The sign-off command builds
the same bench in a few minutes and ran all 12 runs of it in both
whole runs. Built by hand at -O0 from the same checkout (3 minutes), the
patched bench on release 1.0's sources fails its rounding run, as it
must::

   ERROR at 1052.736 ns (core cycle 1158, fab cycle 842): lane 0 packet 6:
     32 of 128 bins differ, first bin -32 of n1 (beat 0) expected 11661, got 11660
   BENCH FAIL: stopped after 20 errors

r14's line for the patched bench came from a build of an earlier version
of the bench patch; the line above, from the released patch, is the
same.

Release 1.1 fails its release bar on the mutation check alone (25 of 30
caught against a bar of 26, run records r03, r09 and r14), as release
1.0 did in r13, and ``signoff/pending`` lists it for each release. Every
other check passed. Neither release is signed off.

Lines from release 1.1's report::

   PASS  rebuilt      9 of 9 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  bench        16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        9 of 9 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others
           proved equivalent, 1 set aside)

Lines from the project checks on release 1.1's layout::

   Count: padding 0
   Count: clock 0
   Count: reserved 0
   Clock check: core_clk skew 15.3 ps, limit 80.0 ps, met
   Clock check: core_clk insertion 249.4 ps, limit 350.0 ps, met
   Clock check: fab_clk skew 4.1 ps, limit 80.0 ps, met
   Clock check: fab_clk insertion 91.2 ps, limit 350.0 ps, met
   fourstate: BENCH PASS
   SCAN SHIFT PASS: 8 chains, lengths 1328 1329 1329 1328 1329 1329 1329 423
   SLVT PASS: 8.0% of 59060 standard cells, limit 28%
   ABSTRACT PASS: 571 of 571 reserved M7 tracks free, 1713 of 1713 usable tracks covered
   MODELS PASS: func_SS func_FF shift_SS shift_FF
   PORT SLACK PASS: 2108 port slacks in 4 mode and corner pairs agree within 1.0 ps, 36 untimed under both

Release 1.1 against release 1.0
-------------------------------

The release 1.0 run in the same ``make signoff`` gave the same verdict
and figures as r13 (SIGNOFF OPEN, 28 passed, open: mutants; own checks
and port slack check pass), on a layout whose DEF is byte for byte the
one of r13.

=============================  ================  ================
figure                         release 1.0       release 1.1
=============================  ================  ================
setup slack, func SS           +27.4 ps          +32.3 ps
hold slack, FF (both modes)    +13.2 ps          +13.2 ps
hold slack, TT and SS          +21.1, +33.8 ps   +21.1, +33.8 ps
skew, core_clk and fab_clk     15.3, 4.1 ps      15.3, 4.1 ps
insertion, core_clk, fab_clk   249.3, 91.2 ps    249.4, 91.2 ps
placed standard cells          58,661            59,060
cells in the final netlist     51,226            51,971
SLVT share                     7.9%              8.0%
static drop, VDD and VSS       1.12%, 1.62%      1.12%, 1.62%
power, workload at TT          173.8 mW          173.9 mW
lines, branches covered        96.4%, 92.6%      96.4%, 92.7%
mutants caught                 25 of 30          25 of 30
cells added, removed, moved    n/a               685, 286, 0
nets rerouted                  n/a               1,326
rebuilt views                  9 of 9 equal      9 of 9 equal
=============================  ================  ================

Views of release 1.1
--------------------

The small views are committed in ``eco/views/`` and were rebuilt equal
(``rebuilt``, 9 of 9). The large ones stay in the build folder
(``make eco-views-sums``)::

   7874526 bytes    a8d0ce1979a135625bc5942eb97d4e51708d9d977ecc1cbb67123b5eab7bf8d0  build/eco/views/rid_imager.v
   99355013 bytes   2ad58891f0cc04d0755db003d749984214ca54c381636c367709b63d1a7a0af1  build/eco/views/rid_imager.spef
   106571324 bytes  d0279bb331bab6cfe27dedda60cef1967057d4884733f9c18ba3926c19437510  build/eco/layout/final.gds

The SPEF carries its extraction date, so its checksum changes from build
to build.
