r08: hold margin, at the scan hops and by a routed-database repair
==================================================================

The whole run r07 passed hold with +5.8 ps at FF. A chip that times the
block flat reads its hold a few picoseconds worse than the block alone, so
the block must keep at least +10 ps at every corner in both modes.

Cause
-----

The hold paths of r07 were read from the sign-off's timing facts at FF
(func mode; shift mode gives the same list). Of the 144 endpoints under
15 ps, 139 are scan inputs (SI) fed by the previous flop of their chain,
and the single one under 10 ps is the port path from ``scan_in[7]`` to the
first flop of chain 7::

   slack  min  hold  0.005771  u_egress.u_read.out_tdata[79]$_DFFE_PP_/SI  scan_in[7]
   slack  min  hold  0.010279  g_lane[0].u_lane.u_fft.u_stage4.line_im[2][6]$_DFF_P_/SI  ..line_im[0][6]$_DFF_P_/QN
   slack  min  hold  0.010287  g_lane[0].u_lane.u_fft.u_stage4.line_re[3][7]$_DFF_P_/SI  ..line_im[2][5]$_DFF_P_/QN

A chain hop is a flop output wired to a neighbour's scan input. Routing
changes its delay by little, so it leaves routing with the slack that the
shift-mode hold repair gave it on placement estimates, which was 10 ps.
The margin was therefore lost on one structure, the scan path, and not in
routing.

Fix
---

- At its cause, in the tree stages: the shift-mode hold repair pads to
  15 ps (``flow/shift_hold.tcl``, 426 hold buffers against 82), and the
  repair after global routing to 10 ps in place of 5 (``flow/route.tcl``).
- A new stage, ``eco`` (``flow/eco.tcl``), runs between routing and the
  final database. It reads the sign-off SDC of both modes, extracts the
  routed wires and times them at SS and FF, repairs slew, capacitance and
  fanout limits, hold misses under 13 ps in each mode, and setup misses.
  It places only the cells that it adds or resizes (all other cells are
  locked, with the padding rule in force), reroutes only the nets that the
  repairs touched, with the trunk nets held to their layers, and extracts
  again before it writes its database. The final stage then adds the
  fillers.

Results
-------

The stage's own timing of the rebuilt layout (build of commit bbdc36f,
``make signoff`` flow at 8 threads), worst slack in ps::

   =====  ======  ================  ================
   mode   corner  before: setup     after: setup
                  / hold            / hold
   =====  ======  ================  ================
   func   SS      +17.29 / +34.74   +17.29 / +34.74
   func   FF      +162.21 / +11.90  +162.21 / +13.38
   shift  SS      +533.98 / +34.74  +533.98 / +34.74
   shift  FF      +733.05 / +11.90  +733.05 / +13.38
   =====  ======  ================  ================

It found three endpoints under 13 ps and added two cells (BUFx2) and
resized one; the router left no violation. The sign-off's slack check
(``--only slack``) on the same layout before the stage (the routed
database with fillers) and after it:

=====  ======  ================  ================
mode   corner  before: setup     after: setup
               / hold (ps)       / hold (ps)
=====  ======  ================  ================
func   SS      +27.4 / +33.8     +27.4 / +33.8
func   TT      +141.6 / +21.1    +141.6 / +21.1
func   FF      +181.2 / +11.8    +181.2 / +13.2
shift  SS      +536.3 / +33.8    +536.3 / +33.8
shift  TT      +667.7 / +21.1    +667.7 / +21.1
shift  FF      +735.5 / +11.8    +735.5 / +13.2
=====  ======  ================  ================

Against r07 (+21.5 ps setup at SS, +5.8 ps hold at FF), the pads at the
scan hops brought hold at FF to +11.8 ps before the stage, and the stage
took the last three endpoints to +13.2 ps.

The stage reads setup about 10 ps lower than the sign-off, since its
extraction and timer differ from the sign-off's, and hold within 1.5 ps.
Setup at SS moved from +21.5 to +27.4 ps with the new placement of the hold
pads, which the repairs after routing started from. The rule counts stay
0/0/0 on the final database.

Not checked here: a chip-level flat timing of the block.
