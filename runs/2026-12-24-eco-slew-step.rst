ECO slew step on the release 1.2 routed database
================================================

The signed-off release 1.2 database has one net over the electrical aim:
an sg13g2_nor4_1 (_232672_) drives 87 fF, 29% of its load limit, and its
load sees 2.274 ns against the 2.507 ns slew limit at the slow corner,
90.7% (run record "Release 1.2: sign-off of the third build"). The ECO's
load step judges loads only, and the ECO's repair_design, with a slew
margin of 20%, reported 3 slew violations on its own estimate and left
this net as it was. ``make check-electrical`` on the routed database with
sign-off's extraction at the ECO's start already showed it, so the net
was not made worse by the ECO's route.

Change
------

``flow/load_margin.tcl`` gets ``etr_slew_margin``, called by
``flow/eco.tcl`` after the load step: a signal net whose slowest pin is
above ``ETR_ECO_LOAD_AIM`` (0.88) times the library's
``default_max_transition`` takes the next drive strength of its driver's
footprint (965b8d8).

Run
---

``make eco`` at eight threads in a work tree of 965b8d8's flow, on a copy
of the release build folder (routed database and sign-off's extraction at
the ECO's start), so that only the ECO ran::

    repair   slew_margin _232672_ sg13g2_nor4_1 slew 2.274 ns limit 2.507 ns to sg13g2_nor4_2
    repair   slew_margin_cells 1
    repair   changed_cells 39  movable_cells 39  rerouted_nets 121  minutes 4.2
    result   antenna_nets 0  drc_violations 0  minutes 47.3
    end      fast_1p32V_m40C           4.903        0.000        0.050
    end      slow_1p08V_125C           0.041        0.000        0.206
    end      typ_1p20V_25C             3.155        0.000        0.109
    end      electrical                    0            0

``make check-electrical`` on the result:

=================  ==============  ===============
Corner             Release 1.2     With the step
=================  ==============  ===============
slow_1p08V_125C    FAIL, 2 slews   PASS, load 84.8%
typ_1p20V_25C      PASS, 76.3%     PASS, 76.3%
fast_1p32V_m40C    PASS, 67.8%     PASS, 67.8%
=================  ==============  ===============

``runs/eco-slew-step.png`` is the ECO result of this run, drawn by
``klayout -zz -r scripts/layout_picture.py``. One cell differs from the
release's, so the picture shows no visible change.

The run used the step as committed in 965b8d8. 51c7f08 moved the reading
of the Liberty slew limit into a procedure that the check shares; the ECO
was not run again after that change.

Not checked
-----------

- Sign-off did not run on this database, so the step is not part of a
  signed-off release. v1.2 is the ECO without it.
- The worst slew share after the step was not read; the check reports
  only pins above 90%.
