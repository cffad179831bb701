Release run
===========

The flow ran from an empty build folder at eight threads, in a work area of
its own, from synthesis through the ECO stage (``make eco``), starting on
51d0ae4. Before the sign-off began, the work area moved to aaab326, whose
flow files, RTL, constraints and sign-off configuration equal those of
51d0ae4, so that the checks read the tests, bench data and pending list of
that commit. Then ``signoff run signoff/hibbing_etr.toml -j 8 --record``
ran, followed by the project's checks, and ``signoff run
signoff/hibbing_etr.toml --release -j 6`` ran beside it with an output
folder of its own. The flow took about 2 hours 5 minutes to the ECO
database on a shared machine.

Stages
------

The stages gave the figures below at the slow corner, with the calibrated
parasitics. The global-route figure was read by a separate session as in
the place-margin record.

=================  ==========================================================
Stage              Result
=================  ==========================================================
placement          -0.992 ns before repair, +0.170 ns after it
clock tree         setup repair to +0.050 ns, 579 hold buffers
global route       0 overflow, 7.06 m; -0.636 ns, TNS -232.3 ns, fast hold
                   +0.044 ns
detailed route     0 violations
ECO                start -0.327 ns, TNS -0.719 ns by sign-off's extraction;
                   20 nets held from fanout repair; 9 skew buffers at 5
                   leaves; 13 hold buffers; 31 cells changed, 84 nets routed
                   again, 0 router markers, 0 antenna nets, 13.6 minutes;
                   end +0.003 ns at slow, hold +0.052 ns at fast
=================  ==========================================================

The floorplan, placement and clock-tree databases have the same hashes as
those of the place-margin run of 438f8a9, which ran those stages at four
threads, and the global route gives the same slack to the picosecond. The
routed and ECO DEF files are byte for byte those of the eco-skew run (run
record "ECO on the routed 438f8a9: antenna diodes, useful skew, zero
margin").

Sign-off
--------

Both sign-off runs passed::

    PASS  slack        39 of 39 items passed, 273 s
    PASS  rtl          6 of 6 items passed, 4202 s
    SIGNOFF PASS hibbing_etr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hibbing_etr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The second is the ``--release`` run, whose record check compared the
figures with ``runs/signoff.csv`` as the first run wrote it. Its figures::

    setup_slack_ns=0.002858 hold_slack_ns=0.051909 power_mw=69.285
    cell_area_um2=1.3146e+06 wire_length_um=5.4365e+06 synth_cells=1.2684e+05
    bench_mbin_per_s=97.95 bench_slice_cycles=164.5 timed_endpoints=40724

The worst setup endpoint at the slow corner in mode ``func`` is
``u_bin_decoder.u_bits.bits[24]``, from ``u_ctx_file.table1[0]``, at
+0.0029 ns, and 14 endpoints there are within 50 ps. Hold is +0.052 ns at
the fast corner in both modes. Clock-pin slew is 51.9 ps at typical, port
skew at most 0.235 ns. Power on the workload is 69.28 mW at typical, and
the static drop 1.73 mV (VDD) and 1.82 mV (VSS), 0.15% at most. A run of
the power and IR checks alone at the slow corner (``-D
power_corner=slow_1p08V_125C``) gave 56.47 mW and 1.54 mV and 1.61 mV.
Coverage is 97.35% of lines and 95.96% of branches, and the mutants check
caught 30 of 30 mutants, 19 of 20 in control, with survivor 98 proved
equivalent.

Project checks
--------------

``make -k check-floorplan check-targets check-scan check-xprop`` and
``make check-proofs`` ran on the ECO database. Every item passed but one::

    FAIL  clock_trunk_share   92.8% of 151967 um of trunk wire on Metal4 and Metal5 over 988 trunk nets (at least 95%)
    PASS  port_clock_skew     slow 169 registers, insertion 1.603 to 1.933 ns (mean 1.639), skew 330 ps; fast 169 registers, insertion 0.677 to 0.862 ns (mean 0.702), skew 185 ps
    PASS scan_shift_sim: 8 chains, 8157 registers, every pattern at scan_out after exactly its chain length (122 s)
    PASS xprop_sim: 7880 output samples after both resets, none unknown, 161 words out (4 s)
    PASS prove_bin_loop queue: proved by induction at depth 12 in 10 s
    PASS prove_bin_loop step_hot: proved by induction at depth 8 in 20 s

The floorplan check passed 46 of 46 items, padding and reserved-track
shapes are 0, and starting utilization is 51.7%. The trunk share was 94.4%
on the routed database before the ECO (run record "Clock trunk share by
net"). The pending row of the trunk share was reworded with these figures
after the run.

Hand-off
--------

``make handoff-views HANDOFF_THREADS=4`` ran on the ECO database with
sign-off's extraction of it and the sign-off report of the run above::

    sign-off comparison: worst setup and hold of the views within 5 ps of build/signoff/hibbing_etr/report.json
    netlists: 88834 instances without fill, 234763 with supplies
    PASS handoff: read-back of every view (857 s)

Every view was written: GDS, LEF, the netlist with and without supply
pins, SPEF at each corner, a Liberty model for each mode and corner, the
resolved SDC of both modes and the scan chain description (chains 0 to 5
of 1,118 registers and chain 6 of 1,116 on ``core_clk``, chain 7 of 333 on
``link_clk``). Every compared port group reads 3 to 101 ps worse in the
model than in the block, in both modes and at every corner, so none is
optimistic. The integration notes give the figures of this run.

Not checked
-----------

The hand-off views were read by no tool outside the read-back of
``scripts/handoff.py``. IR drop was solved with ideal supplies on the
TopMetal1 pins, not with the chip's bumps.
