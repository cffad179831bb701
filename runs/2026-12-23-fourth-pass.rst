Fourth full pass: look-ahead RTL, clock trunk structure and SRAM pins
=====================================================================

The flow of d41eaff ran from synthesis to GDS at eight threads
(``make eco``), with the bin loop look-ahead RTL, the clock tree by
structure, the SRAM pin buffers and hold repair on a trial global route, and
the calibrated parasitics. The ECO stage ran with ``flow/eco.tcl`` of
4400f11, which adds the two fixes described below. Then the whole sign-off
ran on the ECO database with ``signoff run signoff/hibbing_etr.toml -j 8
--record``, followed by the project's own checks.

Stages
------

The table below gives each stage's figures at the slow corner. Placement,
clock-tree and global-route figures are timed with the calibrated wire and
via RC. The global-route figure was read by a separate session on the
stage's database (a fresh global route and ``estimate_parasitics
-global_routing``), since the stage itself reports no slack.

=================  ==========================================================
Stage              Result
=================  ==========================================================
placement          -1.806 ns, TNS -439.8 ns before repair; -0.747 ns,
                   TNS -151.9 ns after it; 87,371 cells, 1.235 mm2
clock tree         setup repair to -0.490 ns; hold repair found 482
                   endpoints and inserted 137 buffers in 1,591 s
global route       0 overflow; Metal2 53.2%, Metal3 46.1%, Metal4 25.2%,
                   Metal5 29.2%; 7.50 m; -1.632 ns, TNS -502.8 ns, fast hold
                   +0.040 ns; 28 hold buffers after it
detailed route     0 violations in about 55 minutes
final report       stopped at PSM-0069, see below
ECO                start (sign-off's extraction) -1.205 ns, TNS -212.2 ns,
                   fast hold +0.033 ns, no slew or capacitance miss; 36
                   cells reoriented, 407 cells changed, 970 nets routed
                   again, 0 router markers; antenna nets 2, 1, 0 in two
                   rounds; 40.6 minutes
=================  ==========================================================

The worst global-route path runs from ``walk_q[598]`` to ``ahead11_q[0]``
through 35 stages. One sg13g2_nand4_1 in it drives 83 fF at a slew of
1.49 ns and takes 1.32 ns, so the register sits far from the logic that
feeds it::

    0.083  1.489  1.319  10.626 v _202646_/Y (sg13g2_nand4_1)
                        -1.632   slack (VIOLATED)

Final report stop
-----------------

The finish stage's final report stopped on the power grid check::

    [WARNING PSM-0039] Unconnected instance clkleaf_buffer54216/VDD at location (1759.920um, 464.432um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

All 36 cells named are leaf buffers that ``insert_buffer`` put in R0 on
rows of orientation MX, so their VDD pins lay on the VSS rail. The clock
tree script fixed them where they stood, since it checked only that a cell
was clear of the reserved bands. The final report had written the
database, netlist and extraction before the check. The GDS was streamed
with the flow's ``do-gds`` step by hand and the run went on to the ECO. The
ECO now gives every cell off its row's orientation the row's and routes its
nets again (``reoriented_cells 36``). The clock tree script now places a
cell off its row's orientation or site grid again (d2503bf). That fix has
not yet been through a detailed route.

ECO stop
--------

The first ECO run stopped in its setup repair::

    [ERROR GRT-0013] Net net54313 is not present in FastRouteCore structures when trying to merge with net net42463

The repair had run 670 iterations with WNS at -1.193 ns throughout. Buffer
removal merges two nets, which the incremental global route could not
follow, so the repair now keeps every buffer (4400f11). The second run
finished, and its setup repair left the slow corner at -1.159 ns by its
estimate, so footprint-bound resizing cannot reach the look-ahead path.

Sign-off
--------

The whole sign-off took 85 minutes (rtl 4,925 s of it) and ended::

    OPEN  slack        38 of 39 items passed, 205 s
          fail setup/func/slow_1p08V_125C: -1.3123 ns (at least 0), u_bin_decoder.u_control.walk_q[601]$_DFFE_PN0P_/Q to u_bin_decoder.u_control.ahead11_q[0]$_DFFE_PN0P_/D; 611 of 16950 endpoints miss, by 283.3 ns in all
    SIGNOFF FAIL hibbing_etr (not signed off): 25 passed; failed: antenna, clocks, electrical; open: slack; not applicable: frozen, rebuilt, levels, faults, record

The antenna, clocks and electrical checks failed only on the pending rows
of d41eaff, which named them while nothing failed under them. Every item
on the design passed: no antenna net, clock-pin slew 58.4 ps at typical,
port skew at most 0.193 ns, and no slew, capacitance or fanout miss at any
corner (worst slew 0.341 ns against 0.595 ns at slow). Hold passes in both
modes at every corner, worst 0.044 ns at fast. drc, lvs, rtl, equiv,
gatesim, routing, power (69.40 mW) and ir (0.15% on each rail) pass.

The project's checks on the ECO database gave the figures below::

    FAIL  clock_trunk_share        93.1% of 152557 um of trunk wire on Metal4 and Metal5 over 1003 trunk nets (at least 95%)
    PASS  padding_violations       0 neighbours closer than one site to 8694 padded cells (target zero)
    PASS  reserved_track_shapes    0 shapes inside the 8 reserved Metal5 bands (none; target zero)
    PASS  port_clock_skew          slow 169 registers, insertion 1.613 to 1.666 ns (mean 1.637), skew 53 ps; fast 169 registers, insertion 0.685 to 0.717 ns (mean 0.700), skew 32 ps

The floorplan check passed 46 of 46 items, the scan shift through all
eight chains of the final netlist passed (8,053 registers, every pattern at
scan_out after exactly its chain length), and the four-state run passed.
The trunk share is the one project target missed.

Compared with the third pass
----------------------------

The table compares the sign-off classes with those of the third pass.

==========================  ========================  ========================
Class                       Third pass (04ec660)      Fourth pass (d41eaff)
==========================  ========================  ========================
Setup, slow, func           -1.710 ns, 573 endpoints  -1.312 ns, 611 endpoints
Hold                        -0.088 ns at u_mbuf       met
Slew and capacitance        28 pins over              none
Clock-pin slew, typical     189.5 ps at one pin       within 150 ps
Antenna                     1 net                     none
Clock trunk share           82.3%                     93.1%
==========================  ========================  ========================

Not checked
-----------

The run is of d41eaff, before the RTL changes of cb0c653 (AND-OR bin pick,
one-hot step) and b70e5a6 (status counters), and before the placement
margin of 438f8a9. Their placement is recorded in run look-ahead-2 and in
the run table, but no routed database of them exists. The clock tree fix of
d2503bf was not run through a full flow.
