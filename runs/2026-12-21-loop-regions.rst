Placement regions for the bin loop, second series
=================================================

The placed slack of the flow at cdf51b6 is set by the bin loop. Its
registers are placed far apart (10th, 50th and 90th percentile of x, um):
the control at 398/855/1622, the engine at 1220/2038/2110 and the context
file at 2279/2558/2766. The control is pulled west by the neighbour macros,
whose 159 read-data bits it loads, and the context file east into the free
band under u_mbuf. The worst repaired path ran 3.66 mm from the engine's
offset_q[1] to the control's walk_q[26].

Trials were placed from the floorplan of cdf51b6 with copies of that
commit's placement scripts, at four threads, and judged at placement, then
at the clock-tree stage and global route. None was detailed-routed. Trials
1 to 5 ran without the rebuffer chain removal of 09aaf20 (trial 3's WNS is
set by such a chain), and trial 6 with it.

How global placement treats a region
------------------------------------

Two properties of the global placer decide how a region can be used. Both
were measured on the floorplan with a test region.

1. A region box is blocked for every cell outside the region, so an
   INCLUSIVE region acts as a fence in both directions.
2. The placer subtracts every placement blockage of the design from a
   region's free area, wherever the blockage lies. The eight macro keep-out
   rings count 920,693 um2, so a region box under about 0.93 mm2 got a
   negative target density and the placer diverged (GPL-0305).

This is why the region of fbe66c0 had to run over the full core height and
1.7 mm of the strip. From trial 2 on, the keep-out rings were taken out for
global placement and drawn again, box for box as the floorplan draws them,
ahead of the resize step.

Results
-------

The table below gives the flow's own placement report (slow corner, ideal
clocks, placement parasitics) and the global route.

=====  ============================================  ===============  ===============  ===================
Trial  Region                                        Placed WNS/TNS   Repaired         Global route
=====  ============================================  ===============  ===============  ===================
base   none (09aaf20, with the chain removal)    -2.310/-1,102    -1.608/-725      0 overflow
1      whole bin decoder, x 680-2110, y 140-790      GPL-0305         none             not run
2      as 1 without keep-outs, x 740-2140            -1.567/-625      -0.402/-15.9     ~85,000, stopped
3      x 795-2105, sequencer fenced east             -1.642/-292      -1.404/-8.7      not run
4      x 650-2350, y 150-700                         -2.244/-1,028    stopped          not run
5      loop units only, x 706-2185, y 150-720;       -1.832/-654      -0.710/-58.4     1,118 (Metal5 1,079)
       sequencer 2195-2595, front end 10-696
6      as 5 with loop to 2100, sequencer             -9.917/-5,937    stopped          not run
       2300-2700, front end 250-696
=====  ============================================  ===============  ===============  ===================

Trial 2 meets the placed bar but cannot route. Packing the whole decoder
into a 1,400 um stretch doubles the horizontal nets that cross each
vertical cut inside the box (1,160 to 1,430 loop nets against 450 to 990),
and only Metal3 and Metal5 run horizontally in a band at most 650 um high.
Global routing stayed near 85,000 of overflow through three rounds and was
stopped after 40 minutes.

Trial 5 boxes only the units of the one-cycle recurrence (control, engine,
context file and bit supply, 27,727 cells) and fences the sequencer east
and the front end west of them. Its cut demand is back near the base's (at
most 1,048 loop nets a cut), and the clock-tree stage left -0.536 ns. Its
global route ended with 1,118 overflow at the macro corners: the south-west
corner of u_mbuf, where the loop and sequencer boxes leave a 10 um gap, the
east edge of u_ctx1, the mouth of the gap between the context macros and
the top of the channel between u_nbr1 and u_nbr2. It also has 37% more
wire (8.90 m), because the fenced front end and sequencer now sit on either
side of the loop and their 120 shared nets cross it.

Trial 6 moved the boxes off those corners. The record queue
(u_bin_decoder.u_fifo), which no box holds, then went far from the loop,
and placement opened at -9.917 ns on its word_q registers. The run was
stopped during repair.

Conclusion
----------

A region for the recurrence alone is the right shape, and it needs the
keep-outs out of global placement. The fences for the sequencer and front
end cost wire and leave gaps at the macro corners, and the record queue
must go with the loop. The remaining worst paths after trial 5 are the
look-ahead registers, which sit at the context file's edge while the walk
register sits 700 um east at the engine. No region was adopted in this
series.
