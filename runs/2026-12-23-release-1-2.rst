Release 1.2: spare cells from an empty build
=============================================

Release 1.1 had no spare cells, so a logic fix after tape-out would have
needed every mask again. Release 1.2 adds 75 spare groups and was built by
make from an empty build folder at eight threads, through two ECO rounds to
sign-off. The same build took three other changes: the clock gates'
buffers are turned to face their gates only after the tree, the load repair
margin is 30%, and the clock tree walks of the flow share one procedure.

Spare cells
-----------

``flow/spares.tcl`` runs at the end of the floorplan stage, after the power
grid. Each group is one run of cells in a row: an inverter, a buffer,
NAND2, NOR2, AND-OR, OR-AND-invert, XOR2, XNOR2, MUX2, a scan flip-flop with
reset and a clock gate, with four tie-low cells that each drive at most
eight inputs. The placement and the plan are in the specification's section
on spare cells. The floorplan stage printed::

    spares: 75 groups of 137 sites (65.76 um), 18371 um2

Three faults were found on the way and fixed before the build that counts:

- ``global_connect`` skips cells marked as not to be touched (ODB-0383), so
  the spares had no supply pins. The supplies are now connected first, and
  the script stops on a spare without them.
- A tie net named like its tie cell stopped sign-off's Verilog reader
  (``Cannot add cell `\spare_00_tie0' because a signal with the same name
  was already created``). Tie nets end in ``_lo``.
- The tie cell ahead of the flip-flop abutted it, and the detailed placer's
  padding check failed (DPL-0011, 75 cells). Padded masters now get the
  rule's free sites on both sides inside the group.

Before the build, the spares were put into a copy of the release 1.1 final
database and sign-off's structure, equiv and gatesim checks were run on it
(``--only equiv,structure,gatesim``): all three passed with the spare
flip-flops' clocks tied. ``make early`` and ``make check-floorplan`` passed
on the placed database of the build.

The spare check of ``make check-targets`` was seen to fail on a copy of the
placed database with ``spare_12_mux2`` removed and input B of
``spare_40_nand2`` left open::

    FAIL  spare_cells  74 sg13g2_mux2_2 against 75 planned; 1 inputs not tied in
          their group, first spare_40_nand2/B; 1 spares of the floorplan are
          gone, first spare_12_mux2

and passed on the placed database itself (1,125 cells in 75 groups, every
site within 346 um of a group).

Stages
------

The placement stage's repair ended at +0.209 ns (release 1.1: +0.170 ns).
The clock tree stage's repair reached +0.010 ns with 646 hold buffers
(release 1.1: +0.047 ns, 568). With the pairs turned after the tree, the
tree stage printed::

    clock gates: 298 buffered, 604 gated nets left to the gates
    leaf buffers for 59 registers on branch nets
    tree cells: 2058 units fixed, 981 placed clear of the bands or beside their gates

Global route had no overflow, and its calibrated estimate read -0.599 ns,
TNS -235.4 ns (release 1.1: -0.760 ns, the tree-only trial -0.632 ns). The
front end's window register and the CAVLC lanes' run entries lead. Detailed
routing took 64 minutes with no violation left, and sign-off's extraction
of the routed database read -0.095 ns, TNS -1.639 ns at the ECO's start
(release 1.1: -0.236 ns).

==================  =========  =========  ===========  ==========
Stage (slow)        WNS (ns)   TNS (ns)   Hold (ns)    Overflow
==================  =========  =========  ===========  ==========
placement           +0.209     0.000      -0.215       none
clock tree          +0.010     0.0        0.051        none
global route        -0.599     -235.4     0.050        0
routed (sign-off)   -0.095     -1.639     0.042        0
ECO round 1         -0.011     -0.023     0.049        0
ECO round 2         -0.000     -0.000     0.050        0
==================  =========  =========  ===========  ==========

ECO round 1 delayed 31 clock leaves with 28 buffers, changed 64 cells and
routed 167 nets again, with the clock trunk held (970 held nets, 520
changed); an antenna round added diodes on 3 nets. Round 2 added 3 skew
buffers, changed 6 cells and routed 12 nets again.

The -6.4 ns figure
------------------

Release 1.1's first ECO probe read -6.4 ns right after the skew buffers
with no violated path in ``report_checks``. This build gave it again in
round 2, by a figure line that the ECO now writes after the skew step::

    skew     slow_1p08V_125C          -6.410      -12.808        0.181

A session of its own on round 1's result and sign-off's extraction of it
inserted the same three buffers as round 2. Inserted alone, the figures
stayed normal (-0.009, -0.001, then +0.0004 ns). With each leaf's register
slacks read by ``get_property`` before and after the insertion, as the
ECO's skew step reads them, ``sta::worst_slack`` read -6.398 ns after the
first buffer while ``sta::find_timing_paths`` in the same state gave
-0.009 ns::

    TRACE after_clkbuf_leaf_549_core_clk_regs slow worst_slack -6.398317612389823
          tns -6.4096259003492655 paths_min -0.009448 at u_bin_decoder.u_control.walk_q[260]$_DFFE_PN0P_/D

The figure is therefore OpenSTA's incremental worst slack going stale
after pin slack queries and a netlist edit, not a path of the design. The
ECO's decisions read pin slacks and paths, not that figure, and the
figures after hold repair agree with path search. The endpoint that the
stale figure names was not found.

Sign-off
--------

Round 2 ended at -0.000 ns by the ECO's closing figures, and
``scripts/eco_met.py`` read that as met, so the first ``make signoff`` went
on to sign-off, whose slack check read -0.000154 ns at the slow corner
(``worst max -0.000154`` in the slow corner's timing table). That run was
stopped. The script now reads a slack printed as -0.000 as a miss (seen to
fail on such a report, ``tests/test_eco_met.py``), ``ECO_ROUNDS`` is 3,
and ``ECO_FIRST_ROUND`` resumes the rounds on the ECO result. ``make eco
ECO_FIRST_ROUND=3`` ran round 3 (1 skew buffer, 1 cell changed, 2 nets
routed again), which closed at +0.000 ns by its figures.

``make signoff SIGNOFF_FLAGS=--record`` and ``signoff run ... --release -j
6`` then ran side by side on that database. At the time this record was
written every check that had ended passed in both runs, slack among them::

    func  slow_1p08V_125C  worst max 0.000401   worst min 0.180709
    func  fast_1p32V_m40C  worst max 4.914222   worst min 0.050027
    shift slow_1p08V_125C  worst max 15.628579

The worst setup endpoint is u_bin_decoder.u_bits.bits[29] from
u_ctx_file.table1[0]. 49 endpoints at the slow corner are within 50 ps
(OpenSTA session of its own on the ECO's closing extraction). The worst
load is 272.1 fF against 300 fF at the slow corner (place45549/X, an
sg13g2_buf_1 with two loads), 90.7%, and the worst slew 41% of its limit.
The slow corner's power run gave 56.89 mW and a drop of 0.151% (VDD) and
0.152% (VSS). Both runs then ended with a pass::

    SIGNOFF PASS hibbing_etr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hibbing_etr: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

The recording run wrote ``runs/signoff.csv`` (power 69.804 mW at the
typical corner, cell area 1.3312 mm2, setup 0.000401 ns, hold 0.050027 ns).
Of the project checks that ``make signoff`` runs after sign-off,
check-floorplan passed (chains 8,157 of 8,157 scan registers in 8 chains);
check-targets was stopped at the session's end while it ran, and
check-scan, check-xprop and check-proofs did not run. The hand-off was not
run.

Extra DRC rules
---------------

``make check-extra-rules SIGNOFF_JOBS=4`` on the GDS of round 2 (sha256
612855f6...) ran 862 KLayout rules in 72 minutes and found no marker. A
second run on the final GDS was started and was stopped at the session's end before it ended.

Not checked
-----------

- A single ``make signoff`` from an empty build at 64db838 was not run;
  rounds 1 and 2 ran under the earlier ``eco_met.py``.
- The ECO's repair left the 272 fF net alone although it reads sign-off's
  extraction at a 30% load margin; the reason was not traced.
