r16: the 1.2 GHz grade, from synthesis to sign-off
==================================================

Release 1.2 is release 1.1's function with ``core_clk`` at 833 ps. It is
a new implementation of the patched sources in release 1.0's outline,
pins and macro places, with its own constraints
(``grade1200/constraints``), design description, flow settings
(``grade1200/settings.mk``) and sign-off configuration
(``signoff/rid_imager_1200.toml``). ``make grade-gds`` builds it in
``build/grade1200``. The figures below come from the build at 8 threads
of commit cc53ff4 (``make grade-gds``, then ``make grade-whole-signoff``
with ``--record``, 21 minutes, and ``make grade-checks``), unless a line
names an earlier attempt. Releases 1.0 and 1.1 still rebuild byte for
byte from the same commit (``make release-defs``).

The first layout met 833 ps. Synthesis at the new period did what the
plan had expected to do by hand, so the three attempts that the plan
allowed for were not needed. The attempts below differ only in the
faults that each one showed.

First synthesis
---------------

Synthesis of the patched sources at 833 ps gave 53,560 cells (9,730
registers) against 51,336 for release 1.0 at 909 ps and 52,273 for
release 1.1's patched copy. Its own estimate met the clock with 4 ps to
spare. It put 10.3% of the cells in SLVT (8.8% at 909 ps), and it chose
SLVT for 982 of the 4,587 full adders of the final layout, where release
1.0 has 486 of 4,793.

In the kept outline the cells take 7,700.1 um2 and the macros 8,168.3
um2 of a core of 30,258.3 um2, a starting utilization of 52.4%. Release
1.0's 7,526.9 um2 of cells sized that core at 51.9%, against the 52%
target. The outline binds, so the grade starts 0.4 points above the
target, as the plan expected (Design review, S3).

Attempts
--------

=====  ==========================================  ==================================  ===============================
#      change                                      result                              fault that it showed
=====  ==========================================  ==================================  ===============================
g1     released flow, grade constraints            setup +17.0 ps, hold +12.1 ps       the floorplan sized a new
                                                                                       outline, 146.99 x 218.70 um;
                                                                                       the floorplan check failed on
                                                                                       all 18 macro places
g2     release 1.0's die and core as settings      placed +38.6 ps, setup +23.0 ps,    9 pins of the test-mode net
                                                   hold +13.4 ps                       over the 320 ps slew limit; one
                                                                                       clock trunk on M2
g3     eco stage repairs the test-mode net         slew clean                          the same trunk on M2
g5     trunk pins of one net kept 2 um apart       rule counts 0/0/0                   whole run: pins and pin order
                                                                                       moved (frozen)
g7     release 1.0's pins copied                   whole run: 29 passed, mutants open  none beyond mutants
=====  ==========================================  ==================================  ===============================

The causes and fixes:

- g1. The floorplan stage sizes the core from the netlist's area at 52%,
  and the grade's netlist is larger. The stage now takes ``DIE_AREA`` and
  ``CORE_AREA`` from the settings when they are given, and the grade
  gives release 1.0's (146.178 x 217.62 um die, 2.16 um margin). The
  floorplan check's new ``--macros-from`` compares every macro's place and
  orientation with release 1.0's final DEF. It failed on g1 with all 18
  macros moved and passes from g2 on.
- g2. ``rebuffer609``, an INVx1 that placement's repair put on
  ``scan_mode``, drove 24 fF across the die, and the sign-off read 385 ps
  of slew at 9 pins. Both modes hold ``scan_mode`` constant, so no repair
  looked at the net. The eco stage now lifts that case analysis in shift
  mode for one ``repair_design`` and sets it again, which resized the
  inverter to SLVT. Release 1.0's eco stage finds nothing there, and its
  DEF is unchanged.
- g2, g3. Two trunk buffers stood 1.4 um apart, and the router joined
  the trunk's pins with a 1.5 um jog on M2, which the clock rule counts.
  The clock tree stage already moves tree cells whose trunk pins sit under
  the straps. Where the settings give ``CTS_TRUNK_PIN_GAP``, it now also
  moves a cell whose trunk pin is nearer than that to another pin of the
  same trunk. The grade gives 2 um. Release 1.0 gives none, because the
  same rule there moves other cells and its layout would change.
- g5. ``place_pins`` spreads the pins by the netlist's connections, so it
  placed 252 of the grade's pins elsewhere than in release 1.0, and the
  frozen check failed on pins and pin order. Where the settings name a
  DEF (``PINS_DEF``), the pin stage now copies each signal pin's layer and
  box from it: 268 pins from release 1.0's final DEF.

Placed timing of g7, as the placement stage reports it (slow corner, scan
flops, clock gates, 5% OCV, uncertainty, ideal clocks), is +38.6 ps on
``core_clk``, well within 5% of 833 ps.

Worst paths
-----------

``make grade-worst-paths`` on g7's layout and the sign-off's parasitics
gives these five setup endpoints at SS in functional mode. Four are the
ingress input registers, whose path from the pin holds five or six hold
buffers (about 180 ps at SS) against the zero hold budget at FF. The
multipliers, which bound release 1.0 at 909 ps, follow at +24.6 ps.

===  ==========================================  ======  =====================================================
#    path                                        slack   main stages
===  ==========================================  ======  =====================================================
1    ``in_data[54]`` to ingress ``port_data``    23.9    input 803.8, 6 buffers 183.4, setup 18.3
2    lane 1 kernel ``operand_minus[2]`` to       24.6    clock to output 69.6, adders 6 in 276.5, and-or 6 in
     ``bc_low[23]``                                      171.6, gates 5 in 128.5, buffers 3 in 76.5, skew 41.8
3    ``in_data[17]`` to ingress ``port_data``    25.2    input 803.8, 5 buffers 182.2
4    ``in_data[33]`` to ingress ``port_data``    26.1    input 803.8, 5 buffers 181.0
5    ``in_data[47]`` to ingress ``port_data``    26.2    input 803.8, 5 buffers 180.8
===  ==========================================  ======  =====================================================

The plan's list of fixes for 833 ps (adders of the multiplier cones to
SLVT, the kernel's operand-select XNOR2 and INVx1, the twiddle
multiplier's AO22 and INV, and FFT stage 2's output flop split or sized)
was not applied by hand, because synthesis at 833 ps met the clock
without it and the sign-off shows +24.6 ps on the worst multiplier path.
If a later grade needs more, the kernel path above is the first to take
them.

The worst hold at FF, +13.1 ps in both modes, is on cell-free scan hops
into ``SI`` (lane 0 FFT ``input_im[3]`` to ``input_im[4]``), as in
release 1.0. The worst ``fab_clk`` hold is +14.9 ps, and the worst
functional setup of ``fab_clk`` is +290.7 ps.

Before and after
----------------

Release 1.1's figures are from r15. Figures marked [est.] rest on the
memories' typical-only Liberty and the specification's macro power,
scaled to 1.2 GHz for the grade.

==============================  ======================  ======================
quantity                        release 1.1 (909 ps)    release 1.2 (833 ps)
==============================  ======================  ======================
worst setup, func SS            +32.3 ps                +23.9 ps
worst hold, FF (both modes)     +13.2 ps                +13.1 ps
SLVT share                      8.0%                    9.8%
cells, synthesis                52,273                  53,560
cells, logic at sign-off        51,971                  53,444
starting utilization            51.9% (release 1.0's)   52.4%
final utilization               56.8%                   57.2%
power, workload at TT [est.]    173.9 mW                189.8 mW
static drop, VDD / VSS [est.]   1.12% / 1.62%           1.22% / 1.76%
skew, core / fab                15.3 / 4.1 ps           13.0 / 4.2 ps
insertion, core / fab           249.4 / 91.2 ps         248.0 / 90.2 ps
==============================  ======================  ======================

Power rises by 9%, as the plan expected, most of it in the memories
(150.1 mW of the 189.8 mW, at 5.5 and 2.2 mW each).

Other lane counts
-----------------

``make grade-bench-lanes1`` and ``make grade-bench-lanes3`` build the
testbench on the patched sources at one and three lanes and run the
twelve runs at 0.833 ns (commit 4ad8ddc builds them at -O0, 3 minutes
each, where the three-lane build at -O1 had not finished after 80
minutes). At one lane all twelve pass, at 32.00 core cycles per
distribution. At three lanes the ``workload`` run gives 12.00, the
specification's ceiling at 833 ps (Design review, S2), and eleven runs
pass. ``fab_reset`` with seed 2 fails::

   ERROR at 24096.608 ns (core cycle 28927, fab cycle 19276): fab_reset
   random point: not drained after 20000 core cycles: 0 beats unsent,
   2 packets expected

A probe of seeds 1 to 8 with the same three-lane build fails seeds 3, 4
and 5 at 0.909 ns and seeds 2, 4 and 7 at 0.833 ns in the same way, so
the weakness is the three-lane testbench's or design's and not the
grade's. It was not traced further, and the README lists it.

Sign-off and own checks
-----------------------

The whole run of g7 gives SIGNOFF FAIL on the mutation check alone (25 of
30, the five survivors of releases 1.0 and 1.1), which
``signoff/pending`` now lists for the grade. Among its 29 passed checks:
frozen ports, pins, pin order and outline against release 1.0's final
DEF; the grade's own limits (hold goal +10 ps at FF in both modes, die
area); the 12 bench runs at 0.833 ns, 16.00 core cycles per distribution;
port skew within 7.0 ps of the mean on ``core_clk`` at SS; the nine
hand-off views of ``grade1200/views`` rebuilt equal.

``make grade-checks`` passes rule counts 0/0/0, skew and insertion,
four-state run, scan shift through all 8 chains (1,328 to 1,329 flops on
``core_clk``, 423 on ``fab_clk``), SLVT 9.8% of 60,516 cells, floorplan
with release 1.0's macro places, and the abstract (571 reserved M7 tracks
free). ``make grade-check-sdc`` passes: 2,108 port slacks agree under
the grade's hand-off and sign-off constraints, with a largest difference
of 0.000 ps. ``make grade-checks`` fails the timing model check. At SS,
in both modes, the model gives the arc from ``core_rst_n`` to ``in_ready`` 2.02 ps later than the
block's own timing, against a tolerance of 1.97 ps (1 ps plus 0.5% of the
193 ps inside the block). The other 532 and 536 arcs and both FF models
are within it. The model is late on that arc, so it is pessimistic for
the chip's setup. The arc's table in the model is indexed by load alone
and the model writer has no setting for it, so the item stays open in
``signoff/pending`` as ``grade-check-models``.
