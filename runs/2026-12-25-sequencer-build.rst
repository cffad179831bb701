Sequencer change: build and sign-off from an empty folder
========================================================

The sequencer change of 828c571 (run record "Sequencer: parameter-set,
slice-header and status rules") changes the RTL, so the block was laid out
again. The machine had been replaced, so the build folder was empty. This
run is one ``make signoff SIGNOFF_FLAGS=--record`` at eight threads in the
project's checkout, started at 06:19 on 2026-12-25 on 828c571. Every stage
ran from synthesis to the ECO in that invocation, and sign-off read the
tests and bench data of 01a3eeb, committed while the route ran. The flow is
that of v1.2 with the ECO's slew step (965b8d8, 51c7f08), which ran here
for the first time in a build.

Stages
------

===================  ========  ==========================================================
Stage                Ended     Result
===================  ========  ==========================================================
Synthesis            06:21     127,583 cells (release 1.2: 126,851)
Floorplan            06:22     spares placed and fixed
Placement            06:40     86,406 cells, 1.217 mm2, +0.232 ns after repair, TNS 0
Clock tree           06:48     +0.258 ns after the setup repair that follows hold repair
Global route         06:52     0 overflow, -0.474 ns, TNS -47.7 ns, 383 endpoints
Detailed route       08:15     0 violations, 5.32 m of wire, two antenna rounds
Finish               08:21     GDS and reports
ECO, two rounds      09:10     +0.012 ns slow setup, 0.048 ns fast hold (flow constraints)
===================  ========  ==========================================================

- Placement: the stage's repair reached +0.232 ns, 0.018 ns short of its
  0.25 ns margin (release 1.2: +0.239 ns).
- Clock tree: the setup repair before the hold repair ended at +0.025 ns.
  The hold repair on the trial global route found 424 endpoints and
  inserted 603 buffers in 188 s, ending at +0.050 ns. Its iteration count
  went past the bound of 400 again, to about 430. Its legalization moved
  cells by 49.6 um at most, and setup read +0.020 ns after it, so the
  setup repair that follows (aim 0.30 ns) started from there and ended at
  +0.258 ns with 3 endpoints below the aim. The stage took 8 minutes
  (release 1.2's third build: 62 minutes, 515 buffers in 3,308 s, and
  -3.9 ns after legalization).
- Global route: Metal2 51.2%, Metal3 43.6%, 6.94 m of wire. The stage's
  hold repair added 24 buffers. ``scripts/stage_slack.py`` read::

      stage_slack  global_route  slow  wns -0.474 ns  tns -47.7 ns  endpoints 383
        -0.474  u_front_end.window[90]$_DFF_PN0_/Q -> u_sequencer.zeros[0]$_DFFE_PN0P_/D
        -0.421  u_cavlc_encoder.u_dispatch.first_position[0]$_DFFE_PP_/Q -> u_cavlc_encoder.u_dispatch.second_position[4]$_DFFE_PP_/D
        -0.409  u_bin_decoder.u_control.walk_q[591]$_DFFE_PN0P_/Q -> u_bin_decoder.u_control.ahead11_q[1]$_DFF_PN0_/D

- Detailed route: 23,944, 12,800, 11,429, 300 and 61 violations after
  the first five iterations, then 0 (3,173 s). The antenna check found
  143 violations, and two repair rounds left none.

ECO
---

Sign-off's extraction of the routed database read at the ECO's start::

    start    fast_1p32V_m40C           4.936        0.000        0.044
    start    slow_1p08V_125C          -0.205       -0.722        0.201
    start    typ_1p20V_25C             3.155        0.000        0.096

The first round delayed five clock leaves with 7 skew buffers (the worst
capture went from -0.205 to +0.074 ns). The load and slew steps found no
driver above 88% of its limits, and path search found no setup path under
the margin, so the setup repair was skipped. It changed 37 cells, routed
106 nets again and closed at -0.007 ns slow (TNS -0.007 ns), so a second
round ran on its result. That round changed 3 cells, routed 6 nets and
closed at::

    end      fast_1p32V_m40C           4.956        0.000        0.048
    end      slow_1p08V_125C           0.012        0.000        0.216
    end      typ_1p20V_25C             3.257        0.000        0.113
    end      electrical                    0            0

The two rounds took 49 minutes with their extractions. ``make
check-electrical`` on the result passed at every corner, with the worst
load at 82.6% of its limit at slow (place38964/X, an sg13g2_buf_1 with
247.8 fF), 74.8% at typical and 67.1% at fast, and no slew above 90%.

Sign-off
--------

Sign-off ran from 09:11 to 10:51 (1 hour 40 minutes, of which the rtl
check took 6,015 s) and ended::

    SIGNOFF FAIL hibbing_etr (not signed off): 28 passed; failed: crossings;
    not applicable: frozen, rebuilt, levels, faults, record
    FAIL  crossings    5 of 6 items passed, 214 s
        fail reset/core_rst_n: link_rst_n to u_link_reset.stage1: stage 1 of 2
        (u_link_reset.stage1) must feed one flip-flop of its own clock and nothing
        else, and feeds scan_out[7], u_link_reset.stage2

Every other check passed. Its main figures:

=======================================  ==========================  ==========================
Figure                                   Release 1.2 (c9bd2ef)       This build (828c571)
=======================================  ==========================  ==========================
Setup, func, slow                        +0.041 ns                   +0.012 ns
Hold, func, fast                         +0.050 ns                   +0.046 ns
Setup, func, typical and fast            +3.155 and +4.903 ns        +3.257 and +4.956 ns
Setup, shift, slow                       +18.162 ns                  +15.960 ns
Endpoints within 50 and 200 ps, slow     1 and 44                    3 and 25
Power, typical, workload                 69.76 mW                    69.02 mW
Clock, registers, logic (typical)        33.86, 26.26, 9.36 mW       33.26, 26.24, 9.24 mW
IR drop, typical, VDD and VSS            0.159% and 0.166%           0.155% and 0.171%
Cell area                                1.333 mm2                   1.325 mm2
Synthesized cells, logic cells           126,843 and 60,474          127,575 and 60,842
Coverage, lines and branches             passed                      97.6% and 96.1%
Throughput on the workload               97.95 Mbin/s                97.98 Mbin/s
=======================================  ==========================  ==========================

The worst setup path at slow runs from u_front_end.window[92] to
u_sequencer.field_step[2]. Because sign-off failed, make stopped there,
and the project checks that ``make signoff`` runs after it did not run.
``--record`` wrote the failed run's figures to ``runs/signoff.csv``. That
file was put back to release 1.2's figures, since it holds the last
sign-off that passed.

Cause
-----

``flow/scan_stitch.tcl`` runs twice: in name order ahead of global
placement, and in location order after it. A register whose output feeds
only another register's D input is kept in front of that register, so
that no chain ends on a synchronizer's first stage. In the second run the
first run's chains were still connected, so every such output also fed a
scan input, no pair was found, and every synchronizer was ordered by
location alone. Chain 7 ran u_link_reset.stage2, stage1, scan_out[7] in
this build, and earlier builds escaped it by the order of their placement.
cde3cab leaves the scan path (scan inputs, scan_out ports and their
buffers) out of that count. Both runs of the stitch, with no placement
between them, on this build's database ahead of global placement left 84
first stages feeding two registers with the earlier code, and none with
cde3cab.

Build of cde3cab
----------------

``make signoff SIGNOFF_FLAGS=--record`` on cde3cab started at 09:28 in a
work tree of its own, on a copy of this build's folder, so make kept
synthesis and floorplan by their stamps and ran every stage from placement
on. Placement gave +0.219 ns after repair, and in the placed database
u_link_reset.stage1 feeds stage2's D and scan input alone. The clock-tree
stage's hold repair inserted 647 buffers in 191 s, and its setup repair
reached +0.300 ns. Global route had no overflow, and
``scripts/stage_slack.py`` read -0.708 ns, TNS -65.8 ns, 576 endpoints,
worst u_front_end.window[91] to u_sequencer.zeros[0]. The detailed route
reached 0 violations in 2,574 s, and the route stage ended at 11:06.
``make check-floorplan`` on its placed database passed (46 of 46).
Sign-off's extraction of the routed database read at the ECO's start::

    start    fast_1p32V_m40C           4.912        0.000        0.038
    start    slow_1p08V_125C          -0.598       -6.771        0.195
    start    typ_1p20V_25C             2.971        0.000        0.108
    start    electrical                    0            2

The first round delayed seven clock leaves with 23 skew buffers, found a
setup path under the margin and ran the setup repair, and its estimate line
then read -1.107 ns (TNS -47.1 ns) at slow. That line is OpenSTA's
incremental worst slack after the round's edits, which was not compared
with path search here. The round changed 104 cells, routed 243 nets again
and closed, by sign-off's extraction of its result, at::

    end      fast_1p32V_m40C           4.972        0.000        0.051
    end      slow_1p08V_125C          -0.281       -1.743        0.205
    end      typ_1p20V_25C             3.084        0.000        0.115
    end      electrical                    0            0

so the estimate line was 0.83 ns worse than the extraction. The second
round changed the result again, routed it with no marker and closed at::

    end      fast_1p32V_m40C           4.905        0.000        0.051
    end      slow_1p08V_125C          -0.014       -0.021        0.205
    end      typ_1p20V_25C             3.192        0.000        0.115
    end      electrical                    0            0

A third round had started on that result when the run was stopped at
11:54, at the end of the session, so this build has no ECO result that
meets timing and no sign-off. Make reruns the ECO from its first round
when it is next invoked, since the ECO stage left no done mark.

Picture
-------

``runs/routed.png`` is the ECO result of this run (``6_final.def`` of the
flow's eco variant), drawn by ``klayout -zz -r scripts/layout_picture.py``.

Not checked
-----------

- The build of cde3cab did not reach a sign-off verdict in this session.
- The project checks (check-floorplan, check-targets, check-scan,
  check-xprop, check-proofs), the --release run, the hand-off views and
  the extra DRC rules did not run on this build's database.
- The stitch fix was run on one database ahead of global placement, not
  through a whole build to sign-off.
- Why the clock-tree stage's hold repair took 188 s here against 3,308 s
  in release 1.2's third build was not traced.
