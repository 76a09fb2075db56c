r14: rounding ECO on the release 1.0 layout
============================================

Release 1.1 rounds each output bin to nearest where release 1.0 truncates
it (specification, Block exponent and output bins). The change is made as
a functional ECO on the routed release 1.0 database, which ``make``
rebuilds from the released sources. Nothing in ``rtl/``, ``model/``,
``tb/`` or ``flow/`` changes: the RTL, model and bench changes are patches
in ``eco/``, applied to a copy in ``build/eco/src``.

The figures below come from the build of commit a115d06 at 8 threads
(``make eco-gds``, then ``make eco-whole-signoff``, 26 minutes, and
``make eco-checks``), and the release 1.0 figures from r13. The sign-off
run gives SIGNOFF FAIL on the mutation check alone (25 of 30 caught, the
same five survivors as release 1.0), which ``signoff/pending`` now lists
for release 1.1 too. Every own check passes on the ECO's layout: rule
counts 0/0/0, skew 15.3 and 4.1 ps, insertion 249.4 and 91.2 ps, SLVT
8.0%, scan shift through all 8 chains, four-state run, floorplan,
abstract, and all four timing models.

How the ECO is made
-------------------

- The patched copy is synthesized as the release was (52,273 cells
  against 51,336). Synthesis restructures the whole block, so only the
  fan-in cones of the changed registers are taken from it.
- The changed registers are the newest bin of each beat register,
  ``beat_low[127:112]`` and ``beat_high[127:112]`` of both lanes' output
  packers, 64 in all, since the patch changes only the value shifted into
  them. ``eco/cones.tcl`` walks back from their data pins in the new
  netlist to registers, memories and ports: 624 cells, with 170 nets at
  their ends.
- ``eco/rounding.tcl`` reads the routed release database and takes out
  the fill. It creates the cone cells (named ``eco_rnd*``) and joins each
  cone end to the net of the same register pin in the database (register
  names match, since synthesis keeps them). It then moves the 64 data pins
  to the new cones and sweeps the gates of the old cones that no longer
  drive anything, which are 286 of the old cones' 409 cells. The other
  123 also feed logic outside the cones and stay.
- It starts each new cell at the mean place of the cells that it joins
  and legalizes with every start cell locked and held against sizing, and
  with the padding rule in force. It repairs slew, capacitance and setup
  (with a 20 ps margin) and hold in both modes (13 ps margin) on the new
  cells only. It clears the wires of every net whose pins changed and
  routes globally and in detail with the clock trunks held to their
  layers. The reserved M7 tracks stay blocked as the floorplan left them.
- The release's final stage then fills the rows again and counts the
  three rules.

Results
-------

===========================  ==========================================
quantity                     value
===========================  ==========================================
cells added                  685: 624 cone cells, 57 rebuffers, 3 slew
                             buffers, 1 hold buffer
cells removed                286, all old cone gates (listed under
                             ``except`` of the frozen table)
start cells resized, moved   0, 0
nets rerouted (sign-off)     1,326; the stage cleared 915, and a DEF
                             comparison finds 357 existing nets with new
                             wiring and 685 new nets
router violations            161, 46, 5, 0 in four passes
rule counts                  padding 0, clock 0, reserved 0
stage run time               42 to 55 s (8 threads); synthesis and cones
                             add about 1 minute
placed cells, cell area      58,661 to 59,060; 8,834.1 to 8,863.9 um2
wire length                  357,751 to 362,869 um
===========================  ==========================================

Worst slack by the sign-off, in ps, before (release 1.0, r13) and after
the ECO, both modes::

   =====  ======  ===============  ===============
   mode   corner  setup            hold
                  before / after   before / after
   =====  ======  ===============  ===============
   func   SS      +27.4 / +32.3    +33.8 / +33.8
   func   TT      +141.6 / +141.5  +21.1 / +21.1
   func   FF      +181.2 / +181.2  +13.2 / +13.2
   shift  SS      +536.3 / +536.3  +33.8 / +33.8
   shift  TT      +667.7 / +667.7  +21.1 / +21.1
   shift  FF      +735.5 / +735.5  +13.2 / +13.2
   =====  ======  ===============  ===============

The ECO's goals (setup at least +15 ps at SS and hold at least +10 ps at
FF in both modes, no start cell moved, at most 760 cells added) are met.
The stage's own timer reads setup at SS from +17.29 to +23.21 ps and
hold at FF +13.38 ps before and after, about 10 ps under the sign-off on
setup, as in r08.

The worst paths through the new cells (``make eco-paths``, on the
sign-off's parasitics):

- Setup at SS: +65.8 ps, from lane 1's ``scale1[1]`` through the
  exponent's buffer tree, the shifter and the rounding increment to
  ``beat_low[127]``, 13 cells (and-or 280 ps, gates 220 ps, buffers
  146 ps).
- Hold at FF: +47.3 ps in both modes, from lane 0's ``word_valid``
  through the enable multiplexer to ``beat_low[119]``.

The port slack check of release 1.1's hand-off constraints
(``make eco-check-sdc``) passed: 2,108 port slacks in four mode and
corner pairs agree with the sign-off's constraints, largest difference
0.000 ps.

.. image:: eco-layout.png

The picture (``make eco-picture``) shows the 685 added cells in red,
clustered beside each lane's output packer next to its reorder and window
table memories.

Bench
-----

The patched bench's rounding run searched the model over 1,932 candidate
frames (tones, constants and random cells, with the window table's
kernel shifts) and sent the frames that hold each wanted case. Among the
cases it found and checked through the block (``+test=extremes``, which
runs them first)::

   e 0 unshifted bin: value 19175, output 19175
   e 1 positive tie: value 7351, output 3676
   e 1 negative tie: value -44587, output -22293
   e 1 saturation: value 65535, output 32767
   e 4 negative tie: value -199560, output -12472
   e 6 saturation: value 2097120, output 32767
   e 7 positive tie: value 73408, output 574
   e 7 negative tie: value -2139200, output -16712
   saturation at e 7 needs a value of at least 4194240, above the reach of the FFT

Every exponent from 1 to 7 has a positive and a negative tie, and 1 to 6
a saturating bin. Saturation at e = 7 cannot be reached from the ports.
The FFT halves at each of its six stages, so each output is the mean of
64 rotated inputs, and a rotated input with both parts within the
feeder's 22 bits is at most sqrt(2) x 2^21, about 2.97 million, below the
4,194,240 that the case needs. ``make eco-bench-cross`` shows that each bench fails on
the other release's sources. The first failing lines::

   released bench on release 1.1, +test=random +seed=3:
   ERROR at 3522.912 ns (core cycle 3876, fab cycle 2818): lane 1 packet 15:
     38 of 128 bins differ, first bin -31 of n1 (beat 0) expected -7083, got -7082
   patched bench on release 1.0, +test=rounding +seed=1:
   ERROR at 1052.736 ns (core cycle 1158, fab cycle 842): lane 0 packet 6:
     32 of 128 bins differ, first bin -32 of n1 (beat 0) expected 11661, got 11660

The released bench's workload run passes on release 1.1: its samples
keep every FFT value below 2^15, so every exponent is 0 and nothing is
rounded. Its windows run passes too; its other ten runs fail. The target passes when each
bench fails in at least one run, and was seen to fail when given the
workload run alone.

Metal only
----------

The change could not have been made in metal only. Release 1.0 has no
spare cells, and its fill cells hold no transistors that a metal change
could wire up. Keeping the release's shifters, a metal-only ECO needs
only the rounding: about 54 to 71 two-input cells per bin path
(specification, Output scaling), so 110 to 140 per lane, and this ECO
measured 215 (its cones hold 624 cells against the 409 of the old ones).
Spares would have had to be placed at release 1.0 within about 20 um of
each lane's output packer, on the east side between the reorder and the
window table memories, as roughly 150 cells a lane: XOR2 and AND2 for
the increment, MUX2 for the rounding bit, OR2 for the hold, and a few
buffers, with their inputs tied. With them, the ECO would have changed
only the wiring on M1 to M7.

What was not checked
--------------------

- The ECO's own timer and the sign-off disagree by about 10 ps on setup,
  as for the release; the goals are judged by the sign-off.
- Setup at SS is 4.9 ps better after the ECO on the same endpoint as
  before (lane 0 kernel, ``ac_high[22]``, far from the output packers),
  with the same cells on the path. The cause was not traced.
