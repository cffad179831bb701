Bin loop and placement trials
=============================

The clock-tree stage of the flow was run on the placed database of e4ebc54
at the start of the second working session. Its setup repair stood at
-1.447 ns after 880 moves, all on the bin loop, and was stopped. The paths
were read on the placed database, the engine and the control were changed,
and the placement was tried again in separate build folders at four
threads. Every figure here is at the slow corner with placement parasitics
and ideal clocks.

Cause
-----

The worst path of e4ebc54 ran from range_q through the range table, a
ripple subtraction and a ripple compare to the bin at 5.7 ns. The bin then
passed a buffer tree of 2 ns to about 700 loads (walk register, record
queue, candidate registers, bit buffer) and reached cand1 at 10.1 ns::

    u_bin_decoder.u_engine.range_q[7]   Q      0.443
    _121105_ (nand3_1, the bin)          Y      5.698
    place32080 (buf_1)                   X      8.226
    u_bin_decoder.u_control.cand1[6]     D     10.095   slack -2.399

Changes
-------

1. The engine looks up the whole rangeTabLPS row of each candidate (four
   entries) while range - offset is formed, compares every entry with it,
   and builds the bin as an AND-OR under selects that come from registers
   only. The rows of both successors of the decided state are registered
   for a step that reads the same context.
2. The control keeps all four look-ahead candidates and the bin that picks
   between them, so the decoded bin no longer reaches the candidate
   registers.

A first version (trial a) registered the rows in the context file, after
the 298-entry read. That lengthened the read path by the table lookup
(cand1 to rows1 at -1.358 ns) and was replaced by change 1.

Results
-------

The table below gives the placed figures before the placement stage's
setup repair.

===========  ======================================  ========  ========  =============================
Trial        Change                                  WNS (ns)  TNS (ns)  Worst endpoint family
===========  ======================================  ========  ========  =============================
e4ebc54      none                                    -2.183    -857.4    range_q to cand1
a            rows registered in the context file     -2.495    -300.1    range_q to cand0
b            change 1                                -1.943    -797.4    walk_q to walk_q
c            changes 1, 2, chains after placement    -5.641    -1402.6   ctx_store word_q to mn_odd_q
d            changes 1 and 2                         -2.438    -880.5    walk_q to slice_error
e            d, placement density 0.72               -2.057    -519.4    walk_q to walk_q
g            e, bin loop region                      -2.348    -414.3    walk_q to ahead10_q
===========  ======================================  ========  ========  =============================

With changes 1 and 2 the engine no longer limits the loop. The worst paths
now run from the walk register through the walk step's decode to the walk
register, the record queue and the bit buffer, and about a third of their
delay is wire. The registers of u_bin_decoder.u_control span x = 255 to
1,574 um (10th to 90th percentile), the engine sits at x = 1,983 to 2,157 um
and the context file at x = 2,477 to 2,966 um, so one step of the loop
crosses up to 2.5 mm of the strip.

Trial c stitched the scan chains by location after global placement only.
Its placement spread the context store's initialization logic over the
strip (stages of 1.2 to 1.7 ns of wire) and was stopped. The chains are now
stitched in name order before global placement, which keeps each unit's
registers together, and again by location after it.

Trial e raised the global placement density from 0.60 to 0.72, which cut
the total negative slack by 40%. Trial g then held the loop's registers and
the logic of their fan-in cones (29,195 cells, 433,046 um2) in a region from
450 to 2,150 um over the full core height. The loop's registers then lie
within x = 521 to 2,092 um. The detailed placer crashed on grouped cells
with padding (signal 11 in checkPadding), so the region is removed before
every legalizing step and steers global placement alone.

Trial f raised the timing-driven net weight of global placement (maximum 5,
20% of nets) and gave the same slack as trial d, so it was not kept.

The flow at fbe66c0 (eight threads) reproduced trial g exactly. Its
placement stage then repaired setup for 1,000 iterations::

    placed cells            85575
    placed slow_wns_ns      -2.348
    placed slow_tns_ns      -414.257
    repaired cells            85731
    repaired slow_wns_ns      -0.855
    repaired slow_tns_ns      -30.204
    repaired fast_hold_ns     -0.220

The worst paths after repair are a 32-bit status counter whose increment
maps to a ripple of 31 carry stages (config_packets, -1.05 ns in a
separate timing session with placement parasitics), the look-ahead
candidates (walk_q to ahead01_q, -1.03 ns) and the walk step (walk_q to
walk_q, -1.03 ns). The counters were rewritten in 2938a79. The look-ahead
path is still open, and the bar of -0.42 ns for placed
timing is not met.

The region did not route and was dropped later (see the region-route
record), so the flow now places at density 0.66 with no region.
