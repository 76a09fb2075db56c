Ipatinga-RID interface guide
============================

`rid_imager` takes packets on a 64-bit valid/ready stream clocked by
``core_clk`` and sends one AXI4-Stream packet per frame on a 128-bit
stream clocked by ``fab_clk``. This guide gives what you see at the
ports and in the configuration registers. Release 1.6 behaves as release
1.5 in every cycle at every port, except that it takes a waiting
window-table header alone (Window-table packet), so what this guide says
of release 1.5 holds for it too.

Ports
-----

==================  =====  =====  ==========  =================================================
port                dir    width  clock       use
==================  =====  =====  ==========  =================================================
``core_clk``        in     1                  lane and ingress clock, 909 ps (833 ps in 1.2)
``fab_clk``         in     1                  egress read clock, 1,250 ps
``core_rst_n``      in     1      async       core reset, active low
``fab_rst_n``       in     1      async       fabric reset, active low
``in_data``         in     64     core_clk    packet beat
``in_valid``        in     1      core_clk    beat valid
``in_last``         in     1      core_clk    last beat of a packet
``in_ready``        out    1      core_clk    ready, from a register
``out_tdata``       out    128    fab_clk     eight 16-bit bins
``out_tuser``       out    48     fab_clk     frame header, equal on every beat of a packet
``out_tvalid``      out    1      fab_clk     AXI4-Stream valid
``out_tlast``       out    1      fab_clk     last beat of a packet
``out_tready``      in     1      fab_clk     AXI4-Stream ready
``scan_en``         in     1                  scan shift enable, clock-gate test enable
``scan_mode``       in     1                  test mode: reset bypass
``scan_in``         in     8                  chain inputs, chains 0 to 6 on core_clk, 7 on fab_clk
``scan_out``        out    8                  chain outputs
==================  =====  =====  ==========  =================================================

A beat is transferred on a rising edge of its clock when valid and ready
are both high. ``in_ready`` may fall while ``in_valid`` is high; the
resampler then holds the beat. ``in_ready`` is low while the core reset
is active, and ``out_tvalid`` is low while the fabric reset is active.
Neither port offers a transfer until the logic behind it has left reset,
which takes three edges of the port's clock after the reset rises (two
in the synchronizer and one in the functional reset register, as the
specification's Resets section describes). Both therefore stay low on
those three edges too. ``in_ready`` rises after the fourth ``core_clk``
edge, so the first beat can be taken on the fifth.

Ingress packets
---------------

The first beat of every packet is a header. Bits 63 to 60 give the
packet type. Fields that are not listed must be zero and are ignored.

=====  ===============  =====================================================
type   packet           beats
=====  ===============  =====================================================
1      cell             header, then ``ceil(N/2)`` sample beats
2      geometry         header only
3      window table     header, then one entry per beat
other  unknown          discarded up to and including the beat with ``in_last``
=====  ===============  =====================================================

Cell header
~~~~~~~~~~~

=========  ===================================================
bits       field
=========  ===================================================
63:60      1
5:4        initial window code (0: 16, 1: 32, 2 or 3: 64 lags)
3:0        track, 0 to 11
=========  ===================================================

Each sample beat holds two samples, ``{Q1, I1, Q0, I0}`` from bit 63
down, with sample ``2b`` of the cell in the low half of beat ``b``.
When ``N`` is odd the high half of the last beat is ignored. ``N`` is the
value of the geometry registers when the header is accepted.

A cell packet whose ``in_last`` comes before its last sample beat is
dropped whole, and no lane sees it. Beats after the last sample beat,
up to ``in_last``, are discarded. A cell header with a track of 12 or
more is discarded with its packet. Dropped and discarded cells are not
counted: the cell number and the choice of lane count accepted cells
only. They count from reset, and in release 1.5 also from the last
accepted geometry packet.

Geometry packet
~~~~~~~~~~~~~~~

=========  ==============  ===========================================
bits       field           range
=========  ==============  ===========================================
63:60      2
41         ``adapt``       1: frames 4 onwards take the window table
40:31      frames ``F``    1 to 512
30:21      step ``d``      0 to 1023
20:11      first ``n0``    0 to 1023
10:0       samples ``N``   1 to 1024
=========  ==============  ===========================================

A geometry packet with ``N`` or ``F`` out of range is ignored whole.
Beats after the header, up to ``in_last``, are discarded. After reset
the registers hold ``N = 1024``, ``n0 = 0``, ``d = 1``, ``F = 512`` and
``adapt = 0``.

In release 1.5 a geometry packet that is taken also starts the cell
sequence again, as a reset does: the next accepted cell is cell 0 in
``out_tuser`` and goes to lane 0. An ignored packet restarts nothing.
Releases 1.0 to 1.4 count from reset only.

Window-table packet
~~~~~~~~~~~~~~~~~~~

The header holds the first table address in bits 5 to 0. Each further
beat holds one 28-bit entry in bits 27 to 0, written to the next address
modulo 64 in every lane's table, and bits 63 to 28 are ignored. The
header waits until every lane has finished every cell accepted before
it. When the port takes the header while a lane still has a cell to
finish, including a cell whose last beat ingress takes on the same edge,
the block takes the header alone. ``in_ready`` is low from the next edge
until every lane has finished. Every entry beat that the block takes is
written, even when a core reset follows at once. A core reset during the
wait ends the packet with no entry written, and the resampler abandons
its remaining beats. Releases 1.0 to 1.5 take the first entry beat with
the header and hold it through the wait, so a core reset during the wait
loses that entry.

Egress packets
--------------

Every frame leaves as one packet of 16 beats. Beats 0 to 7 hold the
distribution of ``n1`` and beats 8 to 15 that of ``n2``, each in
zero-centered order. Bits ``16i + 15`` to ``16i`` of beat ``j`` (or
``8 + j``) hold bin ``-32 + 8j + i``. ``out_tlast`` is high on beat 15.

Each bin is a 16-bit two's complement value, and the distribution value
it stands for is ``bin * 2^E1`` for ``n1`` and ``bin * 2^E2`` for
``n2``. Within the block, each distribution is scaled down to 16 bits by
its block exponent ``e`` from 0 to 7, which is ``E - 16 + s`` for the
kernel scale shift ``s`` that the frame used (0 for frames 0 to 3, and
for every frame while ``adapt`` is 0). At ``e = 0`` the bin equals the
value before scaling. At ``e >= 1`` the releases differ, where a step is
one unit of the bin:

=======  ===========================================  ===========================================
release  bin                                          error against the value before scaling
=======  ===========================================  ===========================================
1.0      truncated toward minus infinity              0 to just under one step, always low
1.1      rounded to nearest, ties up, held at +32767  at most half a step, under one at +32767
=======  ===========================================  ===========================================

A release 1.1 bin is the release 1.0 bin or one more. Truncation sets a
distribution's bins low by about half a step on average, and rounding
removes this bias. ``e`` is chosen in the same way in both releases, so
``out_tuser``, the beat order, the window that later frames use and the
timing of every port do not change. The specification's
Block exponent and output bins section gives both rules to the bit.

``out_tuser`` is the same on every beat of a packet:

=========  ===================================================
bits       field
=========  ===================================================
47:45      cell number modulo 8, counting accepted cells from reset
           (release 1.5: from the later of reset and the last accepted
           geometry packet)
44:40      exponent ``E2`` of the ``n2`` distribution
39:35      exponent ``E1`` of the ``n1`` distribution
34:25      instant ``n2``
24:15      instant ``n1``
14:13      window code that the frame used, as loaded (0 to 3)
12:9       track
8:0        frame index ``f`` in the cell
=========  ===================================================

Packets of one lane leave in frame order. Packets of different lanes
leave in the order in which their slots were allocated.

Ordering where requests meet
----------------------------

=============================================  ==========================================================
case                                           outcome
=============================================  ==========================================================
window-table write and a score read            cannot meet: the table packet waits until every lane
                                               has finished its earlier cells
geometry packet and cells in flight            cells already accepted keep the geometry they were
                                               accepted with; later cells take the new one
geometry packet and the cell count             release 1.5: the next accepted cell is cell 0 on lane 0;
                                               cells already accepted keep their numbers and lanes, and
                                               each lane keeps its own buffer order
geometry header on a cell's load edge          release 1.5: a header that follows the cell's ``in_last``
                                               beat at once is taken on the edge that loads the cell;
                                               that cell keeps its number and lane, and the next
                                               accepted cell is cell 0 on lane 0, since the restart
                                               takes priority over the increment of the number
restart after a multiple of eight cells        release 1.5: the same numbers as a wrap of the count, so
                                               the number alone does not mark the new geometry
geometry packet before each of two cells       release 1.5: both are cell 0 on lane 0; the lane sends the
                                               second cell's frames after the first's, with the frame
                                               index from 0 again
ignored geometry packet between cells          restarts nothing; the count goes on as if it were absent
two lanes finishing beats in one cycle         egress holds both and writes them in turn within
                                               eight cycles; slot order is allocation order
two lanes asking for the last free slot        the lower-numbered lane gets it, the other stalls
unknown packet type                            discarded up to ``in_last``
malformed cell or geometry packet              dropped as stated above
=============================================  ==========================================================
