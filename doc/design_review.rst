Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and had only the requirements and the plan. Each finding below gives
the case that fails, its severity, the fix that the specification now
carries and the test or run that covers it. A second round of cases,
found by reading the plan and the requirements, follows as R1 to R6.
The plan of release 1.2, the 1.2 GHz speed grade, was reviewed in the
same way before its implementation, and its cases follow as S1 to S5.
The plan of release 1.3, the three-lane derivative, was reviewed in the
same way, and its cases follow as T1 to T3. The spare-cell plan of
release 1.4 was reviewed in the same way, and its cases follow as U1 to
U4. The metal-only change of release 1.5 was reviewed in the same way,
and its cases follow as W1 to W3. The power recovery of release 1.6 was
reviewed in the same way, and its cases follow as P1 to P3.
Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - ``out_tready`` high from cycle 0 with a registered ready: beat 0
       is taken twice and the packet has 17 beats, or the output advances
       only every other cycle (0.4 beats/ns against the 0.55 that two
       lanes need).
     - serious
     - ``out_tready`` drives the output register's load enable directly.
       It is the one input that reaches logic before a register.
     - ``backpressure`` (protocol checker), ``workload`` (16.0 cycles
       per distribution)
   * - 2
     - Lane 0 stalled on egress while ingress fills its free history
       buffer: with the buffer's clock behind the lane enable, all 256
       words are lost. A table packet during the stall is lost too.
     - serious
     - The history fill port and the window-table write port run on the
       ungated clock under ingress's control. Lane accesses are
       qualified with the lane enable.
     - ``backpressure`` (long ``out_tready`` stalls during cell and
       table loads)
   * - 3
     - A core reset alone sends the write pointer from Gray 101 to 000,
       so the read side sees a false pointer and sends a half-written
       slot. The slot headers of committed frames are cleared.
     - serious
     - The committed pointer and the slot headers are cleared only by
       the fabric reset, synchronized into ``core_clk``. A core reset
       abandons only the slot being written.
     - ``core_reset``
   * - 4
     - ``core_rst_n`` falls 200 ps after an edge where ``in_valid`` and
       ``in_ready`` are high. The synchronously reset ready register
       still reads 1 at the next edge, so a beat is retired and dropped.
     - serious
     - ``in_ready`` and ``out_tvalid`` are ANDed with the asynchronously
       asserted synchronizer output.
     - ``core_reset``, ``fab_reset`` (assertion: no handshake while in
       reset)
   * - 5
     - Two lanes in phase finish four beats in one cycle at the single
       write port. Written straight, three are lost. The stall margin
       was miscounted as 51 cycles.
     - serious
     - Each lane hands two beats to holding registers in egress, which
       writes them in turn within eight cycles. The stall is decided
       only when a frame's read is due, leaving about 20 cycles.
     - ``workload`` (lanes in phase, no stall cycles), egress unit test
   * - 6
     - At three lanes six slots of 16 beats need 96 rows against 64, a
       six-slot ring breaks single-bit Gray pointers, and three lanes
       need 0.825 beats/ns against 0.8.
     - serious at three lanes
     - Eight slots in two ``fakeregfile_128x64`` at ``LANES = 3``. The
       specification states the egress ceiling.
     - synthesis at ``LANES = 1`` and 3 (not signed off), and release
       1.3 at three lanes (T1 to T3)
   * - 7
     - A 10 um channel between two history macros holds rows without
       taps, yet it is where the macro inputs' hold buffers go.
     - serious
     - Every row-holding gap is at least 14 um wide. Otherwise macros
       abut back to back or stand flush with the core edge.
     - floorplan check in CI, early sign-off (taps)
   * - 8
     - Samples of -32768 - 32768j at lag 0 give ``2^31``, which wraps
       to ``-2^31`` in a 32-bit real part.
     - minor
     - The product's real part saturates at ``2^31 - 1``.
     - ``extremes`` (full-scale negative samples), lane front unit test
   * - 9
     - A 64-lag window with the kernel at full scale and signs following
       bin 9 gives ``Re Z(9) = 5,270,526``, 1.26 times the 23-bit
       maximum, so the peak bin wraps.
     - serious
     - The feeder saturates to 22 bits, which leaves one guard bit in
       the 23-bit FFT word.
     - ``extremes``, FFT unit test, model assertion that no FFT stage
       leaves 23 bits
   * - R1
     - Lane 0 is stalled with both of its slots committed when
       ``core_rst_n`` is asserted. Its clock is off, so the synchronous
       resets never act and the lane resumes the old frame.
     - serious
     - Every lane clock gate is held open while the core reset is
       active.
     - ``core_reset`` (reset during a stall)
   * - R2
     - The core-side copy of ``fab_rst_n`` falls asynchronously and
       feeds the slot logic and lane enable, which can go metastable.
     - serious
     - Each synchronizer gives a second output, registered once more,
       whose assertion is synchronous. Only the port gates use the
       asynchronous output.
     - ``fab_reset``, clock-domain crossing check in sign-off
   * - R3
     - A table packet after cell 3 changes the windows of cells 0 to 3
       that are still in flight, by a number of frames that depends on
       ``out_tready``. A 64-entry load could also delay a score read.
     - serious
     - Ingress holds a table packet until every lane has finished all
       earlier cells. No table write can meet a score read.
     - ``config`` (table packet with cells in flight)
   * - R4
     - Frames 0 to 3 have no table entry, so their scale shift was
       undefined, and the block exponent did not say which shift was
       applied.
     - serious
     - Frames that use the initial window use shift 0. The exponent in
       ``out_tuser`` is ``16 + e - s``, which includes the shift.
     - ``windows``
   * - R5
     - After a core reset in mid-packet, the resampler's held sample beat
       is parsed as a header and can overwrite the configuration.
     - serious
     - The first beat accepted after a core reset is a header. The
       resampler is synchronous with ``core_clk`` and abandons its
       packet on the same reset.
     - ``core_reset`` (new packet in the first cycle after reset)
   * - R6
     - A clock trunk on the M7 track next to a reserved track is at
       double spacing inside the block, but at minimum spacing once the
       chip routes on the reserved track.
     - serious
     - M7 clock trunks use only the middle track of each usable group
       of three, and the rule counter treats reserved tracks as
       occupied.
     - rule counter on the routed block: no trunk off its M7 track
       or beside a reserved track (runs r05, r07 and r28; run r28's
       count of 10 trunk wires below M6 in release 1.0 has none on M7)
   * - S1
     - At 833 ps the released settings hold chains 0 to 6 to 590 ps and
       bind both modes to constraint files with a 909 ps period. A
       542 ps budget on those chains fails the settings' 590 ps entry,
       590 ps leaves only 216 ps inside the block (71% outside), and
       editing the shared files would change the released views.
     - medium
     - The grade has its own design description, flow settings and
       constraint files of both modes, with the period set once: 833 ps
       on ``core_clk``, the Gray pointers, the slot headers and the
       resets, 542 ps on the ``in_`` ports and the ``core_clk`` chains,
       and 560 ps on the ``fab_clk`` chain and the ``out_`` ports. The
       released files stay as they are.
     - the grade's sign-off constraint and slack checks (run r16), the
       views of releases 1.0 and 1.1 rebuilt equal to the kept ones
       (run r17)
   * - S2
     - At 833 ps three lanes need 48 beats per 64 core cycles, 112.5%
       of the 800 MHz egress bus, so the three-lane ceiling is 12.0
       core cycles per distribution, not 11.0.
     - medium
     - The specification gives the grade's three-lane ceiling and
       states that the grade raises throughput only at one and two
       lanes.
     - ``make grade-bench-lanes3``: ``workload`` at 12.00 core cycles
       per distribution
   * - S3
     - Release 1.0 started at 51.9%. The rounding adds about 30 um2 of
       cells and synthesis at 833 ps adds more, so the grade starts
       above 52%, which the floorplan check's window of 52 to 70% would
       not show.
     - low
     - The start is measured and recorded against the 52% that sized
       the outline, and the outline stays the binding target. The first
       synthesis at 833 ps starts at 52.4%: 7,700.1 um2 of cells and
       8,168.3 um2 of macros in a core of 30,258.3 um2.
     - the grade's first synthesis and floorplan (run r16)
   * - S4
     - At 1.2 GHz the 16 macros on ``core_clk`` draw about 9% more than
       the 5 and 2 mW that the drop analysis counts.
     - low
     - The grade's limits count 5.5 mW for each ``fakeram_256x128`` and
       2.2 mW for each smaller macro.
     - the grade's ir check in sign-off (run r16)
   * - S5
     - The slot margin of finding 5 counted the reorder bound's 14
       cycles, which a stalled lane never uses. By the plan's own
       figures the margin at 833 ps would be half a cycle.
     - low
     - The margin is derived from the RTL's events: the lane asks at
       cycle 9 of frame ``f``'s read, the slot is free at 124 to 127,
       and frame ``f + 2`` asks at 137. That leaves 10 to 13 cycles at
       833 ps and 15 to 18 at 909 ps.
     - ``make grade-bench`` and the sign-off's bench check of the grade
       (run r16), both at 0.833 ns: ``workload`` 16.00 core cycles per
       distribution, both ``backpressure`` runs pass
   * - T1
     - With straight band edges the ingress pocket (47.44 x 86.7 um) and
       the egress slot pair leave lane 1 about 6,470 um2 of rows for about
       3,720 um2 of cells. That is 58% density against 33 to 34% in lanes
       0 and 2 and in release 1.0, whose multiplier and FFT paths closed
       with +27.4 ps at that density.
     - medium
     - East of the corner history pairs the outer bands end one channel
       beyond their product stacks, so the band edges move out and lane 1
       gets about the same row area. The density of each lane's
       multiplier and FFT areas is measured after the first global
       placement.
     - run r19, the first placement: per-lane density (specification,
       Floorplan), lane 1's multiplier area at 50.8%, and placed setup
       slack +15.4 ps at SS (909 ps)
   * - T2
     - Ingress takes one beat per cycle, so a 513-beat cell with ``F``
       frames bounds the rate at ``513 / 2F`` cycles per distribution.
       With 17 frames, the two-lane minimum, three lanes deliver one
       distribution every 15.1 cycles, not 11.0, and idle 29% of the
       time, which also understates the activity for power.
     - medium
     - The specification states ``22 F >= B`` (``B`` beats per cell) as
       the condition of the three-lane ceiling. Release 1.3's
       ``workload`` run uses 32 frames per 1,024-sample cell, above the
       24 that the condition asks, and reports the egress bus occupancy.
     - ``make lanes3-bench`` and the bench check of run r19:
       ``workload`` gives 11.00 core cycles per distribution with the
       egress bus 100.0% busy (specification, Throughput)
   * - T3
     - The plan's budgets gave six slots at three lanes and its
       derivative section eight. A six-slot ring in a binary Gray code
       wraps from 111 to 000, so a synchronizer can capture a pointer
       that was never sent.
     - medium
     - Eight slots in two ``fakeregfile_128x64``, shared in commit order.
       The four-bit Gray pointers change one bit per step, the wrap
       included. A fabric reset drops at most the slots plus the packet
       in the output registers, nine frames (specification, Resets).
     - the clock-domain crossing check of release 1.3's sign-off (run
       r19, passed), and ``fab_reset`` at three lanes with release 1.3's
       testbench, seeds 1 to 32 at both periods (run r18, none fail)
   * - U1
     - In an FFT tile every register stands behind the lane's enable
       gate, so the root net there feeds only clock gates and routes as
       a trunk on M6 and M7. A spare flop on the root joins that net,
       which the flow then classes as a leaf net because it reaches a
       register clock pin, so the net leaves the trunk layers while it
       still feeds gates.
     - high
     - A spare flop takes the clock of the registers around it, the
       lane's gated clock in a lane tile, and never hangs on a net that
       feeds a clock gate. A check after the tree confirms that no clock
       net reaches both a register clock pin and a clock gate or tree
       buffer.
     - ``make spares-check-clock-nets`` (``CLOCK NETS PASS``, no mixed
       net on releases 1.0 and 1.2 either) and ``make
       spares-check-clock-nets-fault`` (a register clock pin moved onto a
       clock gate's net is refused), and the routed clock-rule count of
       0 (run r22), which run r28's count of every trunk wire below M6
       raises to 8 short wires at buffer pins (pending list)
   * - U2
     - A change puts an ungated spare register S between lane registers
       A and B. When egress has no slot the lane's enable drops and A
       and B hold, but S loads again, so B takes one value twice and
       loses the one before.
     - medium
     - A lane tile's spare flops hang on the lane's gated clock net.
       Ingress, egress and the stall and reset logic take ungated
       spares. The spare table records each spare's clock net.
     - the spare check's flop clocks by tile (``SPARES PASS``) and the
       clock nets of the spare table: 64 spare flops below lane 0's
       gate, 60 below lane 1's, 29 on the ``core_clk`` root and 20 on
       ``fab_clk`` (run r22)
   * - U3
     - The 423 ``fab_clk`` flops fill two to four tiles, so one group per
       tile gives two to four ``fab_clk`` spare flops, too few for a
       third synchronizer stage on a 3-bit pointer and an output
       register. A register on the west core edge has only four group
       centres within 25 um.
     - medium
     - Each egress group holds one spare flop of each clock, ``fab_clk``
       gets at least nine, tiles are halved along the west and east
       edges and over egress, and the coverage is counted from the
       placed spares around every register.
     - the spare table and its coverage count: 20 ``fab_clk`` spare
       flops, each ``fab_clk`` register within 25 um of at least 2 and
       a median of 9, and every register within 25 um of at least 4
       spare flops (run r22)
   * - U4
     - From the LEF a group is 5.40 um wide, with 1.46 um2 of cells and
       1.52 um2 with padding, not the 1.3 um2 that the plan took, so
       about 100 groups take about 150 um2 and raise the final
       utilization by about 0.5 points.
     - low
     - The figures are corrected, and the spare script computes them
       from the LEF.
     - the group area from the LEF in the placement log and the size
       figures of the specification (Floorplan and Spare cells): 153
       groups, 230.4 um2 of spares and a final utilization of 57.7%
       (run r22)
   * - W1
     - At two lanes, after a geometry packet cells A, B and C are numbered
       0, 1 and 2 on lanes 0, 1 and 0, so the lane pointer then names
       lane 1. A second geometry packet clears the number only, so cell
       D is cell 0 on lane 1, the testbench files D's packets under lane
       0, and two cells in flight on different lanes can carry the same
       number with their frames interleaved.
     - high
     - The restart clears the lane pointer too, so the first cell after
       a geometry packet is cell 0 on lane 0, as after a reset. The
       specification states that a restart after a multiple of eight
       cells looks like a wrap and that two cells each after a geometry
       packet are both cell 0 on lane 0, told apart by the frame index.
     - the release 1.5 testbench's geometry cases in its ``config`` run
       and ``make metal-bench-cross``, where release 1.4's testbench
       fails on release 1.5's sources and release 1.5's on release
       1.4's; the equivalence check of release 1.5's whole sign-off
       against its resynthesized sources, with the lane pointer among
       the four changed registers (run r24)
   * - W2
     - The DEF sums held releases 1.0 to 1.3 only, and the layout stamps
       took the thread count of the make call (4 by default, release 1.4
       was built at 8). A rebuild of release 1.4 that places one cell
       differently gives release 1.5 another base, the frozen check
       compares against that same rebuild and passes, and a comparison
       of two rebuilt GDS files shows only metal layers, so the change
       would not fit chips on release 1.4's masks.
     - medium
     - Release 1.4's final DEF joins the sums, the metal-only stage
       starts only once that DEF matches its sum, each release's
       settings pin the thread count that it was released at, and the
       mask list is taken against release 1.4's GDS streamed from the
       held DEF.
     - ``make release-defs`` with release 1.4's sum, and the stage's
       ``metal-base`` step, which stops when the DEF differs (run r24)
   * - W3
     - The spare script marks every spare gate, tie cell and tie net
       dont_touch, so the stage's first disconnect of a spare input from
       its tie stops with a database error, and so does the connection
       of a used output.
     - low
     - The stage clears the flag on the used spares and their tie nets,
       edits, and sets it again on the tie nets.
     - the stage's run record: eight spares and four tie nets cleared,
       all 153 tie nets and the 1,828 free spare gates marked again in
       the final database (run r24)
   * - P1
     - The lane gates' cell, ICGx1, cannot drive a macro clock pin. Into
       27 fF it gives a 385 ps edge at SS and 237 ps at TT, beyond the
       macro Liberty's 227 ps and the sign-off's clock slew limit, and
       adds 192 ps, so the slot buffer's ``fab_clk`` read pins would
       arrive about 130 ps after the fabric registers, and a lane's
       macros behind two ICGx1 in series would use most of the skew and
       insertion budgets.
     - high
     - The memory gates are ICGx8DC cells, through the wrapper's
       ``DRIVE = 8``, each driving its pin alone beside the macro, and
       the lane gates keep ICGx1. The flow takes out the root buffer that
       the tree builder puts behind each memory gate.
     - the whole sign-off's clock and electrical checks, and the
       project's clock check with the slew, skew and insertion of every
       macro clock pin beside the registers' (run r26)
   * - P2
     - A register gate that opens on its load alone stays shut during a
       core reset, so the geometry registers keep their values (for
       example ``last_beat`` 255 after a packet with N = 512), and the
       next 513-beat cell is parsed with the old geometry.
     - medium
     - Every register gate is held open during the reset that clears its
       group: the geometry gate on the functional core reset, the header
       gate on the egress reset. The held pairs have no reset and need
       no term. The memory gates need none either, since memory contents
       are not reset.
     - the ``geometry_reset`` run, which passes on release 1.5's and
       release 1.6's sources and fails on a copy whose geometry gate
       opens on the load alone (``make power-gate-fault``); the proof of
       release 1.6's netlist, memory gates made wires, against release
       1.5's RTL with the register gates as enables (run r26)
   * - P3
     - Moving the history read request a cycle earlier, as the plan had
       it, would break the kernel's two-cycle tag pipeline, and the
       request is not a late enable: about +420 ps of gating slack at SS.
     - low
     - The request stays as it is, and the run record gives the gating
       slack of every gate.
     - ``make power-gating-slack``: every one of the 36 gates meets at
       SS on the whole sign-off's parasitics, the geometry gate with the
       least (+214.0 ps) and the history buffer gates from +229.5 ps
       (run r26)
