r28: release 1.6, the window-table packet at a core reset and the clock trunks below M6
=======================================================================================

Two faults of release 1.6 as built in r26 are repaired in one change,
and the block is laid out and signed off again. A window-table packet
whose header waited for busy lanes lost its first entry at a core
reset, and the clock rule's counter skipped trunk wires below M6 that
were no longer than a row. The whole sign-off (``make
power-whole-signoff THREADS=8 SIGNOFF_FLAGS=--record``) gives SIGNOFF
OPEN with only the mutants open, setup +27.1 ps at SS and hold +12.4 ps
at FF, 136.5 mW [est.] and rule counts 0/0/0. The figures come from
main's build folder, on a machine whose build folder was empty at the
start of the session, so every release was built again from this
checkout first (``make -j 4 release-defs``), and all seven final DEFs
held their sums.

The window-table packet
-----------------------

The port register ``ready`` in ``rid_ingress_skid`` is high while the
skid buffer is empty. A table header that must wait reaches the parser
one edge after the port took it, and by then the port has taken the
next beat on the same ``ready``. Both sit in the skid buffer, which a
core reset clears, so the first entry was never written. The release
1.6 testbench patch ``eco/table/bench.patch`` adds the case of the
report as the run ``table_reset``, which records the beats the port
takes and checks the window code and both exponents of frames 4 and 5
against entry 0 of the table that those beats make. On release 1.6's
sources before the repair (``make power-table-fault``)::

   table_reset: beats of B taken: header at core cycle 124 (t), entry 0 at core cycle 125 (t+1)
   ERROR at 710.236 ns (core cycle 781, fab cycle 568): table_reset: frame 4 of track 2 uses window
   code 0, E1 15 and E2 15, but entry 0 of the table taken at the port (7aaaaaa) gives code 2 and
   E1 = E2 = 9

The repair, ``eco/table/rtl.patch``, drops ``ready`` on the edge after
a waiting table header is taken: the port is at a packet start, bits 63
to 60 are 3, and ingress reports that a table header would wait (the
lanes are not clear, or a cell ends on that edge and starts the settle
count). The packet stays open at the port until the lanes finish, and a
core reset meets an open packet, which the resampler abandons. The
case then passes at two and three lanes, and fails before the repair
at both. The same run with release 1.6's testbench fails in the same
way on the sources of releases 1.0, 1.1 (two and three lanes, the RTL
of releases 1.1 to 1.4) and 1.5 (``make power-table-earlier``), so
every earlier release has the fault.

The sign-off's bench takes at most 12 runs, and the first whole run
failed its design check on a 13th. The testbench patch therefore adds
the run ``resets``, the geometry reset case of review case P2 followed
by the table case, in place of ``geometry_reset`` in
``power/design.json``. The geometry reset run alone stays in the
cross-release and gate fault targets.

=========================================  ==============  ==============
run                                        before repair   after repair
=========================================  ==============  ==============
``table_reset``, two lanes                 fails           passes
``table_reset``, three lanes               fails           passes
``table_reset`` on releases 1.0, 1.1, 1.5  fails           n/a
release 1.6's 12 runs, with ``resets``     n/a             pass
release 1.5's 12 runs on release 1.6       n/a             pass
=========================================  ==============  ==============

Release 1.6's netlist is proved equal to release 1.5's RTL with the same
repair applied, the memory gates made wires and the register gates taken
as enables (``make power-equivalence-1-5``).

The first layout of the repair missed the setup goal of +15 ps by
2.6 ps. The port-side flag that marks a packet start was updated from
``in_valid``, ``ready`` and ``in_last``, so the path from ``in_valid``
to ``ready`` took four gates and three hold buffers, and ``in_last``
reached the flag through five buffers (``make power-worst-paths``)::

   1. slack 12.4 ps, core_clk to core_clk, group core_clk
      start in_valid (port in_valid)
      end   u_ingress.u_skid.ready$_SDFF_PP0_/D (register, ingress skid)
      arrival 1073.3: input 862.8, 8 cells 207.8 (gates 3 71.4, buffers 5 136.4), wires 2.6
   2. slack 20.1 ps, core_clk to core_clk, group core_clk
      start in_last (port in_last)
      end   u_ingress.u_skid.port_at_header$_SDFFE_PP1P_/D (register, ingress skid)

The patch now keeps the flag from the registered port beat, so that only
``in_valid`` and the type bits reach ``ready`` from the pins, and
release 1.6's settings repair setup to 20 ps on the routed database
(``ECO_SETUP_MARGIN``). With the margin alone the flow reached 14.8 ps,
and with both 21.1 ps (the routed stage's own figure).

The clock trunk count
---------------------

``scripts/rules/count_rules.tcl`` counted a trunk wire off M6 and M7
only when it was longer than a row (0.27 um). Every trunk wire below M6
now counts, except the via stack that lands on a cell pin or block pin
of its net, whose wires stay within 0.15 um of that pin: the step of two
M6 tracks (0.128 um) to a double-spaced trunk track, and a line end.
``make rules-count-fault`` plants a 0.2 um M5 piece on the ``core_clk``
root of release 1.0's final layout. The counter before the change counts
``Count: clock 0`` on that copy, the new one counts it::

   Count: clock trunk core_clk on M5 at 72.996 107.988 73.020 108.212
   rules: the counter found the 0.2 um M5 trunk wire, clock count 10 to 11, as it must

The final stage of each release now counts again. A frozen release's
final stage goes on past a count (``RULE_COUNT_STOP``), so that make
rebuilds it to its sum, and its ``rules-count`` check fails on it:

=======================  ===========  ==============================================
layout                   clock count  wires below M6
=======================  ===========  ==============================================
release 1.0              10           four M4 of 0.267 um, M5 of 0.204 and 0.212 um,
                                      four M5 pieces of 0.028 to 0.036 um
release 1.1              10           release 1.0's
release 1.2              6            three M4 of 0.267 um, three M5 pieces
release 1.3              17           eight M4 of 0.267 um, one M5 of 0.172 um,
                                      eight M5 pieces
release 1.4              8            two M4 of 0.195 um, two of 0.267 um, four M5
                                      pieces
release 1.5              8            release 1.4's
release 1.6, r26         19           seven M4 of 0.225 to 0.267 um, six M5 of 0.156
                                      to 0.204 um, six M5 pieces
release 1.6, r28         0
=======================  ===========  ==============================================

Each counted wire leaves a buffer pin sideways, on M4 under an M5 strap
or on M5 beside an M6 strap, to reach a free double-spaced M6 track.

``flow/trunk_repair.tcl`` now takes its findings from the counter itself,
run on the database as it stands, so the stage and the count cannot
disagree. It reads trunk wires below M6 and trunk wires too close to
another net, judges a trunk pin clear of the straps by its whole shape
rather than its centre, moves an offending cell at least 1 um, keeps a
free site beside the held cells so that legalization does not move the
cell back, and routes again the nets of every moved cell and every net
of a finding. Its passes on the final layout::

   Trunk repair: pass 0, clock count 39, 39 findings on trunk nets
   Trunk repair: pass 1 moved 9 of 19 cells, 26 nets to route
   Trunk repair: pass 1, clock count 19, 19 findings on trunk nets
   Trunk repair: pass 2 moved 8 of 9 cells, 15 nets to route
   Trunk repair: pass 2, clock count 1, 1 findings on trunk nets
   Trunk repair: pass 3 moved 1 of 1 cells, 2 nets to route
   Trunk repair: pass 3, clock count 0, 0 findings on trunk nets

On the way, three runs of the stage stopped. The first kept a 0.155 um
M5 piece below a BUFx12f pin, because legalization put the moved cell
back where it stood, and an M7 signal wire 0.032 um beside a trunk at a
memory gate that has no other place within 5 um of its macro pin. The
free site beside held cells, the 1 um move and the rerouting of both
nets of a spacing finding cleared them.

Results
-------

==========================  =====================  =====================
figure                      r26                    r28
==========================  =====================  =====================
setup, func SS              +22.1 ps               +27.1 ps
hold, FF                    +12.9 ps               +12.4 ps
power, workload at TT       136.3 mW [est.]        136.5 mW [est.]
macros                      101.5 mW [est.]        101.4 mW [est.]
synthesized cells           51,753                 51,421
placed cells                60,840                 60,945
starting utilization        51.0%, 52.1% [1]       50.9%, 51.8% [1]
final utilization           57.4%                  57.4%
SLVT share                  7.0%                   9.1%
core_clk skew, insertion    26.4 ps, 266.7 ps      20.9 ps, 261.9 ps
fab_clk skew, insertion     15.4 ps, 108.2 ps      7.6 ps, 120.0 ps
spare groups, cells         150, 1,971             147, 1,931
static drop                 1.01% VDD, 0.85% VSS   1.01% VDD, 0.85% VSS
clock trunk count           19 (new counter)       0
mutants                     25 of 30               25 of 30
final DEF (SHA-256)         71526ef6               d18aad1d
==========================  =====================  =====================

[1] by the synthesized area, then by the floorplan stage's own count of
cells and macros, in the kept core of 30,258.3 um2. r26 gave only the
first. The floorplan stage's 52.1% for the layout of r26 was above the
52% target, and was noticed only in this run.

The mutants' draw gives the same five survivors (10, 12, 15, 29 and 30)
with the reasons of the pending row. The power table of r26 was not
written again, since release 1.5's whole run was not repeated in this
session.

Own checks on the layout, each run on its own (``make power-checks``,
``power-clocks-fault``, ``power-rules-count-fault``,
``power-check-sdc``, ``power-check-spares-fault``,
``power-spare-table``, ``power-gating-slack``, ``power-picture-gates``,
``power-bench``, ``power-bench-cross``, ``power-gate-fault``,
``power-table-fault``, ``power-table-lanes3``, ``power-table-earlier``):
every one passes. The clock check gives 20.9 ps of skew and 261.9 ps of
insertion on ``core_clk`` and 7.6 ps and 120.0 ps on ``fab_clk``, the
macro pins included, with the worst macro pin slew 41.9 ps. The spare
check finds 147 groups and 1,931 spares, with at least 4 spare flops and
42 spare gates within 25 um of every register, and all 36 gates meet
their gating check at SS, the worst the geometry gate at +184.7 ps
(``runs/r28-gating-slack.txt``, written by
``scripts/gating_slack.tcl``). The port slack check agrees within 1.0 ps
on 2,108 port slacks. The first run of ``power-bench-cross`` lost a
bench build to the machine's memory while the whole sign-off ran beside
it, and passed when run again.

Clean checkout
--------------

On a clean checkout of commit 08ced8f with an empty ``HOME``,
``.ci/run`` passed in 20 min 34 s, over the 20 minute aim by the longer
testbench's build. With the window-table fault run in CI as well, a
clean checkout of e75398e took 22 min 45 s, so that run stays in make
signoff alone. On the same checkout of 08ced8f, ``make power-gds``
(5 min 42 s) rebuilt release 1.6's final DEF to d18aad1d, and
``signoff run signoff/rid_imager_1_6.toml --release`` (35 min 11 s)
gives SIGNOFF FAIL on the mutants alone, with its record check finding
this run's figures::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL rid_imager_1_6 (not signed off): 29 passed; failed: mutants; not applicable: lock, antenna, levels, faults

Weaknesses
----------

* The testbench's own copy of the window table, which its window rule
  check reads, is filled when a table packet is queued, not when the
  port takes it, so a packet abandoned at a core reset would count as
  loaded. The table case leaves that check off and follows the taken
  beats itself.
* The table case runs at one timing and seed 1 only. Nothing from the
  long cells before the reset reaches egress, so only the port side of
  that phase is checked, and the case prints, but does not assert,
  that the entry beat was still offered at the reset.
* Ten ``core_clk`` cycles at 909 ps are less than the eight ``fab_clk``
  cycles that a core reset must last, so the case holds it for 10 ns.
* With the repair, a packet that waits for the lanes stays open at the
  port for up to about 65,000 cycles, and a core reset in that time
  drops it whole, as the documents allow.
* ``trunk_repair`` reached a count of 0 in its third and last pass on
  this layout. A later layout that needs a fourth pass stops there.
