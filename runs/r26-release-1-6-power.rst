r26: release 1.6, power recovery
================================

Release 1.6 is release 1.5's function with its 30 macro clock pins and
three groups of holding registers behind clock gates, laid out anew in
release 1.0's outline with release 1.4's spares. Its whole sign-off
(``make power-whole-signoff THREADS=8 SIGNOFF_FLAGS=--record``) gives
136.3 mW [est.] on the sustained workload against the goal of 157.0 mW
and release 1.5's 174.4 mW, with setup +22.1 ps at SS and hold +12.9 ps
at FF. Every check passes but the mutants, 25 of 30 as in every earlier
release. The figures come from the build of commit a82cf44's flow on
main's build folder. The layout rebuilds to the same final DEF in a
fresh build folder (SHA-256 71526ef6).

Measurement on release 1.5
--------------------------

The access rate of each macro port was read from the activity that
release 1.5's whole sign-off simulated for its power (run r24,
``test=workload``), as the share of time each enable is high, and the
power of each memory from that run's power table. Both come from
``make power-table``, which reads the two runs' ``report.json``,
``activity/activity.tcl`` and ``power/instances.tsv``. The 30 clock
pins took 89.7 mW of the Liberty's 174.4 mW, and each pin took
2.96 mW on ``core_clk`` whatever its enable. The measured rates and the
plan's estimates:

==========================  ====================  ======================
memory port                 r24, enable high      plan
==========================  ====================  ======================
history buffer (4)          16.9 to 19.0%         fill 24%, read about
                                                  53%
window table (2)            1.7%                  one read per 64 cycles
products, write (4)         25.5 to 26.9%         about half
products, read (4)          84.2%                 every running cycle
FFT delay lines (8 pins)    86.2%                 every running cycle
reorder buffer (4 pins)     85.5%                 every running cycle
slot buffer, write (2)      42.8%                 8 of 16 core cycles
slot buffer, read (2)       58.8% of ``fab_clk``  8 of 11.6 cycles
==========================  ====================  ======================

The history and product write rates are well below the plan's, so the
memory gates were estimated at 36 mW [est.] against the plan's 23.5 mW.
Every port is gated, those near 85% too, since each gate costs about
0.01 mW. Among the registers, the egress held pairs (3.7% of cycles)
and slot headers (0.1%) took about 0.9 mW, and the geometry registers
are gated as review case 2 asks. The specification's section Clock
gates of release 1.6 gives the plan.

Layout
------

Synthesis of release 1.6's sources gave 51,771 cells and 15,424.1 um2
of cells and macros, a starting utilization of 51.0% in the kept core
of 30,258.3 um2. Three stages of release 1.6's own were needed, each
found on a run that stopped:

1. ``memory_gates`` after placement moves each gate to the row of its
   macro's clock pin, outside the pin edge. All 30 stand within 5.0 um
   of their pins.
2. ``memory_clocks`` after the tree. The tree builder took each memory
   gate as a sink, clustered it apart from the registers, and gave each
   gate's output a BUFx12f root buffer, so the gate drove a buffer and
   not the pin. The stage takes the 30 buffers out and lets each gate
   drive its pin, takes the trunk rule off the 30 gate outputs, which
   are leaf nets now, and repairs with the tree held. Its first run
   stopped on the trunk rule's second creation (``ODB-1005``), and its
   second on an overlap of two held tree cells, both mended in the
   script.
3. ``trunk_repair`` after routing. The first complete layout failed
   the rule count with two clock trunk wires on M5, one from a leaf
   buffer at the top row and one at the ingress edge::

      Count: clock trunk clknet_leaf_2__011001_ on M5 at 65.904 214.404
      Count: clock trunk clknet_5_1_0_core_clk on M5 at 9.456 97.440
      Count: clock 2

   Both pins stand inside the band of an M6 strap (214.736 um and
   97.232 um, 0.416 um wide), so the router dropped 0.25 to 0.29 um to
   M5 to reach the next free M6 track. The stage finds such wires on the
   routed database, moves the cell at the pin to free sites where its
   trunk pins clear the straps, with every other cell held, and routes
   its nets again. The ingress buffer needed the second, wider search.

The first whole run found one more fault. Two spare flops stood on the
clocks of the egress held-pair gate and the header gate, because the
spare script gave a tile the gated net that most of its registers use,
and the equivalence check could not decide their next state::

   error registers: 1 of 9918 registers' next states are undecided: spare_14_13_flop0

A spare flop there would clock only when its group loads. The spare
script now counts the registers behind a register group's gate as the
root's, and the spare check refuses a spare flop on any gate but a
lane's enable gate. It failed on that layout (``spare_14_13_flop0:
_011000_ comes from u_egress.u_write.g_hold[0].u_hold_gate...``) and
passes on release 1.4's DEF, which the changed script rebuilds to its
held sum. With the fix the trunk repair finds nothing to move, since the
placement differs.

Whole sign-off
--------------

::

   PASS  equiv        6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        8 of 8 items passed
   FAIL  mutants      1 of 2 items passed
   figures: power_mw=136.26 setup_slack_ns=0.022074 hold_slack_ns=0.012866

The verdict read SIGNOFF FAIL, because the mutants' pending row was
written while the run went. The row lists the five survivors with their
reasons: 10, 29 and 30 are release 1.0's, 15 is release 1.3's survivor
14 in the fabric reset synchronizer, and 12 inverts the scan enable at
one memory gate's test pin, which holds that gate open in every cycle,
as the clock ran in release 1.5, so no port changes.

==============================  ==================  ==================
figure                          release 1.5 (r24)   release 1.6 (r26)
==============================  ==================  ==================
power, workload at TT           174.36 mW [est.]    136.26 mW [est.]
macros                          137.68 mW           101.46 mW
clock tree                      6.70 mW             5.85 mW
registers                       17.08 mW            16.17 mW
other logic                     12.90 mW            12.78 mW
leakage                         2.38 mW             2.38 mW
setup, func, SS                 +24.8 ps            +22.1 ps
setup, shift, SS                +561.0 ps           +507.7 ps
hold, func and shift, FF        +13.0 ps            +12.9 ps
placed cells                    61,369              60,840
utilization                     57.7%               57.4%
SLVT                            7.9%                7.0%
static drop, VDD and VSS        1.12%, 1.61%        1.01%, 0.85%
clock slew, TT                  27.3 ps             32.3 ps
rule counts                     0 / 0 / 0           0 / 0 / 0
DRC, router violations          0, 0                0, 0
lines / branches covered        96.4% / 92.7%       96.4% / 92.3%
mutants caught                  25 of 30            25 of 30
==============================  ==================  ==================

The macros' 36.22 mW and the clock tree's 0.85 mW of the 38.10 mW saved
rest on the macro Liberty, which counts 1.345 pJ on every clock edge
whatever the enables. A real SRAM spends far less in a deselected cycle
than in an access, so in silicon the memory gates save much less than
this, and every power figure stays an estimate. The specification's
fixed 48.0 mW for the macros is the same in both releases. The 30
memory gates take 0.32 mW, the two lane gates and four register gates
0.01 mW.

In release 1.6 each macro clock pin pulses in exactly the cycles in
which its enable is high (``make power-table``): 18.8% for lane 0's
first history buffer, 1.7% for the window tables, 86.2% for the FFT
delay lines, as in the measurement above.

Gating slack
------------

``make power-gating-slack`` times the enable of every clock gate at SS
on the whole run's parasitics, with the constraints' full setup
uncertainty and no exception. All 36 gates meet::

   setup_ps  hold_ps   cell                   gate -> drives
      214.0     284.1 ICGx1_ASAP7_75t_R      u_ingress.u_geometry_gate.g_small.u_cell -> 50 cells
      229.5     300.7 ICGx8DC_ASAP7_75t_R    g_lane[1]...u_history.g_buffer[0].u_buffer.u_clock_gate...
      231.4     448.2 ICGx1_ASAP7_75t_R      g_lane[1].u_lane.u_clock_gate.g_small.u_cell -> 4004 cells
   Gating slack: 36 gates, worst setup 214.0 ps, 0 failing, 0 untimed

The geometry gate's enable, the header decode of ingress, is the latest.
Among the memory gates the history buffers' have the least slack, from
+229.5 ps, because their enable comes from the kernel's read request,
as review case 3 expected. The slot buffer's read gates on ``fab_clk``
have about +600 ps. The whole table is ``runs/r26-gating-slack.txt``, and the access
rates and power of every macro port and memory before and after are
``runs/r26-power-table.rst``, both as their scripts wrote them.

Clock tree
----------

The project's clock check (``make power-clocks``), on the routed wires
at SS:

==========  =================  =====================  ==================
clock       pins               latency                skew
==========  =================  =====================  ==================
core_clk    9,455 registers    245.6 to 266.7 ps      21.1 ps
core_clk    28 memory pins     240.3 to 255.2 ps      14.9 ps
core_clk    all                240.3 to 266.7 ps      26.4 ps
fab_clk     446 registers      103.9 to 108.2 ps      4.3 ps
fab_clk     2 memory pins      92.9 to 95.3 ps        2.5 ps
fab_clk     all                92.9 to 108.2 ps       15.4 ps
==========  =================  =====================  ==================

Both domains are within 80 ps of skew and 350 ps of insertion. The worst
slew at a memory clock pin is 42.2 ps on ``core_clk`` and 40.8 ps on
``fab_clk``, against the memories' 227 ps. On a copy whose first memory
gate has the ICGx1 cell the check fails with 287.0 ps at that pin
(``make power-clocks-fault``), as review case 1 predicted. The memory
pins arrive a little before the registers, because the tree builder
balanced each gate with the root buffer that the flow then takes out.

Worst paths
-----------

The worst setup path is in lane 0's first twiddle multiplier (+22.1 ps,
20 cells, 12 full adders), as in the earlier releases. The worst hold
path is a scan path from a spare flop into the kernel (+12.9 ps at FF).

Checks on the layout
--------------------

Every own check passes: rule counts 0/0/0, the clock check, the
four-state run, the scan shift through eight chains of 1,350 to 1,351
and 444 flops, SLVT 7.0%, the floorplan and scan targets, the
abstract's reserved tracks, the timing models (4 of 4 within), the
spare check (150 groups, 1,971 spares, 171 flops, 21 on ``fab_clk``),
the clock net check and the port slacks (2,108 within 1 ps). Every
register has at least 4 spare flops and 42 spare gates within 25 um.

Function
--------

* Release 1.5's 12 testbench runs pass on release 1.6's sources, and
  release 1.6's ``geometry_reset`` run passes on release 1.5's
  (``make power-bench-cross``).
* The ``geometry_reset`` run fails on a copy whose geometry gate opens
  on the load alone (``make power-gate-fault``).
* Release 1.6's netlist, with its 30 memory gates made wires from clock
  to gated clock, is proved equal to release 1.5's RTL with the register
  gates taken as enables (``make power-equivalence-1-5``). The whole
  netlist cannot be proved so, because the tool compares each macro at
  its pins, where the gated clock differs (``make
  power-equivalence-1-5-whole``, which must fail). The memory gates'
  function rests on the testbench runs above and the gate-level runs of
  the sign-off.

Not done in this run
--------------------

The whole run was not repeated with the pending row in place, so no
SIGNOFF OPEN verdict of release 1.6 is on record here. ``make signoff``
over all seven releases and the release run on a clean checkout follow
in their own record.
