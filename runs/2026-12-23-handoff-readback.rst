Hand-off read-back: the clock pins of the timing model
======================================================

The read-back of the fourth pass's views failed on ``scan_in`` setup, with
the model 22 ps optimistic at the slow corner in both modes (hand-off
views of the fourth pass). The cause was the model's clock tree, and the
fix is in the way each model is written. These runs used the same ECO
database and sign-off extraction as that record, in a build of their own.
While tracing, ``scripts/handoff.py --mode func --corner slow_1p08V_125C``
ran in 143 to 150 s, and the block, the model's own session and the
stand-in top were timed by hand with ``report_checks -format
full_clock_expanded`` for single ports.

Cause
-----

The block times ``core_clk`` behind the sg13g2_buf_4 of its constraints.
OpenSTA counts the port net in the driver's delay, so the first clock
buffer sees no wire delay and a slew of 0.279 ns. The model had been
written without drivers, with only the buf_4's slew at each pin (0.270 ns
rising). OpenSTA then times the port net as a wire of its own, and the
first buffer gets a slower edge. The capture side of ``scan_in[0]`` in the
block and in the model's session, both derated, read::

    0.1628  0.2697  0.1979   8.5309 ^ core_clk (in)
            0.2793  0.0000   8.5309 ^ clkbuf_regs_0_core_clk/A (sg13g2_buf_16)
    0.0204  0.0425  0.1906   8.7215 ^ clkbuf_regs_0_core_clk/X (sg13g2_buf_16)

    0.1628  0.2697  0.0000   8.3330 ^ core_clk (in)
            0.3266  0.0270   8.3600 ^ clkbuf_regs_0_core_clk/A (sg13g2_buf_16)
    0.0204  0.0451  0.2055   8.5656 ^ clkbuf_regs_0_core_clk/X (sg13g2_buf_16)

From the pin to ``u_nbr0.rdata[41]$_DFF_P_/CLK`` the model's tree took
1.785 ns against the block's 1.742 ns behind its driver (early), 46 ps more
at nominal. The stand-in top's buf_4 into the model pin's lumped 0.1628 pF
takes 0.195 ns nominal, where the block's driver into the extracted net
takes 0.208 ns. In the top the capture clock therefore came 32 ps late,
which made every input on ``core_clk`` that much better in setup and worse
in hold. On ``link_clk`` the same effect was smaller. The nominal setup arc
of ``scan_in[0]`` (-0.379 ns) equals the model session's data path
(1.042 ns) less its clock tree (1.879 ns), both taken back to nominal from
the derated report, plus the library setup time (0.458 ns). The tool
therefore wrote what its own session timed.

The other suspects were ruled out from the same reports. The pad of
``scan_in[0]`` (0.155 ns) is the block's nominal minus derated slack
(0.259 ns) less the reference register's late shift (0.104 ns), so it holds
the data path's late derate, the capture clock's early derate and the net
derates. The block's port paths show ``clock reconvergence pessimism
0.0000``, so no credit was lost. Every model was written in an OpenROAD
session of its own with one corner's Liberty and SPEF. Six of the eight
``scan_in`` bits were 21 or 22 ps optimistic, ``scan_in[7]`` on
``link_clk`` 8 ps, and ``scan_in[3]``, whose port net carries 0.192 pF,
was 18 ps pessimistic. The group comparison saw only ``scan_in[0]``.

Fix
---

Each model is now written from the committed constraints of its mode as
they are, drivers included, so that its clock tree and input paths are
timed as in the block. A probe netlist written by the script then loads
each driver of the resolved constraints with the capacitance of its model
pin, and ``scripts/handoff_drivers.tcl`` times it in sta. That delay is
taken off every arc that holds it (clock tree path, clock-to-output, setup
and hold), since the chip times its own driver into the pin. The pads are
computed as before. At the slow corner the probe gave 0.195 ns at
``core_clk``, 0.151 ns at ``link_clk``, 0.010 ns at ``scan_in[0]`` and
0.226 ns at ``scan_in[3]`` (rising). The model's ``core_clk`` min clock
tree path went from 1.707 to 1.675 ns. An arc type that the adjustment
does not know now stops the script.

Results
-------

``make handoff-views HANDOFF_THREADS=4`` ended::

    sign-off comparison: worst setup and hold of the views within 5 ps of build/signoff/hibbing_etr/report.json
    PASS handoff: read-back of every view (880 s)

The table below gives the model minus the block in ``func`` at the slow
corner for each compared group (in ps, positive where the model is
optimistic), before and after the fix. ``shift`` gives the same figures.

==========  =============  =============  ============  ============
Group       Setup, before  Setup, after   Hold, before  Hold, after
==========  =============  =============  ============  ============
in_data     +10            -8             -26           -8
in_ready    -119           -101           +4            -14
out_data    -110           -91            -4            -22
out_ready   +8             -9             -26           -9
scan_in     +22            -10            -42           -10
scan_out    -78            -46            +0            -18
==========  =============  =============  ============  ============

Over both modes and all three corners the compared groups now lie between
-101 and -3 ps, against -119 to +22 ps before. Port by port at the slow
corner in ``func``, every input reads 8 to 21 ps worse in the model than in
the block, in setup and in hold.

The inputs read worse because the pads hold the derate of the block's own
buf_4, and the stand-in top derates its driver again (about 5% of 0.195 ns
at ``core_clk`` plus 5% of the data pin's driver, 21 ps for ``scan_in[3]``).
The outputs read worse in setup because the block's output budgets count
from the reference register's late arrival, while the stand-in top takes
its early arrival. The block's ``out_valid`` path is required at
``14.0391 ^ u_link_rx.ibuf_wdata[23]$_DFFE_PP_/CLK``, the period plus the
late 1.6941 ns, and the top subtracts 5.6 - 1.5327 ns. The 161 ps between
the two is offset by the 70 ps that the model's nominal clock-to-output arc
gives back, since the top does not derate the instance. The path shows no
reconvergence credit, so the shared clock path named in the third pass's
hand-off record is not the cause.

Failures seen on bad inputs
---------------------------

Two bad models were given to a run of ``func`` at the slow corner, by
calling the script with its model adjustment changed. Without the pads::

    FAIL  func_slow_1p08V_125C in_data setup: the model is 163 ps optimistic
    FAIL  func_slow_1p08V_125C scan_in setup: the model is 144 ps optimistic
    FAIL  func_slow_1p08V_125C scan_in hold: the model is 112 ps optimistic

With the drivers' delays left in the arcs::

    FAIL  func_slow_1p08V_125C in_data setup: the model is 140 ps optimistic
    FAIL  func_slow_1p08V_125C out_ready setup: the model is 110 ps optimistic
    FAIL  func_slow_1p08V_125C scan_out hold: the model is 133 ps optimistic

Both runs also listed the other optimistic groups and failed.

Not checked
-----------

The port-by-port figures were read only in ``func`` at the slow corner.
The read-back still compares only the worst port of each group. A chip
driver other than the sg13g2_buf_4 gives another delay into the pin and
another edge at the first clock buffer, which the scalar arcs cannot
follow. The views are of a database that is not signed off.
