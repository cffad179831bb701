ECO on the routed 438f8a9: antenna diodes, useful skew, zero margin
===================================================================

The routed database of 438f8a9 read -0.327 ns at sign-off's slack check
before any ECO, with 7 of 17,159 endpoints missing (place-margin). The ECO
of ``flow/eco.tcl`` as it stood (4400f11) ran on it first, in a work area
of its own at eight threads, and made setup worse by its own estimate::

    start    slow_1p08V_125C     -0.327       -0.719
    estimate slow_1p08V_125C     -0.273      -36.196
    repair   changed_cells 168  movable_cells 168  rerouted_nets 401

It was stopped in detailed routing. Three causes were found on that
database, each with a probe that ran the ECO's repair part alone from the
same start (about 8 minutes at two threads each).

Antenna diodes and the fanout limit
-----------------------------------

Design repair found 20 fanout violations and inserted 37 buffers in 25
nets before hold and setup repair, and setup repair then started from 115
missed endpoints instead of 7. The nets over the limit were those that the
route stage's antenna repair had hung diodes on, for example ``place47832``
with 35 loads, of which 34 are ``ANTENNA_*`` cells. Sign-off counts no
antenna diode against the fanout limit of 8, and its electrical check
passed on the same database. The ECO now holds every net that is over the
limit only by its diodes (20 nets here) from design repair, and setup is
then unchanged by it (-0.327 ns, TNS -0.719 ns).

Useful skew at the clock leaves
-------------------------------

The missed endpoints were look-ahead registers behind the look-ahead clock
gate, and two others. The gate hangs on the tree builder's macro tree,
which splits from the register tree at the clock port, and its registers
took their clock 0.33 ns before the walk registers that feed them, while
the paths that they launch had 0.45 ns to spare (run record "Clock tree
trials: buffer distance and macro clustering" gives the two trees). The
ECO now takes the cell that drives the clock pin of each register that
misses setup and puts sg13g2_buf_16 cells ahead of its clock input, one at
a time, while the next one raises the worse of the captured and launched
setup slack of its registers and their data, reset and enable pins keep the
hold margin. A first version that delayed the whole look-ahead gate (41
registers) stopped after three buffers at -0.029 ns, with the launched paths
at +0.123 ns. At the leaves, on the routed 438f8a9::

    skew_leaf clkbuf_3_1__f_..._ahead_clk registers 5 buffers 4  captured -0.327 to 0.054  launched 1.938 to 1.517  hold 0.477 to 0.285
    skew_leaf clkbuf_3_4__f_..._ahead_clk registers 5 buffers 2  captured -0.108 to 0.073  launched 1.025 to 0.825  hold 0.469 to 0.380
    skew_leaf clkbuf_3_3__f_..._ahead_clk registers 5 buffers 1  captured -0.061 to 0.032  launched 1.553 to 1.450  hold 0.509 to 0.462
    skew_leaf clkbuf_leaf_269_core_clk_regs registers 7 buffers 1  captured -0.029 to 0.070  launched 0.776 to 0.667  hold 0.650 to 0.604
    skew_leaf clkbuf_leaf_150_core_clk_regs registers 8 buffers 1  captured -0.026 to 0.077  launched 5.334 to 5.221  hold 0.391 to 0.391

A second pass found no leaf left to move. Hold repair then inserted 11
buffers in the probe and 13 in the run below, with no setup endpoint
found under zero after it. Right after the skew buffers, and before hold
repair, the ECO's per-corner figure read -6.4 ns at the slow corner while
``report_checks`` showed no violated path; the figure after hold repair was
normal. The cause was not traced.

Setup repair toward zero
------------------------

The resizer estimates each net that it changes from the global route,
which reads slower than sign-off's extraction, so repair toward the
stage's 0.05 ns margin made the ECO's estimate worse. From the same start
after the skew step (-0.029 ns, 14 endpoints under the margin):

=============================  ==========  ==========
Setup repair                   WNS (ns)    TNS (ns)
=============================  ==========  ==========
margin 0.05 ns, every move     -0.188      -6.309
margin 0.05 ns, sizing only    -0.172      -3.987
margin 0, sizing only          -0.046      -0.144
margin 0, every move           -0.009      -0.009
=============================  ==========  ==========

The ECO now repairs toward zero (``ETR_ECO_SETUP_MARGIN`` in the flow
settings). With the leaf skew the repair found no endpoint below zero.

Run
---

``make eco`` with these changes (324f6ff) then ran on the same routed
database at eight threads, followed by ``signoff run
signoff/hibbing_etr.toml -j 8 --record``. The ECO changed 31 cells and
routed 84 nets again (design repair inserted 2 buffers for capacitance,
hold repair 13), left 0 router markers and 0 antenna nets, and took 17.2
minutes. Its closing figures, with sign-off's extraction of its
result::

    end      fast_1p32V_m40C    4.874    0.000    0.052
    end      slow_1p08V_125C    0.003    0.000    0.162
    end      typ_1p20V_25C      3.125    0.000    0.099

Sign-off's slack check agreed: the worst setup endpoint at the slow corner
is ``u_bin_decoder.u_bits.bits[24]`` from ``u_ctx_file.table1[0]`` at
+0.0029 ns, and hold is at least +0.162 ns there. The slack check still
failed on one item, the pending row of the earlier miss ("nothing fails
under the pending row hibbing_etr:slack: remove the row"), which is now
removed.

Not checked
-----------

The stages before the ECO of this database ran at four threads (placement,
clock tree and global route) and eight (detailed route and finish). The
release run rebuilt the flow from an empty build at eight threads and wrote
the same routed and ECO DEF, byte for byte (run record "Release run").
