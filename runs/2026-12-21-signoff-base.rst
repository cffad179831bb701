Detailed route and first sign-off checks of the routed database
===============================================================

The flow of 1acbd10 routed the global-route database of the first pass in
detail, repaired antennas and ran the finish stage (fill cells, metal
fill, final report). The ECO stage then stopped. The sign-off command was
run on the routed database of the base variant with every check but lock,
design, bench, coverage, mutants, rtl, drc and lvs::

    signoff run signoff/hibbing_etr.toml -D variant=base --only gatesim,size,equiv,...

Detailed route and ECO
----------------------

Detailed routing took 54.5 minutes at eight threads and ended with no
violation. Its antenna repair found 127 violations and inserted 244 diodes,
then 2 violations and 3 diodes, and routed clean again. The finish stage
placed 140,742 fill cells and wrote 6_final.odb, but no GDS, because only
the ECO stage's variant streams one. The ECO stage stopped in its first
repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_218869_/Y'
    and net '_018652_' at grid (1285200, 608400): found route to 1 pins, expected 2

So there is no eco variant, no GDS, and DRC and LVS were not run.

Sign-off checks
---------------

The results are listed below. "Passes" means that every item passed and
only the pending row, which names the eco variant, is reported.

==============  ============================================================
Check           Result on the routed database of 1acbd10 (variant base)
==============  ============================================================
size            passes (128,110 cells in the synthesized netlist)
placement       passes
macros          passes
grid            passes
routing         passes
antenna         passes
corners         passes
parasitics      passes
clocks          passes
crossings       passes
constrained     passes (19 of 19)
exceptions      passes (3 of 3)
sdc             passes (21 of 21)
structure       8 nets with drivers that can fight: scan_out[0] to [7]
equiv           154 of 8,051 registers and 34 of 2,142 macro inputs differ
gatesim         synthesized netlist passes all 10 runs; final netlist fails
                all 10 from every start
slack           setup -2.748 ns (slow), 1,082 endpoints, TNS -1,153 ns;
                hold -0.104 ns (slow) and -0.089 ns (fast) at u_mbuf A_DIN
electrical      36 pins over slew and 30 over capacitance at the slow corner
power, ir       no activity, because the workload fails on the final netlist
==============  ============================================================

The worst setup path runs inside the engine, from offset_q[1] to
offset_q[4], with extracted parasitics. The worst capacitance is the
context store's read register u_ctx0.b_rdata[5] at 509.5 fF against 300 fF,
which drives the context file. Repair after global routing is skipped since
c059bca, and the ECO stage did not run, so neither fixed these.

Open
----

The final netlist is not equal to the synthesized one. Gate-level
simulation of the synthesized netlist passes every run, and that of the
final netlist fails every run from its first transcoded slice (workload
output word 3 is 6564000a, expected 6764000a). The equivalence check lists
registers of the context file, the output buffer's write data and the
address and data of several SRAMs among the points that differ. The cause
was not found in this session. The steps between the two netlists are the
scan stitching in two passes, the tie and setup repairs of floorplan and
placement, the clock tree with its setup and hold repair, antenna diodes
and fill. The driver conflict on scan_out[0] to [7] points at the second
stitching pass first. This is the first item for the next session, ahead
of timing.
