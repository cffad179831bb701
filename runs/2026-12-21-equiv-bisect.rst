Inequivalence of the final netlist: stage bisection and fix
===========================================================

The final netlist of 1acbd10 differed from the synthesized netlist in 154
of 8,051 registers and 34 of 2,142 SRAM inputs, and failed every
gate-level run. The sign-off equivalence check was run on the stage
databases of that flow, each read as the final database of a variant of its
own (``signoff run signoff/hibbing_etr.toml -D variant=... --only equiv``).

Stages
------

The databases before global placement have no scan enable on the scan
flip-flops yet, so they are not comparable. The difference first appears in
the global placement step, and later stages carry it unchanged.

==================  ==============================================
Database            equiv (registers, SRAM inputs that differ)
==================  ==============================================
2_floorplan         8,049 registers (scan enable not connected)
3_2_place_iop       8,049 registers (scan enable not connected)
3_3_place_gp        155 registers, 34 SRAM inputs
3_place             154 registers, 34 SRAM inputs
4_cts               154 registers, 34 SRAM inputs
5_route             154 registers, 34 SRAM inputs
==================  ==============================================

The global placement step was then replayed on 3_2_place_iop in its own
order, with a database written after each part.

====================================  ========================================
After                                 equiv
====================================  ========================================
chains in name order (scan_seed.tcl)  passes
remove_buffers                        passes
buffer_ports                          passes
chains by location (scan_stitch.tcl)  215 registers, 6 SRAM inputs, and
                                      loops through scan_out[5] to [7]
====================================  ========================================

Cause
-----

The port buffering of the placement step puts a buffer between the last
register of each chain and its scan_out port. The second stitching pass
then moved the port itself onto the new last register and left the old
buffer driving the port's former net, which still carried the port's name.
In the written netlist the two nets of one name are one net, so the old
buffer and a register fought on it, and its old input register fed back
through it. The sign-off structure check had reported this as two drivers
on each of scan_out[0] to [7].

The project's scan shift simulation, run on the routed database of 1acbd10
(``scripts/scan_shift_sim.py``), failed on it::

    scan_shift_tb.sv:27: vvp.tgt error: uwire "scan_out" must have a single driver, found (2).

Fix
---

The stitching pass now keeps the port buffers. A chain starts behind the
input port's buffer and ends on the input of the output port's buffer. The
replay with the fixed script passes every item of equiv and structure. The
only failing item of each is the pending row of the old miss, which the
command asks to remove::

    FAIL  structure    6 of 7 items passed, 18 s
            fail pending/*: nothing fails under the pending row hibbing_etr:structure: remove the row
    FAIL  equiv        6 of 7 items passed, 34 s
            fail pending/*: nothing fails under the pending row hibbing_etr:equiv: remove the row

The flow was run again from the floorplan with the fix (run table, row of
the second full pass).
