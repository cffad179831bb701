Extra DRC rules on the release 1.1 GDS
======================================

The main sign-off configuration sets ``[decks] extra_rules = false``, so
every run of it, like a release of over 10,000 cells, leaves out the kit's
extra DRC rules (``sg13g2_maximal.drc``, 272 rules beside the 590 of the
main deck). They were run once, in a sign-off run of their own, on the GDS
of release 1.1. This is the ECO database of the flow of e842a3d, whose GDS
(sha256 ``3b87e709...``) passed both sign-off runs of that release.

Configuration
-------------

Included files cannot override one another, so
``signoff/hibbing_etr_extra.toml`` does not include the main file. It
includes the locked limits, repeats the main file's design, files and
macros, and sets ``extra_rules = true``. Its name is ``hibbing_etr-extra``.
It serves the drc check only, since it has no modes, ports or crossings.
``signoff validate`` accepts both files, and ``signoff run
signoff/hibbing_etr.toml --only lock`` still passes 2 of 2 items. The main
file is unchanged. ``make check-extra-rules`` runs the same check with its
output in ``build/signoff/extra_rules``.

Run
---

``build`` was a link to the release build folder, and the output went to a
folder outside it::

    signoff run signoff/hibbing_etr_extra.toml --only drc -j 4 --out /var/cache/hibbing_etr/drc_extra/run1

It took 1 h 9 min of wall clock on a machine shared with another flow run.
The tool's lines::

    PASS  drc          3 of 3 items passed, 4147 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL hibbing_etr-extra (not signed off): 1 passed; not run: lock, design, bench, ...

The deck item reads ``ran 862 KLayout rules`` against 590 in the release
run, and the note that the extra rules were not run is gone. Sign-off
split the extra rules into six KLayout runs of one thread each and ran the
main deck after them in three more. The markers by part are given in the
table below, from the ``.lyrdb`` files of the run.

=======  ===============================================================  ========  =======
Part     Rules                                                            Time (s)  Markers
=======  ===============================================================  ========  =======
extra0   NWell, PWell:block, nBuLay, Activ, ThickGateOx, GatPoly, pSD,      3,890        0
         nSD:block, SalBlock, Cont, ContBar, fillers of Activ and
         GatPoly, bipolar, resistors, pads, seal ring, MIM (179 rules)
extra1   LU.a                                                               412        0
extra2   LU.d                                                               753        0
extra3   LU.d1                                                              762        0
extra4   LU.c, LU.c1                                                      2,304        0
extra5   M1.c to M5.d, V1.b1 to V4.c1, metal fillers, slits (88 rules)      493        0
front    main deck, front-end tables                                        462        0
back     main deck, back end                                                471        0
wells    main deck, NWell and nBuLay                                        329        0
=======  ===============================================================  ========  =======

Diagnosis
---------

No extra rule has a marker, so no marker has a cause to fix. The checked
GDS holds Activ, GatPoly, Cont, pSD, NWell, Metal1 to Metal5, TopMetal1
and their vias, the diode recognition layer of the antenna cells, the SRAM
marker over the macros and the boundary. The rules that judged shapes of
this block are therefore the NWell, Activ, GatPoly, pSD and Cont rules on
the kit's cells, the latch-up tie distances (LU.a, LU.c, LU.d), metal
enclosure and area on the routing and the grid (M1.c to M5.d, V1.c1 to
V4.c1), the via array spacing of the grid's via stacks (V1.b1 to V4.b1)
and the slit rules on the grid's straps (1.8 to 2.2 um wide, against
30 um for Slt.c). The seal ring, pad, MIM, bipolar, resistor, ThickGateOx, nBuLay
and filler rules found no shapes of their layers and passed on nothing.

The run was also the first to show how long the extra rules take here.
The part ``extra0`` ran alone for its last 26 minutes and sets the time,
so more threads would hardly shorten the run.

To see that the extra rules fire on this machine, the kit's
``sg13g2_maximal.drc`` was run by hand on a small layout of three planted
errors, which is no sign-off input: a Metal2 island of 0.04 um2, a 4 x 4
Via1 array at 0.22 um spacing, and P+ Activ 46 um long in an NWell with no
tie. It reported each one::

    Rule M2.d: 1 error(s)
    Rule V1.b1: 17 error(s)
    Rule LU.a: 1 error(s)

Fix
---

The flow needs no change for the extra rules before or after the spare
cells of release 1.2 are added. This result covers spare cells only where
they are kit cells of masters already placed in this layout (the logic
cells, ``sg13g2_antennanp``, the tie cells and the fill cells). A new
master is not covered. The extra rules must be run again on the GDS of
release 1.2 with ``make check-extra-rules``, which takes about 70 minutes.
If that flow adds metal or Activ fill, the filler rules (AFil, GFil,
M1Fil to M5Fil, TM1Fil) will judge shapes for the first time.

Not checked
-----------

The SRAM macros are black boxes, so the rules did not look inside them.
The kit's density rules were not run (``[decks] density`` is not set),
nor its antenna deck, which sign-off replaces with ``check_antennas``.
``make check-extra-rules`` was only printed with ``make -n``, not run, and
no GDS of release 1.2 exists yet.
