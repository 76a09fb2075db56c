r11: one and three lanes
========================

The specification accepts ``LANES`` from 1 to 3, and only the two-lane
block has a layout. ``make bench-lanes1`` and ``make bench-lanes3`` build
the testbench and the block at that size and run the twelve runs of the
testbench, and ``make synth-lanes1`` and ``make synth-lanes3`` synthesize
it. They were run on the working tree of commit 6d3cfc5 with the
testbench changes of this record, which land with it.

Bench
-----

At first every run failed at one and three lanes, for reasons in the
testbench, not the design:

* Verilator 5.046 empties a whole queue on one ``pop_front`` when the
  queue sits in a fixed-size array of one or three entries indexed by a
  variable. The expected packets, the legacy packets and the lane tables
  are now dynamic arrays of queues, sized at the start of a run, as the
  reference model already keeps them.
* The cell field of ``out_tuser`` has three bits, and 3 does not divide 8,
  so from cell 8 on a packet was checked against the wrong lane. At three
  lanes the lane is now found from the expected heads; at one and two
  lanes it stays cell mod ``LANES``.
* The fabric-reset drop bound and the count of committed frames after a
  core reset assumed four slots. Three lanes have eight.

After the changes every run passes at each size::

   bench: FIGURE core_cycles_per_distribution 16.00
   bench-lanes1: FIGURE core_cycles_per_distribution 32.00
   bench-lanes3: FIGURE core_cycles_per_distribution 11.00

=========  ===========  ======  ============================
``LANES``  runs passed  cells   one distribution every
=========  ===========  ======  ============================
1          12 of 12     27,633  32.00 core cycles
2          12 of 12     51,336  16.00 core cycles
3          12 of 12     76,373  11.00 core cycles, by egress
=========  ===========  ======  ============================

Cell counts include the 10, 18 and 26 macros. Registers are 5,413, 9,730
and 14,263, and SLVT is 8.8% of the cells at one lane and 8.9% at three.
Synthesis estimates the clock as met with 0 ps to spare at one lane and
1 ps at three. Each bench target takes about four minutes, nearly all of
it the Verilator build, so CI leaves both out; ``make bench`` at two
lanes stays in CI through the sign-off command's bench check.

Synthesis at one and three lanes warns that ``fill_buf[lane_pointer]``
and ``buf_full[...]`` in the ingress can index past their ends. The
pointer never reaches those values, so the function is unaffected.

Not run at one and three lanes: layout, placed timing, equivalence,
gate-level simulation and the sign-off command.
