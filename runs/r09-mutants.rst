r09: three attempts at the surviving mutants
============================================

The five survivors of r03 were attacked with three new sets of stimulus
and checks, each aimed at one survivor's mechanism and kept inside what
the specification allows. None of them is caught, so the mutation check
stays at 25 of 30 (bar 26) and the item stays open. The checks were run
with ``signoff run ... --only design,bench,coverage,mutants -j 4``, which
took 9 minutes 39 seconds::

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 304 s
   PASS  coverage     3 of 3 items passed, 304 s
   OPEN  mutants      1 of 2 items passed, 577 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others
           proved equivalent, 1 set aside)

The draw is the one of r07, since neither the RTL nor the seed changed.

What the command decided
------------------------

``mutants.csv`` lists each survivor as ``survived`` with no run that
failed. Its logs in ``mutants/proofs`` show why the command kept them.
The equivalence proof runs with a limit of 20 s of processor time, and
the analysis that follows a difference towards the outputs with 15 s for
each attempt. The proofs of 10, 14, 29 and 30 were repeated by hand from
their command lines and were killed at the limit each time (exit 137,
empty log).

======  ==========================================  ===============================  ==========================================
number  change                                      equivalence proof                difference analysis
======  ==========================================  ===============================  ==========================================
10      lane 1 history, hold path of the buffer     undecided at its limit           undecided at its limit
        select stuck at 0
14      fabric reset synchronizer, first stage      undecided at its limit           reaches an output in its third step, in a
        loses its asynchronous clear                                                 model where a reset may last one step
26      lane 0 window table, clock pin inverted     difference found at once         difference in step 0
                                                    (``SATISFIABLE``), at the
                                                    macro's own clock pin
29      lane 1 sequencer, bit 1 of the next value   undecided at its limit           undecided at its limit
        of the context's window code inverted
30      lane 0 output stage, hold path of n1 bit 3  undecided at its limit           undecided at its limit
        inverted
======  ==========================================  ===============================  ==========================================

For 26 the proof cuts the macro out and compares its input pins as
outputs, so the inverted clock pin is itself the difference, and the
follow-up analysis never clears a mutant on a clock net. Neither looks
at the edge on which the macro samples its inputs.

Attempts
--------

==========================  ========  ======================================================================  ======
attempt                     aimed at  stimulus and checks added                                               caught
==========================  ========  ======================================================================  ======
egress stalls and a core    30, 10    ``backpressure``: 16 fixed ``out_tready`` patterns, 1 to 4 cycles       no
reset in the slot wait                high and 1 to 7 low at random phases, with an n1 step that toggles
                                      bit 3 from frame to frame. ``core_reset``: 8 shortest core resets
                                      at offsets of 0 to 95 cycles after egress starts to free slots for
                                      stalled lanes
first use of a table entry  29, 26    ``windows``: four table packets, each followed at once by cells that    no
and the first frames after            adapt from frame 4. The window check now holds each cell to the
a reset                               table that stood when it was accepted, and also runs across the
                                      table patch of ``config``. ``core_reset``: after each of the 8
                                      resets a geometry packet, then one cell per lane with each initial
                                      window code on lane 1
reset exit                  14        the ports are checked on the first three edges after every reset        no
                                      ends. ``fab_reset``: 4 shortest fabric resets (eight ``fab_clk``
                                      periods) with frames committed, lanes stalled and ``out_tready``
                                      high
==========================  ========  ======================================================================  ======

The rule behind the reset-exit check, that neither port offers a
transfer through the third edge after its reset rises, is now stated in
the interface guide (Ports).

Why no port shows them
----------------------

To find out whether any check could catch them, the mutated netlist was
simulated beside the unmodified RTL, with all ports compared on both
edges of both clocks. Over the twelve runs of the bench and 120 more
(``backpressure``, ``core_reset``, ``fab_reset``, ``windows``, ``config``
and ``random`` with seeds 1 to 20), no port of any of the five survivors
ever differed. Mutant 1, which the bench catches, differed in every run.

* 10. A read word is registered on the lane edge after its request with
  the buffer select that the request stored. The lost hold only changes
  the word taken on the following edge, and the kernel uses the word on
  the first edge alone. A stall stops the lane clock for both registers.
* 14. The port gate and the functional reset rise one ``fab_clk`` edge
  early. After a pulse of eight cycles the output register is already
  clear, and the write side, released through its own synchronizer,
  needs more than 50 core cycles to commit a slot. Six pulses of 0.4 ns
  that held no ``fab_clk`` edge, given while a beat waited for
  ``out_tready``, did show it (``out_tvalid`` high one cycle early, 25
  differing samples). Pulses of 1, 1.6 and 10 ns, which hold at least one
  edge, showed no difference.
* 26. Every input of the table macro comes from a register on the
  rising edge of ``core_clk``, and its output is taken on the second edge
  after the request. Sampling half a cycle early would only show for two reads in
  consecutive lane cycles, and a lane reads its table once per frame.
* 29. Contrary to r03, the mutant does not only change the reset
  value. Bit 1 of the window code flips on every lane edge between period
  boundaries, and the output stage takes it at a fixed count of the frame
  period, at which it holds the correct value. Stalls and resets move
  the period counter and the register together.
* 30. Bit 3 of n1 flips on every lane edge after it is loaded, and egress
  takes the header exactly ten lane edges later. A stall stops the lane
  clock, so the count stays even.

Bench changes
-------------

The twelve runs are unchanged in name and number, and no check was
removed. The bench also builds the block without a parameter override
unless the build defines ``BENCH_SETS_LANES``. With the override the
design check failed (``bench/parameters: tb/rid_imager_tb.sv:34
rid_imager #``), and the mutated netlist, which keeps no parameters,
could not be built.

==============================================  ======  ======
figure                                          before  after
==============================================  ======  ======
mutants caught, all modules                     25/30   25/30
mutants caught, control logic                   19/20   19/20
RTL lines covered                               96.4%   96.4%
RTL branches covered                            92.6%   92.6%
simulation time of the twelve runs              1.5 s   2.2 s
core resets in a ``core_reset`` run             8       16
fabric resets in a ``fab_reset`` run            7       11
window choices checked in ``windows``, seed 1   60      76
window choices checked in ``config``, seed 1    0       23
==============================================  ======  ======

The figures before are those of r07. Both reset counts include the reset
at power-on.

Both new checks were seen to fail on faulty copies of the RTL. With the
ingress ready register and the egress output register reset high::

   ERROR at 17.726 ns (core cycle 20, fab cycle 13): in_ready is 1 on core_clk edge 3 after core_rst_n rises
   ERROR at 20.236 ns (core cycle 22, fab cycle 16): out_tvalid is 1 on fab_clk edge 3 after fab_rst_n rises

With table packets written without waiting for the lanes (``windows``)::

   ERROR at 4772.736 ns (core cycle 5251, fab cycle 3818): frame 4 of lane 0 uses window code 2,
   but frame 0 scored 1, whose entry 0e37b46 gives code 1

Not run: gate-level simulation of the new runs and the rest of the
sign-off, and the bench at one or three lanes.
