SRAM pins: hold, slew and load
==============================

Sign-off of the ECO database of 04ec660 missed hold at one record-buffer
input, slew at 27 SRAM inputs and load at one neighbor-macro output. All of
them sit at macro pins, whose limits are the tightest in the block (section
10.5 of the specification). The routed database before the ECO, timed with
sign-off's extraction, had more of the same: 18 SRAM inputs missing hold at
the slow corner and 27 at the fast corner, 12 SRAM inputs over their slew
limit at the slow corner and 9 SRAM outputs over 64 fF.

Causes
------

Hold. The clock-tree stage repaired hold on the placement estimate, and its
log ended at the margin (``final | 0 | 628 | 0 | +0.5% | 0.050 | 0.000``).
No dont-touch and no setup limit held any SRAM input back. The estimate
gives every wire the platform's mean resistance, about three times that of
the Metal4 and Metal5 that long nets and clock trunks take. On the path of
the sign-off miss the last stage, a buffer at the end of a 1,600 um net
from the record queue in the loop box to ``u_mbuf``, read as follows::

    tree stage (placement estimate)   place42089/X (sg13g2_buf_1)  0.6524   slack  0.126
    sign-off (ECO database)           place42089/X (sg13g2_buf_1)  0.3796   slack -0.088

The same estimate read the register trees late against the macro trees.
For ``u_ibuf`` A_DIN[15] one leaf buffer took 0.385 ns at the tree stage
and 0.218 ns extracted, which turned +0.201 ns into -0.191 ns. The macro's
own hold arc adds to this, because its hold time falls from 1.03 to
0.50 ns as the data slew grows to 0.6 ns, so a rerouted stub moves the
requirement too.

Slew. Weak cells drove long nets into SRAM inputs. ``u_ctx0`` and
``u_ctx1`` share their B port address, and an sg13g2_buf_4 in the channel
between them drove both pins, 654 um apart, on a 725 um net. On the ECO
database the ECO's repair had put an sg13g2_buf_1 (wire49219, 192 fF) on
that net, which gave 1.598 ns at both B_ADDR[3] pins. Elsewhere an
sg13g2_o21ai_1 drove ``u_nbr0`` A_DIN[57] (0.740 ns), and hold delay cells
drove ``u_mbuf`` addresses from 160 um away (0.540 ns). The placement's 20%
margin held in the estimate, but extraction read up to 1.8 times the
placement slew at these pins.

Load. Global placement put read registers up to 263 um from their pins,
so a macro output drove that wire itself.

Fix
---

Three changes, in flow/macro_pins.tcl (after the placement stage's
resizing), flow/clock.tcl and flow/routed_hold.tcl (after global routing).

- Each read port's flip-flop is moved against its pin, and a buffer that
  placement put between them is removed (313 registers, 54 buffers).
- Each SRAM input that is not tied gets its own sg13g2_buf_4 beside the pin
  (457 buffers). Hold delay cells then land between that buffer and the pin.
- Hold is repaired on a global route at the tree stage and again on the
  global-route stage's own route. During both repairs the macro clock pins
  carry 0.15 ns of hold uncertainty (ETR_MACRO_HOLD_UNCERTAINTY). On the
  routed database of 04ec660, global routing read the macro clock branches
  0.05 to 0.13 ns early against sign-off's extraction at the slow corner
  (0.05 to 0.07 ns at the median for ``u_mbuf``, ``u_nbr0``, ``u_nbr1``
  and ``u_obuf``).

SLEW_MARGIN and CAP_MARGIN stay at 20%, since the macro pins now see stubs
of a few micrometres. A wire-length limit for repair_design was not set.
With the pin buffers in place it is not needed for the macro limits, and
the 882 nets over 500 um include the bin loop's.

Results
-------

Run t2 ran the flow of ec3d781 from build5's global placement to global
route at four threads. The table compares it with build5, the pass that
gave the sign-off misses. Both are timed one corner a session, with
placement parasitics at the tree stage and global-route parasitics at
global route. The tree-stage row of t2 reads hold on the placement
estimate, which that stage no longer repairs against. Timed on a global
route of the same database, its hold was 0.078, 0.048 and 0.032 ns at
slow, typical and fast.

=====================  ========  =====================  =====================  ==================
Stage, run             Corner    Setup WNS/TNS (ns)     Hold WNS (ns)          SRAM inputs, hold
=====================  ========  =====================  =====================  ==================
tree stage, build5     slow      -0.074/-0.1            0.079                  0.079, 0 missing
tree stage, build5     fast      4.013/0                0.050                  0.051, 0 missing
tree stage, t2         slow      -0.787/-2.9            -0.139                 0.140, 0 missing
tree stage, t2         fast      3.698/0                -0.417                 0.015, 0 missing
global route, build5   slow      -1.037/-235.5          -0.370                 -0.370, 19 missing
global route, build5   typical   2.349/0                -0.297                 -0.297, 21 missing
global route, build5   fast      4.024/0                -0.267                 -0.267, 24 missing
global route, t2       slow      -0.937/-337.8          0.183                  0.257, 0 missing
global route, t2       typical   2.396/0                0.099                  0.199, 0 missing
global route, t2       fast      4.281/0                0.050                  0.151, 0 missing
=====================  ========  =====================  =====================  ==================

The macro pins at global route are listed below against their limits.

==============================  =====================  =====================
Global route                    build5                 t2
==============================  =====================  =====================
worst SRAM input slew, slow     0.615 ns, 1 over       0.248 ns, 0 over
worst SRAM input slew, typical  0.461 ns               0.153 ns
worst SRAM input slew, fast     0.435 ns, 1 over       0.098 ns, 0 over
inputs over 80% of the limit    13 (slow)              0
worst SRAM output load          62.4 fF                17.7 fF
u_mbuf A_DIN[8], hold slow      -0.260 ns              0.505 ns
u_mbuf A_DIN[8], hold fast      -0.100 ns              0.241 ns
u_ctx0 B_ADDR[3], slew slow     0.250 ns, 108.8 fF     0.068 ns, 13.5 fF
u_ctx1 B_ADDR[3], slew slow     0.250 ns, 108.8 fF     0.071 ns, 15.2 fF
u_nbr0 A_DOUT[53], net load     57.7 fF                6.2 fF
cells (no fill, no taps)        87,986                 88,435
cell area                       1.314 mm2              1.321 mm2
hold delay cells                628                    635
==============================  =====================  =====================

Placement after repair read -0.035 ns (TNS -0.059 ns), against -0.087 ns
(-0.196 ns) for build5. The tree stage's setup repair ended at -0.056 ns,
and its hold repair (425 endpoints, about 607 cells) at 0.050 ns on the
trial route. Global routing ended with no overflow, and the stage's hold
repair then added 25 cells for 26 endpoints.

Setup
-----

At the tree stage three paths of the output buffer's write pointer
(``u_core_bridge.busy`` to ``obuf_write_gray[8]``) read -0.787 ns on the
placement estimate, against -0.074 ns in build5. Its carry chain lies
beside ``u_obuf``'s address pins, where pin buffers and delay cells now
stand, and its nets doubled in load. On the global route the same path
reads +0.018 ns (run t1).

At global route TNS is -337.8 ns against -235.5 ns, mostly in the bin loop
(``u_ctx_file.state0`` and ``state1`` to ``u_control.walk_q``, -161.8 ns
against -93.4 ns). None of those paths holds a pin buffer or a delay cell.
The figure moves with the route itself: the same tree-stage database routed
in a separate session read -247.9 ns, and running the global-route stage's
hold repair there changed it by 0.4 ns. An earlier trial without the
macro uncertainty (t1) read -283.8 ns, with the bin loop at -120.6 ns.

Unchecked
---------

- No run was detailed-routed or extracted, so no figure here is
  sign-off's. On build5, sign-off's slack at SRAM inputs differed from the
  global-route slack by -0.37 to +0.38 ns at the slow corner. The pin
  buffers should narrow the data-path part of that, and the 0.10 ns of
  uncertainty covers the clock part measured on build5 only.
- The incremental reroute after the global-route stage's hold repair does
  not print its overflow, and it was not checked.
- Typical is not a flow corner. It was timed here, not repaired.
- The ECO was not run on the new flow.
