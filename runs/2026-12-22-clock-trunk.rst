Clock trunk on Metal4 and Metal5
================================

The third pass routed 82.3% of its clock trunk on Metal4 and Metal5 against
the 95% of the specification, and one register's clock pin (pending_q of
the context file) reached 189.5 ps of slew at typical against 150 ps. The
clock-tree and global-route stages of c002730 were run at four threads on
the placed database of the third pass (3_place.odb of 04ec660, copied into
a trial work area), then the detailed route once. The trunk share was
judged on the global-route guides first, with the walk of the trunk measure
applied to route.guide, and then on wires with ``measure_targets.py``.

Causes
------

The trunk guides of the third pass held 19,805 um on Metal3 (87.2% on
Metal4 and Metal5). 64% of that length lay in the gcell rows of the eight
reserved Metal5 bands, where a horizontal run has no Metal5. Nets that the
tree builder had given a non-default rule kept to Metal4 and Metal5, the
others took Metal3. Detailed routing added 7,300 um more on Metal2 and
Metal3, most of it on short nets (the clock gates' nets into their root
buffers averaged 14 um, half of it low).

With the rule on every trunk net (trial b), global routing ended with no
overflow, but only after a second round of 30 iterations. Every large entry
of its congestion reports was a single ruled clock net in a band gcell::

    net:clknet_leaf_94_core_clk
    comment: capacity:13 usage:200 overflow:187
    bbox = (1684.8000, 302.4000) - (1692.0000, 309.6000) on Layer -
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_7_50__leaf_core_clk_regs

The band from 286.34 to 316.36 um covers that gcell. A ruled net with a pin
in a band has no horizontal layer there, and the router counts it as 200
tracks. The 76,115 overflow of flow run a of the third region series (695
entries at "capacity:12 usage:200" on gated branch roots in the loop box)
probably had the same cause, since four bands cross the loop box. That run
was not repeated.

The register pending_q hung directly on a branch net of the tree
(clknet_7_86_0_core_clk_regs), 470 um from its driver, with three leaf
buffers. The tree builder does this with a register that forms a cluster
on its own, and the third pass had nine such registers.

Fix
---

- Every clock gate with three to eight registers gets one sg13g2_buf_16
  abutted to it before the tree is built, and the tree builder skips both
  nets (``clock_gates.tcl``, 298 gates). The context entries lose two of
  their three tree buffers each.
- After the tree, every register on a net that also drives tree buffers
  gets a leaf buffer beside it (63 registers), and every cell with a pin on
  a trunk net is fixed in a row 3.6 um clear of the bands, with each gate
  abutted to its buffer (``tree.tcl``). Of 2,021 units, 845 were moved.
  The legalizer had put moved cells back into the bands (399 of 851
  after three rounds), so moved cells are fixed on free sites first.
- Before global routing every trunk net gets the rule CLOCK_TRUNK (double
  spacing), and the gate hops and leaf nets the default. The nets are found
  by walking the tree from the clock ports, as the trunk measure does
  (``pre_route.tcl``), no longer by the name pattern ``*gated_clk*``.
- CTS_BUF_DISTANCE 200 (was 100).

Results
-------

The table compares the third pass with trial d, which is the flow of
c002730. Slack, slew and port clocks are from OpenSTA sessions with one
corner each on the clock-tree database and placement parasitics, unless
noted. Clock-pin slew counts register clock pins only.

==============================  ==========================  ==========================
Item                            Third pass (04ec660)        Trial d (c002730)
==============================  ==========================  ==========================
Trunk share, guides             87.2% of 154,582 um         99.95% of 148,184 um
Trunk share, wires              82.3% of 153,640 um         not measured
Trunk nets (measure's count)    1,372                       978 (286 of them hops)
Tree buffers (sg13g2_buf_16)    2,625                       2,010
Dummy-load inverters (inv_1)    354                         60
Hold buffers at the tree stage  628                         624
Cell area after the tree        1.314 mm2                   1.285 mm2
Global route                    0 overflow, 12 iterations,  0 overflow, 11 iterations,
                                181 s at 8 threads          277 s at 4 threads
                                (route 77 s)                (route 79 s)
Slow setup after the tree       -0.074 ns, TNS -0.12 ns     -0.058 ns, TNS -0.12 ns
Slow hold after the tree        +0.079 ns                   +0.050 ns
Fast hold after the tree        +0.050 ns                   +0.049 ns
Worst clock-pin slew, typical   393.8 ps (pending_q),       90.1 ps, none over
                                2 registers over 150 ps     150 ps
Port registers, slow            not measured                not measured
Port registers, fast            not measured                not measured
==============================  ==========================  ==========================

The detailed route of trial d was cut off when its machine was shut down,
so the trunk share on wires and the port-register clocks of trial d were
not measured. The next full run measures both.

Not checked
-----------

Sign-off was not run on this database, so the clock-pin slew is the
project's own OpenSTA reading, not sign-off's. The tree builder's macro
tree joins SRAM clock pins far apart on one leaf net: u_ibuf B_CLK and
u_ctx1 B_CLK, 1,440 um apart, hang on clknet_leaf_15_core_clk, whose slew
at u_ctx1 reads 240 ps at typical after the tree (the Liberty limit is
476 ps); the third pass drove u_ctx1 from a delay buffer beside it. Trial b
ran the same tree without the band clearance, and trial c, which moved
cells without fixing them, was stopped during global routing.
