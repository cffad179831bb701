Parasitic estimates fitted to sign-off's extraction
===================================================

The placement and clock-tree stages of the third pass (04ec660) repaired
against the platform's wire RC, and routed timing then read about 1.3 ns
worse. This run fits the flow's RC values to sign-off's extraction of that
pass's routed database (base/6_final.odb, before the ECO) and times
sign-off's worst paths under each estimate. Both scripts ran at four
threads on the databases of that pass, with sign-off's SPEF files from
``signoff run signoff/hibbing_etr.toml --only parasitics -D variant=base``
(slow, typical and fast corners)::

    scripts/fit_parasitics.py --def .../base/6_final.def --spef-dir .../eco_parasitics/parasitics \
        --placement-spef .../placement_platform_CORNER.spef --placement-rc $FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl \
        --report .../fit_report.txt
    scripts/correlate_paths.py --odb .../base/6_final.odb --grt-odb .../base/5_1_grt.odb \
        --spef-dir .../eco_parasitics/parasitics --out .../correlate_2

Cause
-----

Sign-off extracts once with the kit's rules and vias of 20 ohm a cut, then
writes each corner by scaling capacitance (``*C_UNIT 1.12 PF`` at slow, 1 at
typical, 0.88 at fast). Resistance is the same at every corner. The
platform's setRC.tcl differs in three ways that all make the estimate fast:

- Vias are 2 ohm a cut in place of 20. The routed nets hold 625,580 cuts,
  about 12.5 Mohm in all, against 2.3 Mohm of wire in 5.24 m, so the vias
  carry most of the resistance of a short net.
- There is one value for every corner, close to the nominal extraction, so
  the slow corner misses its 12%. The flow's own extraction in the finish
  stage is sign-off's typical SPEF exactly (the same rules and cut values):
  both read -0.701 ns, TNS -23.8 ns and 123 failing endpoints at the slow
  corner, against -1.417 ns, -182.9 ns and 739 with the slow SPEF. The
  step between the flow's routed figure and sign-off's is the 12% alone.
- Metal5 is given 0.086 fF/um, less than half of what it extracts (0.182
  fF/um nominal). Coupling is 45.6% of all wire capacitance. OpenSTA grounds
  it, and the fit takes the total, with pin capacitance left out
  (``PIN_CAP NONE``).

The placement estimate also misses every detour, and no per-length value
can carry that. The worst sign-off path (u_ctx_store.word_q[0] to
mn_odd_q[6]) runs through a two-pin net, _031157_, which an a21oi_1 drives
around the context macros. Its capacitance is 216.6 fF extracted, 48.5 fF
in the calibrated placement estimate and 230.3 fF at global route. Over the
nets of the 20 paths, the extracted capacitance is 1.32 times the
placement estimate on the context-store paths and 1.10 times on the
look-ahead paths, against 1.03 and 0.99 at global route.

Fix
---

scripts/fit_parasitics.py reads the routed DEF (length on each layer and
cuts on each via layer, net by net) and fits each net's extracted R and C
by least squares. The set_wire_rc values of the placement estimate are
fitted to the same totals against the estimate's own tree length, taken
from a placement estimate with the platform's values. That estimate puts
one via at every pin, so the fit leaves 20 ohm a pin to it. The generated
flow/parasitics.tcl sets each value with -corner for the flow's slow and
fast corners. Sign-off's typical corner is fitted and reported only, since
the flow has no typical corner.

The fitted values are compared with the platform's in the table below
(resistance in ohm/um or ohm a cut, capacitance in fF/um).

=================  ==============  ============  ============  ============
Value              setRC.tcl       slow          typical       fast
=================  ==============  ============  ============  ============
Metal2 R, C        2.535, 0.169    0.440, 0.179  0.440, 0.159  0.440, 0.140
Metal3 R, C        1.543, 0.183    0.441, 0.211  0.441, 0.188  0.441, 0.166
Metal4 R, C        0.631, 0.166    0.435, 0.184  0.435, 0.164  0.435, 0.145
Metal5 R, C        0.684, 0.086    0.440, 0.204  0.440, 0.182  0.440, 0.160
Via1 to Via4       2.0             20.07-20.09   20.07-20.09   20.07-20.09
signal wire R, C   2.073, 0.173    1.181, 0.216  not used      1.181, 0.170
clock wire R, C    2.486, 0.145    1.263, 0.168  not used      1.263, 0.132
=================  ==============  ============  ============  ============

The layer fit reproduces total resistance within 0.02% (0.5% rms a net of
50 um or more) and total capacitance within -2.5% (17% rms a net, since
coupling depends on the neighbors). The placement trees are 4.681 m against
4.955 m routed on the signal nets. Metal1 carries no routed wire and keeps
the platform's value.

The flow takes the file through LAYER_PARASITICS_FILE, which
$FLOW_HOME/scripts/load.tcl and open.tcl source in place of setRC.tcl.
Every estimate of global placement, resizing, the clock tree, global
routing and the abstract goes through load.tcl. detail_place.tcl alone
sources setRC.tcl again after its PRE hook, so flow/placed_report.tcl (its
POST hook, where placement setup is repaired) sources the project's file
before its first estimate. The file fails in a session that defines neither
corner, and sets only the defined one where a session has one (the hand-off
abstracts run with CORNERS=slow). flow/parasitics.tcl is now an input of the
placement stamp.

Result
------

The table below gives the data-path delay in ns, from the launching
register's clock pin to the endpoint, of sign-off's 20 worst setup paths
(mode func, slow corner, 6_final.odb with sign-off's slow SPEF), with the
error against sign-off in percent. Each estimate times exactly the pins of
sign-off's path. Placement columns are estimate_parasitics -placement on
6_final.odb, global-route columns estimate_parasitics -global_routing on
5_1_grt.odb.

====  =========================  ========  ===================  ==================  ======================  =====================
Path  Endpoint register          Sign-off  Placement, platform  Placement, project  Global route, platform  Global route, project
====  =========================  ========  ===================  ==================  ======================  =====================
1     u_ctx_store.mn_odd_q[6]    9.014     5.922 (-34.3)        6.715 (-25.5)       7.568 (-16.0)           8.745 (-3.0)
2     u_control.ahead00_q[1]     8.644     7.556 (-12.6)        8.202 (-5.1)        7.980 (-7.7)            8.525 (-1.4)
3     u_control.ahead11_q[0]     8.604     7.706 (-10.4)        8.342 (-3.0)        8.080 (-6.1)            8.735 (+1.5)
4     u_ctx_store.mn_odd_q[4]    8.634     6.449 (-25.3)        7.266 (-15.8)       7.229 (-16.3)           8.475 (-1.8)
5     u_control.ahead00_q[3]     8.718     7.491 (-14.1)        8.193 (-6.0)        8.282 (-5.0)            8.888 (+1.9)
6     u_control.ahead11_q[4]     8.574     7.486 (-12.7)        8.122 (-5.3)        8.300 (-3.2)            8.725 (+1.8)
7     u_ctx_store.mn_even_q[14]  8.514     6.322 (-25.7)        7.165 (-15.8)       6.886 (-19.1)           8.295 (-2.6)
8     u_control.ahead01_q[1]     8.698     7.481 (-14.0)        8.183 (-5.9)        8.292 (-4.7)            8.908 (+2.4)
9     u_control.ahead00_q[0]     8.638     7.391 (-14.4)        8.083 (-6.4)        8.262 (-4.4)            8.868 (+2.7)
10    u_control.ahead00_q[4]     8.514     7.466 (-12.3)        8.072 (-5.2)        7.970 (-6.4)            8.395 (-1.4)
11    u_control.ahead01_q[5]     8.504     7.586 (-10.8)        8.252 (-3.0)        8.010 (-5.8)            8.615 (+1.3)
12    u_control.ahead10_q[0]     8.444     7.486 (-11.3)        8.042 (-4.8)        8.030 (-4.9)            8.415 (-0.3)
13    u_control.ahead11_q[5]     8.514     7.466 (-12.3)        8.072 (-5.2)        8.240 (-3.2)            8.655 (+1.7)
14    u_control.ahead01_q[3]     8.474     7.426 (-12.4)        8.092 (-4.5)        8.040 (-5.1)            8.505 (+0.4)
15    u_control.ahead11_q[3]     8.494     7.406 (-12.8)        8.022 (-5.6)        8.210 (-3.3)            8.625 (+1.5)
16    u_control.ahead01_q[0]     8.638     7.411 (-14.2)        8.133 (-5.8)        8.232 (-4.7)            8.848 (+2.4)
17    u_control.ahead01_q[2]     8.464     7.506 (-11.3)        8.122 (-4.0)        8.100 (-4.3)            8.515 (+0.6)
18    u_control.ahead11_q[1]     8.504     7.366 (-13.4)        7.912 (-7.0)        8.220 (-3.3)            8.625 (+1.4)
19    u_ctx_store.mn_odd_q[12]   8.549     5.785 (-32.3)        6.612 (-22.7)       6.508 (-23.9)           8.277 (-3.2)
20    u_control.ahead10_q[1]     8.494     7.376 (-13.2)        7.932 (-6.6)        8.230 (-3.1)            8.635 (+1.7)
      mean error (%)                       -16.0                -8.2                -7.5                    +0.4
      largest error (%)                    -34.3                -25.5               -23.9                   -3.2
====  =========================  ========  ===================  ==================  ======================  =====================

The whole design reads as follows in the same sessions.

=======================  ========  ========  =================
Source                   WNS (ns)  TNS (ns)  Failing endpoints
=======================  ========  ========  =================
sign-off extraction      -1.417    -182.9    739
placement, platform      -0.080    -0.1      3
placement, project       -0.686    -263.4    941
global route, platform   -1.037    -235.4    882
global route, project    -1.448    -793.2    1,425
=======================  ========  ========  =================

With the fitted values the global-route estimate meets the aim of 5% on
every one of the 20 paths (-3.2% to +2.7%). The placement estimate halves
its error but does not meet the aim. It reads the look-ahead paths 3.0% to
7.0% fast and the context-store paths 15.8% to 25.5% fast, the detours
described above.

The global-route estimate is pessimistic on the short nets, so its TNS
(-793.2 ns) is four times sign-off's although its worst paths agree. On
nets below 1 fF extracted its capacitance is 3.3 times the extraction
(1.8 times from 1 to 3 fF, 1.01 above 30 fF), and its resistance 1.1 to 1.7
times. Those come from the router's gcell geometry, not from the values per
length.

Placement with the fitted values
--------------------------------

The placement stage then ran alone, once, at four threads from the
floorplan of the third pass, with the flow of cd1f28e (``make -f
$FLOW_HOME/Makefile ... NUM_CORES=4 do-place`` in a work folder of its own).
Its log shows flow/parasitics.tcl sourced in each step, the last time by
the detailed-placement hook ahead of the repair. The repair stopped at its
1,000 iterations::

    final |       1 |     694 |      310 |      0 |   197 |    +0.3% |   -0.925 |      -50.5 |     -159.6 |    721 | u_bin_decoder.u_ctx_store.u_ctx0.u_macro/A_DIN[8]
    [WARNING RSZ-0062] Unable to repair all setup violations.

Each placed database was timed again under both sets of values, as
placed_report.tcl times it (ideal clocks, slow corner), in the table below.

==============================  ===================  ====================
Placed database                 setRC.tcl            flow/parasitics.tcl
==============================  ===================  ====================
third pass (04ec660), repaired  -0.087 ns, -0.2 ns   -0.755 ns, -284.9 ns
this run, before repair         not timed            -2.123 ns, -565.3 ns
this run, repaired              -1.296 ns, -25.6 ns  -1.011 ns, -183.9 ns
==============================  ===================  ====================

This run placed 88,550 cells (1.239 mm2) before its setup repair and
88,741 (1.244 mm2) after it, against 84,216 and 84,258 (1.181 mm2) in the
third pass. Where the extra 4,300 cells were added was not traced. Its
worst paths are the context store's write data (mn_odd_q[10] to
u_ctx0 A_DIN[13], -1.01 ns), ahead of the look-ahead path (walk_q[598] to
ahead00_q[0], -0.97 ns). In the third pass's placement the look-ahead path
was the worst (-0.755 ns). A single run cannot separate the effect of the
values from that of a different placement, so the fitted values are not
shown to give a better placement. Repair at placement now faces a target about 0.7 ns
harder and does not reach it in 1,000 iterations.

Checks that fail
----------------

fit_parasitics.py stopped with exit 1 on a sign-off folder that held only
the slow SPEF (``no sign-off corner for the flow's corners ['fast']``) and
on a DEF with an unknown via (``unknown word Via1_ZZ in the routes of
_000576_``). path_delays.tcl stopped on 3_place.odb as a global-route
source (``3_place.odb holds no global routes``).

Not checked
-----------

- The values come from one routed database, and no second database was
  fitted or timed to confirm them.
- Hold and the fast corner were not correlated. The fast values are fitted
  from the fast SPEF but were not timed against it.
- The clock tree's own delay is not tabulated. It differs between the
  sources and is in the slack figures only.
- Path delays come from OpenSTA's JSON report, at four significant figures
  (about 5 ps on these paths).
- scripts/measure_clocks.tcl (check-targets) still sources setRC.tcl, since
  it reads one corner's Liberty without define_corners.
- The clock-tree, routing and ECO stages were not run with the new values,
  so the effect on routed timing is not known.
