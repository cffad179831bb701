Placement regions for the bin loop, third series
================================================

The flow of 4c109ee placed the bin loop over 1.7 mm of the strip and ended
placement at -1.608 ns after repair. The second series had shown that a
region for the recurrence alone is the right shape once the macro keep-outs
are out of global placement, that its global route overflowed at the macro
corners where the sequencer's fence left a 10 um gap, and that the record
queue must go with the loop. This series added the record queue
(u_bin_decoder.u_fifo) to the loop's units, tried the sequencer free and
fenced, and moved to the outline of RTL freeze (3,856 x 964 um). Trials ran
at four threads from the floorplan of their outline, flow runs at eight.

Results
-------

The table gives the flow's own placement report (slow corner, ideal clocks,
placement parasitics) before and after the placement stage's repair, and the
global route. Boxes are x and y from and to, in um.

======  ========  ==========================  ================  ===============  ==============  ===================
Run     Outline   Loop box                    Sequencer box     Placed WNS/TNS   Repaired        Global route
======  ========  ==========================  ================  ===============  ==============  ===================
t7      trial     706-2185, 150-720           free              -1.375/-224.5    -0.442/-18.6    not run
t8      trial     900-2185, 150-720           free              -9.006/-4,963    stopped         not run
t9      trial     900-2185, 150-720           560-890, 150-700  -1.368/-65.8     -0.129/-0.480   CTS stopped, DPL-0036
u7      freeze    706-2226, 175-735           free              -1.629/-459.6    -0.653/-17.3    not run
a       freeze    900-2226, 175-735           540-895, 175-715  -1.153/-31.3     -0.018/-0.022   no convergence
b       freeze    706-2226, 175-735           300-696, 175-715  -1.033/-56.8     -0.087/-0.196   see below
======  ========  ==========================  ================  ===============  ==============  ===================

Fencing the sequencer next to the loop decides the result. With the
sequencer free (t7, t8, u7) it splits to both sides of the loop box and its
record queue paths and the loop's look-ahead paths stay near -0.45 ns or
worse; t8 put the sequencer's fan-in on the far side of the loop and opened
at -9 ns. With the sequencer fenced west of the loop (t9, a, b) both stay
within 0.13 ns of the clock after the placement stage's repair.

Failures on the way
-------------------

t9's clock-tree stage stopped in detailed placement (DPL-0036) on twelve
cells above u_nbr1 and u_nbr2, among them seven of u_nbr1's read registers.
The loop box started 10 um above the neighbor macros' keep-out, so their
192 read registers a macro had no room at the pin edge. From run a on the
boxes leave 35 um there.

Run a reached -0.106 ns at the clock-tree stage, but its global route did
not converge: after 25 extra iterations the congestion report summed 76,115
of overflow on 1,375 gcells and was rising. Two causes were found.

- 695 of the entries were single clock nets at "capacity:12 usage:200",
  the root nets that the tree builder gives each clock gate's branch, with
  their non-default rule. The loop box holds most of the context file's 311
  clock gates.
- The rest lay in the south half of the loop box (x 1,400 to 2,200 um,
  y 100 to 300 um), where the cells of the clock-tree database stood at a
  density of 0.90 to 1.03 in 200 x 50 um bins. Global placement had raised
  the region's target density to 0.685 and then 0.725, because its cells
  had grown from 431,031 to 508,842 um2 in the placer's timing-driven
  resizing, so the box was 0.69 full.

A probe routed run a's clock-tree database again with the non-default rule
taken off the 768 gated-branch nets (flow/pre_route.tcl). The summed
overflow fell to 6,510, 10,339, 2,142 and 9,330 at iterations 5, 10, 15 and
20, so the rule caused most of it, but the packed box still did not
converge. The probe was stopped.

Run b keeps the gated-branch change and widens the loop box to 1,520 um,
with the sequencer under u_ibuf. The box is then about 0.6 full and its
cells stand at 0.55 to 0.78 in the same bins after placement.
