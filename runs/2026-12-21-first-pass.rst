First pass through clock tree and global route
==============================================

The flow of c85e810 (no placement region, density 0.66) was taken through
the clock-tree stage and global routing at eight threads. Detailed routing,
GDS, the ECO stage and the full sign-off run were not reached in this
working session.

Placement and clock tree
------------------------

The placement stage's setup repair (1,000 iterations) took placed timing
from WNS -2.317 ns and TNS -1,099.7 ns to -1.615 ns and -805.4 ns. The
clock-tree stage then built both trees and repaired setup (600 iterations)
and hold::

    final |  121 |  356 |  210 | 0 | 148 | +0.2% | -1.627 | -25.0 | -778.0 | 741 | u_bin_decoder.u_control.walk_q[25]
    final |    0 | 1115 |    0 | +0.9% | 0.050 | 0.000 | u_bin_decoder.u_ctx_file.g_entry[105].value[1]/SCD

Setup stayed at -1.627 ns (741 endpoints, all in the bin loop's walk
register and look-ahead candidates) and hold met its 50 ps margin with
1,115 buffers. An earlier run of the same stage with a bound of 2,000
iterations held WNS at -1.626 ns from iteration 400 to 1,140, so the bound
was lowered to 600 (811c76c).

Global route
------------

With Metal2 and Metal3 derated by 0.5 and 0.25, global routing converged
with no overflow in 10.6 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          353293        192573           54.51%             0 /  0 /  0
    Metal3          640372        279660           43.67%             0 /  0 /  0
    Metal4          591590         98803           16.70%             0 /  0 /  0
    Metal5          512092         99774           19.48%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 6491656 um

The stage's timing repair with global-route parasitics then ran 1,380
iterations and left WNS at -1.475 ns, and was stopped. It is now skipped
(c059bca), and the ECO stage repairs the routed database with extracted
parasitics instead. The next run's antenna repair inserted 3 diodes for 2
violations, and its placement check then stopped the stage on one padded
cell (DPL-0033, u_bin_decoder.u_ctx_store.u_ctx0.b_rdata[8]). Antennas are
now repaired after detailed routing only (1acbd10). Global routing of 1acbd10
again ended with no overflow (11.4 minutes, the same figures), and
detailed routing started at 17:06; this working session ended before it
finished.

Open
----

Detailed routing, the finish stage, the GDS, the ECO stage, the full
sign-off run in both modes, power and IR drop, and the project's checks on
a routed database (trunk share, reserved tracks, port-register clocks, scan
shift on the final netlist) were not run.
