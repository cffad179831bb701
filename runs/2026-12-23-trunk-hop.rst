Clock gate buffers facing their gates, held ECO route
=====================================================

The clock trunk share of the release was 92.8% against the 95% of the
specification, 94.4% on its routed database before the ECO (run record
"Clock trunk share by net"). Two causes were read from that database, and
each got a fix. The stages from the clock tree on then ran again on the
release's placement database, and the ECO in rounds.

Causes
------

A scratch script over the trunk walk of ``scripts/measure_layout.py``
split the wire below Metal4 of the routed 438f8a9 by driver and load:

==========================================  =====  ==========  ===============
Trunk nets, driver to loads                 Nets   Pins        Below Metal4
==========================================  =====  ==========  ===============
clock gate to its own buffer (gate hops)    378    756         3,712 um
tree buffer to tree buffers                 477    2,048       3,357 um
tree buffer to clock gates                  93     443         1,237 um
others                                      31     141         203 um
==========================================  =====  ==========  ===============

A gate hop carried 9.8 um below Metal4 on average. sg13g2_slgcp_1 has its
output GCLK at its right edge (x 7.445 to 7.84 of 8.16 um) and
sg13g2_buf_16 its input A near its right edge (x 10.26 to 11.44 of 12 um),
so a buffer abutted on the gate's right in the gate's own orientation had
its input 10.6 um from the gate's output, and the router ran that on
Metal2 and Metal3. The guides of the other nets lay on Metal4 and Metal5
outside the pins' gcells; their wire below Metal4 is pin access inside the
pins' gcells, about 6 um a pin on the worst nets.

The ECO's detailed route moved trunk wire that it was not asked to route:
284 trunk nets changed, with 2,351 um more below Metal4.

Fixes
-----

- The clock gate takes its row's orientation, and its buffer, abutted on
  its right, the mirror of it about the vertical axis, which puts A 0.9 um
  from GCLK. Two forms were run: in 228be0c both ``clock_gates.tcl``, before
  the tree, and ``tree.tcl``, after it, turn the pair; in a trial form, on
  a branch that was not merged, only ``tree.tcl`` does, so that the tree
  builder sees the sinks as before.
- The ECO's detailed route runs in a scratch session read from the DEF
  (``flow/held.tcl``, ``flow/held_route.tcl``), in which the clock nets
  above the leaf level are special nets with their wire as special wire,
  which the router keeps fixed. The nets whose routing that session changed
  are taken from its DEF into the database by a small DEF route reader.
- The ECO runs in rounds: a round whose result, by sign-off's extraction,
  still misses timing or an electrical limit is followed by another on its
  result (``ECO_ROUNDS`` 2, ``scripts/eco_met.py``).

Held route
----------

The DEF route reader was checked on the routed 438f8a9: 240 nets lost
their wire and got it back from the route stage's DEF, and the written DEF
gave the same lines for all 240. A first form held every routed net. On
the same database, with those 240 nets open, the held nets' lines in the
DEF were identical before and after (88,518 nets), and the routed nets'
wire grew from 19,972 to 20,411 um, but 20 Metal2 spacing markers against
held wire were left after 13 iterations (960 s at four threads). In the
ECO of the release database that form left 43 markers in pass 0 and 40 in
pass 1, since a new route could push no neighbour aside, and it was
stopped. The form taken holds only the trunk, gate-hop and other clock nets
above the leaf level (976 to 1,009 nets), and lets the router change any
other net as in the ECO's own session.

Runs
----

Each run started from a copy of the release build folder, so that
synthesis, floorplan and placement were not run again (their stamps
matched). Figures are at the slow corner, hold at the fast corner; global
route was read by a separate session with the calibrated parasitics as in
the place-margin record; "routed" is sign-off's extraction at the ECO's
start; trunk share is ``make check-targets`` (or the same walk on the
routed database before the ECO).

======================  ================  ================  ================
Item                    Release route,    228be0c           Trial form
                        ECO of e924f3a    (both scripts)    (tree.tcl only)
======================  ================  ================  ================
tree                    release tree      669 trunk nets,   release tree
                                          294 gate hops
global route            -0.636 ns,        -0.760 ns,        -0.632 ns,
                        TNS -232.3        TNS -247.9        TNS -237.1
routed                  -0.327 ns,        -0.236 ns,        -0.304 ns,
                        hold +0.028       hold +0.014       hold +0.036
trunk share, routed     94.4%             96.2% of          96.0% of
                                          145,802 um        148,471 um
gate hops below Metal4  3,712 um          1,108 um          1,138 um
ECO round 1             31 cells, 84      53 cells, 137     53 cells, 129
                        nets, 9 skew      nets, 24 skew     nets, 32 skew
                        buffers           buffers           buffers
round 1 held route      976 held, 177     952 held, 451     961 held, 442
                        changed, then 1   changed, then 1   changed, then 1
                        marker, 31 nets,  marker, 31 nets,  marker, 31 nets,
                        0 markers         0 markers         0 markers
round 1 end             +0.002 ns,        -0.003 ns,        -0.020 ns,
                        hold +0.051       hold +0.049       hold +0.033
round 2                 not needed        3 cells, 6 nets,  7 cells, 14
                                          2 skew buffers;   nets, 6 skew
                                          +0.011 ns, hold   buffers; +0.005
                                          +0.050            ns, hold +0.049
trunk share, final      94.3% of          96.1% of          95.8% of
                        151,529 um        146,656 um        149,617 um
======================  ================  ================  ================

The release database with the held ECO route ran at four threads and shows
the hold alone: the share after the ECO is that of the route before it,
and its timing equals the release's within 1 ps. 228be0c ran at eight
threads. Its round 1 was estimated at +0.008 ns after repair, and read
-0.003 ns (one endpoint) by sign-off's extraction of the routed result;
round 2 closed it. Its trunk wire below Metal4 after round 2 is 5,753 um:
3,725 um in 919 nets with at most 20 um each and 2,028 um in 70 nets with
more, the worst a gated-clock root in the CAVLC lane with 67.4 um.

The trial form ran at eight threads, both rounds under ``make eco`` with
the rounds in the Makefile, and was stopped before sign-off.

The tree of 228be0c differs from the release's, since the tree builder saw
the turned pairs, and its global route read 0.12 ns worse, from front-end
window paths whose launching registers were clocked 0.24 ns after the
capturing ones. The routed database read better than the release's. The
trial form keeps the release tree and global-route slack.

Sign-off
--------

On the result of round 2 of 228be0c, with the flow files of e842a3d,
``signoff run signoff/hibbing_etr.toml -j 8 --record`` passed, and then
``signoff run signoff/hibbing_etr.toml --release -j 6`` ran with an output
folder of its own::

    PASS  slack        39 of 39 items passed, 201 s
    PASS  rtl          6 of 6 items passed
    SIGNOFF PASS hibbing_etr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... cell_area_um2=1.3124e+06 wire_length_um=5.4324e+06 power_mw=69.476
             setup_slack_ns=0.011096 hold_slack_ns=0.05016 timed_endpoints=40724

The ``--release`` run passed too::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hibbing_etr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Worst setup is ``u_bin_decoder.u_bits.bits[30]`` from
``u_ctx_file.table1[0]`` at +0.011 ns (slow, func); hold +0.050 ns at the
fast corner; clock-pin slew 57.3 ps at typical; worst load 298.3 fF against
300 fF at slow; IR 0.145% (VDD) and 0.152% (VSS) at typical; power 69.48 mW
at typical and 56.62 mW at slow (``--only power,ir`` at the slow corner).
An OpenSTA session with sign-off's extraction of the slow corner counts 26
endpoints within 50 ps.

Project checks on the same database: check-targets 6 of 6 (trunk share
96.1%, port registers slow 1.621 to 1.964 ns, skew 342 ps, fast 0.686 to
0.877 ns, skew 192 ps), check-floorplan, scan shift through 8 chains of
8,157 registers, four-state run and both loop proofs passed.
``make handoff-views HANDOFF_THREADS=4`` wrote and read back every view
(625 s); the compared port groups are 3 to 103 ps pessimistic, none
optimistic.

Not checked
-----------

The stages of these runs reran from the clock tree on, on the release's
placement database, not from an empty build. The first ECO round of
228be0c ran under ``make eco`` with the one-round recipe and its second
round by the same commands outside make, before the rounds were in the
Makefile. After the runs, 8a83dba changed comments of ``flow/held.tcl`` and
removed an unused procedure from it; the flow was not run again after that.
``scripts/eco_met.py`` was seen to exit 2 on an unparsed line, a missing
report and a report without closing figures, and 1 on round 1 of 228be0c.
