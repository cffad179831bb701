Hand-off views of the third pass
================================

``make handoff HANDOFF_THREADS=2 SIGNOFF_JOBS=2`` ran on the ECO database
of the third pass (04ec660), copied with its stamps into a build of its own
so that no flow stage ran again. It extracted the three sign-off corners
with ``signoff run signoff/hibbing_etr.toml --only parasitics -D
variant=eco``, wrote the views with ``scripts/handoff.py`` and read each of
them back. Power and static IR drop ran beside it at the typical and slow
corners with ``signoff run signoff/hibbing_etr.toml --only power,ir -D
variant=eco -j 1`` and ``-D power_corner=slow_1p08V_125C``, each with its
own ``--out``.

Stock views
-----------

The views of the third pass came from ORFS's ``do-generate_abstract``. Its
abstract obstructed Metal1 to TopMetal1 up to y 953.125 µm, so it closed
the reserved Metal5 bands and TopMetal1 to the chip and left a strip of
10.9 µm along the north edge open on every layer::

    LAYER Metal5 ;
     RECT  0 0 3856 953.125 ;
    LAYER TopMetal1 ;
     RECT  0 0 3856 953.125 ;

Its Liberty came from the flow's SDC, with an sg13g2_buf_4 on every input
(the clock ports included), the flow's one nominal SPEF, and ``scan_en``
timed instead of held. The abstract is now written with its obstructions
taken from the generated rules (the outline on Metal1 to Metal4, Metal5
without the eight bands, nothing above), and each model in a session of
its own from sign-off's SPEF of its corner and the committed constraints
of its mode without ``set_driving_cell``.

Reading the model back
----------------------

The first read-back put the model in the stand-in top with ideal clocks.
OpenSTA then applied the model's clock tree delay as a "macro clock tree
delay" on the capture side only, so ``in_valid`` read 2.891 ns of setup
slack against the block's 4.542 ns::

    11.975 ^ u_etr/link_clk (hibbing_etr)
    -1.687   10.288   macro clock tree delay
    -0.451    9.838   library setup time

With propagated clocks the delay goes into both sides, and the stand-in top
now propagates its clocks.

The inputs then read 0.12 to 0.26 ns better in the model than in the block,
in setup and in hold alike. A model written from the constraints without
their derates was identical to the one with them (``diff`` of the two
Liberty files printed nothing), so write_timing_model ignores
``set_timing_derate``. Each input's setup and hold arcs are now raised by
what the derates take from that input's slack in the block (the block
timed with and without them), less what they move the budgets' reference
register.

With the derates removed from both sides, the inputs still read 61 ps worse
in setup and 61 ps better in hold in the model. Without a driver the model
sees an ideal edge at its clock pin, so its clock tree is faster than the
block's behind an sg13g2_buf_4. Each input of the model's constraints now
gets the slew that the buf_4 gives it at that corner
(``set_input_transition``, 0.222 ns rising at ``link_clk``, slow).

The model's worst slack of each port group minus the block's, in ``func``
at the slow corner, is listed below before and after the two fixes (in ps).

===========  ==============  ==============  =============  =============
Ports        Setup, before   Hold, before    Setup, after   Hold, after
===========  ==============  ==============  =============  =============
in_data      +117            +168            +11            -28
in_ready     -46             -118            -145           -19
out_data     -39             -122            -139           -24
out_ready    +256            +189            +11            -28
scan_in      +171            +173            -8             -20
scan_out     +43             -131            -49            -32
===========  ==============  ==============  =============  =============

The outputs read worse in the model because the block's own timing credits
the clock path that the launching register shares with the budgets'
reference register, which the model cannot do. The read-back fails where
the model is more than 20 ps optimistic, and the worst case left is +12 ps
(``in_data`` and ``out_ready`` setup at typical).

Results
-------

The views and their read-back are listed below.

=====================  =======================================================
View                   Read-back
=====================  =======================================================
GDS                    one top cell, hibbing_etr, 3,856 x 964 µm as the
                       abstract; 0 µm² of Metal5 in the bands, none on
                       TopMetal2, all TopMetal1 inside the supply pins
LEF                    read by OpenROAD with the kit's LEF; 90 signal pins
                       (34 west and 34 east on Metal3, 20 south on Metal2, 2
                       south on Metal4), VDD and VSS on TopMetal1; placed in a
                       stand-in top with every pin connected
Liberty                6 models (func and shift at 3 corners), read by
                       OpenSTA and OpenROAD; comparison above
netlists               88,684 instances without fill; 231,195 with supplies,
                       every supply pin on its rail when linked against the
                       kit's LEF
SPEF and SDC           with the netlist: worst setup and hold within 5 ps of
                       the third pass's sign-off in both modes at all three
                       corners (func slow -1.7096 ns and -0.0883 ns)
scan description       8 chains, 8,051 registers, every one a scan flip-flop
                       of the netlist; chains 0 to 6 on core_clk, 7 on
                       link_clk, none inverting
port-register clocks   169 registers; late arrival 2.022 to 2.499 ns slow
                       (skew 477 ps), 0.916 to 1.187 ns fast (271 ps)
=====================  =======================================================

``make handoff`` took 18 minutes at two threads, 5 of them in the
extraction, and ended::

    PASS handoff: read-back of every view (806 s)

The port-register clocks above are timed with sign-off's SPEF. The
project's check-targets measured the same 169 registers on the same
database at 1.525 to 1.633 ns late at the slow corner (skew 108 ps). It
extracts with the flow's rules at nominal capacitance and without
sign-off's via resistance, and reads the kit's cell library, and at
``u_link_rx.ibuf_wdata[0]`` it gives 1.534 ns against 2.108 ns here. Its
figures in the third pass's record understate the insertion by about
0.5 ns and the skew fourfold.

The comparison with sign-off was made by a direct run of
``scripts/handoff.py`` with ``--signoff-report`` pointing at the third
pass's sign-off report, whose database hash matches. ``make handoff`` has no
sign-off run of its own in this build, so its summary says that the
comparison was not made.

The power runs gave 69.53 mW at typical (401 s, drop 0.155% on VDD and
0.172% on VSS in 571 s) and 56.74 mW at slow (392 s, drop 0.158% and
0.179% in 547 s)::

    PASS  power        4 of 4 items passed, 392 s
    PASS  ir           2 of 2 items passed, 547 s
    figures: power_mw=56.741

Failures seen on bad inputs
---------------------------

Two bad inputs were given to a run of ``func`` at the slow corner: rules
with every band moved 15 µm north, and a stand-in top whose input budget
counted from the block's pin instead of the reference register. Both were
caught::

    FAIL  func_slow_1p08V_125C in_data setup: the model is 2123 ps optimistic
    FAIL  GDS has 40904.097 um2 inside the reserved bands

A first attempt had moved the bands' east-west extent too, and the abstract
script stopped on it: ``the reserved bands do not span the die (15.000
3871.000)``.

Not checked
-----------

The abstract has no antenna figures, and the chip must add diodes at the
block's inputs. No router accessed the pins in the stand-in top, and no
LVS compared the netlist with supplies to the GDS. The models give the
reset ports a setup arc where the block bounds them by a maximum delay, so
that group is not compared. The models hold the slew of an sg13g2_buf_4 at
each input, and a chip driver with another slew changes the block's clock
tree delay, which the scalar arcs cannot follow. No project check holds the
block's drop to its 0.5% share, since sign-off's limit is 3%. These views
are of a database that is not signed off, and the final database will be
made again.
