Release 1.2: second empty build, with the ECO's load step
==========================================================

The first empty build of release 1.2 (run record "Release 1.2: spare cells
from an empty build") signed off, but its worst load was 90.7% of the
limit, its ECO rounds did not all run under one ``make``, and its project
checks and hand-off did not run. The machine that held its build folder
was replaced before this run, so nothing of it was left. This run is one
``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at
eight threads, on the flow of 19a4e58 (stage inputs equal to those of
8e9233a), started at 02:19 on 2026-12-24.

Changes since that build
------------------------

- The ECO's last repair step, ``flow/load_margin.tcl``: every signal net's
  driver whose load in sign-off's extraction (or, on a net that the ECO
  changed, in the resizer's estimate) is above ``ETR_ECO_LOAD_AIM`` (0.88)
  of its Liberty limit at any corner takes the cell of its footprint with
  the smallest limit that holds the load at that share. It reads the
  limits and footprints from the Liberty files of the ECO's corners and
  skips the flow's don't-use cells; clock nets are reported and left
  alone. Before the run it was tried in OpenROAD on a made-up netlist
  (a buf_1 at 280 fF of a 300 fF limit went to buf_4, buf_2 being on the
  don't-use list given to it) and, with an aim of 0.6, on the clock-tree
  database of this build (76 drivers found, each to the next drive).
- The ECO's figure line after its skew buffers, which read
  ``sta::worst_slack`` and was shown to be stale there, is gone.
- The tree builder's site map counts every fixed standard cell that is no
  tree unit as taken, in place of a test of the spare names; the spares
  are the only such cells, so the tree is the same.
- One spare name rule: ``etr_spare`` in ``flow/setup.tcl``, and
  ``scripts/spare_names.py`` for the project's checks and the hand-off.
- CI's check of the placed design (``scripts/check_placed_setup.py``)
  accepts the spare flip-flops' tied clock pins as unclocked registers and
  no other. CI had failed there on 3c9ff44 (exit code 1 after 1,046 s),
  since its grep counted those 75 pins. The new check passed on this
  build's placement report and failed on a copy with one register added::

      check_placed_setup: 1 unclocked register pins that are not spare flip-flops, first u_packer.fill_q_reg/CLK
      check_placed_setup: FAIL /tmp/bad_placed.rpt

Stages
------

Synthesis gave 126,851 cells (the first build: 126,840). The placed
database's hash (``3_5_place_dp``, 8820a0e35c7c00a43213) equals that of
the CI run on 3c9ff44, so the placement repeats on this machine; the
first build's placement, on the replaced machine, differed.

- Placement: the stage's repair ended at +0.239 ns, TNS 0, hold -0.232 ns
  (target +0.25 ns; the first build +0.209 ns), 86,225 cells,
  1.219 mm2 of cell area. ``make early`` passed (4 passed), ``make
  check-floorplan`` passed (46 of 46), and check-targets' spare item
  passed on the placed database (1,125 cells in 75 groups, every site
  within 346 um of a group).
- Clock tree: setup repair ended at +0.032 ns (from -0.471 ns, 147
  endpoints); hold repair on the trial global route inserted 513 buffers
  and ended at +0.050 ns. The stage took 59 minutes, 55 of them in the
  hold repair, most of whose endpoints were macro data and address pins.
  The tree stage printed::

      clock gates: 298 buffered, 604 gated nets left to the gates
      leaf buffers for 114 registers on branch nets
      tree cells: 2180 units fixed, 974 placed clear of the bands or beside their gates

- Global route: no overflow (Metal2 52.3%, Metal3 44.0%), 7.04 m; the
  stage's hold repair added 33 buffers. An OpenSTA session of
  ``scripts/path_delays.tcl`` with the project's calibrated parasitics read
  -4.55 ns at the global route (see below); on the placed database with
  ideal clocks the same session read -27.96 ns at the input buffer macro's
  outputs, so that set-up holds only for a database with its clock tree.
- Detailed route: 35,542 violations after the first iteration, 13,294
  and 12,225 after the next two (shorts and spacing on Metal2 nearly all),
  then 14 and 0 (5,390 m of wire); the route took 78 minutes
  (the first build's whole route stage 64). 120 antenna nets followed, and
  two repair rounds (13 and about 10 minutes) left none. The stage took
  1 hour 57 minutes.

ECO and sign-off
----------------

The ECO's first round began with sign-off's extraction of the routed
database (``signoff run ... --only parasitics``)::

    start    fast_1p32V_m40C           3.851        0.000        0.030
    start    slow_1p08V_125C          -4.169     -396.837        0.171
    start    typ_1p20V_25C             0.976        0.000        0.091

The first build read -0.095 ns at this point. Its useful-skew step put 257
buffers ahead of clock leaves in two passes, hold repair left no endpoint,
and the load step found one driver over its aim::

    repair   load_margin _182598_/Y sg13g2_nor2_2 load 271.0 fF limit 300.0 fF left, no stronger cell of its footprint
    repair   load_margin_cells 0
    estimate slow_1p08V_125C          -0.474      -22.824        0.197

So a driver that is already the strongest of its footprint stayed over the
aim: the step resized only. After the run the step was given a buffer for
that case, a cell of the buffer footprint put after the driver at its
place, and moved ahead of the ECO's setup repair. In OpenROAD on a made-up
netlist, an sg13g2_nor2_2 at 271 fF took an sg13g2_buf_4 after it and a
buf_1 at 280 fF became a buf_4; it has not run in a build. The round had changed 496 cells
and was routing 765 nets again when the run was stopped (06:00), since
-4.2 ns could not be closed by the ECO's rounds and sign-off could not
have ended within the session.

Cause of the -4.2 ns
--------------------

An OpenSTA session on the routed database with sign-off's slow extraction
found 235 endpoints below -0.5 ns. 223 of them start at
``obuf_write_pointer[7]`` and end in the packer (accumulator, buffer,
group bytes); the worst nine start at ``u_core_bridge.busy`` and end at
the output buffer's write pointer and its Gray copy (-4.376 ns). On those
paths, single-drive gates under the output buffer macro drive 40 to 80 fF
with slews up to 1.05 ns. Their places in the placed and the clock-tree
databases (um)::

    cell        3_5_place_dp     4_cts
    _156772_    (3441, 707)      (3608, 688)
    _156793_    (3510, 703)      (3636, 692)
    _156805_    (3484, 703)      (3578, 662)
    _156300_    (3525, 714)      (3604, 673)
    _181564_    (3531, 707)      (3638, 696)

The rows under the output buffer macro (whose lower edge is at y 732 um)
held the pointer logic at placement, and the clock-tree stage moved it up
to 170 um east. That stage repaired setup first (to +0.032 ns, with none of
these paths among its 147 endpoints), then repaired hold on a trial global
route with the macros' extra hold uncertainty: 521 endpoints, most of them
macro data and address pins, took 513 delay cells in 55 minutes, and the
resizer legalized after each batch within 500 sites. No setup repair
follows that in the clock-tree stage, and the global-route stage repairs
hold only. An OpenSTA session of ``scripts/path_delays.tcl`` on the
clock-tree database with the placement estimate gave -4.38 ns on the same
path, and on the global-route database with the global-route estimate
-4.55 ns, so the loss is in place at the end of the clock-tree stage.

Trial: setup repair after the hold repair
-----------------------------------------

A copy of the build folder, in a work tree of its own, ran ``make grt`` at
eight threads with one change to ``flow/clock.tcl``: after the hold repair
and its legalization, the placement estimate again and
``repair_timing_helper -setup -skip_buffer_removal -max_iterations 600``,
then legalization. The clock-tree stage repeated the main run's hold repair
exactly (513 delay cells, 3,290 s), and the new repair read::

    0* |  7 |  0 |  0 | 0 | 0 | +0.0% | -4.172 | -23.4 | -255.3 | 213 | obuf_write_gray\[8\]$_DFF_PN0_/D
    final |  7 | 44 | 11 | 0 | 19 | +0.0% | 0.050 | 0.0 | 0.0 | 0 | u_bin_decoder.u_control.ahead01_q\[1\]$_DFF_PN0_/D

so the loss is the hold repair's, and it took 32 seconds to mend on the
placement estimate. The "Removed Buffers" column reads 7 from the first
iteration on, with buffer removal skipped; which 7 cells it counts was not
traced. The global-route stage's hold repair then added 56 delay cells
(33 in the main run), and its global route had no overflow. Path search with
the calibrated parasitics on that global route read::

    design  -1.096  TNS -556.0  1,290 endpoints
    u_cavlc_encoder.g_lane[0].u_lane.read_position[1] -> ...u_store.g_bank[1].occupied[3]   -1.096

against -4.55 ns for the main run and -0.599 ns for the first build (on the
replaced machine). The worst paths are now the CAVLC lane's run store, not
the output buffer's pointers; whether the lane logic was moved as well was
not looked at. The change is in ``flow/clock.tcl`` from c881db7 on. The
trial stopped at global route; it was not routed.

Not checked
-----------

- No sign-off, project check or hand-off ran on a database of this run.
- The ECO's load step buffers only since 681a921, after this run; it has
  not run in a build in that form.
- The clock-tree stage's hold repair takes 55 minutes and puts most of its
  delay cells at macro pins; room for them under the macros, or less of
  the macros' extra hold uncertainty, was not tried.
- The first build's global route read -0.599 ns on the replaced machine;
  the trial's -1.096 ns on this one. No run compared the two machines on
  the same database.

Picture
-------

``runs/routed-second-build.png`` is the routed database of this run
(``6_final.def`` of the flow's base variant, before any ECO), drawn by
``klayout -zz -r scripts/layout_picture.py``. The output buffer is the
north macro at the east end; the pointer logic that moved lies in the rows
under it.
