Global route with the bin loop region
=====================================

The flow at fbe66c0 (region 450 to 2,150 um, density 0.72) reached the
clock-tree stage, whose repair left setup at -0.819 ns (TNS -38.9 ns, 386
endpoints) and met hold with 846 buffers. Global routing of that database
did not converge. A first attempt with the committed layer settings was
stopped after 75 extra iterations. A second one, on a copy of the clock-tree
database with Metal2 derated by 0.5 and Metal3 by 0.25, ended on GRT-0116::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          353293        189090           53.52%             0 /  0 /  0
    Metal3          640372        375130           58.58%             1 /  0 / 34
    Metal4          591590        150526           25.44%             1 /  0 / 12
    Metal5          512092        235134           45.92%             3 /  0 / 879
    Total          2097347        949880           45.29%             5 /  0 / 925
    [ERROR GRT-0116] Global routing finished with congestion.

Cause
-----

The congestion report lists 85 gcells, all but three of them between
x = 482 and 520 um, along the whole height of the logic band from y = 150
to 700 um. That is the region's west edge. The region pulled the loop into
450 to 2,150 um, and the sequencer, which the plan puts between the front
end and the bin decoder, was placed east of it (its registers at x = 2,263
to 3,433 um). Its traffic to the front end at the west end then crossed the
loop, and the cells packed against the region's edge. Horizontal demand is
carried by Metal3 and Metal5 alone, and the clock trunks need Metal5, so
the layer assignment put the overflow on Metal5.

Fix
---

The region was first moved to 700 to 2,350 um, east of the front end and
the sequencer, as the plan orders the units, with the density at 0.66 and
Metal2 and Metal3 derated by 0.5 and 0.25 (9ce333c). That placement spread
the sequencer's registers over the whole strip (x = 125 to 3,612 um, 10th to
90th percentile) and the context store's over x = 146 to 3,265 um, and
placed timing before repair fell to WNS -2.953 ns and TNS -1,263 ns. The
run was stopped in its setup repair.

The region was then dropped (c85e810). The flow places at density 0.66 with
no region, which lies between trial d (0.60) and trial e (0.72, WNS -2.057 ns
and TNS -519.4 ns before repair), and keeps the relaxed Metal2 and Metal3
derating. The routing stage takes the layer settings again, because the
floorplan stores them in the database.

Not checked: a region with its west edge at the core's edge, and regions
for the sequencer and the context store next to the loop.
