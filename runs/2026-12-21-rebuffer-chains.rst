Rebuffer chains after placement repair
======================================

The placement stage of cdf51b6 ended its setup repair at -1.46 ns, but
the placed report after legalization read -2.749 ns. The worst path ran
from u_bin_decoder.u_engine.offset_q[1] through 60 single-fanout
sg13g2_buf_1 cells named rebuffer*, each of about 0.11 ns::

    u_bin_decoder.u_engine.offset_q[1]$_DFFE_PN0P_/Q   0.372
    rebuffer47491/X (sg13g2_buf_1)                      0.914
    ...
    rebuffer46514/X (sg13g2_buf_1)                      7.406
    u_bin_decoder.u_engine.offset_q[5]$_DFFE_PN0P_/D   10.431   slack -2.749

The routed database of 1acbd10 had the same worst path at sign-off
(offset_q[1] to offset_q[4], -2.748 ns), so the chain had come from the
same step there.

Fix
---

A proc of the flow (flow/rebuffer.tcl) finds chains of four or more
rebuffer cells in which each drives only the next, removes them with
remove_buffers, and repair_design buffers the nets again. It runs after
the setup repair of the placement, clock-tree and ECO stages. On the placed
database of cdf51b6 it removed 6 chains of 105 cells::

    before   wns -2.749  tns -810.95
    [INFO RSZ-0026] Removed 105 buffers.
    removed  wns -1.652  tns -748.12
    [INFO RSZ-0038] Inserted 10 buffers in 21 nets.

The placement stage was then run again with the proc in place.

==================  ============  ============
Placement           WNS (ns)      TNS (ns)
==================  ============  ============
before repair       -2.310        -1,102.2
cdf51b6, repaired   -2.749        -811.0
with the fix        -1.608        -724.7
==================  ============  ============
