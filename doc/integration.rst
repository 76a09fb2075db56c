Integration notes
=================

`rid_imager` is a flat hard block for the maritime surveillance radar
processor, built in ASAP7 with two lanes and 18 SRAM macros. Release 1.3
is a derivative with three lanes and 26 macros, and release 1.4 carries
spare cells for later metal-only changes. You place the block
with its ingress edge towards the polar resampler and its egress edge
towards the fabric. This page gives what you need to place, connect,
supply, time and test it.

Measured figures come from run r13, the whole sign-off of a clean
checkout of commit 1984d97 (release 1.0), those of release 1.2 from
run r16, its own layout, and those of release 1.4 from run r22, its
build and whole sign-off. Each stands once in a table with its run.
Figures marked [est.] rest on the memories' typical-only Liberty and on
the specification's macro power, so they are estimates.

Views
-----

Each release has its own hand-off views. The small views are kept under
version control, and every whole sign-off run holds them equal to the
ones it has just built. Release 1.1 rounds the output bins (Egress
packets, in the interface guide) and is built as a functional ECO on the
release 1.0 layout. Release 1.2 is release 1.1's function with
``core_clk`` at 833 ps, synthesized and laid out again. Release 1.3 is
release 1.1's function at three lanes, a block with its own synthesis
and layout at the clocks of releases 1.0 and 1.1. Release 1.4 is
release 1.1's function at 909 ps, synthesized and laid out again with
2,009 spare cells in its base layers.

=======  ====================  ==================================  ==================================
release  small views kept in   views, built into                   GDS, built into
=======  ====================  ==================================  ==================================
1.0      ``views/``            ``make views``,                     ``make gds``,
                               ``build/views/``                    ``build/layout/final.gds``
1.1      ``eco/views/``        ``make eco-views``,                 ``make eco-gds``,
                               ``build/eco/views/``                ``build/eco/layout/final.gds``
1.2      ``grade1200/views/``  ``make grade-views``,               ``make grade-gds``,
                               ``build/grade1200/views/``          ``build/grade1200/layout/final.gds``
1.3      ``lanes3/views/``     ``make lanes3-views``,              ``make lanes3-gds``,
                               ``build/lanes3/views/``             ``build/lanes3/layout/final.gds``
1.4      ``spares/views/``     ``make spares-views``,              ``make spares-gds``,
                               ``build/spares/views/``             ``build/spares/layout/final.gds``
=======  ====================  ==================================  ==================================

Releases 1.0, 1.1, 1.2 and 1.4 have one footprint: the outline of
146.178 x 217.62 um, and release 1.0's pin positions and macro places.
The chip can therefore take any of them in the same place, without a
change to its floorplan. Release 1.1's abstract differs from release
1.0's only in the obstructions over the rerouted wires. Releases 1.2 and
1.4 have their own cells, wires and clock trees, so their obstructions,
timing models and constraints are their own. The sign-off of release
1.4 holds its ports, pins, pin order and outline to release 1.0's final
DEF (its frozen check), and the floorplan check holds its macros to
release 1.0's places, as for release 1.2. Release 1.3 has views and a
footprint of its own, with a larger outline, its own pin positions and
its own macro places, so it cannot drop into the place of the other
releases. Its port list is theirs, so it connects in the same way.
Take the views of the release that you place. Every release writes the
same files:

==============================  ==================================================
file                            contents
==============================  ==================================================
``rid_imager.v``                netlist, without fill, tap and decap cells
``rid_imager.lef``              abstract of the block, supply pins on M9
``rid_imager.spef``             parasitics, for every corner (the kit has one RC
                                model)
``rid_imager_func_SS.lib``      timing model, functional mode, slow corner
``rid_imager_func_FF.lib``      timing model, functional mode, fast corner
``rid_imager_shift_SS.lib``     timing model, scan shift mode, slow corner
``rid_imager_shift_FF.lib``     timing model, scan shift mode, fast corner
``rid_imager_func_SS.sdc``      constraints, functional mode, slow corner
``rid_imager_func_FF.sdc``      constraints, functional mode, fast corner
``rid_imager_shift_SS.sdc``     constraints, scan shift mode, slow corner
``rid_imager_shift_FF.sdc``     constraints, scan shift mode, fast corner
==============================  ==================================================

The parasitics are extracted with the kit's rules and via resistances,
as the sign-off extracts them. The timing models and the constraints are
described under Constraints and timing models.

Outline and orientation
-----------------------

The block is a rectangle with the long side north to south.

=================================  ===================  ===================
quantity                           releases 1.0 to 1.2  release 1.3
                                   and 1.4
=================================  ===================  ===================
outline (LEF ``SIZE``)             146.178 x 217.62 um  177.282 x 264.06 um
area                               31,811 um2           46,813 um2
core, inside a 2.16 um margin      141.858 x 213.30 um  172.962 x 259.74 um
signal layers                      M1 to M7             M1 to M7
supply layers                      M8 and M9            M8 and M9
=================================  ===================  ===================

Place the block in R0. It was built and checked in this orientation only,
and the abstract declares no symmetry, so a placer that honours it will
neither flip nor rotate the block. A rotation would turn the block's routing directions across
yours. A mirror about the east-west axis would keep both edges and every
M7 column, but it has not been checked.

To keep the block's pins and M7 tracks on your routing grid, lay out your
tracks from the kit's offsets and place the block's lower-left corner at
an x that is a multiple of 0.192 um (the M5 and M7 pitches) and a y that
is a multiple of 0.048 um (the M4 pitch).

Pins
----

Signal pins are 0.024 um wide and reach 0.084 um into the block. Those on
the west and east edges are on M4, those on the north and south edges on
M5. Each span gives the pin centres along the edge, measured from the
south-west corner. The spans are those of releases 1.0 to 1.2 and 1.4.
Release 1.3 keeps every port on the same edge and layer, with the
``in_`` and ``out_`` pins near the middle of its west and east edges,
and its abstract gives their positions.

=====  =====  =====================================================  =====  ==================
edge   layer  ports                                                  pins   span (um)
=====  =====  =====================================================  =====  ==================
west   M4     ``in_data``, ``in_valid``, ``in_last``, ``in_ready``,  69     101.148 to 113.532
              ``core_clk``, ``core_rst_n``
east   M4     ``out_tdata``, ``out_tuser``, ``out_tvalid``,          181    71.100 to 121.404
              ``out_tlast``, ``out_tready``, ``fab_clk``,
              ``fab_rst_n``
south  M5     ``scan_in``, ``scan_en``, ``scan_mode``                10     1.020 to 128.988
north  M5     ``scan_out``                                           8      17.244 to 130.908
=====  =====  =====================================================  =====  ==================

The position of each scan pin is given with its chain under Test. The
ports themselves are described in the Ipatinga-RID interface guide,
section Ports.

Supply
------

VDD and VSS are block pins on M9, as vertical straps that run almost the
whole height of the block. The straps of the two rails alternate.

=====  ======  ==========================  ========  =========  ====================
rail   straps  first strap, west edge      pitch     width      extent (y)
=====  ======  ==========================  ========  =========  ====================
VDD    17      x 9.36 um                   8 um      1.6 um     2.151 to 215.469 um
VSS    18      x 5.36 um                   8 um      1.6 um     2.151 to 215.469 um
=====  ======  ==========================  ========  =========  ====================

The table gives the straps of releases 1.0 to 1.2 and 1.4, and the
abstract of release 1.3 gives its own over its outline. Connect every
strap of each rail. The drop analysis held all of them at the supply, so
a strap left open raises the drop above the figures below. Apart from the straps, M9
over the block is free, while M8 carries the block's own grid and is
shown as drawn in the abstract.

The power comes from the sign-off command's analysis of the testbench's
sustained workload run (two lanes at full rate, ``core_clk`` at 909 ps
and ``fab_clk`` at 1,250 ps) at the typical corner in functional mode. The
activity comes from a simulation without cell delays, so glitch power is
left out. For each memory the analysis adds the specification's figure (5
mW for each ``fakeram_256x128`` and 2 mW for each smaller macro, 48.0 mW in
all) to what its Liberty gives. Release 1.2 is analysed in the same way
with ``core_clk`` at 833 ps, and it counts 5.5 and 2.2 mW, 52.8 mW in all.
Release 1.4 is analysed as release 1.0.

=============================================  ========================  ===
figure                                         value                     run
=============================================  ========================  ===
total power                                    173.8 mW [est.]           r13
memories                                       137.6 mW [est.]           r13
registers                                      16.9 mW                   r13
other logic                                    12.7 mW                   r13
clock tree                                     6.5 mW                    r13
leakage, part of the groups above              2.4 mW                    r13
static drop on VDD, with ideal M9 pins         1.12% (7.8 mV) [est.]     r13
static drop on VSS, with ideal M9 pins         1.62% (11.3 mV) [est.]    r13
total power, release 1.2                       189.8 mW [est.]           r16
static drop on VDD, release 1.2                1.22% (8.6 mV) [est.]     r16
static drop on VSS, release 1.2                1.76% (12.3 mV) [est.]    r16
total power, release 1.4                       174.4 mW [est.]           r22
static drop on VSS, release 1.4                1.61% [est.]              r22
total power, release 1.6                       136.5 mW [est.]           r28
memories, release 1.6                          101.4 mW [est.]           r28
registers, release 1.6                         16.1 mW                   r28
other logic, release 1.6                       12.9 mW                   r28
clock tree, release 1.6                        6.0 mW                    r28
static drop on VDD, release 1.6                1.01% (7.0 mV) [est.]     r28
static drop on VSS, release 1.6                0.85% (6.0 mV) [est.]     r28
=============================================  ========================  ===

Release 1.6 gates the clock of each memory port in the cycles in which
its enable is low. Its memories' Liberty counts 1.345 pJ on every clock
edge whatever the enables, so most of its 37.9 mW saving rests on that
model. A real SRAM spends less than an access in a deselected cycle,
so expect a smaller saving in silicon, and keep your budget on the
release 1.5 figure until the memories' own data says otherwise.

The worst drop lies at the memories (the FFT delay line of lane 0 on VDD,
the window table of lane 1 on VSS). Your grid's drop at the M9 pins adds
to the block's own, so keep the two together within your budget for each
rail.

Reserved M7 tracks
------------------

One M7 track in four is left empty across the whole block for your own
routing. The tracks are counted from the block's own M7 track origin,
which is the kit's offset from the west edge.

=============================================  ================================================
quantity                                       value
=============================================  ================================================
M7 direction, pitch and minimum width          vertical, 0.064 um, 0.032 um
first M7 track                                 x = 0.016 um from the west edge
reserved tracks                                x = 0.016 + 0.256 k um, k = 0 to 570 (571 tracks),
                                               or 0 to 692 (693 tracks) in release 1.3
width of your wires on them                    0.032 um
block's clock trunk tracks on M7               x = 0.144 + 0.256 k um
reserved track to the nearest trunk track      0.128 um between centres, 0.096 um between edges
=============================================  ================================================

You may route minimum-width wires along any reserved track over the whole
height of the block. Every other M7 track can hold the block's own metal.
The block's M7 clock trunks run only on the middle track of the three
between two reserved tracks, so your wire keeps a 0.096 um gap to them,
more than the double spacing (0.064 um) that a trunk needs. The block's
signal wires can take the tracks right beside a reserved track, at
minimum spacing from your wire. A wider wire, or a net of yours that needs more than the
minimum spacing (such as a clock trunk under the same rule), therefore
must not use a reserved track over the block.

In the abstract, one full-height M7 obstruction band covers the three
usable tracks of each group. Each band ends half a wire width plus the
minimum spacing from the centre line of the reserved track beside it.
The bands are declared with a design rule width of one minimum wire
(``DESIGNRULEWIDTH``), because at their drawn width the wide-metal spacing
of the kit would close the reserved tracks. Every other layer keeps its
obstructions as drawn from the block.

``make abstract`` checks the written LEF against the rule that the rule
builder derives from the kit. Every reserved track must be free of
obstruction, with room for a minimum-width wire at the kit's spacing, and
every other M7 track must be covered over the whole height. The check
exits with an error on a miss or on anything that it cannot read.

Clocks and port budgets
-----------------------

Each clock has one tree inside the block. For balancing, treat each clock
pin as a sink with the mean arrival below, which is the delay from the
pin to the block's registers. The registers at the ports were held within
5% of the clock period of this mean. The spread is the delay to the
earliest and the latest clock pin at the slow corner.

=======  ===========  =================  =================  ==================  ===
release  clock        mean arrival, SS   mean arrival, FF   spread, SS          run
=======  ===========  =================  =================  ==================  ===
1.0      core_clk     241.0 ps           140.6 ps           234.0 to 249.3 ps   r13
1.0      fab_clk      89.1 ps            51.3 ps            87.1 to 91.2 ps     r13
1.2      core_clk     240.4 ps           141.6 ps           234.9 to 248.0 ps   r16
1.2      fab_clk      88.0 ps            50.8 ps            86.0 to 90.2 ps     r16
1.6      core_clk     248.0 ps           145.0 ps           241.1 to 261.9 ps   r28
1.6      fab_clk      117.4 ps           66.6 ps            112.4 to 120.0 ps   r28
=======  ===========  =================  =================  ==================  ===

In release 1.6 every memory clock pin is driven by its own clock gate
beside the macro, so the memory pins are leaves of the block's trees and
need nothing from you. The spread includes them: on ``core_clk`` the 28
memory pins arrive at 244.8 to 253.8 ps and the registers at 241.1 to
261.9 ps, on ``fab_clk`` the slot buffer's two read pins at 112.4 to
113.5 ps and the registers at 116.6 to 120.0 ps. The port budgets are
those of release 1.0.

Every budget is the time outside the block, counted from the mean clock
arrival at the block's registers and not from the clock pin. At the slow
corner, for example, ``in_data`` must be valid at its pin no later than
590 ps (542 ps in release 1.2) after the edge reaches the block's
registers, which is that much plus the ``core_clk`` arrival above after
the edge reaches the ``core_clk`` pin. The hold side of every budget is
zero, so an input must keep its value at the pin until the edge reaches
the block's registers, and an output may change at its pin from that
moment on. The block's share
holds the setup uncertainty (27 ps on ``core_clk``, 38 ps on ``fab_clk``)
and 8 ps of hold uncertainty.

The budgets of the two speed grades differ only on ``core_clk``.
Releases 1.3 and 1.4 have the budgets of releases 1.0 and 1.1.

=====================================================  ==========  ==========  ================  ================
ports                                                  clock       direction   releases 1.0,     release 1.2
                                                                               1.1, 1.3 and 1.4
=====================================================  ==========  ==========  ================  ================
``in_data``, ``in_valid``, ``in_last``                 core_clk    in          590 ps            542 ps
``in_ready``                                           core_clk    out         590 ps            542 ps
``out_tready``                                         fab_clk     in          560 ps            560 ps
``out_tdata``, ``out_tuser``, ``out_tvalid``,          fab_clk     out         560 ps            560 ps
``out_tlast``
``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to ``[6]``  core_clk    in, out     590 ps            542 ps
``scan_in[7]``, ``scan_out[7]``                        fab_clk     in, out     560 ps            560 ps
every port in scan shift mode                          its clock   in, out     5 ns of 10 ns     5 ns of 10 ns
``core_rst_n``, ``fab_rst_n``, pin to synchronizers    none        in          909 ps            833 ps
in functional mode
=====================================================  ==========  ==========  ================  ================

The block was timed with every input, clocks included, driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF. Keep your
drivers and loads within that. ``out_tready`` drives the load enable of
the output register directly, so the fabric must drive it early enough in
the cycle to meet its budget. ``core_clk`` is synchronous with the
resampler, and ``fab_clk`` is asynchronous to ``core_clk``.

Constraints and timing models
-----------------------------

Each constraint file is plain SDC and stands alone. It holds the clocks,
which it propagates, the case analysis of its mode, the ports' drive and
load, the derates, the crossing exceptions, the port budgets and the
reset bounds. Your timer needs no script to read it, but it must take
``-reference_pin`` on ``set_input_delay`` and ``set_output_delay``. To
time the block flat, read the netlist, the Liberty and the parasitics of
one corner, and the file of that corner and mode.

The port budgets count from the mean clock arrival at the block's
registers (Ipatinga-RID specification, Clocks and power). The sign-off
measures that mean on the routed block at each corner: it takes every
register clocked on the rising edge, without the macros and the clock
gates, counts each at the midpoint between its early and late arrival,
and averages them. The register whose midpoint lies nearest the mean then
stands for it, and every budget is given against that register's clock
pin. The timer starts an input's arrival, and ends an output's required
time, at the late arrival of that pin for a ``-max`` budget and at its
early arrival for a ``-min`` budget. The files name the same registers as
the sign-off, which differ between the corners, so each corner has a file
of its own. The registers are the same in both modes.

=======  ======  ========  ============================================================  ===========  ===========
release  corner  clock     reference clock pin                                           early        late
=======  ======  ========  ============================================================  ===========  ===========
1.0      SS      core_clk  ``u_egress.u_write.hold_high[1][100]$_DFFE_PP_/CLK``          222.153      259.933
1.0      SS      fab_clk   ``u_egress.u_read.out_tuser[21]$_DFFE_PP_/CLK``               80.307       97.820
1.0      FF      core_clk  ``g_lane[1].u_lane.u_output.u_score.score[3]$_DFFE_PP_/CLK``  129.667      151.435
1.0      FF      fab_clk   ``u_egress.u_read.skid_user[32]$_DFFE_PP_/CLK``               46.846       55.827
1.2      SS      core_clk  ``g_lane[0].u_lane.u_fft.u_twiddle1.out_re[22]$_DFF_P_/CLK``  219.135      261.751
1.2      SS      fab_clk   ``u_egress.u_read.out_tdata[22]$_DFFE_PP_/CLK``               79.271       96.774
1.2      FF      core_clk  ``g_lane[0].u_lane.u_fft.input_position[2]$_SDFF_PP0_/CLK``   130.369      152.799
1.2      FF      fab_clk   ``u_egress.u_read.out_tuser[39]$_DFFE_PP_/CLK``               46.308       55.284
=======  ======  ========  ============================================================  ===========  ===========

The arrivals are in ps from the clock edge at the block's clock pin,
from run r12 for release 1.0 and run r16 for release 1.2. Each file
repeats the figures of its corner in a comment above the budgets.
Release 1.4 has a tree of its own, so its files name their own
reference registers, with their arrivals in the same comment. At
your level, add your own arrival at the block's clock pin to them. For
example, at SS in release 1.0 the resampler must bring ``in_data`` to
the block's pin at most 590 + 259.933 = 849.933 ps after the
``core_clk`` edge at that pin, and hold it until 222.153 ps after the
edge.

If your timer does not take ``-reference_pin``, you can give each budget
as a delay from the edge at the block's clock pin: add the late arrival
to every ``-max`` input delay and the early arrival to every ``-min``
input delay, and take them off the output delays. Note that the reset
bounds then loosen, because the ``set_max_delay`` from ``core_rst_n`` and
``fab_rst_n`` counts an output delay without a clock arrival. In
functional mode at SS the worst setup slack from ``core_rst_n`` rose from
122 ps to 385 ps in that form, so only the files with the reference pin
are checked against the sign-off.

``make check-sdc`` times every port in both modes at SS and FF, once
under the sign-off constraints and once under the hand-off files, on the
routed netlist with the sign-off's parasitics, and fails when any port's
worst setup or hold slack differs by more than 1 ps, when a port is timed
under one file only, or when a file is not read cleanly. ``make
check-sdc-fault`` shows it failing on the functional file at SS with the
``out_tready`` budget moved by 1.5 ps. Because the reference registers
come from the routed tree, the files are written again from every new
layout.

The timing models are written from the routed netlist and its
parasitics, one mode and corner a session, from the mode's constraints
without ``set_driving_cell``, since the driving cell would otherwise be
counted into every arc. Check arcs carry the constraints' derates, and
delay arcs are left underated for your timer to derate. ``make
check-models`` times each model as a black box and compares every arc
(setup and hold at each input, clock to output at each output, reset to
output) with the block's own timing at its ports, under the same
constraints and parasitics. The tolerance is 1 ps plus 0.5% of the path's
delay inside the block: 1 ps for the model's tables of two decimals,
which the timer interpolates at your slew and load, and the rest as
margin. ``make check-models-fault`` shows it failing on the functional
model at SS with the ``in_valid`` setup moved by 5 ps.

================  =================================================================  ===
check             result                                                             run
================  =================================================================  ===
``check-sdc``     2,108 port slacks agree, largest difference 0.000 ps               r12
``check-models``  4 models, 534 to 538 arcs each, largest difference 0.94 ps         r12
``abstract``      571 of 571 reserved M7 tracks free, 1,713 of 1,713 others covered  r12
``check-sdc``     release 1.2, 2,108 port slacks agree, largest difference 0.000 ps  r16
``check-models``  release 1.2, 2 of 4 models within, the SS models 2.02 ps late on    r16
                  ``core_rst_n`` to ``in_ready`` (open)
``check-models``  release 1.4, 4 of 4 models within                                  r22
================  =================================================================  ===

Resets
------

Both resets are active low and asserted asynchronously. Each is released
through a synchronizer in every clock domain that it reaches, so you can
release it at any time.

==================================  ===========================================================
rule                                what you must do or can expect
==================================  ===========================================================
minimum pulse                       Hold each reset asserted for at least eight cycles of
                                    both clocks.
timing                              None to either clock. Inside the block each reset
                                    reaches its synchronizers within one ``core_clk``
                                    period of its pin (Clocks and port budgets).
ports during reset                  ``in_ready`` is low while ``core_rst_n`` is asserted, and
                                    ``out_tvalid`` is low while ``fab_rst_n`` is asserted.
``core_rst_n`` alone                The resampler must abandon its current packet on the same
                                    reset, because the first beat that the block takes after
                                    it is a header. The geometry registers return to their
                                    reset values, so send a geometry packet again before
                                    cells that need other values. Frames already committed
                                    to egress are still sent whole.
``fab_rst_n`` alone                 Up to five frames (nine at three lanes) are dropped, each from the front of its
                                    lane's order. The lanes wait until the fabric side leaves
                                    reset.
memories                            Not reset. The window table keeps its entries through a
                                    reset and is undefined only after power-up.
scan mode                           The resets bypass their synchronizers. Hold both
                                    deasserted while the chains shift.
==================================  ===========================================================

The Ipatinga-RID specification, section Resets, gives the effect of each
reset in full.

Test
----

Every functional register is a mux-D scan flop. The only registers outside
the chains are the first two stages of the three reset synchronizers.

To test, hold ``scan_mode`` high, which lets the resets bypass their
synchronizers. ``scan_en`` high selects shift and opens every clock
gate; in capture the gates follow their functional enables. Shift runs
at 100 MHz on both clocks. In functional mode hold ``scan_en`` and
``scan_mode`` low, as the functional constraints assume. ASAP7 scan
flops have only an inverted output, so a chain of odd length returns the
pattern inverted.

Release 1.2 stitches its own chains from its own placement, on the
same clocks. So does release 1.3, whose chains are longer by its third
lane (Ipatinga-RID specification, Test), and so does release 1.4, whose
chains also hold its spare flops (Ipatinga-RID specification, Spare
cells).

=======  ======  ========  ====================  =====================  ===========  ===========  ===
release  chain   clock     ``scan_in`` x (um)    ``scan_out`` x (um)    flops        inverts      run
=======  ======  ========  ====================  =====================  ===========  ===========  ===
1.0      0       core_clk  1.020                 17.244                 1,328        no           r13
1.0      1       core_clk  19.356                30.876                 1,329        yes          r13
1.0      2       core_clk  37.596                53.532                 1,329        yes          r13
1.0      3       core_clk  55.836                63.324                 1,328        no           r13
1.0      4       core_clk  74.172                87.996                 1,329        yes          r13
1.0      5       core_clk  92.412                94.716                 1,329        yes          r13
1.0      6       core_clk  110.652               126.876                1,329        yes          r13
1.0      7       fab_clk   128.988               130.908                423          yes          r13
1.2      0       core_clk  1.020                 17.244                 1,328        no           r16
1.2      1       core_clk  19.356                30.876                 1,329        yes          r16
1.2      2       core_clk  37.596                53.532                 1,329        yes          r16
1.2      3       core_clk  55.836                63.324                 1,328        no           r16
1.2      4       core_clk  74.172                87.996                 1,329        yes          r16
1.2      5       core_clk  92.412                94.716                 1,329        yes          r16
1.2      6       core_clk  110.652               126.876                1,329        yes          r16
1.2      7       fab_clk   128.988               130.908                423          yes          r16
1.4      0       core_clk  1.020                 17.244                 1,350        no           r22
1.4      1       core_clk  19.356                30.876                 1,351        yes          r22
1.4      2       core_clk  37.596                53.532                 1,350        no           r22
1.4      3       core_clk  55.836                63.324                 1,351        yes          r22
1.4      4       core_clk  74.172                87.996                 1,350        no           r22
1.4      5       core_clk  92.412                94.716                 1,351        yes          r22
1.4      6       core_clk  110.652               126.876                1,351        yes          r22
1.4      7       fab_clk   128.988               130.908                443          yes          r22
=======  ======  ========  ====================  =====================  ===========  ===========  ===

``scan_en`` is at x 87.036 um and ``scan_mode`` at x 92.700 um on the
south edge in releases 1.0 to 1.2 and 1.4, since releases 1.2 and 1.4
copy release 1.0's pins.
``make scan-shift`` (``make grade-scan-shift`` for release 1.2, ``make
spares-scan-shift`` for release 1.4) simulates a shift through every
chain on the final netlist.

Rule scripts
------------

The three manufacturability rules (clock trunks on M6 and M7 at double
spacing, one site of padding beside every cell with five or more signal
pins, and the reserved M7 tracks) are built from the installed kit by
``scripts/rules/build_rules.tcl`` and counted in the routed block by
``scripts/rules/count_rules.tcl``. Both run in the router's Tcl shell,
and the Tools page in ``tools/``, section Steps, names the tool.

``make rules`` writes the rules into ``build/rules/``. ``rules.tcl`` holds
the values that the flow and the counter share, ``padded_masters.txt`` the
padded masters and ``clock_ndr.tcl`` the trunk's non-default rule.
``make rules-count`` counts each rule's violations in
``build/layout/final.odb``, prints each count and exits with an error
unless all three are zero, and ``make rules-count-fault`` shows that a
0.2 um M5 piece on the ``core_clk`` root counts. Every clock trunk wire
below M6 counts, except the via stack that lands on a pin of its net,
whose wires stay within 0.15 um of the pin (Ipatinga-RID specification,
Clocks and power). Each release's final layout counts as follows (run
r28).

=======  =======  ================  ==================
release  padding  clock trunks      reserved M7 tracks
=======  =======  ================  ==================
1.0      0        10                0
1.1      0        10                0
1.2      0        6                 0
1.3      0        17                0
1.4      0        8                 0
1.5      0        8                 0
1.6      0        0                 0
=======  =======  ================  ==================

The trunk counts of releases 1.0 to 1.5 are wires of 0.03 to 0.27 um
on M4 and M5 beside buffer pins, where the router left a pin's via stack
sideways to reach a free M6 track. Those layouts stay as they were
released, and each count stands in the pending list.

Spare cells
-----------

Release 1.4 carries 2,009 spare cells in 153 groups, spread over the
standard-cell area, so that a later change to release 1.1's function can
be made in the metal layers alone. Each group holds inverters, a buffer,
NAND2, NOR2, XOR2, AOI21, OAI21 and AO22 gates, a scan flop (two over
egress) and a TIELO cell. Every spare gate input and every spare flop's
D pin is tied low by the group's TIELO, and every gate output is open.
The netlist of release 1.4 contains the spares in this state, and the
other releases have none.

Every spare is named ``spare_<column>_<row>_<kind><index>``, by its
tile. For a metal-only change, run ``make spares-spare-table``, which
writes ``build/spares/layout/reports/spare_table.txt`` from the routed
layout with the place of every spare and the clock net, clock and chain
of every spare flop. Take a spare flop whose clock matches the registers
around the change, below the lane's clock gate for a register in a
lane. The Ipatinga-RID specification, section Spare cells, gives the
tiles, the groups, the coverage and this choice in full.

Release 1.5 on release 1.4's masks
----------------------------------

Release 1.5 is made in the metal layers alone, on release 1.4's routed
layout, so a chip on release 1.4's base masks can take it. Its outline,
pins, pin order, cells, places and clock tree are release 1.4's, and the
sign-off's frozen check holds them to release 1.4's final DEF with M6 to
M9 and V5 to V9 unchanged (run r24). Eight spare gates are in use and
17 nets have new wiring. The views of release 1.5 are in
``metal/views/`` and its build in ``build/metal``.

``make metal-mask-list`` compares release 1.5's GDS with release 1.4's
GDS, streamed from release 1.4's final DEF as ``make release-defs`` holds
it to its sum, layer by layer. It gives these masks in run r24:

==========================  ================================================
masks                       layers (GDS layer/datatype)
==========================  ================================================
changed (8)                 M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0),
                            V3 (35/0), M4 (40/0), V4 (45/0), M5 (50/0)
shared, base layers         well, fin, GATE, GCut, Active, Nselect,
                            Pselect, LIG, LISD, V0, SDT, SLVT, LVT,
                            BOUNDARY
shared, metal               M1 (19/0), V5 to V8, M6 to M9, and every pin
                            and label layer
==========================  ================================================

M1 keeps its mask although the new vias land on it: each V1 of the
change lands on a cell pin, whose M1 shape already covers the via's
landing, so the merged M1 geometry is the same. To move a chip from
release 1.4 to release 1.5 you therefore remake the eight masks from V1
to M5.

The spare table of release 1.5 (``make metal-spare-table``) lists the
used spares with their function, and counts again the free spares that
are left around every register. ``make metal-picture-used`` draws the
used spares and the new wiring.

What was not checked
--------------------

* The abstract's M7 bands have not been tried in a route at the chip
  level, and only the R0 orientation was checked.
* The memories are black boxes with typical-only timing and no layout,
  so their paths, the power and the drop are estimates, and DRC and LVS
  took them as their LEF pins.
* The DRC deck ran on 66 of the die's 330 windows, and its 70,299
  markers in rules that stock blocks also break were not judged. ASAP7
  has no LVS deck, so the GDS's metal and vias were traced to the cells'
  pins without extracting devices. The kit has no antenna rules.
* The drop was analysed with every M9 pin held at the supply, without
  your grid.
* Capture at the functional clock rates is not timed in test mode, and no
  test patterns or fault coverage come with the block.
* Release 1.5's change was timed and proved equal to its RTL on the
  routed layout, and its testbench ran on the RTL and on the netlist, but
  no other change on the spares has been tried.
