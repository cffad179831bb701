Hand-off views of the fourth pass
=================================

``make handoff-views HANDOFF_THREADS=4`` ran on the ECO database of the
fourth pass (flow of d41eaff, ECO script of 4400f11), with sign-off's own
extraction of that database. The database is not signed off, since setup
misses at the slow corner, so these views are a trial of the hand-off and
not the release views.

Every view was written: GDS, LEF, the netlist with and without supply pins
(90,909 instances without fill, 232,972 with supplies), SPEF and a Liberty
model for each mode and corner (one session each), the resolved SDC of both
modes and the scan chain description (chains 0 to 5 of 1,103 registers,
chain 6 of 1,102 and chain 7 of 333, all on core_clk). The read-back at the
stand-in top failed on one port group::

    FAIL  func_slow_1p08V_125C scan_in setup: the model is 22 ps optimistic
    FAIL  shift_slow_1p08V_125C scan_in setup: the model is 22 ps optimistic
    FAIL 2 handoff: read-back of every view (871 s)

The script fails any port group where the model's slack exceeds the block's
by more than 20 ps. The table below gives the model against the block in
mode func for the compared groups at the slow corner (slack in ns,
difference in ps, positive where the model is optimistic).

==========  =====  ========  ========  ==========
Group       Check  Block     Model     Difference
==========  =====  ========  ========  ==========
in_data     setup  4.6540    4.6643    +10
in_data     hold   0.2629    0.2370    -26
in_ready    setup  6.3617    6.2426    -119
out_data    setup  5.5267    5.4171    -110
out_ready   setup  2.5618    2.5694    +8
scan_in     setup  4.2710    4.2928    +22
scan_in     hold   0.4649    0.4229    -42
scan_out    setup  3.7342    3.6565    -78
==========  =====  ========  ========  ==========

At the fast corner the scan_in setup difference is +19 ps and at typical
+19 ps, both inside the 20 ps. The cause of the scan_in optimism was not
traced. It is a listed miss of the hand-off until the views of a
signed-off database are made.

Not checked
-----------

The views were not read by any tool outside the script's own read-back, and
the integration notes still mark the figures that need the final database
as not measured in this revision.
