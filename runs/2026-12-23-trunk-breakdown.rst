Clock trunk share by net
========================

The clock trunk share stayed at 93.1% on the fourth pass against a target of
95%, although global-route guides of the trunk nets lay 99.95% on Metal4 and
Metal5 (clock-trunk). ``scripts/measure_layout.py`` now also gives the
trunk wire below Metal4 net by net, and ``make check-targets`` reports it
with the share. It ran with ``scripts/measure_targets.py`` on two routed
databases: the ECO database of the fourth pass, and the routed database of
438f8a9 before any ECO.

The table below splits the wire on Metal1 to Metal3 into nets that carry at
most 20 um of it and nets that carry more.

=====================================  ===============  ===============
Item                                   Fourth pass ECO  438f8a9 routed
=====================================  ===============  ===============
Trunk nets                             1,003            979
Share on Metal4 and Metal5             93.1%            94.4%
Wire below Metal4                      10,522 um        8,509 um
Nets with at most 20 um below Metal4   870, 6,098 um    906, 6,238 um
Nets with more                         133, 4,424 um    73, 2,271 um
=====================================  ===============  ===============

In most trunk nets the wire below Metal4 is pin access, a median of 2.1 to
2.6 um a pin. The nets that carry more are of two kinds. Leaf nets of the
macro tree, which drive clock gates and not registers and so count as
trunk, were routed wholly or mostly on Metal2 and Metal3 where their gates
stand close together, for example::

    clknet_leaf_23_core_clk   62.6 um below Metal4, 0.0 um on Metal4 and Metal5, 5 pins
    clknet_leaf_61_core_clk   55.1 um below Metal4, 0.0 um on Metal4 and Metal5, 5 pins

The others are nets into a gate's own buffer or a tree level with 6 to 9
pins, whose pins lie in one cluster, with 50 to 76 um below Metal4 and 30
to 170 um above it.

The fourth pass carries about 2,150 um more below Metal4 than 438f8a9 in
the longer nets. Its ECO had routed 970 nets again, among them those of 36
reoriented leaf buffers, but the two databases also differ in RTL and
placement, so the difference is not assigned to the ECO.
To reach 95% on the 438f8a9 database about 950 um must leave Metal1 to
Metal3, which the 73 longer nets could give. No flow change for this was
made or run.

Not checked
-----------

The guides of the individual long nets were not read, so it is not known
whether the router left their guides or the guides themselves lie low.
