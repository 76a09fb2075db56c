Ipatinga-RID specification
==========================

Ipatinga-RID computes range-instantaneous-Doppler distributions for the
maritime surveillance radar processor. It takes range cells of slow-time
I/Q samples from the polar resampler, forms the Hermitian lag kernel of
chosen instants, transforms each kernel with a 64-point FFT and sends
one 64-bin distribution per instant to the fabric over AXI4-Stream. The
block is `rid_imager`, one flat ASAP7 block with ``LANES`` lanes (two
are planned, one to three are accepted) and 18 SRAM macros at ``LANES =
2``. Release 1.0 runs ``core_clk`` at 1.1 GHz, and release 1.1 rounds
its output bins. Release 1.2 is a speed grade, release 1.1 with
``core_clk`` at 1.2 GHz, laid out again as the level
``rid_imager_1200``. Release 1.3 is a three-lane derivative, release 1.1
at ``LANES = 3`` with 26 macros, laid out in an outline of its own as
the level ``rid_imager_lanes3``. Release 1.4 is release 1.1 at 909 ps,
laid out again in release 1.0's outline with spare cells in its base
layers for later metal-only changes, as the level ``rid_imager_1_4``.
Release 1.5, the level ``rid_imager_1_5``, is release 1.4 with one
change of function made in the metal layers alone: an accepted geometry
packet starts the cell sequence again (Ingress). Release 1.6, the level
``rid_imager_1_6``, has release 1.5's function cycle for cycle at every
port but for a waiting window-table header, which it takes alone
(Ingress), with the clocks of its memories and of some holding registers
gated in the cycles in which they do no work, laid out anew in release
1.0's outline with release 1.4's spares (Clock gates of release 1.6).

Ports, packet formats and registers are given in the interface guide.
This guide gives the function, the arithmetic to the bit, the units and
their schedule, flow control, resets, floorplan, spare cells and
clocking.

Function
--------

Samples and instants
~~~~~~~~~~~~~~~~~~~~

A range cell holds ``N`` complex samples ``x(0)`` to ``x(N-1)``, with
``N`` from 1 to 1,024. Each sample has a 16-bit two's complement in-phase
part ``I`` and quadrature part ``Q``, so ``x = I + jQ``. The resampler
oversamples slow time by two. The lag kernel below uses ``x(n+m)`` and
``x(n-m)``, whose spacing of ``2m`` samples would alias at the plain
sample rate. The factor of two is the oversampling that the Wigner-Ville
form needs (Ali, Ahmed, Amen and Al-Ghonaimi, *Real time design and
implementation of MTD-SWVD using FPGA*, section 2.2, which interpolates
by two ahead of the kernel).

An instant is a sample index ``n`` in the cell. A sample index ``k``
outside ``0 <= k < N`` reads as zero.

Kernel and window
~~~~~~~~~~~~~~~~~

The kernel of instant ``n`` at lag ``m`` is

.. math::

   K(n, m) = w(m)\, x(n+m)\, x^*(n-m), \qquad m = -32, \dots, 31

The window ``w(m)`` is 1 for ``|m| < L/2`` and 0 otherwise, and the
window length ``L`` is 16, 32 or 64 lags. Because
``K(n, -m) = K*(n, m)``, only lags 0 to ``L/2 - 1`` are computed, and
lag -32 is always zero. The same paper computes the kernel this way
(section 3.3.4): half of the lags from products, the middle point zero and
the rest as conjugates.

Each product is formed exactly. With ``x(n+m) = a + jb`` and
``x(n-m) = c + jd``:

* ``Re K = ac + bd``, saturated to ``2^31 - 1``. Only
  ``a = b = c = d = -32768`` reaches ``2^31``.
* ``Im K = bc - ad``, which always fits in 32 bits.

Frames and packing
~~~~~~~~~~~~~~~~~~

A frame is the FFT input block of one lane. It carries the kernels of two
instants of one cell, ``n1`` and ``n2``, packed into one complex sequence

.. math::

   z(m) = K(n_1, m) + j K(n_2, m)

The DFT of a Hermitian sequence is real, so ``Re Z(k)`` is the
distribution of ``n1`` and ``Im Z(k)`` that of ``n2``.

Frame ``f`` of a cell (``f`` from 0 to ``F - 1``) takes the instants

.. math::

   n_1 = (n_0 + 2 f d) \bmod 1024, \qquad n_2 = (n_0 + (2f+1) d) \bmod 1024

where ``n0`` is the first instant, ``d`` the instant step and ``F`` the
frames per cell, all from the geometry registers. Instants are 10-bit
values. A sample index ``n +- m`` is formed without the modulo, from
-31 to 1,054, and reads as zero outside the cell.

Feeder scaling
~~~~~~~~~~~~~~

The FFT input ``x[i]``, ``i`` from 0 to 63, is in natural order, with
lag ``m = i`` for ``i < 32`` and ``m = i - 64`` for ``i >= 32``. Each
32-bit product component ``v`` is first scaled by the frame's kernel
scale shift ``s`` (0 to 15) and rounded half up:

.. math::

   q(v) = \left\lfloor \frac{v \cdot 2^{s} + 2^{9}}{2^{10}} \right\rfloor

With ``R1 + jI1 = K(n1, |m|)`` and ``R2 + jI2 = K(n2, |m|)``, the packed
input is

=================  ========================  ========================
index              real part                 imaginary part
=================  ========================  ========================
``0 <= i <= 31``   ``sat22(q(R1) - q(I2))``  ``sat22(q(I1) + q(R2))``
``i = 32``         0                         0
``33 <= i <= 63``  ``sat22(q(R1) + q(I2))``  ``sat22(q(R2) - q(I1))``
=================  ========================  ========================

where ``|m|`` is ``i`` or ``64 - i`` and ``sat22`` clamps to
``-2^21`` and ``2^21 - 1``. Any lag with ``|m| >= L/2`` gives 0. The
22-bit range leaves one guard bit in the 23-bit FFT word, because a
twiddle rotation can raise one component by up to the square root of
two.

FFT
~~~

The FFT is a 64-point radix-2\ :sup:`2` decimation in frequency with
23-bit two's complement components. It is defined here on a 64-entry
array ``y``, initially the feeder output in natural order. The hardware
is a single-path delay feedback pipeline that performs exactly these
operations in a different order of time, so its results are equal to the
bit.

Three levels run with block size ``M`` of 64, 16 and 4. Within every
block of ``M`` entries starting at ``b``:

1. Butterfly I, span ``M/2``: for ``0 <= t < M/2``,
   ``y[b+t] = rnd(a + c)`` and ``y[b+t+M/2] = rnd(a - c)``, where
   ``a = y[b+t]`` and ``c = y[b+t+M/2]`` before the step. Both parts
   are treated alike.
2. Trivial rotation: each entry ``b + t`` with ``3M/4 <= t < M`` is
   multiplied by ``-j``, so ``(re, im)`` becomes ``(im, -re)``.
3. Butterfly II, span ``M/4``: within each half of the block, the same
   butterfly as step 1 with span ``M/4``.
4. Twiddle, at levels 64 and 16 only: entry ``b + t``, with
   ``t = k1 M/2 + k2 M/4 + u`` and ``0 <= u < M/4``, is multiplied by
   ``W^e`` with ``e = (64/M) u (k1 + 2 k2)``.

``rnd(v) = floor((v + 1) / 2)`` is taken on the 24-bit sum, which
scales every butterfly by one half and brings the result back to 23
bits. The whole transform is therefore the DFT divided by 64.

The twiddle ``W^e = cos(2 pi e / 64) - j sin(2 pi e / 64)`` uses 16-bit
coefficients ``C = round(16384 cos(2 pi e / 64))`` and
``S = round(16384 sin(2 pi e / 64))``, rounded to nearest. For an entry
``a + jb`` the result is

.. math::

   \left\lfloor \frac{aC + bS + 2^{13}}{2^{14}} \right\rfloor
   + j \left\lfloor \frac{bC - aS + 2^{13}}{2^{14}} \right\rfloor

With ``e = 0`` this returns the entry unchanged. After the last level,
entry ``p`` holds bin ``k = bitrev6(p)``.

No stage saturates. Every stage output is a scaled partial DFT, whose
components stay within the square root of two times the largest input
component, so inputs of at most ``2^21`` stay below ``2^22``. The
reference model asserts this at every step.

Block exponent and output bins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each distribution (the 64 real parts for ``n1``, the 64 imaginary parts
for ``n2``) gets its own block exponent ``e`` from 0 to 7: the smallest
``e`` for which every value ``v`` of that distribution satisfies
``-2^15 <= v >>> e <= 2^15 - 1``, where ``>>>`` is an arithmetic shift.
Each output bin is a 16-bit two's complement value. In release 1.1 it is
rounded to nearest, with ties rounded up (toward plus infinity). For
``e = 0`` the bin is ``v``. For ``e >= 1`` the bin is

.. math::

   \mathrm{bin} = \min\left(2^{15} - 1,\ \left\lfloor \frac{v}{2^{e}} \right\rfloor + v[e-1]\right)
   = \min\left(2^{15} - 1,\ \left\lfloor \frac{v + 2^{e-1}}{2^{e}} \right\rfloor\right)

where ``v[e-1]`` is bit ``e - 1`` of ``v``, the last bit that the shift
drops. The choice of ``e`` puts ``v >>> e`` within -32768 to 32767, and
adding 0 or 1 can leave that range only at the top. The sum therefore
never falls below -32768, and the one value that overflows, +32768, is
held at +32767. For example, ``v = 3`` with ``e = 1`` gives 2, and
``v = -3`` with ``e = 1`` gives -1.

Release 1.0 truncates instead. Both releases choose ``e`` from ``v`` in
the same way, so ``out_tuser``, the score, the window choice, the beat
order and the timing of every port are the same in both. The bins agree
at ``e = 0``, and elsewhere a release 1.1 bin is the release 1.0 bin or
one more. The bias below is the mean of ``bin * 2^e - v`` over low bits
``v[e-1:0]`` that are uniformly distributed:

=======  =====================================  ======================
release  bin for ``e >= 1``                     bias, in units of ``v``
=======  =====================================  ======================
1.0      ``v >>> e``                            ``-(2^e - 1) / 2``
1.1      ``(v >>> e) + v[e-1]``, held at 32767  ``+1/2``
=======  =====================================  ======================

Truncation thus sets every bin of a distribution with ``e >= 1`` low by
about ``2^(e-1)`` of the unscaled value, which is half an output step.
Rounding removes this bias. What remains comes only from exact ties
rounding up, ``2^-(e+1)`` of an output step.

The exponent reported in ``out_tuser`` is ``E = 16 + e - s``, from 1
to 23, so that a distribution value ``W(n, k)`` of the unscaled kernel
is ``bin * 2^E`` to within the rounding of the feeder, the FFT and the
bin itself. The bin's own error is within half a step of ``2^E`` in
release 1.1 (less than one step at the hold at +32767) and less than
one step, always downward, in release 1.0.

Concentration score and window table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The score of a frame is

.. math::

   \mathrm{score} = \min\left(63, \left\lfloor \frac{64 \max |v|}{\sum |v|} \right\rfloor\right)

taken over the 128 FFT output values of the frame (64 real and 64
imaginary parts, 23 bits each, before the block exponent). A frame whose
values are all zero scores 0.

The window table has 64 entries of 28 bits, indexed by the score. Bits
``2t + 1`` and ``2t`` of an entry hold the window code of track ``t``
(0 to 11), and bits 27 to 24 the kernel scale shift.

====  ============
code  window ``L``
====  ============
0     16 lags
1     32 lags
2, 3  64 lags
====  ============

Frames 0 to 3 of a cell use the cell's initial window from the cell
header, with a scale shift of 0. Frame ``f + 4`` uses the window code of
the cell's track and the scale shift from the entry that the score of
frame ``f`` selects. While the ``adapt`` bit of the geometry registers
is 0, every frame uses the initial window and a shift of 0. The table
is undefined after power-up, so you must load it before you set
``adapt``.

Units and schedule
------------------

Data flows west to east through ingress, then each lane's history,
kernel engine, FFT feeder, FFT and output stage, and finally egress.
Every unit is pipelined for 909 ps at the slow corner, and release 1.2
runs the same pipeline at 833 ps.

=======  =====  ==============================================  =========================
unit     per    job                                             memories
=======  =====  ==============================================  =========================
ingress  block  parses packets, holds the configuration, packs  none
                two beats into a history word, hands whole
                cells to lanes in turn
history  lane   two cell buffers in ping-pong                   2 x ``fakeram_256x128``
kernel   lane   one complex product per cycle                   2 x ``fakeregfile_64x64``
feeder   lane   packing, window, scale, rounding, saturation    none
FFT      lane   64-point radix-2\ :sup:`2` SDF                  2 x ``fakeregfile_32x46``
output   lane   exponent, score, reorder, scaling, beats        ``fakeregfile_128x64``,
                                                                ``fakeram7_64x28``
egress   block  slot buffer, clock crossing, AXI4-Stream        2 x ``fakeregfile_64x64``
=======  =====  ==============================================  =========================

At ``LANES = 3`` the egress slot buffer uses two ``fakeregfile_128x64``
instead (see Egress).

Lane cadence
~~~~~~~~~~~~

A lane works in frame periods of 64 enabled lane cycles. In each period
the kernel engine computes frame ``g``, the feeder and FFT take frame
``g - 1``, and the output stage receives the FFT output of frame
``g - 2`` and sends frame ``g - 3``. A period with no frame to start
carries an empty slot through the same schedule. A lane starts a cell at
the first boundary of its free-running 64-cycle frame period that comes
after both the cell's load and the start of the previous cell's last
frame. The latency to the first packet is not specified further.

Cycle 0 of a period is the first cycle of the kernel's frame. Relative
to the first FFT input of a frame:

===============================  =================================
event                            lane cycle
===============================  =================================
first FFT input                  0
last FFT input                   63
last FFT output                  ``127 + P``, ``P <= 20``
score ready                      ``P + S`` after that, ``S <= 10``
window-table entry ready         ``R <= 3`` after that
kernel start of frame ``f + 4``  ``192 - D``
===============================  =================================

``D`` is the feeder's latency from the start of its period to the first
FFT input. The window loop therefore closes when
``P + S + R + D <= 65``.

The kernel engine writes frame ``g`` into the half of each product
memory that frame parity selects, while the feeder reads frame
``g - 1`` from the other half. The feeder reads lag ``|m|`` from both
product memories in the cycle that forms ``x[i]``.

The reorder buffer has two halves of 64 words. The output stage writes
bin ``k`` of a frame at address ``k`` of the frame's half, in the FFT's
bit-reversed order, and reads the half in zero-centered order (bins 32
to 63, then 0 to 31). Frame ``f + 2`` starts overwriting frame ``f``'s
half 128 cycles after frame ``f``'s first write. The write reaches
address 24 at offset 6 and the read reaches it at offset 56, so the read
of frame ``f`` starts at most 14 cycles after frame ``f``'s last write.

Output scaling
~~~~~~~~~~~~~~

The output packer of a lane scales one reorder word per cycle. Its real
part is a bin of ``n1`` and goes to ``beat_low``, and its imaginary part
is a bin of ``n2`` and goes to ``beat_high``, so each lane has two bin
paths. In each path the registered 23-bit value ``v`` passes a
three-level barrel shifter, controlled by the distribution's 3-bit
exponent ``e``, and the 16-bit result is shifted into bits 127 to 112
of the beat register. Eight bins fill a beat.

Release 1.1 rounds behind the shifter, in the same cycle, with three
small parts per path. Their cost is counted below in 2-input cells
(AND2, OR2, XOR2, MUX2), with an inverted input counted as part of its
gate. Here ``shifted`` is the shifter output, ``r`` the rounding bit and
``c(i)`` the carry into bit ``i``, with ``c(0) = r``.

=================  ======  ======  ==============================================
part               ripple  prefix  logic
=================  ======  ======  ==============================================
rounding bit       7       7       ``r = v[e-1]``, an 8-to-1 mux on ``e`` over
                                   ``v[6:0]`` and 0: six MUX2 and one AND2 for
                                   the pair of 0 and ``v[0]``
carries            15      32      ``c(i)`` for ``i`` from 1 to 15, the AND of
                                   ``r`` and ``shifted[i-1:0]``, as an AND chain
                                   or as a four-level Sklansky prefix of 16
                                   inputs
sum                16      16      ``shifted[i] ^ c(i)`` for bits 0 to 14, and
                                   ``shifted[15] & ~c(15)`` for bit 15, which
                                   also holds bit 15 at 0 on overflow
hold at +32767     16      16      overflow ``c(15) & ~shifted[15]``, ORed into
                                   bits 14 to 0
total per path     54      71
=================  ======  ======  ==============================================

The carry ``c(15)`` is already the all-ones detect of
``shifted[14:0]``, gated by ``r``, so detecting the overflow takes one
cell. Holding +32767 still costs one OR2 per low bit, because the
increment has cleared bits 14 to 0 by then and they must read as ones.
The ripple form adds about 17 gate levels behind the shifter and the
prefix form 6. Synthesis chooses between them by the slack of the path
from the word register to the beat register.

At ``LANES = 2`` the four bin paths need 216 cells in ripple form and
284 in prefix form, about half a percent of the block. Because the
exponent, the score and every port are unchanged, the change reaches only
the next-state function of ``beat_low[127:112]`` and
``beat_high[127:112]`` in each lane's packer, 32 registers per lane and
64 in all. The rest of both beat registers only shifts and keeps its
function. Release 1.1 adds these cells to the release 1.0 layout as a
functional ECO.

Flow control
------------

Lane enable
~~~~~~~~~~~

A lane's compute side stalls as a whole. The history read, kernel
engine, feeder, FFT and output stage run on one gated clock branch whose
gate takes one registered lane enable. The enable falls only when the
output stage is about to hand a frame's first two beats to egress and
egress has no slot for the lane. It rises again when a slot is free.
Taking the slot with the first beats rather than at the read start, ten
cycles earlier, keeps those ten cycles out of the slot's turnaround. Because all counters of the
window loop count enabled cycles, a stall never breaks the loop.

The history fill port and the window-table write port belong to
ingress, on its own enable and clock branch, so that a stalled lane
never loses a sample or a table write. A lane request that reaches the
ungated side (a history read, a window-table read, a finished beat, a
buffer release) is qualified with the lane enable.

While the core reset is active, every lane clock gate is held open, so
that the synchronous resets clear the lanes even when a lane was stalled
before the reset.

Ingress
~~~~~~~

The ``k``-th cell accepted after reset goes to lane ``k mod LANES``.
When that lane has no free history buffer, ingress takes the cell header
and at most one further beat, then holds ``in_ready`` low until a buffer
is free. A lane copies the geometry registers when it takes a cell, so a
geometry packet applies to every cell that follows it in the stream.

Releases 1.0 to 1.4 count the cells from reset only, both for the lane
and for the cell number in ``out_tuser`` (modulo 8). In release 1.5 an
accepted geometry packet starts the sequence again, as a reset does. The
first cell accepted after it is cell 0 and goes to lane 0, and the
number and the lane keep counting the same cells, so ``k`` counts from
the later of the reset and the last accepted geometry packet. The fabric
can thus start its bookkeeping of cells again at each new geometry
without a reset of the block. A geometry packet that is ignored for an
out-of-range ``N`` or ``F`` restarts nothing, and dropped and discarded
cells are not counted in any release. Each lane keeps its own ping-pong
buffer order through a restart.

The restart leads to three cases that you must allow for in release 1.5.
The interface guide lists them with the other requests that meet.

* A restart after a multiple of eight cells gives the same numbers as a
  wrap of the count, so the number alone does not mark a new geometry.
* When a geometry packet comes before each of two cells, both are cell 0
  on lane 0. The lane sends the second cell's frames after all of the
  first cell's, and the frame index starts again at 0.
* A lane takes the cell's number when the cell is loaded, one edge after
  its last sample beat, and the lane choice advances on that beat. When
  the beat carries ``in_last`` and the geometry header follows at once,
  the header is taken on the edge of the load. The loaded cell keeps the
  number and lane that it was accepted with, and the next accepted cell
  is cell 0 on lane 0, because the restart takes priority over the
  increment of the number. The lane choice advances only while a cell's
  samples are taken and the restart comes only at a header, so those two
  never meet.

Release 1.5's testbench checks the number and lane of the first cell
after an accepted geometry packet, after an ignored one, after eight
cells, with a packet before each of two cells and with the header on the
load's edge, in its ``config`` run. A lane shows at the ports only in the
order of the packets, since a lane sends its cells one after another, so
each case is built so that a cell on the wrong lane would arrive among
the frames of another cell. ``make metal-bench`` runs every run of this
testbench, and ``make metal-bench-cross`` shows that release 1.4's
testbench fails on release 1.5's sources and release 1.5's testbench on
release 1.4's.

A window-table packet is held at its header until every lane has
finished all earlier cells. Its entries are then written into every
lane's table, one per beat. No score read can therefore meet a table
write, and no cell already in the block sees the new entries. In release
1.6 the port registers mark the start of each packet and drop
``in_ready`` on the edge after a waiting table header, so that no entry
beat waits in the skid buffer, which a core reset clears.

At ``LANES = 3`` synthesis warns that two selects in ingress can reach
past the end of their vectors. The lane pointer, which names the lane
for the next cell, picks one of three fill-buffer bits and one of six
buffer-full flags, and as a two-bit value it could name a fourth lane.
It leaves reset at 0, moves only when a cell is complete and returns to
0 after lane ``LANES - 1`` (and, in release 1.5, at an accepted geometry
packet), so it never holds 3, and the warning is harmless.

Egress
~~~~~~

The slot buffer holds four frame slots of 16 beats at one or two lanes.
The slots are not divided among the lanes. A lane is given the next free
slot in ring order when its output stage hands over a frame's first two
beats. Each reorder read group completes two beats at once, beat ``j``
of ``n1`` and beat ``8 + j`` of ``n2``, so the output stage hands both
to egress, which holds them per lane and writes them through its single
write port, taking the lanes in turn. A slot is committed when all 16
beats and its header are written. Slots are committed in ring order and
read in that order onto AXI4-Stream. The committed pointer crosses to
``fab_clk`` and the read pointer back to ``core_clk`` in Gray code,
through two-flop synchronizers. Each pointer counts modulo twice the
number of slots. Its low bits select the slot, and the top bit tells a
full ring from an empty one. The code is binary-reflected, so every step
changes exactly one bit, the wrap to zero included.

At ``LANES = 3`` the buffer holds eight slots in two
``fakeregfile_128x64``, shared by the three lanes in commit order, and
the pointers are four bits wide (a three-bit slot number and the wrap
bit). Six slots would be enough for two per lane, but a ring of six
breaks the single-bit step at its wrap, so a synchronizer could capture
a pointer that was never sent. Every frame that is committed or being
written holds a slot, so a fabric reset can drop at most one frame more
than there are slots (Resets).

Two slots per lane sustain the full rate while ``out_tready`` stays
high. A slot is written for about 61 cycles, from the lane's first beats
to its commit, and is free again at most 50 core cycles after its commit
at 909 ps (55 at 833 ps). The lane asks for a slot again 65 to 67
cycles after the commit, and Budgets derives the margin.

Throughput
~~~~~~~~~~

Each lane finishes one frame, which holds two distributions, in every 64
enabled cycles. While ``out_tready`` stays high and the cells hold
enough frames for ingress to keep up (see Budgets), the block therefore
delivers one distribution every ``32 / LANES`` core cycles, up to the
limit of egress. Egress sends the 16 beats of a frame at one beat per
``fab_clk`` cycle, which is one distribution per 10 ns in every release.
That is 11.0 core cycles at 909 ps and 12.0 at 833 ps. In releases 1.5
and 1.6 each accepted geometry packet sends the next cell to lane 0, so
these rates assume that the cells between geometry packets load the
lanes evenly. With a geometry packet before every cell, every cell goes
to lane 0 and the block delivers one lane's rate.

Three lanes at full rate would send 48 beats per 64 core cycles, which
is 103% of the egress bus at 909 ps and 112.5% at 833 ps. At ``LANES = 3`` egress
therefore sets the rate, and every lane stalls for about two cycles per
frame at 909 ps and about eight at 833 ps. The three-lane block delivers
one distribution per 10 ns at either period, so release 1.2 raises
throughput only at one and two lanes. Scaling the two-lane rate to three
lanes asks for 32 / 3 = 10.67 core cycles at 909 ps, and release 1.3's
limits keep that goal. No implementation of this port list reaches it,
so the gap to the egress bound of 11.0 cycles stays listed with this
cause.

Ingress takes one beat per cycle, so a cell of ``B`` beats that holds
``F`` frames also bounds the rate at ``B / 2F`` core cycles per
distribution, whatever the lane count. The three-lane ceiling of 11.0
cycles at 909 ps therefore holds only when ``22 F >= B``. A 1,024-sample
cell has 513 beats and needs at least 24 frames. That is one fewer than
the 25 that would keep three lanes busy at 10.67 cycles (Budgets),
because egress holds them back anyway. With the 17 frames that keep two
lanes busy, three lanes deliver one distribution per 15.1 cycles and
idle 29% of the time.

=========  ======  =========  ======  ==================  ========  ==================  ========
``LANES``  cells   registers  macros  every, at 909 ps    measured  every, at 833 ps    measured
=========  ======  =========  ======  ==================  ========  ==================  ========
1          27,633  5,413      10      32 core cycles      32.00     32 core cycles      32.00
2          51,336  9,730      18      16 core cycles      16.00     16 core cycles      16.00
3          76,373  14,263     26      11.0, by egress     11.00     12.0, by egress     12.00
=========  ======  =========  ======  ==================  ========  ==================  ========

A measured figure is the ``FIGURE core_cycles_per_distribution`` line
of the ``workload`` run of the testbench, in core cycles per
distribution, taken as the slower of its two phases. At 909 ps the
figures come from run r11 on release 1.0's sources, which you repeat at
two lanes with ``make bench`` and at one and three lanes with ``make
bench-lanes1`` and ``make bench-lanes3``. Each builds the testbench and
the block at that size and runs all twelve runs of the testbench. At
833 ps they come from ``make grade-bench``, ``make grade-bench-lanes1``
and ``make grade-bench-lanes3``, which do the same on release 1.1's
sources with a core period of 0.833 ns. The ``workload`` run of these
testbenches uses 32 frames per cell, so its three-lane figure is set by
egress. The cell counts come from synthesis of release 1.0 at each size
(``make synth``, ``make synth-lanes1`` and ``make synth-lanes3``) and
include the macros. These one- and three-lane builds are synthesized
only. The three-lane block that is laid out is release 1.3
(Floorplan).

Release 1.3 measures its own rate with its testbench at 909 ps
(``make lanes3-bench``). Its ``workload`` run, like the released one,
uses 32 frames per 1,024-sample cell, more than the 24 for which egress
sets the rate, so its lanes stay full and its activity for power
reflects them. The run also prints the egress
bus occupancy (``FIGURE egress_occupancy_pct``), which is the share of
``fab_clk`` cycles between the measured packets that carry a beat.

============================  ======  ===============  ==============
release 1.3, three lanes      goal    bound            measured
============================  ======  ===============  ==============
core cycles per distribution  10.67   11.0, by egress  11.00 (r19)
egress bus occupancy                  about 100%       100.0% (r19)
============================  ======  ===============  ==============

At 833 ps every run of the released testbenches passes at one and two
lanes (at two lanes in the sign-off's own bench check of run r16 too).
At three lanes ``fab_reset`` with seed 2 fails and the other eleven
runs pass. The two frames that it waits for were dropped by a fabric
reset on lane 2, which gets no later cell in that round, so the
testbench cannot count them as dropped before its wait runs out. Run
with seeds 1 to 8, ``fab_reset`` at three lanes fails for seeds 3, 4 and
5 at 909 ps and for seeds 2, 4 and 7 at 833 ps in the same way, so the
weakness is not the grade's. Run r18 traces this cause. The released
testbenches keep their behaviour, so ``make bench-lanes3`` and ``make
grade-bench-lanes3`` still fail those seeds. Release 1.3's testbench
corrects the stimulus and keeps the check. After a fabric reset it sends
cells until every lane has delivered a frame after the reset, and then
holds every missing frame to the drop rule (Resets).

When two lanes ask for the last free slot in the same cycle, the
lower-numbered lane gets it. At ``LANES = 3``, while egress is the
limit, lane 2 can therefore be held back behind lanes 0 and 1. The
total rate in the table is unchanged, and the ``workload`` run measures
only that total.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are active low and asserted
asynchronously. Each has a synchronizer in its own domain, and
``fab_rst_n`` also has one into ``core_clk`` for the write side of
egress. Every synchronizer gives two outputs:

* the port gate output, which falls asynchronously with the reset and
  rises two edges after its release. ``in_ready`` and ``out_tvalid``
  are ANDed with it, so no port takes a transfer on the first edge after
  the reset is asserted;
* the functional reset, registered once more, so that its assertion and
  release are both synchronous. Every functional register, stall signal
  and clock-gate override uses only this one.

Each reset pulse must last at least eight cycles of both clocks. In
scan mode (``scan_mode`` high) the primary reset bypasses the
synchronizers.

====================  =================================================================
reset                 effect
====================  =================================================================
``core_rst_n`` alone  Clears ingress, the configuration and every lane, and
                      abandons the slot that egress is writing. The
                      committed pointer and the slot headers keep their
                      values, so committed frames are still sent whole and
                      new slots follow them. The first beat accepted after
                      the reset is a header: the resampler abandons its
                      packet on the same reset.
``fab_rst_n`` alone   Clears the AXI4-Stream side and, through its
                      synchronizer, the write side's pointers and headers.
                      Committed frames, the frames being written and a
                      packet already in the output registers are dropped.
                      At most five frames are dropped at one or two lanes
                      and nine at three (the slots and one packet), each
                      from the front of its lane's order. Lanes stall at
                      their next slot request until the write side leaves
                      reset.
both                  Clears everything. Memory contents are not reset.
====================  =================================================================

Budgets
-------

The times below follow from the ``core_clk`` period. A stage keeps for
its logic and wires the period less the setup uncertainty, about 33 ps
of register setup, about 80 ps of clock to output and about 23 ps of
skew left after pessimism removal. A port keeps inside the block the
period of its clock less its budget outside and the setup uncertainty,
for pin, wire and the register's setup before derates.

==========================  ===================================  ===================================
budget                      releases 1.0, 1.1 and 1.4            release 1.2
==========================  ===================================  ===================================
``core_clk`` stage          909 - 27 - 33 - 80 - 23              833 - 27 - 33 - 80 - 23
                            = about 746 ps                       = about 670 ps
ingress, inside the block   909 - 590 - 27 = 292 ps              833 - 542 - 27 = 264 ps
egress, inside the block    1,250 - 560 - 38 = 652 ps            1,250 - 560 - 38 = 652 ps
clock crossings and resets  909 ps                               833 ps
egress load at two lanes    32 beats (40 ns) per 64 core cycles  32 beats (40 ns) per 64 core cycles
                            (58.2 ns), 69%                       (53.3 ns), 75%
==========================  ===================================  ===================================

The egress share goes to ``out_tready``, which drives the load enable of
about 180 output register bits. The crossing bound covers the two Gray
pointers, the slot headers and both resets. It is one core period
because the committed pointer can advance on consecutive core cycles.
Release 1.3 runs at the periods of releases 1.0 and 1.1, so their column
holds for it, and Throughput gives its egress load.

The cycle budgets are the same in every release, because release 1.2
runs release 1.1's RTL.

=========================  ===========================================
budget                     derivation
=========================  ===========================================
window loop                ``P + S + R + D <= 65`` cycles; the RTL
                           takes 10 + 10 + 2 + 3 = 25
reorder read start         at most 14 cycles after the last write;
                           the RTL starts one cycle after it
ingress load               one 513-beat cell per lane per cell time,
                           so a 1,024-sample cell keeps every lane
                           busy with at least 9, 17 or 25 frames at
                           one, two or three lanes
=========================  ===========================================

Egress slot reuse
~~~~~~~~~~~~~~~~~

At two lanes with ``out_tready`` high, the slot of a lane's frame ``f``
must be free before the lane asks for a slot for frame ``f + 2``. The
events are counted in ``core_clk`` cycles from the first reorder read of
frame ``f``:

* The lane asks for a slot (``slot_due``) at cycle 9, one cycle before
  the first beat pair is complete, and takes it at cycle 10.
* The last beat pair is complete at cycle 66. The write port takes its
  two beats at cycles 67 and 68, or at 69 and 70 when the other lane's
  pair goes first. The slot is marked done with its last write and
  committed in the next cycle, so the committed pointer is registered
  at cycle 70 to 72.
* The read side sees that pointer at its second ``fab_clk`` edge and
  reads at most the 16 beats of the other lane's frame and then the 16
  of this one. It registers the read pointer within 34 ``fab_clk``
  cycles (42.5 ns) of the committed pointer.
* The write side sees the read pointer at its second ``core_clk`` edge
  and registers the free-slot count at the third, so the slot can be
  granted from that cycle on. The flight of the two pointers can add
  one edge.
* The read of frame ``f + 2`` starts at cycle 128, and the lane asks
  for its slot at cycle 137.

===============================  ==============  ==============
event, ``core_clk`` cycle        909 ps          833 ps
===============================  ==============  ==============
slot asked for, frame ``f``      9               9
committed pointer registered     70 to 72        70 to 72
read pointer registered, latest  116.8 to 118.8  121.0 to 123.0
slot free                        119 to 122      124 to 127
slot asked for, frame ``f + 2``  137             137
margin                           15 to 18        10 to 13
===============================  ==============  ==============

A lane that finds no free slot stops its reorder read with the rest of
the lane, so the margin cannot borrow the reorder bound's 14 cycles.

Test
----

Every functional register is a mux-D scan flop with a synchronous
reset, because no ASAP7 scan flop has an asynchronous reset. The reset
synchronizers' first two stages are the only non-scan registers. Scan
flops are swapped in after the floorplan and stitched by location after
the first global placement into eight chains: chains 0 to 6 on
``core_clk`` and chain 7 on ``fab_clk``. No chain ends on a
synchronizer's first stage. ASAP7 scan flops have only an inverted
output, so every chain inverts between flops. Clock gates are ICGx1 cells
whose test enable is ``scan_en``. In scan mode the primary resets bypass
the synchronizers.

Release 1.3 keeps the eight chains on the same clocks, so its scan ports
are those of the two-lane block. Each ``core_clk`` chain holds 1,975 or
1,976 flops, about 1.5 times as many as at two lanes, and chain 7 holds
427. A shift pattern therefore takes about 19.8 us at 100 MHz.

Release 1.4 adds its spare flops to the chains of their clocks (Spare
cells).

Floorplan
---------

The outline is a 1.5:1 rectangle with the long side north to south, so
that each lane's band holds its 84 um tall history macros upright. It is
sized for 52% utilization of the core by standard cells and macros, and
is fixed at RTL freeze from the measured cell area.

At two lanes, lane 0 fills the south band and lane 1 the north band,
mirrored about the middle. In each band the data flows west to east: the
history pair at the west edge, the kernel engine, the product memories,
the FFT with its delay-line memories, and the output stage with the
reorder buffer and window table at the east. Ingress and the
configuration registers sit at the west middle between the two history
pairs, with the ``in_`` pins and ``core_clk`` on the west edge. The
egress slot buffer and the AXI4-Stream registers sit at the east middle
between the two output stages, with the ``out_`` pins, ``fab_clk`` and
``fab_rst_n`` on the east edge. Scan pins are on the north and south
edges.

The outline that 52% gives for the RTL as frozen, and for release 1.3
from its first synthesis at 909 ps, is given below with release 1.4,
which keeps release 1.0's outline:

====================================  ==================  ==================  ==================
quantity                              release 1.0         release 1.3         release 1.4
====================================  ==================  ==================  ==================
standard-cell area after synthesis    7,527 um2           11,212.1 um2        7,334.6 um2
macro area                            8,168 um2           12,112.0 um2        8,168.3 um2
core (width x height)                 141.86 x 213.30 um  172.96 x 259.74 um  141.86 x 213.30 um
core area                             30,258 um2          44,925.1 um2        30,258 um2
die (width x height), 2.16 um margin  146.18 x 217.62 um  177.28 x 264.06 um  146.18 x 217.62 um
die area                              31,811 um2          46,813.1 um2        31,811 um2
starting utilization                  51.9%               51.9%               51.2%
====================================  ==================  ==================  ==================

The margin of eight rows on each side holds the pins and the edge of the
grid. Taps, scan flops, padding, the tree and repair bring the placed
utilization to about 56%. Release 1.2 keeps this outline, although its
synthesis at 833 ps starts a little above 52% (design review, case
S3).

Release 1.4 keeps release 1.0's outline, pin positions and macro places
too, so the chip can take it in the same place as releases 1.0 to 1.2.
Its own synthesis at 909 ps gave 52,273 cells with 9,730 registers, and
its starting utilization is measured from that netlist in the kept core
before any spare is created. At the first global placement, with taps
and scan flops but still without spares, the design takes 16,617 um2,
55% of the core. The spare cells add 230.4 um2 (Spare cells), and the
final utilization with them is 57.7% (run r22).

Release 1.3 is sized in the same way from its first synthesis at
909 ps, which gave 77,109 cells, the 26 macros included, with 14,263
registers and 9.2% SLVT. Its 23,324.1 um2 of cells and macros at 52%
ask for a core of 44,854 um2, about 172.9 by 259.4 um at 1.5:1, which is
rounded up to the site and row grid. The outline is held from then on.

ASAP7 fakeram pins all lie on the macro's west edge on M4, so each macro
is placed R0 or MY to face the logic that uses most of its pins, with a
channel beside its pin edge. Any gap that holds rows, between two macros
or between a macro and the core edge, is at least 14 um wide, because
shorter rows get no tap cells. Macros otherwise abut back to back or
stand flush with the core edge. The FFT and multiplier areas carry the
most padded cells and get a lower placement density.

Three-lane floorplan
~~~~~~~~~~~~~~~~~~~~

Release 1.3 stacks three bands, lane 0 in the south, lane 1 in the
middle and lane 2 in the north, and each band flows west to east as at
two lanes. Lanes 0 and 2 are laid out as the two lanes of release 1.0.
Each has its history pair in the west corner, its product and
delay-line memories stacked against the south or north edge, and its
reorder buffer and window table in the east corner. A history macro is
84 um tall, so three pairs cannot stand on the west edge with room for
ingress between them. Ingress and the configuration registers take a
pocket at the west middle between the corner pairs (y 86.16 to
177.89 um), with the ``in_`` pins, ``core_clk`` and ``core_rst_n`` on
the west edge. Lane 1's history pair stands just east of the pocket,
centred on the middle of the core, and its product and delay-line
memories are centred on the middle too. The egress slot pair stands at
the east middle, with the ``out_`` pins, ``fab_clk`` and ``fab_rst_n``
on the east edge between the outer lanes' east macros (y 41.86 to
222.19 um). Lane 1's reorder buffer stands above the slot pair and its
window table below it, both on the east edge with their pins facing
west. Scan pins are on the north and south edges.

The macros are placed as below, by their lower-left corners in um. The
two ``fakeregfile_128x64`` of the slot pair stand at x 166.749, y 98.544
and 132.240. The floorplan check holds the layout to these places, which
``make lanes3-macro-table`` writes from a placed layout.

=====================  ===========  =================  ==============================
macros                 orientation  lanes 0 and 2, x   lane 1, x and y
=====================  ===========  =================  ==============================
history pair           MY, R0       2.165 and 32.937   49.685 and 80.421, y 90.144
product memories       R0           78.549             113.721, y 104.112 and 132.192
delay-line memories    R0           130.317            144.141, y 115.296 and 132.192
reorder buffer         R0           166.749            166.749, y 165.936
window table           R0           160.479            160.479, y 92.256
=====================  ===========  =================  ==============================

The derivative's plan put lane 1's reorder buffer and window table west
of the slot pair. West of the pair, however, the middle band is too
narrow for the kernel, FFT and output columns together with the 14 um
channels beside lane 1's product and delay-line stacks. Both macros
therefore stand on the east edge, and lane 1's FFT column takes 40% of
its logic width, against 45% in the outer lanes.

With straight band edges the pocket and the slot pair would leave lane 1
far less row area than the outer lanes for the same cells (design
review, case T1). The outer lanes need their full 84 um only at their
history pairs, so east of the corner pairs their bands end one channel
beyond their product stacks, and the middle band takes the rows
between. The row density of each lane's multiplier and FFT areas is
measured after the first global placement by ``scripts/lane_density.py``
(10 um bins, weighted by cell area), in run r19 for release 1.3:

====  ===============  ========  ===============  ========
lane  multiplier, 1.3  FFT, 1.3  multiplier, 1.0  FFT, 1.0
====  ===============  ========  ===============  ========
0     46.2%            47.3%     44.6%            46.3%
1     50.8%            47.5%     45.8%            45.8%
2     46.6%            46.3%     none             none
====  ===============  ========  ===============  ========

Lane 1 of release 1.0 is its north band. The placed utilization of
release 1.3 is 56%, as at two lanes.

Spare cells
-----------

Release 1.4 carries spare cells in its base layers, so that a later
change to release 1.1's function can be made in the metal layers alone,
without new base masks. Releases 1.0 to 1.3 have none. The spare script
``flow/spares.tcl`` creates the spares after the first global placement.
The placement stage sources it only where the flow settings name it
(``SPARE_SCRIPT`` in ``spares/settings.mk``), so the other releases
build as released.

Tiles
~~~~~

The core is divided into half tiles of 7.88 x 7.62 um, 18 columns by 28
rows. A tile is two half tiles wide and two high (15.76 x 15.24 um).
In the outer column on the west and east core edges, where the port
registers stand beside their pins, a tile is one half tile wide
(7.88 x 15.24 um). Egress holds both clock domains in a few tiles, so a
tile that holds eight or more ``fab_clk`` registers after the first
global placement is halved in both directions, into four half tiles.
Twelve tiles are halved this way. A half takes the egress group where
it holds at least as many egress registers as other registers, and
otherwise a group on a lane or root clock (Clocks of the spare flops).

Only rows that can take cells are counted. The macros cut the rows, and
the rows of a channel narrower than 14 um between two macros, measured
from macro edge to macro edge, are left out. A tile gets one group where
its remaining rows cover at least a quarter of its area. That gives 153
groups, and 19 tiles have too little row area for one.

Groups
~~~~~~

A group holds one or two cells of each kind that a small logic change
needs. The script finds each master by query among those that the
design already uses: the smallest whole drive (no xp or x1p size), in
the threshold flavour that the design uses most for it.

=======  =======================  ==================  ============  ======================================
kind     master                   per group           in the block  use
=======  =======================  ==================  ============  ======================================
inv      ``INVx1_ASAP7_75t_R``    2                   306           inversion, a reset value flipped by
                                                                    two inverters
buf      ``BUFx2_ASAP7_75t_R``    1                   153           buffering a long new net
nand2    ``NAND2x1_ASAP7_75t_R``  2                   306           any small function
nor2     ``NOR2x1_ASAP7_75t_R``   2                   306           any small function
xor2     ``XOR2x1_ASAP7_75t_SL``  1                   153           compare, parity
aoi21    ``AOI21x1_ASAP7_75t_R``  1                   153           enable and select terms
oai21    ``OAI21x1_ASAP7_75t_R``  1                   153           enable and select terms
ao22     ``AO22x1_ASAP7_75t_SL``  1                   153           a two-input multiplexer
flop     ``SDFHx1_ASAP7_75t_R``   1, 2 over egress    173           a new or moved register
tielo    ``TIELOx1_ASAP7_75t_L``  1                   153           ties the group's inputs, a constant
total                             13, 14 over egress  2,009
=======  =======================  ==================  ============  ======================================

From the LEF a group is 5.40 um wide, with 1.46 um2 of cells, or
1.52 um2 with the padding that the rule gives its two cells with five
signal pins (``AO22x1`` and ``SDFHx1``, one site on each side). The
script computes these figures from the LEF and prints them in the
placement log. In all, the spares take 230.4 um2 and are 3.27% of the
block's 61,369 standard cells, which count ties and clock and hold
buffers but not fill, decap and tap cells. Twenty groups lie over
egress, so 173 of the spares are flops.

Each group stands at the centre of its tile's row area, in the rows
nearest that centre, each row filled from the middle of its piece. The
spares are created FIRM, so that the timing-driven incremental placement
cannot pull them out of their tiles, and the placement stage frees them
for the legalizer. After routing, 5 of the 2,009 spare cells stand
outside their tile's box, by at most 0.5 um.

Ties and outputs
~~~~~~~~~~~~~~~~

Every input of a spare gate, and the D pin of every spare flop, is on
the group's tie net ``spare_<column>_<row>_tie``, driven by the group's
TIELO cell. Every gate output is left open. The spare gates, the TIELO
cells and the tie nets carry the database's dont_touch flag, so that
repair neither removes nor resizes them. The spare flops are left free,
because the clock tree builder stops at a sink that it may not touch.

Clocks of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop is a full member of its clock domain. It is connected
before the clock tree is built, to the clock of the registers around it:

* in a lane tile, the gated clock net that most of the tile's registers
  use, which is the output of that lane's clock gate
  ``g_lane[N].u_lane.u_clock_gate.u_cell`` (each lane has one);
* elsewhere, the ``core_clk`` root;
* in an egress group, ``flop0`` on the ``core_clk`` root for the write
  side and ``flop1`` on ``fab_clk`` for the read side.

A tile that holds no register takes the clock that most of its 16
nearest registers use. The flow classes a clock net that reaches a
register clock pin as a leaf net and routes it like a signal. A spare
flop on a root net that otherwise feeds only clock gates would therefore
take that net off the trunk layers (design review, case U1). In a lane
tile the spare flop hangs below the lane's gate instead, so it also
stalls with the lane (case U2).

The tree builder buffers and renames these nets. Traced through the
routed tree, the spare flops are clocked as follows:

=====================================  ===========
clock                                  spare flops
=====================================  ===========
``core_clk`` root                      29
``core_clk`` below lane 0's gate       64
``core_clk`` below lane 1's gate       60
``fab_clk``                            20
=====================================  ===========

At least nine spare flops must be on ``fab_clk``, so that a change to
the pointer synchronizers or the output registers finds flops of its own
clock. The spare script stops with an error below nine.

Scan chains
~~~~~~~~~~~

Every spare flop has its scan enable on ``scan_en`` and joins a chain of
its own clock, stitched by location with the other scan flops after the
spares are created. A change that uses a spare flop thus keeps both its
clock and its chain. The ``core_clk`` chains 0 to 6 hold 1,350, 1,351,
1,350, 1,351, 1,350, 1,351 and 1,351 flops, against 1,328 or 1,329 in
release 1.1, and stay within 2% of each other. Chain 7 on ``fab_clk``
holds 443 flops, against 423.

Names
~~~~~

Every spare is named ``spare_<column>_<row>_<kind><index>``. Column and
row are those of the tile's south-west half tile, counted from 0 at the
south-west corner of the core, the kind is one of the kinds above, and
the index counts from 0 within the group. For example,
``spare_17_22_flop0`` is the spare flop of the tile in the east edge
column (17) whose lowest half tile is row 22, and its group's tie net is
``spare_17_22_tie``. A later change finds every spare by its name.

Coverage
~~~~~~~~

The coverage is counted from the placed spares around every register,
not from the tile grid. For each register it counts the spare cells
whose centre lies within 25 um of the register's centre, TIELO cells
aside, and the spare flops are not counted as registers.

=================  =========  =======================  ===  ===============  ======  =====
registers          count      spares counted           min  10th percentile  median  mean
=================  =========  =======================  ===  ===============  ======  =====
all                9,730      spare flops              4    6                9       13.0
all                9,730      spare gates              42   66               98      120.4
on ``fab_clk``     425        ``fab_clk`` spare flops  2    5                9       9.2
=================  =========  =======================  ===  ===============  ======  =====

No register is without a spare flop. The 1,192 registers within 15 um
of the west or east core edge have at least 4 spare flops and 42 spare
gates each. The ``fab_clk`` registers with the fewest ``fab_clk`` spare
flops are ``u_egress.u_read.memory_user[*]``, at about x 74 to 78 um and
y 108 to 113 um.

Making a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make spares-spare-table`` writes the spare table,
``build/spares/layout/reports/spare_table.txt``, from the routed layout.
It has one row for each spare cell, in tile order, with its tile, kind,
instance name and place (the lower-left corner, in um). A flop's row
also gives its clock net, its clock traced back to the port through any
clock gate, and its chain and position in it. The last lines repeat the
counts, the clocks of the spare flops, the chain lengths and the
coverage above. The placement stage writes the tiles beside it, in
``spare_tiles.txt``, each with its box, its kind (edge, core or egress)
and the clock nets that its flops were asked for.

To make a change, find the groups nearest the logic that you change by
their place in the table. Take the gates that you need, move each input
that the change uses from the tie net to its new net, and leave the
other inputs on the tie. Take a spare flop whose clock column matches
the registers around the change:

=========================================================  ============================================
clock column in the table                                  use it for a register in
=========================================================  ============================================
``core_clk via g_lane[N].u_lane.u_clock_gate.u_cell``      lane N: history read, kernel engine, feeder,
                                                           FFT and output stage
``core_clk``                                               ingress, the egress write side, the stall
                                                           and reset logic
``fab_clk``                                                the egress read side and the AXI4-Stream
                                                           registers
=========================================================  ============================================

Go by the clock column rather than by the tile. An egress group's
``flop0`` is on the ``core_clk`` root even where its half tile also
holds lane registers, so it does not serve a register inside a lane.

A register between two lane registers must be on the lane's gated
clock. On ``core_clk`` alone it would load again while the lane is
stalled, so the register after it would take one value twice and lose
the one before. Leave the flop's clock pin on its net, so that the
clock nets keep their classes. Move only its D pin off the tie net, and
leave its scan connections as they are.

Checks
~~~~~~

The spares change no function. The sign-off compares release 1.4's
netlists with release 1.1's patched sources, in which the spare flops
are extra registers that feed only the next scan input. The rules, the
targets and the hold goal of +10 ps at FF are release 1.1's. Three
checks of the project hold the spares in the routed layout. Each of the
first two has a fault target that passes only when the check refuses a
copy of the layout with one fault in it.

==================================  ===============================================  ==============================================
check                               holds                                            fault target and fault
==================================  ===============================================  ==============================================
``make spares-check-spares``        names, the cells of each group, masters, ties,   ``make spares-check-spares-fault``: one spare
                                    open outputs, flop clocks by tile, scan enable,  gate input off its tie net, refused with
                                    the chain of each flop's clock, ``core_clk``     ``FAIL ties``
                                    chains within 2% of each other, at least nine
                                    ``fab_clk`` spare flops
``make spares-check-clock-nets``    no clock net reaches both a register clock pin   ``make spares-check-clock-nets-fault``: one
                                    and a clock gate or tree buffer                  register clock pin on a clock gate's net
``make spares-rules-count``         the three manufacturability rules                none
==================================  ===============================================  ==============================================

In run r22 the spare check gives ``SPARES PASS`` with 153 groups, 2,009
spare cells and 173 spare flops, 20 of them on ``fab_clk``. The clock
net check gives ``CLOCK NETS PASS``. On ``core_clk`` it finds 367 nets,
311 leaf nets to 9,486 register clock pins and 56 trunk nets to 364 tree
buffers and inverters and 2 clock gates, and on ``fab_clk`` 15 nets, 13
leaf nets to 447 pins and 2 trunk nets. The padding and reserved track
counts are 0, and the clock trunk count is 8 (run r28). Run on the final
layouts of releases 1.0 and 1.2, the clock net check finds no mixed net
there either.

Against the plan
~~~~~~~~~~~~~~~~

The layout differs from the plan of release 1.4 in these figures:

* The plan expected about 100 groups and 1,300 cells. The layout has
  153 groups and 2,009 cells, because every tile whose rows cover a
  quarter of it gets a group and the 12 tiles over egress are halved in
  both directions. The spares take 230.4 um2 and are 3.27% of the
  cells, against about 150 um2 and 2.5%.
* The plan named ``XOR2x1`` and ``AO22x1`` without a flavour. The query
  chose SL for both, the flavour that the design uses most for them.
* The group area comes from the LEF (1.46 um2, 1.52 um2 with padding),
  as the design review corrected it (case U4).
* A lane tile's spare flop takes the gated net that most of the tile's
  registers use, rather than that of the nearest gate, since each lane
  has one gate.
* The plan expected a final utilization of about 57.3%. The layout
  ends at 57.7% (run r22).
* The plan expected every register to lie within 25 um of about eight
  group centres. Counted from the placed spares, every register has at
  least 4 spare flops within 25 um, and the median is 9.

Clocks and power
----------------

``core_clk`` is synchronous with the resampler, and ``fab_clk`` is
asynchronous to it.

==============  ==========================  ================  ================  =================
clock           releases 1.0, 1.1 and 1.4   release 1.2       release 1.3       scan shift
==============  ==========================  ================  ================  =================
``core_clk``    909 ps (1.1 GHz)            833 ps (1.2 GHz)  909 ps            10 ns
``fab_clk``     1,250 ps (800 MHz)          1,250 ps          1,250 ps          10 ns
==============  ==========================  ================  ================  =================

Release 1.2 has release 1.1's RTL, so every cycle count in this
specification holds in it. It is synthesized and laid out again at
833 ps, in release 1.0's outline, pin positions and macro places, with
its own constraints of both modes. Budgets gives the times that change
with the period. Release 1.3 runs release 1.1's RTL at three lanes, at
the clocks and port budgets of releases 1.0 and 1.1, in its own outline.
Release 1.4 runs release 1.1's RTL with release 1.0's constraints,
unchanged, in release 1.0's outline, and its spare flops join the trees
of both clocks (Spare cells).

Each clock has one tree. Every clock net above the leaf drivers routes
on M6 and M7 only, at twice the minimum spacing, and an M7 trunk takes
only the middle track of each usable group of three, so that it keeps
double spacing when the chip routes on the reserved tracks beside it.
The only metal of such a net below M6 is the via stack that lands on a
cell pin or on the clock's block pin, whose wires stay within 0.15 um of
that pin: the step of two M6 tracks (0.128 um) to a double-spaced trunk
track, and a line end. Leaf nets route like signals. The SRAM clock pins
hang on the register tree. Each domain is held to 80 ps of skew and
350 ps of insertion delay, and port registers are kept near the mean
arrival, since the port budgets count from it.

Supply straps run on M8 and M9 and are fed from block pins on M9.
Standard-cell rails are on M1 and M2. Lower straps are added only where
the macros' M4 supply pins or the drop analysis need them. No supply or
signal metal lies on the reserved M7 tracks, one in four from the die's
M7 track origin, via landings included. The static drop is held within 3%
of the supply on each rail, counting 5 mW for each ``fakeram_256x128``
and 2 mW for each smaller macro. Release 1.2 counts 5.5 and 2.2 mW,
because macro power rises with the clock.

Release 1.3 counts the same 5 and 2 mW for its 26 macros, six
``fakeram_256x128`` and 20 smaller ones, which is 70 mW against 48 mW at
two lanes. Its ``core_clk`` tree spans about 260 um instead of 213 um,
1.22 times as far, so its insertion delay is estimated at about 305 ps
against release 1.0's 249 ps, within 350 ps. Scaled by the total
current, the static drop is estimated at about 2.4% on VSS, within 3%.
The layout measures 280.4 ps of insertion and a static drop of 1.21% on
VDD and 1.74% on VSS (run r19).

Clock gates of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 keeps release 1.5's function and port timing and gates
clocks that run while their logic holds. Each memory's Liberty counts
1.345 pJ on every edge of each clock pin whatever the enables, so a
macro clock pin takes about 2.96 mW at 1.1 GHz and 2.15 mW at 800 MHz
whenever it runs. On release 1.5's sustained workload (run r24) the 30
macro clock pins take 89.7 mW of the 174.4 mW [est.], and most of them
are enabled in few cycles:

==========================  ==============  =======================  ============
memory port                 enable          enable high, r24         gain [est.]
==========================  ==============  =======================  ============
history buffer (4)          ``ce``          16.9 to 19.0%            9.7 mW
window table (2)            ``ce``          1.7%                     5.8 mW
products, write (4)         ``wen``         25.5 to 26.9%            8.7 mW
products, read (4)          ``ren``         84.2%                    1.9 mW
FFT delay lines (4)         ``wen``,        86.2%                    3.3 mW
                            ``ren``
reorder buffer (2)          ``wen``,        85.5%                    1.7 mW
                            ``ren``
slot buffer, write (2)      ``wen``         42.8%                    3.4 mW
slot buffer, read (2)       ``ren``         58.8% of ``fab_clk``     1.8 mW
==========================  ==============  =======================  ============

The gain is the clock pin power of the cycles in which the enable is
low. Every port is gated, those that run in most cycles too, because a
gate costs about 0.01 mW and the FFT, reorder and product read ports
still gain 7 mW together. The plan estimated the history buffers at
24% for the fill and about 53% for the read, and the products' write
port at about half of the cycles. The measured rates are lower, so the
memory gates gain about 36 mW [est.] against the plan's 23.5 mW.

Each memory wrapper has one gate for each clock pin of its macro, opened
by that port's own enable and driving the pin alone. The enables,
addresses and data reach the macro pins as in release 1.5. A macro acts
only in a cycle in which its enable is high and holds its read data
otherwise, so it sees the same accesses and gives the same read data in
every cycle. A memory gate is an ``ICGx8DC`` cell (the wrapper
``rid_clock_gate`` with ``DRIVE = 8``), because the lane gates'
``ICGx1`` gives a 385 ps edge into a 25 fF pin at SS. Each gate stands on
the branch that clocks its macro in release 1.5: the lane's gated clock
for the products, FFT and reorder memories, ``core_clk`` for the history
buffers and window tables, whose enables already contain the lane
enable, ``core_clk`` for the slot buffer's write port and ``fab_clk``
for its read port. Memory contents are not reset, so the memory gates
have no reset term.

Registers that hold in most cycles are gated in the RTL through
``rid_clock_gate``:

===================================  =========  ====================================  ===================
registers                            flops      gate open when                        reset term
===================================  =========  ====================================  ===================
geometry (``cell_samples`` to        51         ``geometry_load``                     functional core
``last_beat``)                                                                        reset
egress held pair of each lane        2 x 261    the lane hands over a pair            none, no reset
(``g_hold[N]``)
slot headers (``slot_header``)       192        a lane takes its slot                 egress reset
===================================  =========  ====================================  ===================

A gate that opens only on its load would keep the old value through the
reset that clears its group, so the next cell after a core reset would be
parsed with the old geometry. Each register gate is therefore held open
during that reset, as the lane gates are. In r24 the held pairs toggle in
3.7% of cycles and the headers in 0.1%, and the three groups take about
1.0 mW. The other holding registers are left as they are: the cell
header latch has six flops, fewer than a gate is worth, and the skid
buffers and the FFT and kernel data paths load in most cycles.

A gate's enable must settle before the rising edge at the gate, which
comes earlier than the edge at its registers or macro pin by the gate's
own delay. The clock-gating check holds it there at SS with the full
setup uncertainty, and no exception is written for a gating check. The
history read request, combinational from the kernel's start pulse, stays
as it is, because moving it a cycle earlier would break the kernel's
two-cycle tag pipeline, and it meets the check with over 200 ps to
spare. The gating slack of every gate is in the run record (r28).

Every gate's test pin is on ``scan_en``, so in scan shift every macro
and register clock runs as in release 1.5, and every gated register is
on a chain. Each memory gate is placed beside its macro's clock pin. The
net into it belongs to the tree and routes on M6 and M7 at double
spacing, and the net from it to the pin is a leaf net. The tree builder
takes each gate as a sink and gives its output a root buffer, so the
flow takes that buffer out and lets the gate drive the pin. The project's
clock check reports the skew, insertion and slew of the macro clock pins
beside those of the registers, held to the same 80 ps and 350 ps per
domain.

Manufacturability rules
-----------------------

Three rules from the product's yield learning tighten the kit:

* clock nets from the root to the last buffer above the leaf drivers
  route on M6 and M7 only, at double spacing;
* every cell with five or more signal pins, scan flops included, gets
  one site of padding on each side;
* one in four M7 tracks stays empty across the block, for the chip's own
  routing.

A script builds each rule from the installed kit, and the flow reads only
what it generates, so no rule is typed twice. A second script counts each
rule's violations in the routed block, and every count must be zero.
