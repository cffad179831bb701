Third full pass: regions, the outline of RTL freeze and a sign-off-timed ECO
===========================================================================

The flow of 04ec660 ran from the floorplan to GDS at eight threads on the
outline of RTL freeze (3,856 x 964 um), with the placement regions of
29d3efe (bin loop x 706-2226 um, sequencer x 300-696 um), the gated-branch
clock nets without their non-default rule at global route, and the ECO of
04ec660, which reads sign-off's own extraction of the routed database and
repairs setup as well. Synthesis is that of the frozen RTL (2938a79). Then
the whole sign-off ran on the ECO database with ``signoff run
signoff/hibbing_etr.toml -j 8 --record``, and the project's own checks
(measure_targets.py, scan_shift_sim.py, check_floorplan.py and
xprop_sim.sh, the scripts behind the make targets).

Stages
------

The table below gives each stage's figures at the slow corner.

=================  ==========================================================
Stage              Result
=================  ==========================================================
floorplan          starting utilization 51.9%; 576 of 2,296 Metal5 tracks
                   reserved; check_floorplan 46 of 46
placement          -1.033 ns, TNS -56.8 ns before repair; -0.087 ns,
                   -0.196 ns after it; 84,258 cells, 1.181 mm2; no rebuffer
                   chains; 8 minutes of global placement
clock tree         setup repair from -0.478 ns (566 endpoints) to -0.012 ns
                   (9 endpoints); hold met with 628 buffers
global route       0 overflow in 181 s; Metal2 50.1%, Metal3 42.7%, Metal4
                   21.0%, Metal5 22.4%; 6.91 m; non-default rule cleared on
                   768 gated-branch clock nets
detailed route     0 violations in 50.6 minutes; antennas 156, 6 and 1, with
                   266, 13 and 2 diodes
routed             flow's extraction: -0.701 ns, TNS -23.8 ns; sign-off's
                   extraction: -1.417 ns, TNS -182.9 ns, hold -0.109 ns
                   fast, -0.191 ns slow, 14 slew and 10 capacitance misses
ECO                1,023 cells changed, 2,824 nets routed again (27 router
                   iterations, the last ten on one Metal2 short), then 21
                   antenna nets, 61 cells and 27 nets in the antenna round,
                   1 antenna net left; 100 minutes. Result in the flow's
                   extraction: -1.204 ns, TNS -26.4 ns, hold -0.040 ns fast
                   and -0.135 ns slow, 22 slew misses
=================  ==========================================================

Placement and the clock tree now meet the clock, but routed timing is about
1.4 ns worse by sign-off's extraction than by the placement estimate. Two
causes were seen on the routed database:

- The worst routed path (sign-off extraction) runs through
  u_bin_decoder.u_ctx_store, where an a21oi_1 drives 219 fF at a slew of
  2.84 ns, a net that the router detoured. The placement estimate had no
  such net.
- The loop's look-ahead path (walk_q[597] to ahead00_q[1]) has 35 stages
  and reads -1.074 ns by sign-off's extraction, -0.672 ns by the flow's and
  about 0 ns at the clock-tree stage. Sign-off sets the via resistance to
  20 ohm a cut and reads the slow corner's capacitance 1.12 times higher.

The placement and clock-tree stages estimate wires with the platform's RC
values and therefore repair against a target about 1 ns too easy for this
design. Calibrating those values to sign-off's extraction is the next step;
it was not tried in this pass.

The ECO's setup repair worked against sign-off's extraction (-1.417 ns at
the start, -0.241 ns by its own count at the end of repair), but nets that
it changed were timed with wire load models (EST-0027) and 1,023 changed
cells made 2,824 nets route again. Its result in the flow's extraction
(-1.204 ns, hold -0.135 ns) is worse than its repair aimed at.

Sign-off
--------

The whole run took 80 minutes (rtl 4,813 s of it) and ended::

    SIGNOFF FAIL hibbing_etr (not signed off): 25 passed; failed: antenna, clocks;
      open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=69.531 period_ns=8.333 setup_slack_ns=-1.7096 hold_slack_ns=-0.088411 ...

It read the pending list of the previous pass, which named slack and
electrical but not antenna and clocks. Those two rows are added now.

==============  ==============================================================
Check           Result on the ECO database of 04ec660
==============  ==============================================================
slack           setup -1.710 ns at the slow corner in mode func,
                walk_q[598] to ahead00_q[3], 573 of 16,948 endpoints, TNS
                -129.8 ns (previous pass -2.326 ns, 1,063, -991.7 ns); func
                setup at typical and fast, every shift setup item and the
                link clock pass; hold -0.088 ns slow, -0.061 ns typical and
                -0.054 ns fast in both modes, one or two endpoints, at
                u_mbuf's A_DIN[8] from u_fifo.word_q[2][8]
electrical      slow: 27 pins over slew (u_ctx0 and u_ctx1 B_ADDR[3],
                1.598 ns against 0.595 ns) and 1 over capacitance (u_nbr0
                A_DOUT[53], 65.5 fF against 64 fF); typical 8 and fast 5
                pins over slew, all context-store address inputs
antenna         fails: net49341 on Metal3 at _204840_/A, ratio 260.3
                against 200
clocks          fails 2 of 16: clock-pin slew at typical 189.5 ps against
                150 ps at u_ctx_file.pending_q, in both modes
power           passes: 69.53 mW on the workload at typical
ir              passes: 0.155% (VDD) and 0.172% (VSS), ideal supplies on the
                TopMetal1 pins
drc, lvs        pass (the kit's main rules; SRAMs as black boxes)
rtl             passes (4,813 s)
other           lock, design, bench, coverage, mutants, gatesim, size,
                equiv, structure, crossings, placement, macros, grid,
                routing, corners, parasitics, sdc, constrained, exceptions
                and goals pass
==============  ==============================================================

To judge the ECO's setup repair, the same ECO ran again on the routed
database with ETR_ECO_SETUP=0 at four threads (395 cells changed, 856 nets
routed again), and sign-off's slack, electrical, antenna and clocks checks
ran on its result. Setup was worse there (-1.932 ns, 823 endpoints, TNS
-245.3 ns), hold missed at the same SRAM input by the same amounts, and the
electrical misses were nearly the same (28 slew, 1 capacitance at the slow
corner), so the hold miss does not come from the setup repair. The setup
repair is kept.


Project checks
--------------

==========================  ===================================================
Check                       Result on the ECO database
==========================  ===================================================
scan shift                  passes: 8 chains, 8,051 registers, every pattern
                            at scan_out after exactly its chain length
four-state                  passes: 7,872 samples, none unknown
floorplan (placed)          passes: 46 of 46
starting utilization        51.9% (target 52%)
clock trunk share           fails: 82.3% of 153,640 um on Metal4 and Metal5
                            over 1,372 trunk nets
padding violations          0 (17 on the routed database before the ECO,
                            the route stage's diodes, which the ECO moves)
reserved-track shapes       0
port-register clocks        slow: insertion 1.525 to 1.633 ns, skew 108 ps;
                            fast: 0.591 to 0.632 ns, skew 42 ps
==========================  ===================================================

The hand-off views were made from the ECO database. Not run in this pass: a
second ECO round.
