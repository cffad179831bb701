Release 1.2: sign-off of the third build
========================================

The third build of release 1.2 (run record "Release 1.2: third build,
setup repaired after the clock-tree stage's hold repair") ended its ECO in
one round, and its sign-off was stopped unfinished. This run is ``make
signoff SIGNOFF_FLAGS=--record`` at eight threads in the project's checkout
at c9bd2ef, on the build folder of that build, started at 16:12 on
2026-12-24. The commits after 226d98b change only the README, the run
records, the run table and ``signoff/pending``, none of them a stage input,
so make kept every stage by its stamp and began at sign-off. No stage ran
by hand.

How the database was made
-------------------------

- Synthesis, floorplan and placement: made from an empty build folder by
  ``make signoff`` at 19a4e58 (second build). Their stamps are the same at
  c9bd2ef, and the placed database's hash equals CI's empty run on 3c9ff44.
- Clock tree, global route and detailed route: made by make at 6ee2837.
- ECO: made by make at 226d98b, one round.

Every stage therefore ran under ``make`` at eight threads on inputs equal
to those of c9bd2ef, though not within one invocation from an empty
folder. The first build of release 1.2 ran from an empty folder, with its
third ECO round resumed by ``make eco ECO_FIRST_ROUND=3`` (run record
"Release 1.2: spare cells from an empty build"), and its database is gone.

Runs
----

=====================================================  ==========  ======================================
Run                                                    Threads     Result
=====================================================  ==========  ======================================
``make signoff SIGNOFF_FLAGS=--record``                8           SIGNOFF PASS, 29 passed, 2 h 36 min
  then check-floorplan, -targets, -scan, -xprop,       1 to 4      every one PASS, 13 min
  -proofs (same make)
``signoff run ... --release -j 4``, beside it          4           SIGNOFF PASS, 30 passed
``make check-extra-rules SIGNOFF_JOBS=3``, beside it   3           862 rules, 0 markers, 8,183 s
``signoff run ... --only power,ir -D power_corner=``    4           power and ir pass at the slow corner
``slow_1p08V_125C``
``make handoff``                                       4           every view read back, 1,840 s
``make check-electrical``                              4           slow FAIL (slew), typ and fast PASS
=====================================================  ==========  ======================================

The three sign-off runs shared the 15 cores. The rtl check took 9,110 s
of the main run, most of its length. Not applicable in both runs: frozen,
rebuilt, levels and faults; record in the main run, which wrote
``runs/signoff.csv``, and the --release run then compared its 17 figures
with that file (17 of 17 within 2%). The lock check passed (2 of 2).

Verdict by mode and corner
--------------------------

Worst slack of sign-off's slack check, in ns:

=====  ================  ========  ========  ===========  ===========
Mode   Corner            Setup     Hold      Recovery     Removal
=====  ================  ========  ========  ===========  ===========
func   slow_1p08V_125C   +0.041    +0.206    +3.124       +1.594
func   typ_1p20V_25C     +3.155    +0.109    +5.125       +0.898
func   fast_1p32V_m40C   +4.903    +0.050    +6.236       +0.518
shift  slow_1p08V_125C   +18.162   +0.206    +15.820      none
shift  typ_1p20V_25C     +18.888   +0.109    +17.412      none
shift  fast_1p32V_m40C   +19.305   +0.050    +18.307      none
=====  ================  ========  ========  ===========  ===========

The worst setup path at the slow corner runs from
u_bin_decoder.u_ctx_file.table1[3] to u_bin_decoder.u_engine.range_q[8],
the bin loop, as at global route. The worst hold at the fast corner ends
at u_bin_decoder.u_ctx_file.g_entry[37].value[2] (scan data from
u_control.walk_q[118]). The shift mode has no removal item. Sign-off's
recorded setup figure for shift takes the recovery check, which binds
there.

From sign-off's endpoint table of the slow corner (``sta.tsv`` of the
timing check), 1 setup endpoint is within 50 ps, 5 within 100 ps and 44
within 200 ps of 17,160. At the fast corner, 28 hold endpoints are under
60 ps.

Other figures
-------------

::

    power        69.76 mW typ (clock 33.86, registers 26.26, logic 9.36, macros 0.29, leakage 0.02)
                 56.86 mW slow (clock 26.93, registers 21.89, logic 7.80, macros 0.25, leakage 0.10)
    ir           typ: VDD 0.159% (1.91 mV) at delaybuf_129_core_clk, VSS 0.166% (1.99 mV) at place46971
                 slow: VDD 0.159% (1.72 mV) at clkbuf_4_1_0_core_clk, VSS 0.165% (1.78 mV) at place46971
    clocks       clock-pin slew 56.1 ps at typ; port skew slow 109 ps (core_clk), 249 ps (link_clk)
    routing      5.38 m of wire, 628,512 vias, 0 violations, 0 opens
    size         60,474 logic cells, 8,163 registers, 126,843 cells in all
    cell area    1.333 mm2

Electrical margin
-----------------

Sign-off reports the pin of least slack to each limit. At the slow corner
the slew item reads::

    slew/func/slow_1p08V_125C | 0 pins over; worst _232707_/C 2.274 ns (at most 2.507)

Every standard-cell input has the same limit (2.5074 ns), so this pin is
also the worst share of its limit among them: 90.7%, over the aim of 90%.
It is the C input of an sg13g2_nor4_1 driven by another sg13g2_nor4_1,
_232672_, whose output carries 87.0 fF at 1.85 ns of delay, a weak pull-up
on a long net. The ECO's load step judges loads, not slews, so it did not
see this driver (its load is 29% of the 300 fF limit). At the typical and
fast corners the least-slack slew pins are macro inputs at 48% and 53% of
their limits.

The capacitance item's least-slack pin is a macro output,
u_ibuf.u_macro/B_DOUT[26], at 34.5 of 64 fF (54%) at the slow corner.

The new ``make check-electrical`` (``scripts/electrical_margin.tcl``) reads
sign-off's extraction of the ECO result at each corner in an OpenROAD
session of its own. It judges slews against a design limit of 90% of the
standard cells' 2.5074 ns, and each standard-cell driver's load against
its own Liberty limit::

    FAIL electrical_margin share 0.9 drivers 88323 worst_load 84.8% u_nbr2.rdata\[21\]$_DFF_P_/Q slew_over 2 load_over 0 slow_1p08V_125C
    PASS electrical_margin share 0.9 drivers 88323 worst_load 76.3% u_nbr2.rdata\[21\]$_DFF_P_/Q slew_over 0 load_over 0 typ_1p20V_25C
    PASS electrical_margin share 0.9 drivers 88323 worst_load 67.8% u_nbr2.rdata\[21\]$_DFF_P_/Q slew_over 0 load_over 0 fast_1p32V_m40C

The two slews over the share at the slow corner are both ends of the
nor4_1 net above (2.28 ns against 2.26 ns). The largest load is an
sg13g2_sdfrbpq_1 output in the south neighbor macro's read register with
254.4 fF of 300 fF, then an sg13g2_buf_1 at 244.7 fF (81.6%). The check
also failed, with no result at any corner, on a database path that does
not exist. A first version that judged loads against a design limit of
270 fF listed strong buffers and an input port whose own limits are
larger, and was replaced before it was used for a figure.

Hand-off
--------

``make handoff`` (4 threads, 1,840 s) wrote every view of this database
and read each back::

    sign-off comparison: worst setup and hold of the views within 5 ps of build/signoff/hibbing_etr/report.json
    PASS handoff: read-back of every view (1840 s)

In func the model reads 2 to 116 ps worse than the block at every port
group and corner (in_ready setup at slow the most), and never better. The
clock arrivals, insertion delays, link port register arrivals and the
differences by port group are in the integration notes.

Picture
-------

``runs/routed.png`` is redrawn from this database (``6_final.def`` of the
flow's eco variant) by ``klayout -zz -r scripts/layout_picture.py``. It is
byte for byte the picture of the third build's record, since the database
is the same.

Not checked
-----------

- Density was not checked by either drc run (sign-off's note).
- Macro pins are judged by ``make check-electrical`` at their own
  limits, not at 90% of them; sign-off's least-slack items put them at
  48% (typical) and 53% (fast), and at the slow corner their slack is
  larger than the nor4_1 pin's.
- ``make check-electrical`` runs outside ``make signoff``.
- Whether sign-off and the --release run, run side by side, would give
  the same times alone was not tried.
