Release 1.2: third build, setup repaired after the clock-tree stage's hold repair
================================================================================

The second empty build of release 1.2 (run record "Release 1.2: second
empty build, with the ECO's load step") lost 4.2 ns of setup in the
clock-tree stage, whose hold repair moved the output buffer's pointer logic,
and was stopped in the ECO. This run is one ``make signoff
SIGNOFF_FLAGS=--record`` at eight threads on the flow, RTL, constraints and
checks of 6ee2837, started at 08:12 on 2026-12-24 in a work tree of its
own, on a build folder that held the second build's synthesis, floorplan
and placement.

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
