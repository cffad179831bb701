First placement of the full RTL
===============================

The first synthesis of the complete RTL was placed on the outline of the plan
(3,320 x 830 um die). It did not fit, so the die was sized again from the measured
area, and the design was then placed through detailed placement.

Cause
-----

At the floorplan, with the ABC buffers removed and every flip-flop swapped for its
scan twin, the cells take 0.978 mm2 and the eight macros 0.847 mm2. On the planned
core of 2.66 mm2 that is 69% against a starting utilization of 52%, and the macro
placer stopped before anything was placed::

    [INFO MPL-0062] Found fixed macro u_record_buffer.u_mbuf.u_macro.
    [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

The cell count is twice the plan's estimate: 62,655 cells at the floorplan and
7,878 scan flip-flops, against about 31,000 cells.

Fix
---

The core was sized for 52% as a 4:1 strip, 1.825 / 0.52 = 3.51 mm2, giving a
3,800 x 950 um die and a core of 245 rows by 7,874 sites (3,779.52 x 926.10 um).
The north macros spread evenly over the core's width (channels of 220 um), so the
channel blockages were dropped and only the 10 um keep-outs remain::

    Design area 1823484 um^2 52% utilization.      (floorplan)
    Design area 1998536 um^2 57% utilization.      (detailed placement)
    [INFO DPL-0312] Found 0 edge spacing violations and 0 padding violations.

Results
-------

The table below compares the two outlines.

=============================  ================  ================
Figure                         3,320 x 830 um    3,800 x 950 um
=============================  ================  ================
Starting utilization           69%               52.1%
Stage reached                  macro placement   detailed placement
Placed cells                   none              80,279
Placed cell area               none              1.152 mm2
Slow-corner WNS (ideal clock)  none              -7.233 ns
Slow-corner TNS                none              -6,823 ns
Fast-corner hold               none              -0.223 ns
=============================  ================  ================

The early sign-off run on the placed database passed its lock, sdc (21 of 21),
constrained (19 of 19) and exceptions (3 of 3) checks, and the floorplan check
passed its macro, keep-out, pin, band, routing-layer, padding, chain and supply
items. The worst path runs from the bin decoder's u_control.walk_q through 60 logic
levels into u_ctx_file.state0_q, 14.98 ns against 7.74 ns. The bin decoder holds
3,185 of the 3,569 failing endpoints.

Not run: clock tree, routing and everything after them. The die figures rest on
RTL that is still changing and must be derived again at RTL freeze.
