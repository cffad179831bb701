Release 1.3: sign-off of the sequencer change
=============================================

The build of cde3cab (run record "Sequencer change: build and sign-off
from an empty folder", section "Build of cde3cab") had routed and closed
two ECO rounds, at -0.014 ns at the slow corner, when it was stopped early
in its third round. This run is ``make signoff SIGNOFF_FLAGS=--record
ECO_FIRST_ROUND=3 ECO_ROUNDS=4`` at eight threads in the project's
checkout at 4a8215e, on the build folder of that build, started at 12:16
on 2026-12-25. The commits after cde3cab change only the README, the run
records, the run table, the picture and ``signoff/pending``, none of them
a stage input. ``ECO_ROUNDS=4`` changes the ECO stage's stamp, so make
ran the ECO stage again, from round 3 on the ECO result of round 2 as
``ECO_FIRST_ROUND`` asks, and allowed a fourth round that was not needed.

How the database was made
-------------------------

- Synthesis and floorplan: made from an empty build folder by ``make
  signoff`` at 828c571. Their stamps are the same at cde3cab, whose RTL,
  constraints and floorplan scripts equal 828c571's.
- Placement, clock tree, global route, detailed route and ECO rounds 1
  and 2: made by make at cde3cab in one invocation.
- ECO round 3: made by make at 4a8215e, in this run.

Every stage therefore ran under ``make`` at eight threads on inputs equal
to those of cde3cab, in three invocations. A rebuild in one invocation is
described below.

ECO round 3
-----------

The round started from sign-off's extraction of round 2's result::

    start    fast_1p32V_m40C           4.905        0.000        0.051
    start    slow_1p08V_125C          -0.014       -0.021        0.205
    start    typ_1p20V_25C             3.192        0.000        0.115

It delayed two clock leaves with one skew buffer each
(clkbuf_leaf_338_core_clk_regs, eight registers, worst capture -0.014 to
+0.078 ns; clkbuf_leaf_410_core_clk_regs, two registers, -0.007 to
+0.088 ns). Hold, load and slew steps found nothing, and path search found
no setup path under the margin. It changed 2 cells, routed 7 nets again
with no marker in 8.3 minutes, and closed, by sign-off's extraction of
its result, at::

    end      fast_1p32V_m40C           4.905        0.000        0.051
    end      slow_1p08V_125C           0.001        0.000        0.205
    end      typ_1p20V_25C             3.192        0.000        0.115
    end      electrical                    0            0

Its estimate line after the edits read the same +0.001 ns at the slow
corner. The round, its report, GDS and extraction took 14 minutes
(12:16 to 12:30). Sign-off began at 12:31.

Runs
----

=====================================================  ==========  =======================================
Run                                                    Threads     Result
=====================================================  ==========  =======================================
``make signoff SIGNOFF_FLAGS=--record ...`` (above)    8           SIGNOFF PASS, 29 passed, 12:31 to 13:18
  then check-floorplan, -targets, -scan, -xprop,       1 to 4      every one PASS, 13:18 to 13:26
  -proofs (same make)
``make check-extra-rules SIGNOFF_JOBS=3``, beside it   3           862 rules, 0 markers, 3,603 s
``make check-electrical``, beside it                   4           PASS at every corner
``signoff run ... --release -j 8``, own --out          8           SIGNOFF PASS, 30 passed
``signoff run ... --only power,ir`` at the slow        3           power and ir pass at the slow corner
corner, own --out
``make handoff-views``                                 4           every view read back, 773 s
=====================================================  ==========  =======================================

The --release run wrote to ``build/signoff/release`` and the slow-corner
power run, with ``-D power_corner=slow_1p08V_125C``, to
``build/signoff/power_slow``, so that neither emptied the main run's
folder. ``make handoff-views`` was run in place of ``make handoff``, which would
compute the ECO stamp with the default ``ECO_ROUNDS`` and run the ECO
again from round 1. The rtl check took 2,809 s of the main run. Not
applicable: frozen, rebuilt, levels and faults, and record, which wrote
the 15 recorded figures to ``runs/signoff.csv``. The lock check passed
(2 of 2).

Verdict by mode and corner
--------------------------

Worst slack of sign-off's slack check, in ns:

=====  ================  ========  ========  ===========  ===========
Mode   Corner            Setup     Hold      Recovery     Removal
=====  ================  ========  ========  ===========  ===========
func   slow_1p08V_125C   +0.001    +0.205    +2.157       +1.712
func   typ_1p20V_25C     +3.192    +0.115    +4.538       +0.977
func   fast_1p32V_m40C   +4.905    +0.051    +5.881       +0.558
shift  slow_1p08V_125C   +17.532   +0.205    +14.946      none
shift  typ_1p20V_25C     +18.506   +0.115    +16.967      none
shift  fast_1p32V_m40C   +19.076   +0.051    +18.118      none
=====  ================  ========  ========  ===========  ===========

The worst setup path at the slow corner, +0.657 ps, runs from
u_bin_decoder.u_ctx_store.word_q[4] to u_ctx_store.mn_even_q[11], the
context store's initialization of a context from its m and n values. The
next two endpoints are fed by the same register (mn_odd_q[4] at +36 ps,
mn_odd_q[11] at +48 ps). From sign-off's endpoint table of the slow corner
(``sta.tsv`` of the timing check), 3 setup endpoints are within 50 ps, 10
within 100 ps and 56 within 200 ps of 17,153 (release 1.2: 1, 5 and 44).
At the fast corner, 22 hold endpoints of 17,105 are under 60 ps; the worst,
+0.0505 ns, ends at u_bin_decoder.u_ctx_file.g_entry[73].value[6] (scan
data from g_entry[82].value[0]). The shift mode has no removal item.

Other figures
-------------

::

    power        69.51 mW typ (clock 33.72, registers 26.24, logic 9.27, macros 0.29, leakage 0.02)
                 56.64 mW slow (clock 26.80, registers 21.87, logic 7.72, macros 0.25, leakage 0.10)
    ir           typ: VDD 0.160% (1.92 mV) at clkbuf_7_74__f_core_clk_regs, VSS 0.168% (2.01 mV) at place37636
                 slow: VDD 0.163% (1.76 mV) at clkbuf_7_74__f_core_clk_regs, VSS 0.165% (1.78 mV) at clkbuf_leaf_37_core_clk_regs
    clocks       clock-pin slew 64.8 ps at typ; port skew slow 46 ps (core_clk), 116 ps (link_clk)
    electrical   0 pins over at every corner; least slack: slew 0.232 of 0.595 ns and load 49.7 of 64 fF, both at macro pins
    routing      5.33 m of wire, 625,031 vias, 0 violations, 0 opens
    size         60,842 logic cells, 8,159 registers, 127,575 cells in all
    cell area    1.330 mm2
    coverage     97.6% of lines, 96.1% of branches
    bench        97.98 Mbin/s on the workload, 163.5 cycles a short slice

Project checks
--------------

The same ``make`` ran the project's checks after sign-off, and each
passed: ``make check-floorplan`` 46 of 46 on the placed database; ``make
check-targets`` 7 of 7 (starting utilization 52.3%, trunk 96.3% of
149,665 um on Metal4 and Metal5, 0 padding violations, 0 shapes in the
reserved bands, port-register insertion 1.606 to 1.650 ns at slow and
0.681 to 0.710 ns at fast, 75 spare groups within 346 um); ``make
check-scan`` (eight chains, 8,153 registers, every pattern at scan_out
after its chain's length); ``make check-xprop`` (7,877 output samples
after both resets, none unknown); ``make check-proofs`` (queue, push,
step_hot and counters proved by induction).

``make check-electrical`` on the same extraction::

    PASS electrical_margin share 0.9 drivers 88423 worst_load 82.6% u_bin_decoder.u_ctx_store.u_ctx1.u_macro_198/L_LO slew_over 0 load_over 0 slow_1p08V_125C
    PASS electrical_margin share 0.9 drivers 88423 worst_load 73.9% u_bin_decoder.u_ctx_store.u_ctx1.u_macro_198/L_LO slew_over 0 load_over 0 typ_1p20V_25C
    PASS electrical_margin share 0.9 drivers 88423 worst_load 65.2% fanout51517/X slew_over 0 load_over 0 fast_1p32V_m40C

The extra DRC rules (``make check-extra-rules``, the kit's 862 extra
KLayout rules on the final GDS) left no marker; density was not checked.

Hand-off
--------

``make handoff-views`` (4 threads, 773 s) wrote every view of this
database and read each back::

    sign-off comparison: worst setup and hold of the views within 5 ps of build/signoff/hibbing_etr/report.json
    PASS handoff: read-back of every view (773 s)

In func the model reads 3 to 100 ps worse than the block at every port
group and corner (in_ready setup at slow the most), and never better. The
clock arrivals, insertion delays, link port register arrivals and the
differences by port group are in the integration notes. The link port
registers' late arrivals now spread by 46 ps at the slow corner, against
394 ps in release 1.2.

--release run
-------------

``signoff run signoff/hibbing_etr.toml --release -j 8 --out
build/signoff/release`` ran from 13:45 to 14:38 beside the hand-off and
the slow-corner power run, and ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hibbing_etr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check compared the 17 figures with ``runs/signoff.csv`` as the
main run wrote it, and found every one within 2%. Its rtl check took
3,147 s. The README's release 1.3 is the database of this run and of the
main run, and the tag v1.3 marks the commit that records them.

Rebuild from an empty folder
----------------------------

To show that ``make`` alone makes this database from committed files,
``make eco`` of 8ea82bb (the release 1.3 commit) ran from an empty build
folder in a work tree of its own, at eight threads, from 14:41 to 17:06
(2 hours 25 minutes; detailed route and its antenna rounds ended at
16:08, and the three ECO rounds took 54 minutes). Synthesis netlist,
floorplan, placement, clock-tree, global-route and routed databases, and
the ECO result's DEF, database and netlist have the same SHA-256 as the
signed-off build's. The ECO reports of all three rounds are the same apart
from their minutes. The GDS and the SPEF differ only in time stamps: the
SPEF bodies after the header are equal, and KLayout's LayoutDiff finds the
two GDS files identical. Each round of the rebuild ran in one invocation,
so the signed-off database is what the default ``ECO_ROUNDS`` (3) gives.

Picture
-------

``runs/routed.png`` is redrawn from this database (``6_final.def`` of the
flow's eco variant) by ``klayout -zz -r scripts/layout_picture.py``.

Not checked
-----------

- The setup margin at sign-off is 0.657 ps at the slow corner. It passes
  sign-off's bar of zero with the 5% OCV and 0.25 ns uncertainty of the
  specification, but no further round was run to widen it.
- The rebuild from an empty folder (below) was compared with the
  signed-off database, not signed off itself.
- Density was not checked by either drc run (sign-off's note).
- Why the link port registers' skew fell from 394 ps to 46 ps between
  the two releases was not traced.
