r10: worst paths at sign-off
============================

These are the worst paths of the closing layout, the one that the eco
stage closed in r08. The figures come from run r12, the hand-off build of
that layout, whose final DEF is byte-identical to the one of the release
run r13. The parasitics are the kit-rule extraction of that layout,
identical to the sign-off's. ``make worst-paths`` runs
``scripts/worst_paths.tcl`` once for each mode and corner on the final
DEF, those parasitics and the mode's own constraints. The timer runs with
propagated clocks, 5% on-chip variation and the port budgets counted from
the mean clock arrival, as the sign-off does. The four sessions were run
by ``make worst-paths`` with ``THREADS=1`` and ``-j2``, two at a time with
one thread each, and they took about 7 minutes together. The worst slack
of each list equals the one that the sign-off's slack check gave on this
layout in r08.

The script lists the five worst endpoints for setup at SS and for hold at
FF, and splits each path into clock latency, launch, logic, wires and the
capture side. It writes that summary and the timer's own report of each
path into ``paths`` in the build folder (``build/pre/paths`` here). By
default it reads the parasitics of the last whole sign-off, so you must
run the whole sign-off on a layout before you run it, or point
``PARASITICS_DIR`` at a folder whose ``SS.spef`` and ``FF.spef`` are the
extraction that ``make views`` writes, as was done here. In the tables,
adders are the full and half adders, majority and XOR cells, and-or cells
are the AO and OA cells (AOI and OAI included), gates are the plain AND,
OR, NAND and NOR cells, buffers include the inverters, and a unit is named
from the hierarchy of the registers at either end. All figures are in ps.

Functional mode
---------------

Setup at SS. Every one of the five is a byte-product multiplier of
``core_clk``. Paths 1 and 3 run from the same operand bit of the lane 0
kernel engine, paths 2 and 5 from the same coefficient bit of the second
twiddle multiplier of lane 1, and path 4 from a data bit of FFT stage 2
into the first twiddle multiplier of lane 0. The other groups have more
room: ``fab_clk`` 304.2 and the max delays 116.7.

===  ==============================  ==================================  ========  =====  =====================================
#    start                           end                                 clocks    slack  main stages
===  ==============================  ==================================  ========  =====  =====================================
1    lane 0 kernel,                  lane 0 kernel, ``ac_high[22]``      core_clk  27.4   clock to output 79.8, adders 7 in
     ``operand_minus[10]``                                                                342.5, and-or 7 in 229.7, buffers 2
                                                                                          in 76.5, gates 2 in 63.9, skew 45.9
2    lane 1 twiddle 2,               lane 1 twiddle 2,                   core_clk  27.6   clock to output 65.1, adders 4 in
     ``cosine[11]``                  ``re_cosine_high[27]``                               267.6, and-or 10 in 341.7, buffers
                                                                                          2 in 65.4, gates 2 in 63.6, skew 39.3
3    lane 0 kernel,                  lane 0 kernel, ``ac_high[23]``      core_clk  28.0   clock to output 79.8, adders 6 in
     ``operand_minus[10]``                                                                324.7, and-or 8 in 251.2, buffers 2
                                                                                          in 73.4, gates 2 in 62.3, skew 45.9
4    lane 0 FFT stage 2,             lane 0 twiddle 1,                   core_clk  28.5   clock to output 133.1, adders 8 in
     ``out_im[3]``                   ``im_cosine_low[22]``                                333.6, and-or 7 in 230.0, buffers 3
                                                                                          in 99.5, skew 41.2
5    lane 1 twiddle 2,               lane 1 twiddle 2,                   core_clk  29.2   clock to output 65.1, adders 4 in
     ``cosine[11]``                  ``re_cosine_high[28]``                               231.3, and-or 11 in 374.0, buffers
                                                                                          2 in 65.4, gates 2 in 63.6, skew 39.2
===  ==============================  ==================================  ========  =====  =====================================

Hold at FF. The five worst are scan paths. The functional mode times them
because the scan flop's Liberty gives SI one hold check without a
condition on ``scan_en``, beside the conditional ones. The worst hold of
``fab_clk`` is 15.5.

===  ==============================  ==================================  ========  =====  ==========================
#    start                           end                                 clocks    slack  main stages
===  ==============================  ==================================  ========  =====  ==========================
1    lane 0 FFT stage 5,             lane 0 FFT stage 5,                 core_clk  13.2   clock to output 37.0, no
     ``line_im[0][14]``              ``line_im[1][15]`` SI                                cells, skew -23.9
2    lane 0 feeder,                  lane 0 feeder, ``read_en`` SI       core_clk  13.2   clock to output 37.9, no
     ``read_addr[4]``                                                                     cells, skew -22.1
3    lane 0 FFT stage 5,             lane 0 FFT stage 5,                 core_clk  13.4   clock to output 37.3, no
     ``out_im[16]``                  ``line_im[0][13]`` SI                                cells, skew -24.0
4    lane 0 FFT stage 3,             lane 0 sequencer,                   core_clk  13.9   clock to output 38.6, no
     ``line_re[0][15]``              ``ctx_shift[1]`` SI                                  cells, skew -22.5
5    lane 0 feeder,                  lane 0 feeder,                      core_clk  13.9   clock to output 38.9, no
     ``scaled_r2[30]``               ``packed_im[28]`` SI                                 cells, skew -22.8
===  ==============================  ==================================  ========  =====  ==========================

Lines from the reports, setup path 1 (the launch leaf buffer, the operand
bit, its gates and their fan-out, the first full adder, then the capture
leaf buffer and the margins)::

   15    9.1   25.0   42.7  266.0 ^ clkbuf_leaf_56__010996_/Y (BUFx6f_ASAP7_75t_L)
    5    3.4   48.4   79.8  346.3 v g_lane[0].u_lane.u_front.u_kernel.operand_minus[10]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    4    2.8   27.1   37.2  383.4 v _064459_/Y (AO21x1_ASAP7_75t_SL)
    4    3.0   28.7   32.1  415.5 v remap5905/Y (AO21x1_ASAP7_75t_SL)
   22   15.7   88.5   63.8  479.3 ^ _064510_/Y (XNOR2x2_ASAP7_75t_SL)
   14   11.8  107.2   65.5  544.8 v _064511_/Y (INVx1_ASAP7_75t_SL)
    2    2.4   20.4   41.2  585.9 v _064512_/Y (AND2x2_ASAP7_75t_SL)
    1    2.0   73.2   40.6  626.6 ^ _087264_/CON (FAx1_ASAP7_75t_L)
   18    8.7   23.4   31.6 1129.0 ^ clkbuf_leaf_124__010996_/Y (BUFx6f_ASAP7_75t_L)
                     -27.0 1102.6   clock uncertainty
                      22.8 1125.4   clock reconvergence pessimism
                     -33.5 1091.9   library setup time
                             27.4   slack (MET)

Setup path 4, the data bit from FFT stage 2::

   28   23.2  126.9  133.1  394.7 v g_lane[0].u_lane.u_fft.u_stage2.out_im[3]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
    1    0.6   37.7   25.9  420.6 ^ _060632_/Y (INVx1_ASAP7_75t_SL)
   22   18.4  101.0   60.6  481.2 ^ rebuffer3560/Y (BUFx2_ASAP7_75t_SL)
    1    1.9   34.1   66.0  547.2 ^ _084477_/Y (OA332x1_ASAP7_75t_L)
    1    1.5   41.4   28.4  575.6 v _084503_/CON (FAx1_ASAP7_75t_L)

Hold path 1::

   19    9.8   12.9   19.0  127.7 ^ clkbuf_leaf_135__010996_/Y (BUFx6f_ASAP7_75t_L)
    2    1.4   17.2   37.0  165.5 v g_lane[0].u_lane.u_fft.u_stage5.line_im[0][14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
               17.2    0.1  165.6 v g_lane[0].u_lane.u_fft.u_stage5.line_im[1][15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
   18   12.2   15.5   23.4  150.0 ^ clkbuf_leaf_107__010996_/Y (BUFx6f_ASAP7_75t_L)
               16.6    2.3  152.4 ^ g_lane[0].u_lane.u_fft.u_stage5.line_im[1][15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                       8.0  160.4   clock uncertainty
                     -14.5  145.9   clock reconvergence pessimism
                       6.6  152.4   library hold time
                             13.2   slack (MET)

What limits setup. Between 663.2 and 738.3 of the 909 ps go to the 18 or
19 cells between the registers. On each path the launched bit passes a few
gates and one or two drivers of high fan-out before the full-adder tree.
In the kernel (paths 1 and 3) these are an XNOR2x2 and an INVx1 with
fan-outs of 22 and 14, which take 63.8 and 65.5 ps, and the INVx1 leaves a
slew of 107.2 ps. In twiddle 2 of lane 1 (paths 2 and 5) they are an AO22x2
and an INVx2 with fan-outs of 16 and 22, at 53.1 and 49.4 ps. On path 4
the x2 scan flop of FFT stage 2 drives 28 loads itself (133.1 ps clock to
output), and a rebuffer with a fan-out of 22 follows at 60.6 ps. The
launch registers hang on other leaf buffers than the capture registers and
arrive 39.2 to 45.9 ps later, of which the pessimism removal returns 22.8
to 28.2 ps. Between 6 of 18 cells (path 4) and 14 of 18 (path 1) are SLVT
already, but every full adder on the five paths is LVT.

If the period shrinks, try first to move the full adders of these cones
to SLVT, within the block's limit on SLVT cells, and to size up or split
the high fan-out drivers, the kernel's INVx1 first. On path 4, duplicate
the stage 2 output bit or buffer it closer to the flop. Skew can only
borrow from the sum of the byte products, which the product registers that
capture these paths launch in the next cycle. That path is not among the
five, so it has at least the 29.2 ps of path 5, but its own slack is not
listed here and must be read before the clock is skewed. A further
register cut in a multiplier would add a cycle to the FFT or the
kernel and needs an RTL change. If the period grows, these paths gain
directly. In either case, note that the max delays on the Gray pointers,
the slot headers and the resets are written as 909 ps in the constraints,
so they must follow the period by hand.

What limits hold. The period does not enter, but skew does. All five hops
go straight from QN to SI between flops on different leaf buffers, with
no cell between. At FF the capture clock arrives 22.1 to 24.0 ps after
the launch clock, of which the pessimism removal returns 11.3 to 14.5 ps,
and the hold time (5.7 to 6.6 ps) and the 8.0 ps uncertainty come on top.
The eco stage of r08 repairs every hold endpoint under 13 ps, so the five
sit just above its target. If a new period rebuilds the clock tree, these
are the paths to watch, and the shift-mode hold repair and the eco stage
will pad any hop that falls under their targets. For more margin than
that, try first a chain order that keeps each hop under one leaf buffer.

Scan shift mode
---------------

Setup at SS. The five worst are the slot headers' max delay of 909 ps
from ``core_clk`` to ``fab_clk``, which holds in both modes and counts no
clock latency. The shift clocks themselves have 3659.8 (``core_clk``)
and 3721.6 (``fab_clk``) to spare.

===  ===============================  ===============================  ========  =====  ========================
#    start                            end                              clocks    slack  main stages
===  ===============================  ===============================  ========  =====  ========================
1    egress write,                    egress read,                     core_clk  536.3  clock to output 145.7,
     ``slot_header[41]``              ``memory_user[41]``              to               and-or 3 in 164.4,
                                                                       fab_clk          buffers 1 in 42.1
2    egress write,                    egress read,                     core_clk  539.2  clock to output 139.2,
     ``slot_header[66]``              ``memory_user[18]``              to               and-or 3 in 176.8,
                                                                       fab_clk          buffers 1 in 29.1
3    egress write,                    egress read,                     core_clk  540.0  clock to output 129.2,
     ``slot_header[63]``              ``memory_user[15]``              to               and-or 3 in 187.2,
                                                                       fab_clk          buffers 1 in 27.4
4    egress write,                    egress read,                     core_clk  546.4  clock to output 118.8,
     ``slot_header[50]``              ``memory_user[2]``               to               and-or 3 in 189.8,
                                                                       fab_clk          buffers 1 in 29.2
5    egress write,                    egress read,                     core_clk  547.5  clock to output 142.3,
     ``slot_header[53]``              ``memory_user[5]``               to               and-or 3 in 164.1,
                                                                       fab_clk          buffers 1 in 30.5
===  ===============================  ===============================  ========  =====  ========================

Hold at FF. The five worst are those of the functional mode, with the
same slacks (13.2, 13.2, 13.4, 13.9, 13.9) and the same reports, because
both modes share the clocks, the tree and the zero minimum port delays,
and hold does not depend on the period.

Lines from the report, setup path 1::

                33.9    0.0    0.0 ^ u_egress.u_write.slot_header[41]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
     2    8.4  139.5  145.7  145.7 ^ u_egress.u_write.slot_header[41]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
     3    1.4   44.3   42.3  187.9 v _062718_/Y (INVx1_ASAP7_75t_R)
     1    0.5   17.8   56.1  244.0 v _085713_/Y (AO32x1_ASAP7_75t_R)
     1    1.6   29.8   56.9  300.9 v _085714_/Y (AO221x1_ASAP7_75t_R)
     1    0.6   17.3   51.8  352.7 v _092944_/Y (AO32x1_ASAP7_75t_R)
                      909.0  909.0   max_delay
                      -20.0  889.0   library setup time
                             536.3   slack (MET)

What limits setup. Each slot header register is an x1 scan flop with a
fan-out of 2 to 4 (4.6 to 8.4 fF), whose output takes 118.8 to 145.7 ps
with a slew of up to 139.5 ps. An inverter and a three-level and-or tree
for the slot select follow, and the paths arrive at 340.8 to 352.8 ps
against a required time of 887.9 to 889.0 ps. A shorter shift period does
not touch these paths. It would first reach the shift clocks' own paths,
which this script does not list one by one. In r07 the first of them was
the scan enable, which would reach zero near a 2.7 ns shift period, and
that was not checked again on this layout.

Against r07
-----------

The hold pads at the scan hops and the eco stage of r08 took the worst
hold at FF from +5.8 ps, at the port path from ``scan_in[7]``, to +13.2 ps,
at scan hops in FFT stage 5 and the feeder of lane 0. Setup at SS moved
from +21.5 to +27.4 ps with the new placement. None of the ten functional
endpoints of r07 is among the ten here. In shift mode three of the five
slot header paths are the same and each has a little more slack
(``slot_header[63]`` from 528.7 to 540.0), and two are new. Worst slack of
each group:

=====  =========  ==========  ======  ======
mode   check      group       r07     r12
=====  =========  ==========  ======  ======
func   setup, SS  core_clk    21.5    27.4
func   setup, SS  fab_clk     304.5   304.2
func   setup, SS  max delays  118.6   116.7
func   hold, FF   core_clk    10.3    13.2
func   hold, FF   fab_clk     5.8     15.5
shift  setup, SS  max delays  528.7   536.3
shift  setup, SS  core_clk    3654.5  3659.8
shift  setup, SS  fab_clk     3730.0  3721.6
shift  hold, FF   core_clk    10.3    13.2
shift  hold, FF   fab_clk     5.8     15.5
=====  =========  ==========  ======  ======

What was not checked
--------------------

Only SS setup and FF hold are listed here. The sign-off also checks the
other two pairings and TT, and r08 gives its worst slacks on this layout.
None of the listed paths touches a memory, whose timing rests on the
typical-only Liberty. Only the worst slack of each list was compared with
the sign-off, not the other endpoints or the split into stages. The script
accepts drivers without parasitics only where the driver's net has no load
(74 unused outputs on this layout). The figures are those of the closing
layout and must be taken again for any later layout.
