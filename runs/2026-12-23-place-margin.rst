Placement of the merged RTL, status counters and repair margin
==============================================================

The placement stage (``make place NUM_CORES=4``) ran three times in a work
area of its own on the RTL after the bin loop change of look-ahead-2 and the
sequencer fixes of DR-15 to DR-18 were merged.

On cb0c653 the worst endpoints after repair were the top bits of the status
counter ``config_packets``, through a 30-stage carry chain of nor2 and inv
cells with a buffer between each pair, because the counter bits are spread
along the sequencer::

    -0.681 u_sequencer.u_status.config_packets[1] -> config_packets[31]
    -0.639 u_sequencer.u_status.config_packets[1] -> config_packets[30]
    -0.017 u_bin_decoder.u_ctx_file.table1[1]     -> u_control.walk_q[63]

The slice and packet counters now carry across bytes from byte flags
registered a cycle ahead (b70e5a6). A count event never comes in the cycle
after a change of its counter, and assertions hold the flags current at
every count. A copy with one flag stuck at 1 failed every bench run on the
assertion, and the RTL passes lock, design and bench at 97.95 Mbin/s.

With that change the repair reached the 0.05 ns margin it aimed at. The
flow settings then set the placement stage's repair margin to 0.30 ns, the
placed margin of 0.25 ns plus the clock-tree stage's own 0.05 ns (438f8a9).

================================  ==========  ==========  ==========
Item                              cb0c653     b70e5a6     438f8a9
================================  ==========  ==========  ==========
Repair margin                     0.05 ns     0.05 ns     0.30 ns
Setup WNS before repair           -0.845 ns   -0.992 ns   -0.992 ns
Setup WNS after repair            -0.681 ns   -0.006 ns   +0.170 ns
Setup TNS after repair            -2.074 ns   -0.006 ns   0.000 ns
Fast hold (before the tree)       -0.203 ns   -0.184 ns   -0.184 ns
Cells after repair                85,397      85,662      85,685
Cell area after repair            1.208 mm2   1.208 mm2   1.208 mm2
================================  ==========  ==========  ==========

The 438f8a9 placement is 0.08 ns short of the placed margin of 0.25 ns.
Its worst endpoints after repair are in the bin loop.

The 438f8a9 database then went through the clock-tree and global-route
stages (``make grt NUM_CORES=4``). The clock-tree stage's setup repair
reached its 0.05 ns margin, and hold repair inserted 579 buffers. Global
routing ended with no overflow (Metal2 52.4%, 7.06 m). Read by a separate
session with the calibrated parasitics, as in the fourth pass, the global
route gives the figures below::

    GRT slow_wns -0.636 slow_tns -232.3 fast_hold 0.044 slow_hold 0.197
    u_bin_decoder.u_bits.bits[19]$_DFF_PN0_/D    9.91   10.55   -0.64 (VIOLATED)
    u_bin_decoder.u_control.walk_q[362]$_DFFE_PN0P_/D   10.00   10.59   -0.59 (VIOLATED)

The fourth pass read -1.632 ns at the same point. The worst path now runs
from the context file's table1 through the arithmetic engine into the bit
buffer. Its launch clock arrives 2.490 ns after the source and its capture
clock 2.200 ns, so 0.29 ns of the miss is skew between the context file's
gated branches and the bit buffer.

The same database then went through detailed routing and the finish stage
(``make finish NUM_CORES=8``). Detailed routing ended with 0 violations in
39 minutes, and its antenna repair left 0 nets. The final report passed its
power grid check, so the clock tree fix of d2503bf holds through a detailed
route. The GDS was streamed with the flow's ``do-gds`` step, and sign-off's
extraction and slack check ran on that routed database (``signoff run
signoff/hibbing_etr.toml --only parasitics,slack -D variant=base``)::

    PASS  parasitics   3 of 3 items passed, 109 s
    OPEN  slack        38 of 39 items passed, 110 s
          fail setup/func/slow_1p08V_125C: -0.32667 ns (at least 0), u_bin_decoder.u_control.walk_q[572]$_DFFE_PN0P_/Q to u_bin_decoder.u_control.ahead11_q[3]$_DFF_PN0_/D; 7 of 17159 endpoints miss, by 0.7178 ns in all

Before any ECO, 7 endpoints miss, by 0.718 ns in all, against 611 endpoints
and 283.3 ns after the fourth pass's ECO. Hold passes in both modes at
every corner. The flow's own extraction of the same database reads
+0.037 ns, so it still reads the look-ahead path about 0.36 ns fast.

Not checked
-----------

Only the 438f8a9 database was routed, and no ECO or full sign-off ran on
it. The placement figures of one RTL
vary between runs by up to 0.44 ns (look-ahead-2), so the difference
between the cb0c653 and b70e5a6 columns is only partly the counter change.
