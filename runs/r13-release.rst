r13: release 1.0, whole sign-off and release bars
=================================================

Release 1.0 is commit 1984d97, tagged ``v1.0``. On a clean checkout of
it, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` built the block
from the RTL through the eco stage to GDS, wrote the hand-off views, ran
the whole sign-off command in both modes at SS, TT and FF, and then every
project check. It took 34 minutes 51 seconds. The run's figures are
recorded in ``runs/signoff.csv``. The same checkout then ran the sign-off
command with ``--release``.

Verdicts
--------

::

   make signoff:
   SIGNOFF OPEN rid_imager (not signed off): 28 passed; open: mutants;
   not applicable: frozen, antenna, levels, faults, record
   CHECKS PASS: rules-count clocks fourstate scan-shift vt check abstract check-models
   SIGNOFF TARGET PASS: sign-off and own checks

   signoff run signoff/rid_imager.toml --release (24 minutes):
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  record       16 of 16 items passed
   SIGNOFF FAIL rid_imager (not signed off): 29 passed; failed: mutants;
   not applicable: frozen, antenna, levels, faults

The release run fails, as it must while anything is pending: the
mutation check stays at 25 of 30 caught against a bar of 26 (run records
r03 and r09), and a release admits no open item, so the pending row no
longer makes it open. Every other check passed, and the record check held
the run's figures to those that the first run had just written. The
block is not signed off.

Lines from the report::

   PASS  rebuilt      9 of 9 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught

Lines from the project checks::

   Clock check: core_clk skew 15.3 ps, limit 80.0 ps, met
   Clock check: core_clk insertion 249.3 ps, limit 350.0 ps, met
   Clock check: fab_clk skew 4.1 ps, limit 80.0 ps, met
   Clock check: fab_clk insertion 91.2 ps, limit 350.0 ps, met
   Count: padding 0
   Count: clock 0
   Count: reserved 0
   SCAN SHIFT PASS: 8 chains, lengths 1328 1329 1329 1328 1329 1329 1329 423
   SLVT PASS: 7.9% of 58661 standard cells, limit 28%
   ABSTRACT PASS: 571 of 571 reserved M7 tracks free, 1713 of 1713 usable tracks covered
   MODELS PASS: func_SS func_FF shift_SS shift_FF
   fourstate: BENCH PASS

Against r07
-----------

=============================  ================  ================
figure                         r07               r13
=============================  ================  ================
setup slack, func SS           +21.5 ps          +27.4 ps
hold slack, FF (both modes)    +5.8 ps           +13.2 ps
hold slack, TT and SS          +14.5, +25.5 ps   +21.1, +33.8 ps
skew, core_clk and fab_clk     15.8, 4.8 ps      15.3, 4.1 ps
insertion, core_clk, fab_clk   250.0, 91.6 ps    249.3, 91.2 ps
placed standard cells          58,453            58,661
SLVT share                     7.0%              7.9%
static drop, VDD and VSS       1.12%, 1.61%      1.12%, 1.62%
power, workload at TT          173.7 mW          173.8 mW
rebuilt views                  not checked       9 of 9 equal
=============================  ================  ================

The hold pads at the scan hops and the eco stage (r08) took the hold
margin at FF from +5.8 to +13.2 ps, and the extra cells moved setup at SS
up with them. The final DEF of this run is byte-identical to the ones of
r08 and r12, so the pictures, the worst paths (r10) and the view checks
(r12) stand for this layout.

Built files
-----------

The netlist, parasitics and GDS stay in the build folder. Their sizes and
SHA-256 from this run (``make views-sums``):

==================================  ===========  ================================================================
file                                bytes        SHA-256
==================================  ===========  ================================================================
``build/views/rid_imager.v``        7,811,566    c544ab971e692f3fe2b09ea10dda8e53f20a5e969dd6eef12d5435cf23d3552b
``build/views/rid_imager.spef``     98,053,303   5cb5f862e559a6c3ac676c0af2a1bc03af80a5f6898d8ddacd6ccc3936a39609
``build/layout/final.gds``          105,821,164  3b548983785f45c87eec4cdb9fbf30845be6a05e534200355f568839b2d50680
==================================  ===========  ================================================================

The SPEF carries the date of its extraction in its header, so its
checksum changes from build to build while its body does not. The small
views are committed in ``views/`` and were held equal to the built ones
by the rebuilt check.

What was not checked: the DRC deck ran on 66 of the die's 330 windows,
and its 70,299 markers in rules that stock blocks also break are not
judged. The memories are black boxes with typical-only timing, so their
paths, the power and the drop are estimates. The port slack comparison of
the hand-off constraints (``make check-sdc``) is not part of
``make signoff``; it ran on this layout in r12.
