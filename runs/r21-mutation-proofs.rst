r21: mutant proofs with a larger patience
=========================================

Run r09 found that the sign-off command never decided survivors 10, 14,
29 and 30. Their equivalence proofs and the analysis that follows a
difference towards the outputs ended at limits of 20 s and 15 s of
processor time. The configuration key ``patience`` multiplies the
command's tool time-outs, so it was tried at 10 in the configuration of
release 1.0, which would give a 20 s proof more than three minutes.

The mutation check then ran twice on the same RTL and bench, once with
``patience = 10`` and once without it::

   signoff run signoff/rid_imager.toml -D build=build -j 4 --only design,bench,mutants \
       --out OUT

Both runs draw the same mutants and give every one the same verdict::

   OPEN  mutants      1 of 2 items passed, 322 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others
           proved equivalent, 1 set aside)
   SIGNOFF PARTIAL rid_imager (not signed off): 2 passed; open: mutants

Cause
-----

The setting lengthens the wall-clock time-out at which the command stops
a tool. The prover runs under a processor-time limit of its own, which
stays as it was. Each proof's command line, written beside its log, is
the same in both runs::

   prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof10.blif; strash; miter proof.aig; ...'
   prlimit --cpu=15 --core=0 yosys-abc -c 'read_blif spread10.blif; strash; scleanup; ...; pdr'

The equivalence proofs of 10, 14, 29 and 30 leave empty logs. The
difference analyses of 10, 29 and 30 stop after about 13.6 s of their
own count, still working on frames 37, 54 and 45, and the command keeps
all four as survivors. The key therefore cannot settle them. It stays in
the configuration of release 1.0, as set, because it does no harm: a
normal run reaches no time-out, so the mutation step takes the same time
(319 s without it, 322 s with it) and CI, which runs that step on this
configuration, is not lengthened. The command's overview says that the
key multiplies every tool's time-out, yet the prover's processor-time
limit is not among them, so the pending row of the mutants now starts
with ``tool:``. The other levels' configurations do not set it, since
the proofs did not decide.

Survivors
---------

Mutants 0 and 2 are proved equivalent, and mutant 25 (the test enable
of lane 0's clock gate stuck at 0) is set aside by rule. Of the three
drawn in their place (30 to 32), 31 and 32 are caught by
``test=config,seed=1``.

======  ====================================  ===========================  ===============  =========================================
number  file and change                       outcome                      limit            from the logs
======  ====================================  ===========================  ===============  =========================================
10      ``rid_history.sv:47``, lane 1's       undecided in both            20 s and 15 s    proof log empty; analysis at frame 37,
        ``read_buf_held`` stuck at 0                                                        ``13.56 sec``
14      ``rid_reset_sync.sv:17``,             proof undecided; the         20 s; analysis   ``Output 0 of miter "spread" was
        ``u_fab_reset.stage1`` never reset    difference reaches an        ends at once     asserted in frame 3.``
                                              output
26      ``rid_sram_64x28.sv:12``, lane 0's    difference found at once,    none reached     ``SATISFIABLE``; analysis asserted in
        window table, clock pin inverted      at the macro's clock pin                      frame 0
29      ``rid_lane_sequencer.sv:219``, lane   undecided in both            20 s and 15 s    proof log empty; analysis at frame 54,
        1's ``ctx_window`` bit 1 inverted                                                   ``13.66 sec``
30      ``rid_output.sv:174``, lane 0's       undecided in both            20 s and 15 s    proof log empty; analysis at frame 45,
        ``read_n1[3]`` inverted                                                             ``13.64 sec``
======  ====================================  ===========================  ===============  =========================================

The analysis writes no trace, only the frame in which a difference
reaches an output, so the differences of 14 and 26 could not be read
further. Both are the mechanisms that r09 simulated. Survivor 14 shows
only after a reset pulse that holds no ``fab_clk`` edge, and the
specification (Resets) requires eight cycles of both clocks. Survivor
26 moves the table macro's sampling by half a cycle, and all its inputs
come from registers on the rising edge. Neither can be reached within
the specification, so no bench was added. The check stays at 25 of 30
against the bar of 26.

==========================================  ================  ==============
figure                                      without patience  patience = 10
==========================================  ================  ==============
mutants caught, all modules                 25/30             25/30
mutants caught, control logic               19/20             19/20
proved equivalent (all, control)            2, 5              2, 5
set aside (all, control)                    25, 102           25, 102
processor-time limit of a proof             20 s              20 s
processor-time limit of an analysis         15 s              15 s
mutants step                                319 s             322 s
whole run (design, bench, mutants)          5 min 20 s        5 min 23 s
==========================================  ================  ==============

The 577 s of r09 came from a run that also held the coverage check. The
run without the key used the same command, on a copy of the
configuration without it, each run with an output folder of its own.

Not run: proofs beyond the command's limits, coverage, gate-level
simulation, the other releases' configurations and the rest of the
sign-off.
