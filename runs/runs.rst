Runs
====

Each row is a run that decided something. Slack is the worst at the slow
corner in functional mode unless marked, hold the worst at any corner,
overflow the global router's final overflow, DRC the router's or the
sign-off deck's violation count, and area the die area.

===  ==========================  ==================  =========  =====  =========  ========  ==============  ==========
run  what                        stage reached       WNS (ps)   TNS    hold (ps)  overflow  DRC             area um2
===  ==========================  ==================  =========  =====  =========  ========  ==============  ==========
r01  first full synthesis        synthesis           -231 [1]   -43.7  n/a        n/a       n/a             15,437 [2]
r02  mutation check, Yosys read  bench on Yosys RTL  n/a        n/a    n/a        n/a       n/a             n/a
r03  surviving mutants           mutants             n/a        n/a    n/a        n/a       n/a             n/a
r04  first whole sign-off        GDS, sign-off       +28.6      0      +4.8       0         152 shorts [3]  31,811
r05  reorder pin access          detailed route      +15.9 [4]  0      +7.6       0         411 to 0        31,811
r06  power grid                  GDS, power and ir   +21.5      0      +5.8       0         0               31,811
r07  whole sign-off, clean tree  GDS, sign-off       +21.5      0      +5.8       0         0               31,811
r08  hold margin, eco stage      GDS, slack          +27.4      0      +13.2      0         0               31,811
r09  mutants, three attempts     mutants             n/a        n/a    n/a        n/a       n/a             n/a
r10  worst paths at closing      timing reports      +27.4      0      +13.2      0         0               31,811
r11  one and three lanes         bench, synthesis    n/a        n/a    n/a        n/a       n/a             [5]
r12  views of closing layout     views and checks    +27.4      0      +13.2      0         0               31,811
r13  release 1.0, whole run      GDS, sign-off       +27.4      0      +13.2      0         0               31,811
r14  rounding ECO (1.1)          ECO, sign-off       +32.3      0      +13.2      0 [6]     0               31,811
r15  release 1.1, whole runs     GDS, both releases  +32.3      0      +13.2      0 [6]     0               31,811
r16  1.2 GHz grade (1.2)         GDS, sign-off       +23.9 [7]  0      +13.1      0         0               31,811
r17  release 1.2, whole runs     GDS, all releases   +23.9 [7]  0      +13.1      0         0               31,811
r18  three-lane fab_reset trace  bench, waveforms    n/a        n/a    n/a        n/a       n/a             n/a
r19  three-lane derivative 1.3   GDS, sign-off       +23.5      0      +12.6      30 [8]    0               46,813
r20  release 1.3, release runs   GDS, all releases   +23.5      0      +12.6      30 [8]    0               46,813
r21  mutant proofs, patience     mutants only        n/a        n/a    n/a        n/a       n/a             n/a
r22  release 1.4, spares         GDS, sign-off       +24.8      0      +13.0      0         0               31,811
r23  release 1.4, release runs   GDS, sign-off       +24.8      0      +13.0      0         0               31,811
r24  release 1.5, metal-only     ECO, sign-off       +24.8      0      +13.0      0         0               31,811
r25  release 1.5, release runs   GDS, all releases   +24.8      0      +13.0      0         0               31,811
r26  release 1.6, clock gates    GDS, sign-off       +22.1      0      +12.9      43 [9]    0               31,811
r27  release 1.6, release runs   GDS, all releases   +22.1      0      +12.9      43 [9]    0               31,811
r28  1.6, table and trunk rule   GDS, sign-off       +27.1      0      +12.4      2 [10]    0               31,811
===  ==========================  ==================  =========  =====  =========  ========  ==============  ==========

[1] ideal clocks and fan-out wires, before any repair; TNS in ns.
[2] cell and macro area; the outline is sized from it at 52%.
[3] router shorts at the reorder memories' pins, fixed in r05.
[4] on global routes, after repair.
[5] cell counts only: 27,633 cells at one lane, 76,373 at three.
[6] the incremental global route first left an overflow of 15 and cleared
it in its rerouting passes.
[7] at the grade's 833 ps period.
[8] on M6, at the end of the routing stage's global route; detailed routing
closed with no violations.

[9] on M6, at the routing stage's first global route, and 34 after the
repairs; detailed routing closed with no violations.

[10] 2 tracks on 2 gcell edges, each with free tracks left, at the end of
the routing stage's global route; detailed routing closed with no
violations.

The placed design (flow through placement, as CI runs it) meets setup
with +24.5 ps on ``core_clk`` and +340 ps on ``fab_clk`` at the slow
corner with scan flops, clock gates, OCV and uncertainty, in the build of
r04.
