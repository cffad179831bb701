Global route on the clock-tree database
=======================================

The clock-tree database of the RTL of 07:42 was routed globally with the flow's
arguments (30 congestion iterations) and stopped on GRT-0116. The run was
repeated on a copy of that database, the cause was found from the guides and a
diagnostic trial, and the Metal3 adjustment in the layer settings was changed.
Every figure here is at global route only.

Cause
-----

The router ended with 492 overflows, 481 of them on Metal5, and at most two on
any gcell::

    Metal3          428540        224495           52.39%             1 /  0 /  2
    Metal4          591590        159810           27.01%             1 /  0 /  9
    Metal5          512092        167159           32.64%             2 /  0 / 481
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report names only three gcells, in the column at x 936 to
943 um above u_nbr1. Those are the last overflows of the two-dimensional stage.
That column holds both Metal4 straps of one supply pair and their via stacks at
every rail, so its Metal2, Metal3 and Metal4 capacity is lower than that of its
neighbours. It does not explain the Metal5 figure, which arises at layer
assignment.

The clock nets above the leaf level may use Metal4 and Metal5 only, so Metal5 is
the only horizontal layer that they can use. Inside the eight reserved bands
Metal5 has no capacity, but the two-dimensional stage still counts Metal3 there
and sends clock trunks along band rows. In the failed run the clock nets'
guides held 426 Metal5 gcell edges on rows that lie wholly inside a band,
close to the 481 overflows. Outside the bands the signals' guides filled Metal5
to its derated capacity (13 to 14 of about 14 tracks a gcell in the logic
band), which left the trunks no room to move. The router removed the
non-default rule from six clock root nets and still failed. With the clock nets
allowed on Metal2 to Metal5 as a diagnostic (a rule break, never a fix), the overflow fell to one. The
overflowing band rows lie all along the logic band, not at u_nbr1's pin edge,
and the cell density near the reported column is 0.37 to 0.49.

Fix
---

Metal3 is derated by 0.3 instead of 0.5 (flow/layers.tcl). Signals then stay
on Metal3, Metal5 keeps room for the clock trunks outside the bands, and no
clock guide lies on Metal5 inside a band. The closing notes for ihp-sg13g2
at size give 0.5 for a free Metal5 and 0.15 with no Metal5 at all. Here a
quarter of Metal5 is reserved and the power grid's Metal5 straps take about
another tenth, so the value lies between the two.

Results
-------

The table below compares the trials on the same database after pin access
(RTL of 07:42, clock tree of 08:18).

==========================  ============  =========  ===============  ==========  ============
Setting                     Overflow      On Metal5  Metal3 / Metal5  Wirelength  Global route
                                                     usage            (um)
==========================  ============  =========  ===============  ==========  ============
Metal3 0.5 (before)         492 (failed)  481        52.4 / 32.6%     6,648,163   414 s
Metal3 0.4                  0             0          49.1 / 26.2%     6,580,850   1,232 s
Metal3 0.35                 0             0          46.5 / 23.9%     6,537,124   1,374 s
Metal3 0.3 (after)          0             0          46.3 / 22.7%     6,519,945   728 s
Clocks on Metal2 to Metal5  1 (failed)    1          54.2 / 31.1%     6,590,037   308 s
==========================  ============  =========  ===============  ==========  ============

The run with the fix routed all 84,384 nets::

    Metal3          587355        271948           46.30%             0 /  0 /  0
    Metal5          512092        116460           22.74%             0 /  0 /  0
    Total          1942763        679707           34.99%             0 /  0 /  0

Metal3 at 0.4 and 0.35 also passed, but only after five and six rounds of
extra iterations, against three at 0.3, so 0.3 was kept for its margin while
the RTL still grows. The baseline ran on 6 threads and the other trials on 3
each, two at a time, so their times are not directly comparable. With the fix the router removed
the non-default rule from ten clock root nets before it converged, and the
trunks must be checked for that after detailed routing. The CUGR router
(global_route -use_cugr) finished in 13 s without GRT-0116, but its own
statistics showed 22,477 nets with overflow, so it is not used.

Not run: the fix through the flow from the floorplan (the adjustment is stored
in the database there, so the next run starts at the floorplan), repair at
global route, detailed routing and the reserved-track and trunk checks. A trial
at 0.0 on Metal5 was stopped before it finished.
