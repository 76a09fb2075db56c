Release notes
=============

Releases 1.0, 1.1, 1.2, 1.4, 1.5 and 1.6 share one footprint: outline,
pin positions and macro places, and release 1.5 shares release 1.4's
base masks. No release is signed off. Each whole
sign-off run (r13, r15, r17, r19, r20, r22, r24, r26, r28) gives SIGNOFF OPEN with the
items that ``signoff/pending`` lists open, and the release run of the
sign-off command gives SIGNOFF FAIL for those items alone, because a
release admits nothing open.

Release 1.6
-----------

Release 1.6 is commit 08ced8f, level ``rid_imager_1_6``. It is release
1.5's function cycle for cycle at every port, but for the window-table
repair below, laid out anew in release 1.0's outline, pin positions and
macro places with release 1.4's spare plan. Its RTL and testbench
patches are in ``eco/power/`` and ``eco/table/``, applied in that order
to release 1.5's patched copy, its settings and views in ``power/`` and
its build in ``build/power``. Its figures come from run r28.

* Each of the 30 macro clock pins has its own ICGx8DC gate, opened by
  that port's enable and placed beside the pin, which it drives alone.
  The geometry registers, the egress held pairs and the slot headers
  have ICGx1 gates, each held open through the reset that clears its
  group (specification, Clock gates of release 1.6).
* A window-table header that must wait for busy lanes is taken alone,
  and ``in_ready`` stays low until the lanes have finished, so every
  entry beat that the block takes is written, even when a core reset
  follows (interface guide, Window-table packet).
* The sustained workload takes 136.5 mW [est.] against release 1.5's
  174.4 mW and the goal of 157.0 mW. Nearly all of the saving is the
  memories' clock pin energy as their Liberty counts it, which a real
  SRAM does not spend in full in a deselected cycle.
* Setup +27.1 ps at SS and hold +12.4 ps at FF in both modes, skew
  20.9 ps and insertion 261.9 ps on ``core_clk`` with the macro pins
  counted, static drop 1.01%, SLVT 9.1%, rule counts 0/0/0 under the
  counter that counts every clock trunk wire below M6.
* The design review lists the three cases of the plan's review as P1 to
  P3.

.. image:: ../runs/power-gates.png

The picture shows release 1.6's routed block with the 30 memory clock
gates marked beside their macros' pin edges.

Faults of the earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 to 1.5 take the first entry beat of a window-table packet
together with its header when the header must wait for the lanes, and
hold both in the ingress skid buffer through the wait. A core reset
during the wait clears them, so that entry is never written, although
the port took it. The window-table reset run of release 1.6's testbench
fails on the sources of releases 1.0, 1.1 (whose RTL releases 1.2 and
1.4 take, and release 1.3 at three lanes) and 1.5 (run r28). Avoid a
core reset while a table packet waits, or send the packet again after
one.

The released layouts of releases 1.0 to 1.5 also route short clock trunk
wires below M6, which the rule counter missed until run r28. Each is an
M4 or M5 wire of 0.03 to 0.27 um beside a buffer pin. The layouts stay
as released.

=======  ===============================
release  clock trunk wires below M6
=======  ===============================
1.0      10
1.1      10
1.2      6
1.3      17
1.4      8
1.5      8
=======  ===============================

Release 1.5
-----------

Release 1.5 is commit 6e2251c, level ``rid_imager_1_5``. It is
release 1.4 with one change of function made in the metal layers
alone, so that a chip on release 1.4's base masks can take it. An accepted geometry packet starts the
cell sequence again, as a reset does: the next accepted cell is cell 0
in ``out_tuser`` and goes to lane 0 (specification, Ingress, and the
interface guide's table of requests that meet). Its RTL, model and
testbench patches are in ``eco/restart/``, applied to release 1.1's
patched copy, its settings and views in ``metal/`` and its build in
``build/metal``. Its figures come from run r24.

* The stage starts from release 1.4's routed database once ``make
  release-defs`` or ``make metal-base`` has held its DEF to the released
  sum. It finds the three ``cell_number`` registers, the lane pointer and
  the geometry load enable by query, and clears each next state with
  the enable through an INV and a NOR2 spare, eight spares within
  10.1 um of their registers.
* No cell is added, removed, moved or resized. 17 nets are rerouted on
  M2 to M5 in a session that holds every other net, and M6 to M9 are
  release 1.4's. The masks that change are M2 to M5 and V1 to V4.
* Setup and hold are release 1.4's (+24.8 ps at SS and +13.0 ps at FF),
  and the paths through the used spares have +187.1 ps and +88.0 ps.
* The design review lists the three cases of the change's review as W1
  to W3.

The whole sign-off of run r24 gives SIGNOFF OPEN with the mutants alone
open, with release 1.0's five survivors. The frozen check, equivalence
against the resynthesized sources and all nine goals of the release
pass. Its release run on a clean checkout of the release commit fails on
the mutants alone, with its record check passing (r25).

Release 1.4
-----------

Release 1.4 is commit 0d034e7, level ``rid_imager_1_4``. It is
release 1.1's function at 909 ps and two lanes, built anew from
synthesis to GDS with 2,009 spare cells in its base layers, so that a
later change to that function can be made in the metal layers alone.
It keeps release 1.0's outline, pin positions and macro places, and
release 1.1's patched RTL, model and testbench and release 1.0's
constraints unchanged. Its settings and views are in ``spares/`` and
its build in ``build/spares``. Its figures come from run r22, its build
and whole sign-off. ``runs/spares-layout.png`` shows the routed block
with the spares marked.

* Spare groups, their masters found by query (specification, Spare cells):
  153 groups of 13 cells, 14 over egress, in tiles of 15.76 x 15.24 um
  that are halved along the west and east edges and over egress. Every
  spare input is tied to its group's TIELO and every gate output is
  open. Each spare flop takes the clock of the registers around it,
  below the lane's clock gate in a lane, and joins the scan chain of
  its clock. The spares take 230.4 um2, 3.27% of the cells.
* The spares stay in their tiles. They are held firm through the
  timing-driven placement and freed for the legalizer, so 5 of 2,009
  cells end outside their tile's box, by at most 0.5 um, where the
  first layout attempt left 806 of 1,485 up to 31 um away. Channels are
  measured from macro edge to macro edge, so the history channels get
  groups, and every register has at least 4 spare flops within 25 um.
  The first attempt left 684 registers in those channels without one.
* ``make spares-spare-table`` writes the spare table with the place of
  every spare and the clock and chain of every spare flop, and counts
  the spares around every register. ``make spares-check-spares`` and
  ``make spares-check-clock-nets`` check the groups, ties, clocks and
  chains and that no clock net reaches both a register clock pin and
  the tree, and each is seen to fail on a bad copy of the layout.
* The frozen check holds ports, pins, pin order and outline to release
  1.0's final DEF, and the floorplan check holds the macros to its
  places. Rule counts are 0, 0 and 0, and the router left no
  violation.
* The design review lists the four cases of the spare plan's review as
  U1 to U4.

The whole sign-off of run r22 gives SIGNOFF OPEN with the mutants
alone open, as in releases 1.0 to 1.2: 25 of 30 caught, with release
1.0's five survivors, since release 1.4 takes release 1.1's RTL and
testbench unchanged (``signoff/pending``). Every other check passes, the
frozen check and both hold goals included. In functional mode the
worst setup slack is +24.8 ps at SS and the worst hold slack +13.0 ps at
FF. The final utilization is 57.7%, the power 174.4 mW [est.] and the
static drop 1.61% on VSS [est.].

Release 1.3
-----------

Release 1.3 is the three-lane derivative, commit 6a2bb2f, level
``rid_imager_lanes3``. It is release 1.1's function at ``LANES = 3`` for
a processor that serves more tracks, with release 1.0's port list and
clocks but an outline, floorplan, implementation and views of its own in
``lanes3/``. Its figures come from run r19, the build and whole sign-off
of commit f019b37. ``runs/lanes3-layout.png`` shows the placed block with
its three bands and 26 memories labelled.

* The derivative's own design description, sign-off configuration with
  the outline as a goal, flow settings and build folder (``lanes3/``,
  ``build/lanes3``), on release 1.1's patched sources with the lane count
  set to three. The released constraints serve unchanged, and releases
  1.0, 1.1 and 1.2 rebuild byte for byte from the same scripts (``make
  release-defs``, which now holds all three DEFs to their sums).
* A floorplan from the data flow (r19): three bands, the outer lanes as
  release 1.0's, the ingress pocket between the corner history pairs,
  lane 1's history pair just east of it, and egress at the east middle.
  The macro script finds the middle lane by query, and the floorplan
  check holds the derivative to its own macro table
  (``lanes3/macros.txt``). Per-lane density after the first placement is
  within 6 points of release 1.0's, and placed timing met 909 ps
  (+15.4 ps).
* A full implementation to GDS that met every layout target on its third
  attempt, the first two differing only in the clock tree's trunk-pin
  clearing (r19).
* The three-lane ``fab_reset`` failure, traced in the waveforms (r18).
  The testbench waited for frames that a fabric reset dropped on lane 2
  within the rule. The derivative's testbench corrects the stimulus,
  fails as it must on a design that drops one frame more (``make
  lanes3-fab-reset-fault``), and passes both reset runs for seeds 1 to
  32 at both periods, as release 1.1 does at two lanes (``make
  reset-seeds``).
* The specification states the slot count at three lanes (eight, with
  four-bit Gray pointers of a three-bit slot number and a wrap bit), the
  drop bound of nine frames, the three-lane throughput condition
  ``22 F >= B``, and the derivative's floorplan, clocks and size. The
  design review lists the three cases of its review as T1 to T3.

Both release runs ran on a clean checkout of 6a2bb2f (r20). ``make
signoff`` ran to its end in 3 hours 9 minutes. All four whole runs gave
SIGNOFF OPEN, and every own check, fault, cross bench, model test and
DEF sum passed except the grade's timing models, so it ended "SIGNOFF
TARGET FAIL: grade-checks". The derivative's ``--release`` run gave
SIGNOFF FAIL on mutants and the throughput goal alone. CI took 21
minutes 21 seconds on a clean clone of 6a2bb2f at 4 threads, with the
derivative's checks.

Release 1.2
-----------

Release 1.2 is commit bdfb93d, the 1.2 GHz speed grade of release 1.1,
level ``rid_imager_1200``. It has the same function with ``core_clk`` at
833 ps, and is a new implementation from synthesis to GDS with its own
constraints, settings and views in ``grade1200/``. Its figures come from
run r16, the build of commit cc53ff4, which run r17 repeats on a clean
checkout of commit bdfb93d with a byte-identical layout.
``runs/grade-layout.png`` shows the placed block.

* The grade's own constraints (``grade1200/constraints``, the period and
  budgets set once in ``period.sdc``), design description and sign-off
  configuration, with release 1.0's and 1.1's constraints, settings and
  views unchanged.
* A full implementation at 833 ps in release 1.0's outline, pins and
  macro places (r16). Synthesis at the new period met the clock, and the
  first layout closed setup at sign-off. The faults that the attempts
  showed (a new outline, a slow test-mode net, a clock trunk jog on M2,
  moved pins) each have a flow setting or repair now.
* The frozen check holds ports, pins, pin order and outline to release
  1.0's final DEF, and the floorplan check holds the macros to its places
  and orientations.
* ``make signoff`` runs to its end (r17, 1 hour 46 minutes). The cross
  benches build in minutes at -O0, the model test runs on both releases'
  models, release 1.1's except list is written by ``eco/frozen_except.py``
  from the ECO's report and checked, and both released DEFs are checked
  against their sums. On release 1.2's commit it names ``grade-checks``
  alone, for the open timing model item. Its verdict line read the status
  of releases 1.0 and 1.1 only, which commit d05bdc0 mends.

Release 1.1
-----------

Release 1.1 is commit 4745aae. It rounds each output bin to nearest where
release 1.0 truncates it, as a functional ECO on the release 1.0 layout,
whose RTL, bench, model, constraints and layout scripts stay as released.
Its figures come from run r15, the whole sign-off of both releases on a
clean checkout of commit 4745aae. The release 1.0 run within r15 repeats
r13's figures on a byte-identical layout. ``runs/eco-layout.png`` shows
the 685 cells that the ECO adds.

* Rounded output bins (specification, Block exponent and output bins),
  with release 1.0's truncation named beside them in the specification
  and the interface guide.
* The ECO (r14). The new netlist's cones of the 64 changed registers
  replace the old ones on the routed release database, with 685 cells
  added, 286 removed and none moved, in under a minute. The frozen check
  holds ports, pins, pin order, outline, clock tree and placement to the
  release layout, and equivalence and the RTL check pass against the
  patched sources.
* The patched bench checks every bin exactly, with ties at each exponent
  from 1 to 7, negative ties, saturation and unshifted bins. The released
  bench fails on release 1.1 and the patched bench fails on release 1.0
  (``make eco-bench-cross``, r14 and r15).
* ``make signoff`` builds and signs off both releases and runs each one's
  own checks and the port slack check of its hand-off constraints.

Release 1.0
-----------

Release 1.0 is commit 1984d97: the block with two lanes and 18 SRAM
macros, about 51,000 cells, at 1.1 GHz under the three manufacturability
rules. Its figures come from run r13, the whole sign-off of a clean
checkout of commit 1984d97. ``runs/layout.png`` shows the placed block,
with cells coloured by unit, the 18 memories labelled and the pins by
group, and ``runs/layout-routed.png`` shows its signal wires.
