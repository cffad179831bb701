Clock trunk share by net
========================

The clock trunk share stayed at 93.1% on the fourth pass against a target of
95%, although global-route guides of the trunk nets lay 99.95% on Metal4 and
Metal5 (clock-trunk). ``scripts/measure_layout.py`` now also gives the
trunk wire below Metal4 net by net, and ``make check-targets`` reports it
with the share. It ran with ``scripts/measure_targets.py`` on the ECO database of the
fourth pass and on the routed database of 438f8a9 before any ECO.

It then ran on the release database, whose routed DEF before the ECO is
that of 438f8a9. The table below splits the wire on Metal1 to Metal3 into
nets that carry at most 20 um of it and nets that carry more.

=====================================  ===============  ===============  ===============
Item                                   Fourth pass ECO  438f8a9 routed   Release ECO
=====================================  ===============  ===============  ===============
Trunk nets                             1,003            979              988
Share on Metal4 and Metal5             93.1%            94.4%            92.8%
Wire below Metal4                      10,522 um        8,509 um         10,916 um
Nets with at most 20 um below Metal4   870, 6,098 um    906, 6,238 um    860, 6,379 um
Nets with more                         133, 4,424 um    73, 2,271 um     128, 4,538 um
=====================================  ===============  ===============  ===============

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
placement, so that difference is not assigned to the ECO. The release
database is the 438f8a9 route after an ECO that was asked to route 84 nets
again and added 9 trunk nets with its skew buffers. Wire below Metal4 rose
by 2,407 um and wire on Metal4 and Metal5 fell by about 1,640 um. A net by
net comparison of the two databases (a scratch script over the same walk)
found 284 trunk nets whose wire changed by more than 1 um on either side,
9 of them new, with 2,351 um more below Metal4 between them. The ECO's
detailed route therefore moved trunk wire that it was not asked to route
again. Among the largest changes, the leaf nets of the macro tree
``clknet_leaf_77_core_clk`` and ``clknet_leaf_32_core_clk`` gained 53 and
45 um below Metal4.
To reach 95% on the 438f8a9 database about 950 um must leave Metal1 to
Metal3, which the 73 longer nets could give. No flow change for this was
made or run.

Not checked
-----------

The guides of the individual long nets were not read, so it is not known
whether the router left their guides or the guides themselves lie low.
