Clock tree trials: buffer distance and macro clustering
=======================================================

The routed database of 438f8a9 misses setup where a path crosses from the
register tree to a clock gate's branch. The tree builder puts the 386 clock
gates and the 11 SRAM clock pins on its macro tree (``Clock net "core_clk" for
macros has 397 sinks``) and the other 4,137 registers on the register tree,
and the two split at the clock port. Such a path gets no clock reconvergence
credit, so the derates act on all of its 2.2 ns of insertion. The builder
clusters the gates in groups of up to 4 over 1,569 um.

Each trial below ran the clock-tree builder alone on the placement of
438f8a9, with the stage's own gate buffers before it and the tree fixes of
``flow/tree.tcl`` after it, but without its timing repair. The slack is
read with propagated clocks and the calibrated placement parasitics, and
the insertion is the late arrival at the register clock pins at the slow
corner. Each trial took about 5 minutes at two threads.

=====================  =========  =========  ==========  ==========  ==========
Trial                  WNS (ns)   TNS (ns)   Free regs   Gated regs  Gated p5
=====================  =========  =========  ==========  ==========  ==========
200 um (flow)          -0.516     -8.2       2.373 ns    2.407 ns    2.249 ns
-no_insertion_delay    -0.770     -276.8     2.100 ns    2.551 ns    2.494 ns
macro diameter 100 um  -0.376     -12.4      2.477 ns    2.517 ns    2.383 ns
400 um                 -0.334     -5.1       2.098 ns    2.039 ns    1.905 ns
600 um                 -0.343     -9.7       2.044 ns    2.047 ns    1.841 ns
800 um                 -0.439     -9.7       2.013 ns    1.939 ns    1.791 ns
400 um, diameter 100   -0.517     -22.2      2.147 ns    2.088 ns    1.952 ns
=====================  =========  =========  ==========  ==========  ==========

The register columns are medians. Clock-pin slew stayed below 90 ps at the
slow corner in every trial. With ``-no_insertion_delay`` the builder makes
one tree, and the gated registers then come 0.45 ns after the free ones.

The 400 um setting then went through the whole clock-tree stage and global
routing at eight threads (20ddfc5, in a work area of its own). The stage
repaired setup to +0.050 ns and inserted 508 hold buffers in 3.5 minutes,
and global routing ended with no overflow. Read with the calibrated
parasitics as in the place-margin record::

    GRT slow_wns -0.783 slow_tns -185.0 fast_hold 0.048 slow_hold 0.193

against -0.636 ns and -232.3 ns for the 200 um tree of 438f8a9. The worst
endpoints moved to the front end's window register, behind
``window_count[0]``, whose sg13g2_sdfrbpq_1 drives 162 fF at 1.03 ns slew
in the global route. The change was not taken into the flow, since it did
not raise the worst slack at global route, and the run was stopped in
detailed routing.

Not checked
-----------

The trials time the tree before repair, so they rank the trees and do not
predict the repaired slack. Only the 400 um tree reached global routing.
