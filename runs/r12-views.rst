r12: hand-off views of the closing layout
=========================================

``make views`` wrote the hand-off views of the layout that the eco stage
closed (r08), and the project's checks of those views ran on them. The
flow is repeatable at a fixed thread count: this build and the build of
r08 gave byte-identical final DEFs (SHA-256 ``11202bce...``), and the
release run (r13) gave the same again.

What changed in the views
-------------------------

* Parasitics are extracted with the kit's rules and the platform's via
  resistances, as the sign-off extracts them. The file is the sign-off's
  own SPEF of the same layout but for its date line. The layout tool's
  extraction without via resistances, used before, put the timing models
  up to 13.7 ps off the sign-off's timing.
* Timing models of both modes at SS and FF, each in a session of its own,
  from the mode's constraints without ``set_driving_cell``.
* Hand-off constraints of both modes at SS and FF in plain SDC. Each names
  the register whose clock arrival is nearest the mean, as the sign-off
  picks it, with ``-reference_pin``. With the layout tool's parasitics
  the nearest registers came out different at all four corner and clock
  pairs, so the constraints are written from the sign-off's extraction.
* The LEF, the models and the constraints are kept in ``views/``, and
  the sign-off configuration holds them equal to the ones just built.

Checks
------

::

   MODEL PASS func SS: 534 arcs within 1.0 ps and 0.5% of the delay inside the block, largest difference -0.94 ps
   MODEL PASS func FF: 534 arcs within 1.0 ps and 0.5% of the delay inside the block, largest difference -0.47 ps
   MODEL PASS shift SS: 538 arcs within 1.0 ps and 0.5% of the delay inside the block, largest difference -0.94 ps
   MODEL PASS shift FF: 538 arcs within 1.0 ps and 0.5% of the delay inside the block, largest difference -0.47 ps
   ABSTRACT PASS: 571 of 571 reserved M7 tracks free, 1713 of 1713 usable tracks covered
   Port slack: func at SS, 268 ports, 526 slacks timed, largest difference 0.000 ps (core_rst_n max)
   Port slack: func at FF, 268 ports, 526 slacks timed, largest difference 0.000 ps (core_rst_n max)
   Port slack: shift at SS, 268 ports, 528 slacks timed, largest difference 0.000 ps (core_rst_n max)
   Port slack: shift at FF, 268 ports, 528 slacks timed, largest difference 0.000 ps (core_rst_n max)
   PORT SLACK PASS: 2108 port slacks in 4 mode and corner pairs agree within 1.0 ps, 36 untimed under both

Each check was seen to fail on a bad input made from the built view::

   ABSTRACT FAULT CAUGHT: one M7 band moved
   MODEL FAULT CAUGHT: in_valid setup core_clk
   SDC FAULT CAUGHT: out_tready max

On the constraints with the ``out_tready`` budget moved by 1.5 ps, the
port slack comparison reported::

   Port slack: func at SS, 268 ports, 526 slacks timed, largest difference 1.500 ps (out_tready max)
   Port slack:   out_tready max: 304.245 ps at sign-off, 302.745 ps handed off
   PORT SLACK FAIL: 1 of 1 mode and corner pairs differ by more than 1.0 ps or could not be timed

The largest model differences are at ``out_tdata[2]``'s early clock to
output, where the model's two-decimal tables are interpolated at the
port's load. The port slack comparison took about 15 minutes, so
``make signoff`` runs the model and abstract checks but not this one.

Not checked: the views in a chip-level route and flat timing at a chip.
