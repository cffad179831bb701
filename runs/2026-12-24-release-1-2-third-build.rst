Release 1.2: third build, setup repaired after the clock-tree stage's hold repair
================================================================================

The second empty build of release 1.2 (run record "Release 1.2: second
empty build, with the ECO's load step") lost 4.2 ns of setup in the
clock-tree stage, whose hold repair moved the output buffer's pointer logic,
and was stopped in the ECO. This run is ``make signoff
SIGNOFF_FLAGS=--record`` at eight threads in a work tree of its own, on a
build folder that held the second build's synthesis, floorplan and
placement: first on the flow, RTL, constraints and checks of 6ee2837,
started at 08:12 on 2026-12-24, which stopped in the ECO's first round
(below), then again on 226d98b, which changes only the ECO, so make ran
the ECO alone again.

Make kept those three stages: their stamps, the hashes of each stage's
inputs, are the same at 6ee2837 as at 19a4e58, where the second build made
them from an empty folder, and that placed database's hash equals CI's
empty run on 3c9ff44. Make ran every stage from the clock tree on. No
stage was run by hand.

Changes since the second build
------------------------------

- ``flow/clock.tcl`` repairs setup again after the hold repair on the
  trial global route (c881db7), with the placement estimate, keeping every
  buffer, and since 6ee2837 aims that repair at 0.30 ns
  (``ETR_CTS_SETUP_MARGIN``), the placement stage's margin, where the
  stage's other repairs aim at 0.05 ns.
- The hold repair gets ``-max_iterations 400`` (``ETR_CTS_HOLD_ITERATIONS``),
  since in the trial of the second build its total slack stopped falling
  at about the 350th iteration and 170 more inserted buffers without gain.
  It did not shorten the repair (below).
- The ECO's load step puts a buffer after a driver that has no stronger
  cell of its footprint (681a921).

Stages
------

- Placement: the second build's, kept (+0.239 ns, TNS 0, 1.219 mm2).
- Clock tree: the setup repair before the hold repair ended at +0.032 ns
  (147 endpoints, 123 cells resized, 32 buffers), as in the second build.
  The hold repair on the trial global route found 521 endpoints, mostly
  macro data and address pins, ran 520 iterations in 3,308 s and inserted
  515 buffers; it ended with RSZ-0064 at -0.044 ns under its own
  uncertainty (u_obuf.u_macro/A_ADDR[4], 0.15 ns of extra macro hold
  uncertainty, so about +0.11 ns under the constraints). The iteration
  bound of 400 did not stop it at 400: its count went on to 520 as in the
  trial, and only the trial's closing pass (7 buffers) was left out. The
  bound saved no time, and the global-route stage's hold repair took the
  rest. The setup repair after it read::

      0* |  7 |   0 |  0 | 0 |  0 | +0.0% | -3.908 | -21.9 | -235.5 | 388 | obuf_write_gray\[8\]$_DFF_PN0_/D
   final |  7 | 234 | 90 | 0 | 88 | +0.1% |  0.117 |   0.0 |    0.0 |  40 | u_cavlc_encoder.g_lane\[0\]...u_queue.g_slot\[1\].u_gate.u_cell/GATE

  in 134 s: the hold repair's legalization had again cost 3.9 ns on the
  output buffer's Gray pointer, and the repair reached +0.117 ns against
  its 0.30 ns aim, with 40 endpoints below the aim. The stage took 62
  minutes.
- Global route: no overflow, Metal2 52.4%, Metal3 44.2%, 7.05 m of wire;
  the stage's hold repair added 43 buffers. ``scripts/stage_slack.py`` on
  the global-route database read::

      stage_slack  global_route  slow  wns -0.589 ns  tns -93.6 ns  endpoints 524
        -0.589  u_bin_decoder.u_ctx_file.table1[3]$_DFF_PN0_/Q -> u_bin_decoder.u_engine.range_q[8]$_DFFE_PN1P_/D
        -0.557  obuf_write_pointer[7]$_DFF_PN0_/Q -> u_packer.group_bytes[9]$_DFFE_PP_/D
        -0.539  u_front_end.window_count[1]$_DFF_PN0_/Q -> u_front_end.window_count[6]$_DFF_PN0_/D

  against -0.826 ns, TNS -254.8 ns (1,016 endpoints) for the trial of
  c881db7 by the same script, and -0.599 ns, TNS -235.4 ns for the first
  build on the replaced machine.

- Detailed route: 35,239 violations after the first iteration, 13,026 and
  12,447 after the next two, then 0 at about 11:00 (5.39 m of wire); the
  antenna check then found 2 nets, and one repair round of 11 minutes left
  none (the second build: 120 nets, two rounds). The route stage ran from
  09:22 to 11:20, 1 hour 58 minutes.

ECO, first attempt
------------------

Sign-off's extraction of the routed database read at the ECO's start::

    start    fast_1p32V_m40C           4.903        0.000        0.031
    start    slow_1p08V_125C          -0.407       -0.483        0.164
    start    typ_1p20V_25C             3.086        0.000        0.085
    start    electrical                    0            0

so route gave back most of the global route's loss (-0.589 ns there), as
in the first build (-0.599 ns to -0.095 ns). The ECO delayed two clock
leaves with 6 skew buffers (captured -0.407 to +0.066 ns at the worst),
repair_design buffered 24 nets of its own estimate with 10 cells, hold
repair added 11 delay cells, and the load step found no driver above 88%
of its limit at any corner (``load_margin_cells 0``), so its buffer path
did not run. The 11 cells that the detailed placer's padding check
reports on the routed database (diodes of the route's antenna round
beside their neighbours) are, as in the second build, the ECO's
misplaced cells.

The setup repair then printed ``RSZ-0098 No setup violations found`` and
the run stopped::

    [ERROR GRT-0267] Net _050453_ has disconnected segments.
    [WARNING EST-0165] Exception during parasitic update: GRT-0267.
    Error: eco.tcl, 559 GRT-0267

_050453_ is a short net (sg13g2_inv_2 _132933_ to rebuffer51580 and
_132935_). The same round, run again by hand in a folder of its own with
``ETR_ECO_SETUP=0`` (no setup repair call), passed that point and gave the
estimate::

    estimate fast_1p32V_m40C           4.903        0.000        0.050
    estimate slow_1p08V_125C           0.066        0.000        0.207
    estimate typ_1p20V_25C             3.170        0.000        0.109
    estimate electrical                    0            0

That run was stopped there. From 226d98b the ECO calls the setup repair
only when path search finds a path under its margin at some corner, and
``make signoff`` then ran the ECO again from its first round. Why
repair_timing fails on the global route of that net with nothing to
repair was not traced.

ECO, second attempt
-------------------

The ECO of 226d98b repeated the first attempt's steps to the same
estimate (slow +0.066 ns), wrote ``setup_short 0`` and skipped the setup
repair. It changed 38 cells and routed 116 nets again with the clock trunk
held (1,057 held nets): the first pass left 1 marker and ripped up 21
nets, the second left none (13.7 and 11.1 minutes); one antenna net took
one round (13.1 minutes). The round took 42 minutes, and its closing
figures with sign-off's extraction of the result were::

    end      fast_1p32V_m40C           4.903        0.000        0.050
    end      slow_1p08V_125C           0.041        0.000        0.206
    end      typ_1p20V_25C             3.155        0.000        0.109
    end      electrical                    0            0

``scripts/eco_met.py`` read that as met after one round, and make went on
to sign-off at 15:16. Sign-off takes about 1.5 hours at eight threads,
more than was left of the session, so it was stopped unfinished; none of
its items is counted here. The ECO's database, GDS and extraction are in
the build folder.

Project checks on the ECO result
--------------------------------

With sign-off stopped, three of the project checks that ``make signoff``
runs after it were run alone in the work tree of 226d98b on the ECO
result, side by side::

    make check-floorplan   46 passed, 0 failed
    make check-targets     PASS measure_targets: 7 items (195 s)
      PASS  clock_trunk_share        96.2% of 152992 um of trunk wire on Metal4 and Metal5 over 1065 trunk nets (at least 95%)
      PASS  padding_violations       0 neighbours closer than one site to 8840 padded cells (target zero)
      PASS  reserved_track_shapes    0 shapes inside the 8 reserved Metal5 bands (none; target zero)
      PASS  port_clock_skew          slow 169 registers, insertion 1.728 to 2.100 ns (mean 1.781), skew 372 ps; fast 169 registers, insertion 0.728 to 0.938 ns (mean 0.763), skew 210 ps
      PASS  spare_cells              1125 cells in 75 groups, every input tied, none moved since the floorplan, every site within 346 um of a group (plan 75 groups, 350 um)
    make check-scan        PASS scan_shift_sim: 8 chains, 8157 registers, every pattern at scan_out after exactly its chain length (166 s)

check-xprop and check-proofs, which read the RTL only, were not run.

Picture
-------

``runs/eco-third-build.png`` is the ECO result of this run
(``6_final.def`` of the flow's eco variant), drawn by ``klayout -zz -r
scripts/layout_picture.py``.

The trial's figure
------------------

The second build's record gave the trial's global route as -1.096 ns,
TNS -556.0 ns. The same database timed in this session by
``scripts/stage_slack.py`` read -0.826 ns, TNS -254.8 ns, 1,016 endpoints,
with the same worst path (read_position[1] -> u_store.g_bank[1].occupied[3]);
with the flow's own constraints of that stage in place of sign-off's, and
with the slow corner alone, the figure was the same, and with the
platform's wire values -0.366 ns. The settings of the earlier session were
not kept, so the -1.096 ns was not repeated; the rows and this record use
the script's figure from here on.

The worst path of the trial, 30 cells over x 2,377 to 2,904 um in the
south rows, already spans that width at placement: of its cells, eight
moved more than 10 um between the placed and the clock-tree database (the
largest about 100 um, Manhattan), the rest less.

Not checked
-----------

- No sign-off, ``--release`` run, hand-off or extra-rule run ended on a
  database of this build; of the project checks, check-xprop and
  check-proofs did not run, and the other three ran outside ``make
  signoff``.
- The worst load and slew of the ECO result against their limits were not
  read (the ECO's load step found none above 88% at the ECO's start).
- Endpoints within 50 ps at sign-off were not counted.
- Whether repair_timing fails on net _050453_ because of the hold repair's
  buffers next to it was not traced.
