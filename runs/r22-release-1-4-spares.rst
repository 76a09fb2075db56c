r22: release 1.4, spare cells in release 1.0's footprint
========================================================

Release 1.4 is release 1.1's function at 909 ps and two lanes, built
anew from synthesis to GDS with spare cells in its base layers, in
release 1.0's outline, pins and macro places. Its layout was built twice
at eight threads. The first attempt met every layout target but left
the spares where the timing-driven placement had pulled them. The second,
with the spare script corrected, is the release. Its whole sign-off
(``make spares-whole-signoff THREADS=8 SIGNOFF_FLAGS=--record``) gives
SIGNOFF OPEN with the mutants open, as releases 1.0 to 1.2.

Synthesis and outline
---------------------

Synthesis of release 1.1's patched sources at 909 ps gave 52,273 cells,
9,730 of them registers, and 15,502.9 um2 of cells and macros, 8.6% of
the cells in SLVT. In the kept core of 30,258.3 um2 that is a starting
utilization of 51.2% before any spare is created, against release 1.0's
51.9%. At the first global placement, with taps and scan flops, the
design area was 16,617 um2 (55%).

Spares
------

``flow/spares.tcl`` runs in the placement stage after the first global
placement. From the LEF, the group of 13 cells is 5.40 um wide, 1.46 um2
of cells and 1.52 um2 with the padding of its two five-pin cells, the
figures of the plan's review::

   Spares: xor2  1 x XOR2x1_ASAP7_75t_SL
   Spares: ao22  1 x AO22x1_ASAP7_75t_SL
   Spares: group of 13 cells, 5.40 um wide, 1.46 um2, 1.52 um2 with padding
   Spares: 18 x 28 half tiles, 12 tiles over egress halved
   Spares: 153 groups (19 tiles with too little row area), 2009 cells, 230.4 um2, 20 spare flops on fab_clk

================================  ===========================  ===========================
figure                            attempt 1                    attempt 2 (release)
================================  ===========================  ===========================
tiles with a group                rows over half the tile      rows over a quarter
narrow channel measured by        row length                   macro edge to macro edge
groups, spare cells               111, 1,485                   153, 2,009
spare flops, on ``fab_clk``       153, 42                      173, 20
spare cells out of their tile     806, up to 31.1 um           5, up to 0.5 um
registers with no spare flop      684                          0
within 25 um
spare flops on a clock none of    23                           12
their 16 nearest registers use
setup, SS, ECO stage              +21.6 ps                     +19.2 ps
hold, FF, ECO stage               +13.7 ps                     +13.2 ps
================================  ===========================  ===========================

The first attempt created the spares PLACED, so the timing-driven
incremental placement that follows the scan stitch moved 806 of them out
of their tiles. It also took the 9.67 um rows between each history pair
for a narrow channel, although the channel between the macros is 14 um,
so the kernel and history registers there had no spare flop within
25 um. The second attempt holds the spares firm through that placement
and frees them for the legalizer, measures a channel from macro edge to
macro edge, gives a group to every tile whose rows cover a quarter of
it, and lets a half tile over egress take the egress group only where
egress registers are at least as many as the others.

The 12 spare flops that still sit among registers of another clock are
all in egress groups, which hold one flop of each clock by rule. Two of
them (``spare_15_8_flop0`` and ``spare_7_14_flop0``) are on the
``core_clk`` root among lane 0's gated registers, so a change that uses
them inside lane 0 must take another spare flop (design review, U2). The
spare table names the clock of every spare.

Coverage, by ``make spares-spare-table`` (spares within 25 um of each
register, centre to centre):

==============================  ====  ==============  ======  =====
registers, spares counted       min   10th pct        median  mean
==============================  ====  ==============  ======  =====
all 9,730, spare flops          4     6               9       13.0
all 9,730, spare gates          42    66              98      120.4
west and east 15 um, flops      4     6               9       12.7
``fab_clk`` 425, its flops      2     5               9       9.2
==============================  ====  ==============  ======  =====

The ``fab_clk`` registers with fewest are ``u_egress.u_read.memory_user``
(two ``fab_clk`` spare flops within 25 um).

First placement
---------------

After the first placement and repair the placed timing at SS, with scan
flops, clock gates, OCV and uncertainty, is -26.5 ps on ``core_clk``
(lane 1's FFT twiddle ``out_re[22]``), within 5% of 909 ps, and
+315.2 ps on ``fab_clk`` (attempt 1: +20.5 ps, the firm spares moved the
rest around them). ``make spares-congestion`` routes the placed DEF
globally with the routing stage's layers and reserve:
``runs/spares-congestion.png``. Overflow is 0, with 18.95% of the derated
resources used. The hottest 5.7 um areas are over the egress low macro
on the east edge (73.5% of the free tracks), the channels between the
history pairs (65.3% and 59.4%) and west of lane 1's window table (59%).
The routing stage's own global route ended with no overflow, and
detailed routing with no violations.

Layout and checks
-----------------

``runs/spares-layout.png`` shows the routed layout with the 2,009 spare
cells marked. The own checks on it (``make spares-checks``) pass: rule
counts 0/0/0, ``core_clk`` skew 9.5 ps and insertion 244.1 ps,
``fab_clk`` 5.9 ps and 100.0 ps, scan shift through eight chains of
1,350 to 1,351 flops and 443 (release 1.1: 1,328 to 1,329 and 423), the
four-state run, SLVT 7.9% of 61,369 standard cells, the floorplan with
release 1.0's macro places, the abstract, and the timing models, 4 of 4
within. The port slack check of its hand-off constraints (``make
spares-check-sdc``) finds 2,108 port slacks in four mode and corner
pairs within 1 ps of the sign-off constraints'. The spare check and the
clock net check::

   pass  flop clocks   173 spare flops on the clocks that their tiles ask for (29 core_clk,
         64 core_clk via g_lane[0].u_lane.u_clock_gate.u_cell, 60 core_clk via
         g_lane[1].u_lane.u_clock_gate.u_cell, 20 fab_clk)
   pass  chain balance core_clk chains from 1350 to 1351 flops (at most 2% apart)
   SPARES PASS: 153 groups, 2009 spare cells, 173 spare flops, 20 on fab_clk
   clock nets: core_clk, 367 nets: 311 leaf nets to 9486 register clock pins, 56 trunk nets
   to 364 tree buffers and inverters and 2 clock gates
   CLOCK NETS PASS: no clock net reaches both a register clock pin and a clock gate or tree buffer

Each fails on its bad copy of the layout (``make
spares-check-spares-fault``: one spare input taken off its tie,
``make spares-check-clock-nets-fault``: one register clock pin moved to
a net that feeds a clock gate). The clock net check also passes on
releases 1.0 and 1.2.

Whole sign-off
--------------

``make spares-whole-signoff THREADS=8 SIGNOFF_FLAGS=--record`` on the
second layout ran 23 minutes and wrote the release's figures to
``runs/signoff.csv``::

   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  goals        5 of 5 items passed
   SIGNOFF OPEN rid_imager_1_4 (not signed off): 29 passed; open: mutants; not applicable: antenna,
   levels, faults, record

Equivalence and the RTL check pass against release 1.1's patched
sources with the 173 spare flops in the netlist. The frozen check holds
ports, pins, pin order and outline to release 1.0's final DEF. The
mutation check draws and keeps release 1.0's five survivors (10, 14, 26,
29 and 30), since the RTL and testbench are release 1.1's, and the
pending row says so. Both hold goals are met (+13.0 ps at FF in both
modes). The first layout's whole run passed the same checks and failed on the
mutants, whose pending row was not yet written, and on the record, since
it ran without ``--record``.

Worst paths
-----------

``make spares-worst-paths`` on the routed layout and the sign-off's
parasitics (``build/spares/paths``):

- setup at SS, functional mode: +24.8 ps on ``core_clk``, in lane 1's
  FFT twiddle 1 from ``cosine[2]`` to ``re_cosine_low[26]`` through 19
  cells, 12 of them adders (481 ps), with 43.8 ps of clock skew against
  it (launch 262.5 ps, capture 218.8 ps). The next is the same multiplier
  (+31.5 ps). ``fab_clk`` +301.2 ps.
- hold at FF, functional mode: +13.0 ps, a scan hop in lane 1's FFT
  stage 2 from ``feedback_im[5]`` to ``feedback_im[7]/SI`` with no cell
  between; ``fab_clk`` +13.1 ps.

No spare cell is on any of the five worst paths of either check.

Against release 1.1
-------------------

Release 1.1's figures are those of run r15, release 1.4's those of the
whole run above and, for skew, insertion, chains and rule counts, of
``make spares-checks`` on the same layout.

================================  ===========================  ===========================
quantity                          release 1.1 (r15)            release 1.4 (r22)
================================  ===========================  ===========================
cells, synthesized                52,273                       52,273
logic cells at sign-off           51,971                       51,971
spare cells                       none                         2,009 in 153 groups
registers                         9,730                        9,730
spare flops                       none                         173, 20 on ``fab_clk``
starting utilization              51.9% (release 1.0's)        51.2%
final utilization                 56.8%                        57.7%
setup, SS, functional             +32.3 ps                     +24.8 ps
hold, FF, both modes              +13.2 ps                     +13.0 ps
SLVT share                        8.0%                         7.9%
power, workload at TT             173.9 mW [est.]              174.4 mW [est.]
static drop, VDD and VSS          1.12%, 1.62% [est.]          1.12%, 1.61% [est.]
skew, core_clk and fab_clk        15.3 ps, 4.1 ps              9.5 ps, 5.9 ps
insertion, core_clk and fab_clk   249.4 ps, 91.2 ps            244.1 ps, 100.0 ps
scan chains                       1,328 to 1,329, and 423      1,350 to 1,351, and 443
rule counts                       0, 0, 0                      0, 0, 0
================================  ===========================  ===========================

Release 1.4 starts 0.7 points below release 1.0 because its synthesis,
made anew, gave 192 um2 less cell area for the same function. The
spares add 230.4 um2 of cells, about 0.8 points, a little more than the
plan's 0.5 points for about 100 groups.

Not run or not checked: a metal-only change on the spares, which the
next release makes; gate-level simulation with a spare in use; the
sign-off's ir check before routing.
