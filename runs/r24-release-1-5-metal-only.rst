r24: release 1.5, the metal-only change
=======================================

Release 1.5 restarts the cell number and the lane choice at an accepted
geometry packet (specification, Ingress). The change was made on
release 1.4's routed database, held to its released sum, with spare
cells and new wiring on M1 to M5 alone. Everything in this record was
run on main's build folder at eight layout threads, with the stage's
scripts of commit 9175cab.

The stage
---------

``make metal-layout`` checks release 1.4's final DEF against its sum
(``metal-base``), then runs three sessions and a splice, 97 s in all:

1. The edit session finds the four changed registers by name, and the
   geometry registers' load enable as the one root net that all 50
   geometry registers read within three levels. The 50 cones share two
   nets, ``_053808_`` (AND3x1) and its inverse ``net3308``, which is
   taken back to its root. With the enable held at 1 by case analysis
   the hold loop of the geometry registers is cut, and at 0 it is not,
   so the enable is active high. Each register's data pin then moves to
   ``NOR2(INV(D old), enable)`` on the nearest free spares. After the
   edit, the enable at 1 reads 0 at all four data pins, and at 0 leaves
   them to the logic (X). No cell was added, removed, moved or resized.
2. The routing session reads the patched DEF, makes each of the other
   65,745 routed nets special wiring (1,174,819 shapes), and routes the
   17 changed nets on M2 to M5 in 7 s with no violation.
3. ``scripts/splice_def.py`` puts the 17 nets' new entries into the
   patched DEF, after checking that the cells, pins and connections are
   the same and that the wiring keeps to M1 to M5 and V1 to V4.
4. The final session reads the spliced DEF, marks the 1,828 free spare
   gates and all 153 tie nets dont_touch again, writes the database and
   counts the rules: 0, 0 and 0. Its DEF equals the spliced one.

A second run of the stage wrote the same final DEF (sha256 1ebacca8).

=====================  ====================  =====  ==========  =====================================
register               spares                um     old next    new nets
=====================  ====================  =====  ==========  =====================================
``cell_number[0]``     spare_3_14 inv0,      8.2,   _041456_    restart_cell_number_0_inverse, _next
                       nor20                 8.6
``cell_number[1]``     spare_1_14 inv1,      9.1,   _041457_    restart_cell_number_1_inverse, _next
                       nor21                 9.2
``cell_number[2]``     spare_3_12 inv0,      9.6,   _041458_    restart_cell_number_2_inverse, _next
                       spare_3_14 nor21      10.1
``lane_pointer``       spare_1_12 inv1,      7.1,   _057182_    restart_lane_pointer_inverse, _next
                       nor21                 8.0
=====================  ====================  =====  ==========  =====================================

The 17 changed nets are the four old next-state nets, which lose a
register pin and gain an inverter input, the eight new nets, the enable
``_053808_``, which gains four NOR2 inputs, and the tie nets of groups
spare_1_12, spare_1_14, spare_3_12 and spare_3_14, which lose their
used inputs. None of them had wiring above M4 in release 1.4, so no
changed net had M6 or M7 wiring to keep. Their new wiring, from
``build/metal/layout/reports/metal_wiring.txt``::

   _041456_                       M1,M2,M3,M4      VIA12,VIA23,VIA34
   _041457_                       M1,M2,M3,M4,M5   VIA12,VIA23,VIA34,VIA45
   _041458_                       M1,M2,M3,M4      VIA12,VIA23,VIA34
   _053808_                       M1,M2,M3,M4      VIA12,VIA23,VIA34
   _057182_                       M1,M2,M3         VIA12,VIA23
   restart_cell_number_0_inverse  M1,M2            VIA12
   restart_cell_number_2_inverse  M1,M2,M3,M4,M5   VIA12,VIA23,VIA34,VIA45
   spare_3_14_tie                 M1,M2,M3,M4      VIA12,VIA23,VIA34

M1 appears only as the landing of VIA12 on a cell pin: the router drew
no M1 wire (sign-off's M1 wire length is 0).

``runs/metal-used-spares.png`` shows the used spares, numbered, with the
changed nets' wiring by layer.

The spare table written again from the final DEF (``make
metal-spare-table``) lists the eight used spares with their functions,
such as ``restart_cell_number_0_next = NOR2(restart_cell_number_0_inverse,
_053808_)``, and the register data pins that they reach. Counting free
spares only, every register still has at least 4 spare flops and 42
spare gates within 25 um (median 9 and 95, against 9 and 98 before), and
every ``fab_clk`` register at least 2 ``fab_clk`` spare flops.

Fault cases: ``make metal-enable-fault`` runs the edit session with
``net3308`` named as the enable, and the session stops with "net3308
does not act as the load enable of u_ingress.cell_adapt (hold loop
asserted 1, released 0)". ``make metal-splice-fault`` gives one changed
net an M6 wire in the routed DEF, and the splice stops with "net
_041456_ has wiring on M6".

Whole sign-off
--------------

``make metal-whole-signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran
30 minutes and ended SIGNOFF FAIL with 29 checks passed and only the
mutants failed. With the pending row added it is SIGNOFF OPEN::

   PASS  frozen       15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        12 of 12 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=17

The frozen check holds base layers, clock tree, ports, pins, pin order
and outline to release 1.4's final DEF, and every shape on M6 to M9 and
V5 to V9. The configuration names the layers that must not change,
since the command's ``layers`` key lists frozen layers. Equivalence
proves the final netlist equal to release 1.5's resynthesized sources,
so the spare logic and the chosen enable are proved, not only simulated.
The five surviving mutants are release 1.0's (10, 14, 26, 29, 30), since
the draw of 30 does not reach the changed ingress logic. The geometry
run of release 1.5's testbench caught each of four changes planted by
hand in a copy of the RTL: the lane pointer not restarted (review case
W1), the number not restarted, the increment taking priority over the
restart, and a restart at an ignored packet. The peak memory in use on
the machine during the run was 25 GB, six minutes in.

Own checks on the layout (``make metal-checks metal-check-sdc``)::

   CHECKS PASS: views rules-count clocks fourstate scan-shift vt check abstract check-models
   SCAN SHIFT PASS: 8 chains, lengths 1350 1351 1350 1351 1350 1351 1351 443
   SLVT PASS: 7.9% of 61369 standard cells, limit 28%
   Clock check: core_clk skew 9.5 ps, insertion 244.1 ps; fab_clk skew 5.9 ps, insertion 100.0 ps

and the port slack check passes with every port within 0.000 ps of
sign-off's.

Worst paths through the used spares (``make metal-paths-through``), on
the sign-off's parasitics:

=============  ========  =========================================================
check          slack     path
=============  ========  =========================================================
setup, SS      +187.1    ``u_ingress.beat_count[7]`` to ``lane_pointer/D``, 11 cells
hold, FF       +88.0     ``u_ingress.cell_load[1]`` to ``cell_number[0]/D``, 4 cells
=============  ========  =========================================================

A timing query on release 1.4's layout with its sign-off parasitics,
run once before the stage and not kept as a target, gave these data
pins +259.6 ps of setup (lane pointer) and +57.9 ps of hold
(``cell_number[2]``), so the two gates take 72 ps of a large setup
margin and add to hold.

Release 1.5 against release 1.4
-------------------------------

===========================  ================  ================
figure                       release 1.4 r22   release 1.5 r24
===========================  ================  ================
setup, func, SS              +24.8 ps          +24.8 ps
hold, func and shift, FF     +13.0 ps          +13.0 ps
placed cells                 61,369            61,369
cell area                    9,135.0 um2       9,135.0 um2
utilization                  57.7%             57.7%
wire length                  367,757 um        367,904 um
vias                         591,994           592,065
wire on M6 and M7            71,678 um         71,678 um
power                        174.36 mW [est.]  174.36 mW [est.]
static drop on VSS           1.61% [est.]      1.61% [est.]
clock skew core / fab        9.5 / 5.9 ps      9.5 / 5.9 ps
spare gates and ties free    1,836             1,828
rule counts                  0 / 0 / 0         0 / 0 / 0
DRC, router violations       0, 0              0, 0
mutants caught               25 of 30          25 of 30
===========================  ================  ================

The sign-off's ``logic_cells`` reads 51,757 for release 1.5 and 51,971
for release 1.4, with the same 61,369 placed cells. The size check
counts the netlist that each configuration names under ``[files]
synth``, buffers and ties aside, and not the layout. For release 1.4
that is its own synthesis of release 1.1's sources
(``build/spares/synth/rid_imager.v``, 52,255 cells). For release 1.5 it
is the synthesis of release 1.5's sources
(``build/metal/synth/rid_imager.v``, 51,839 cells), which the
equivalence check proves equal to the RTL and which the layout does not
use: the layout keeps release 1.4's cells with eight spares in use. The
two syntheses of two different RTLs differ by 214 logic cells, so the
figure says nothing about the layout's cells. The counts were read from
both runs' ``report.json`` (check ``size``).

The masks that release 1.5 changes, from ``make metal-mask-list``
against release 1.4's GDS: M2, V1, V2, M3, V3, M4, V4 and M5. M1 has
11 more shapes, all inside the cell pins' M1, so its merged geometry and
mask are release 1.4's, as are the base layers and M6 to M9.

Retry of the mutation proofs
----------------------------

The issue notes asked for a retry of every 'tool:' row. ``signoff run
signoff/rid_imager.toml --only design,bench,mutants -j 4`` on release
1.0 gave 25 of 30 caught again, with the same survivors. The proofs
still run under ``prlimit --cpu=20`` (``proofs/proof0.log.cmd``), so
the row stays as it was.
