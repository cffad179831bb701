Synthesis without enable extraction
===================================

The bin decoder's unit placement met its bin loop only when Yosys ran every
``opt`` with ``-nodffe -nosdff``: SG13G2 has no enable flip-flop, and an
extracted enable puts a mux after the late bin select. The block was therefore
synthesized once with a project Yosys script that switched enable and
synchronous-reset extraction off everywhere (and ABC's area script with a
8,333 ps target), then taken through the same floorplan and placement as the
run before it. The RTL was that of commit 97f8ae0, the same as that of the
landing check at commit c5792b3, which used the stock synthesis.

Results
-------

The table compares the two placed designs.

=============================  ===================  ===================
Figure (slow corner, ideal)    stock (c5792b3)      no enable extraction
=============================  ===================  ===================
Placed cells                   81,196               85,301
Placed cell area               1.165 mm2            1.194 mm2
WNS                            -2.964 ns            -3.208 ns
TNS                            -2,611.6 ns          -871.9 ns
Fast-corner hold (before CTS)  -0.226 ns            -0.235 ns
=============================  ===================  ===================

With the stock synthesis the worst path is the bin loop itself, from the
engine's range register back into the syntax walk state (10.699 ns arrival)::

    Startpoint: u_bin_decoder.u_engine.range_q[6]$_DFFE_PN1P_
    Endpoint:   u_bin_decoder.u_control.walk_q[273]$_DFFE_PN0P_

Without enable extraction the bin loop no longer limits, and the worst path
becomes the bin decoder's candidate path, from the walk state to the
candidate context registers::

    Startpoint: u_bin_decoder.u_control.walk_q[386]$_DFF_PN0_
    Endpoint:   u_bin_decoder.u_ctx_file.table1_q[1]$_DFF_PN0_
                                       10.936   data arrival time
                                       -3.208   slack (VIOLATED)

It runs through about 40 cells, with two weak drivers (a nor2_1 at 1.1 ns of
slew and an o21ai_1 at 1.07 ns) that repair after the clock tree would size.

Decision
--------

Switching extraction off cut the total negative slack to a third and removed
the bin loop from the failing paths, as the unit run had shown, but left the
candidate path 0.24 ns worse than the stock worst path and added 4,100 cells.
The candidate path must be shortened in the RTL first (the next context index
is decoded from the whole walk state in one cycle). The flow keeps the stock
synthesis until then, and the script returns with that RTL change.

Not run: clock tree, repair and routing of this variant.
