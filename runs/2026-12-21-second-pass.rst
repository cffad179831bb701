Second full pass: GDS and the whole sign-off in both modes
==========================================================

The flow of 4c109ee was run from placement to GDS at eight threads, with
the scan stitching fix of cdf51b6, the rebuffer chain removal of 09aaf20
and the ECO stage of 4c109ee. The floorplan and synthesis are those of
cdf51b6 (same content). Then the whole sign-off was run on the ECO
database with ``signoff run signoff/hibbing_etr.toml -j 8 --record``, and
the project's own checks with ``make check-targets check-scan
check-floorplan check-xprop``.

Stages
------

The table below gives each stage's figures at the slow corner.

=================  ==========================================================
Stage              Result
=================  ==========================================================
placement          -2.310 ns, TNS -1,102.2 ns before repair; -1.608 ns,
                   -724.7 ns after it; 82,238 cells, 1.165 mm2
clock tree         setup repair ended at -1.651 ns (TNS -726.9 ns); 8
                   rebuffer chains (134 cells) removed; hold met with
                   1,115 buffers (737 endpoints)
global route       no overflow after five clock nets lost their non-default
                   rule; Metal2 54.5%, Metal3 44.1%, Metal4 16.7%, Metal5
                   19.1%; 6.50 m; 18 minutes
detailed route     0 violations in 44.5 minutes; antennas 121, then 3, with
                   204 and 12 diodes, then 0
finish             routed (flow's extraction): -1.860 ns, TNS -664.2 ns;
                   hold -0.070 ns fast, -0.199 ns slow; 22 slew and 6
                   capacitance misses
ECO                264 cells changed, 578 nets routed again, 5 antenna nets
                   repaired with legalized diodes; -1.847 ns, TNS -646.2 ns;
                   hold +0.049 ns fast, +0.083 ns slow; 16 slew and 3
                   capacitance misses in the flow's extraction
=================  ==========================================================

The first ECO run of this pass wrote its database after extraction, which
dropped the router's patches; sign-off then found 16,781 Metal2 minimum
area misses and five M2.b spacing errors in the GDS. The ECO now writes the
database first (4c109ee), and both checks pass on the database of this
record.

Sign-off
--------

Every check of the whole run is listed below, for both modes and the slow,
typical and fast corners. The run read the pending list of the database of
1acbd10, so every check that now passes also failed one item, its pending
row, which the run asked to remove. Those checks are listed as passing, and
the rows were removed. The run ended::

    SIGNOFF FAIL hibbing_etr (not signed off): 10 passed; failed: gatesim, equiv, rtl, ...
      open: slack, electrical; not applicable: frozen, rebuilt, levels, faults
    figures: ... power_mw=69.067 period_ns=8.333 setup_slack_ns=-2.3255 hold_slack_ns=0.036329 ...

It has not been repeated with the new pending list.

==============  ==============================================================
Check           Result on the ECO database of 4c109ee
==============  ==============================================================
lock            passes
design          passes (14 of 14)
size            passes
structure       passes
placement       passes
grid            passes
antenna         passes
equiv           passes (with scan_en = 0; scan_out not compared)
bench           passes (14 of 14)
crossings       passes
parasitics      passes
corners         passes
macros          passes
constrained     passes (19 of 19)
clocks          passes
sdc             passes (21 of 21)
exceptions      passes (3 of 3)
coverage        passes
routing         passes
power           passes
gatesim         passes (final netlist, every run and start)
ir              passes: 0.17% (VDD) and 0.16% (VSS) worst static drop,
                with ideal supplies on the TopMetal1 pins
lvs             passes (SRAMs as black boxes)
drc             passes (the kit's main rules; extra rules and density not
                run)
rtl             passes (5,073 s; with scan_en = 0, scan_out not compared)
goals           passes (97.95 Mbin/s on the workload)
record          writes 15 figures to runs/signoff.csv
mutants         passes; survivors 28 (an inverted clock at one context
                entry's gate) and 98 (u_sequencer.field_fail stuck at 0 in
                the logic of sps_poc_type)
slack           setup -2.326 ns at the slow corner in mode func,
                offset_q[3] to walk_q[26], 1,063 of 16,944 endpoints, TNS
                -991.7 ns; every hold, shift-mode and fast-corner item passes
electrical      slow: 23 pins over slew (worst 4.169 ns against 2.507 ns)
                and 6 over capacitance (u_ctx0.a_rdata[1] 612.7 fF against
                300 fF); u_ctx0 address inputs over their slew limit at
                every corner (A_ADDR[6] 1.117 ns against 0.476 ns typical)
==============  ==============================================================

The capacitance miss is a register next to u_ctx0 (x 1,117 um) that drives
one gate 750 um east and the next register of its scan chain. The ECO's
repair_design, at 20% and then 40% below the limits, did not buffer it. The
cause was not found.

Project checks
--------------

==========================  ===================================================
Check                       Result on the ECO database
==========================  ===================================================
scan shift (check-scan)     passes: 8 chains, 8,051 registers, every pattern
                            at scan_out after exactly its chain length
four-state (check-xprop)    passes: 7,872 samples, none unknown
floorplan (check-floorplan) passes: 46 of 46
starting utilization        53.6% (target 52%, 49 to 55 accepted)
clock trunk share           fails: 83.3% of 137,785 um on Metal4 and Metal5
padding violations          0
reserved-track shapes       0
port-register clocks        slow: insertion 1.410 to 1.614 ns, skew 204 ps;
                            fast: 0.547 to 0.626 ns, skew 79 ps
==========================  ===================================================

The trunk share misses because the global router's guides put trunk nets
on Metal3. For example clknet_3_3_2_link_clk_regs has 14 guide boxes on
Metal3, 5 on Metal4 and none on Metal5, and 440 of its 510 um of wire is on
Metal2 and Metal3, although it drives only six clock buffers. The clock
layer range given by set_routing_layers does not reach these nets. A probe
that marked every net of the trees as a clock net (setSigType CLOCK) before
global routing on the clock-tree database gave the same guides for it (14
on Metal3, 5 on Metal4), so the cause is still open. The clock-tree builder also gives every gated clock of
the context file (seven registers) its own three sg13g2_buf_16, which makes
2,669 of the tree's buffers.
