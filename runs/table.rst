Run table
=========

One row per run that decided something, newest last. Source is the commit, or
the time of the working tree for runs made while the RTL was still being
written. Slack figures are at the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns setup uncertainty; hold is
at the fast corner. Placement figures use ideal clocks and placement parasitics.

==========================  =======  ===============  ========  ===========  =========  ==========  =====  ===========
Run                         Source   Stage reached    WNS (ns)  TNS (ns)     Hold (ns)  Overflow    DRC    Cell area
==========================  =======  ===============  ========  ===========  =========  ==========  =====  ===========
first-placement (planned)   06:50    macro placement  none      none         none       none        none   none
first-placement (resized)   06:50    placement        -7.233    -6,823       -0.223     none        none   1.152 mm2
ci-trial                    07:42    placement        -2.268    -389         -0.237     none        none   1.159 mm2
cts-trial                   07:42    clock tree       -0.249    n/r          0.05 met   none        none   n/r
grt-trial                   07:42    global route     n/r       n/r          n/r        492 (GRT)   none   n/r
ci-trial 3                  09:00    placement        -2.696    -3,017.5     -0.24      none        none   1.16 mm2
landing check               c5792b3  placement        -2.964    -2,611.6     -0.226     none        none   1.165 mm2
enable-extraction           97f8ae0  placement        -3.208    -871.9       -0.235     none        none   1.194 mm2
global-route (Metal3 0.3)   07:42    global route     n/r       n/r          n/r        0           none   n/r
landing check               e4ebc54  placement        -2.183    -857.4       -0.241     none        none   1.142 mm2
cts (e4ebc54)               e4ebc54  clock tree       -1.447    n/r          n/r        none        none   n/r
trial a                     11:58    placement        -2.495    -300.1       n/r        none        none   n/r
trial b                     12:15    placement        -1.943    -797.4       -0.228     none        none   1.180 mm2
trial d                     368cee4  placement        -2.438    -880.5       n/r        none        none   n/r
trial e (density 0.72)      368cee4  placement        -2.057    -519.4       -0.220     none        none   1.189 mm2
trial g (region)            368cee4  placement        -2.348    -414.3       -0.223     none        none   1.210 mm2
flow, region, 0.72          fbe66c0  placement        -0.855    -30.2        -0.220     none        none   1.214 mm2
flow, region, 0.72          fbe66c0  clock tree       -0.819    -38.9        0.050 met  none        none   n/r
flow, region, 0.72          fbe66c0  global route     n/r       n/r          n/r        925 (GRT)   none   n/r
flow, region 700-2350       9ce333c  placement        -2.953    -1,263.3     n/r        none        none   n/r
flow, no region, 0.66       c85e810  placement        -1.615    -805.4       -0.218     none        none   1.165 mm2
flow, no region, 0.66       811c76c  clock tree       -1.627    -778.0       0.050 met  none        none   n/r
flow, no region, 0.66       c85e810  global route     n/r       n/r          n/r        0           none   n/r
flow, no region, 0.66       1acbd10  global route     n/r       n/r          n/r        0           none   n/r
flow, no region, 0.66       1acbd10  detailed route   -2.748    -1,153       -0.104     0           0      n/r
flow, chains kept (before)  cdf51b6  placement        -2.749    -811.0       -0.217     none        none   1.166 mm2
flow, chain removal         09aaf20  placement        -1.608    -724.7       -0.217     none        none   1.165 mm2
flow, chain removal         09aaf20  clock tree       -1.651    -726.9       0.050 met  none        none   n/r
flow, chain removal         09aaf20  global route     n/r       n/r          n/r        0           none   n/r
flow, chain removal         09aaf20  detailed route   -1.860    -664.2       -0.070     0           0      n/r
eco                         4c109ee  sign-off         -2.326    -991.7       met        0           0      n/r
region trial 2              cdf51b6  placement        -0.402    -15.9        n/r        none        none   n/r
region trial 5              cdf51b6  placement        -0.710    -58.4        n/r        none        none   n/r
region trial 5              cdf51b6  clock tree       -0.536    -17.8        n/r        none        none   n/r
region trial 5              cdf51b6  global route     n/r       n/r          n/r        1,118       none   n/r
region t7 (repaired)        d7f68bb  placement        -0.442    -18.6        -0.255     none        none   1.214 mm2
region t9 (repaired)        d7f68bb  placement        -0.129    -0.480       -0.221     none        none   1.197 mm2
region u7 (repaired)        a43867e  placement        -0.653    -17.3        -0.242     none        none   1.212 mm2
flow, regions a             a43867e  placement        -0.018    -0.022       -0.247     none        none   1.193 mm2
flow, regions a             a43867e  clock tree       -0.106    -0.4         0.050 met  none        none   n/r
flow, regions a             a43867e  global route     n/r       n/r          n/r        76,115      none   n/r
flow, regions b             29d3efe  placement        -0.087    -0.196       -0.240     none        none   1.181 mm2
flow, regions b             29d3efe  clock tree       -0.012    -0.0         0.050 met  none        none   n/r
flow, regions b             29d3efe  global route     n/r       n/r          n/r        0           none   n/r
third pass                  04ec660  detailed route   -1.417    -182.9       -0.109     0           0      n/r
third pass, eco             04ec660  ECO              -1.204    -26.4        -0.040     0           0      n/r
third pass, sign-off        04ec660  sign-off         -1.710    -129.8       -0.088     0           0      1.323 mm2
placement, fitted RC        cd1f28e  placement        -1.011    -183.9       -0.240     none        none   1.244 mm2
look-ahead trial            b42b012  placement        -0.303    -63.0        -0.191     none        none   1.231 mm2
look-ahead trial, tree      b42b012  clock tree       -0.435    -11.0        n/r        none        none   n/r
look-ahead 2, AND-OR pick   16704bd  placement        -0.375    -0.882       -0.229     none        none   1.222 mm2
look-ahead 2, AND-OR pick   16704bd  clock tree       -0.483    -1.8         0.050 met  none        none   n/r
look-ahead 2, AND-OR pick   16704bd  global route     -0.957    -95.0        0.050 met  0           none   n/r
look-ahead 2, one-hot step  89de899  placement        -0.248    -0.487       -0.212     none        none   1.210 mm2
look-ahead 2, one-hot step  89de899  clock tree       -0.305    -1.1         0.050 met  none        none   n/r
look-ahead 2, one-hot step  89de899  global route     -0.962    -129.4       0.050 met  0           none   n/r
look-ahead 2, margin 0.30   89de899  placement        -0.253    -0.487       -0.212     none        none   1.211 mm2
look-ahead 2, margin 0.30   89de899  clock tree       -0.305    -0.9         0.050 met  none        none   n/r
look-ahead 2, margin 0.30   89de899  global route     -1.211    -90.5        0.050 met  0           none   n/r
fourth pass                 d41eaff  placement        -0.747    -151.9       -0.231     none        none   1.235 mm2
fourth pass                 d41eaff  clock tree       -0.490    -107.9       0.050 met  none        none   n/r
fourth pass                 d41eaff  global route     -1.632    -502.8       0.040      0           none   n/r
fourth pass                 d41eaff  detailed route   n/r       n/r          n/r        0           0      n/r
fourth pass, eco            d41eaff  ECO              -1.159    -230.9       0.050      0           0      n/r
fourth pass, sign-off       d41eaff  sign-off         -1.312    -283.3       met        0           0      n/r
merged RTL, margin 0.05     cb0c653  placement        -0.681    -2.074       -0.203     none        none   1.208 mm2
status counters, 0.05       b70e5a6  placement        -0.006    -0.006       -0.184     none        none   1.208 mm2
place-margin, 0.30          438f8a9  placement        +0.170    0.000        -0.184     none        none   1.208 mm2
place-margin, 0.30          438f8a9  clock tree       +0.050    0.0          0.050 met  none        none   n/r
place-margin, 0.30          438f8a9  global route     -0.636    -232.3       0.044      0           none   n/r
place-margin, 0.30          438f8a9  detailed route   -0.327    -0.718       met        0           0      n/r
eco 4400f11 on 438f8a9      438f8a9  ECO estimate     -0.273    -36.196      0.051      0           none   n/r
cts-distance, 200 um        438f8a9  tree, no repair  -0.516    -8.2         n/r        none        none   n/r
cts-distance, 400 um        438f8a9  tree, no repair  -0.334    -5.1         n/r        none        none   n/r
cts-distance, 400 um        20ddfc5  clock tree       +0.050    0.0          0.050 met  none        none   n/r
cts-distance, 400 um        20ddfc5  global route     -0.783    -185.0       0.048      0           none   n/r
eco-skew                    324f6ff  ECO              +0.003    0.000        0.052      0           0      n/r
eco-skew, sign-off          324f6ff  sign-off         +0.003    0.000        met        0           0      n/r
release                     51d0ae4  placement        +0.170    0.000        -0.184     none        none   1.208 mm2
release                     51d0ae4  clock tree       +0.050    0.0          0.050 met  none        none   n/r
release                     51d0ae4  global route     -0.636    -232.3       0.044      0           none   n/r
release                     51d0ae4  detailed route   n/r       n/r          n/r        0           0      n/r
release                     51d0ae4  ECO              +0.003    0.000        0.052      0           0      n/r
release, sign-off           aaab326  sign-off         +0.003    0.000        met        0           0      1.315 mm2
held ECO, release route     e924f3a  ECO              +0.002    0.000        0.051      0           0      n/r
trunk-hop                   228be0c  clock tree       +0.047    0.0          0.050 met  none        none   n/r
trunk-hop                   228be0c  global route     -0.760    -247.9       0.045      0           none   n/r
trunk-hop                   228be0c  detailed route   -0.236    -2.050       0.014      0           0      n/r
trunk-hop, ECO round 1      e924f3a  ECO              -0.003    -0.003       0.049      0           0      n/r
trunk-hop, ECO round 2      e842a3d  ECO              +0.011    0.000        0.050      0           0      n/r
trunk-hop, sign-off         e842a3d  sign-off         +0.011    0.000        met        0           0      1.312 mm2
tree-only trial             branch   global route     -0.632    -237.1       0.046      0           none   n/r
tree-only trial             branch   ECO round 2      +0.005    0.000        0.049      0           0      n/r
extra-rules                 e842a3d  sign-off (drc)   n/r       n/r          n/r        n/r         0      n/r
release 1.2                 a3b2b6d  placement        +0.209    0.000        -0.215     none        none   1.222 mm2
release 1.2                 a3b2b6d  clock tree       +0.010    0.0          0.050 met  none        none   n/r
release 1.2                 a3b2b6d  global route     -0.599    -235.4       0.050      0           none   n/r
release 1.2, second build   19a4e58  placement        +0.239    0.000        -0.232     none        none   1.219 mm2
release 1.2, second build   19a4e58  clock tree       +0.032    0.0          0.050 met  none        none   n/r
release 1.2, second build   19a4e58  global route     -4.550    -1,116.3     n/r        0           none   n/r
release 1.2, second build   19a4e58  detailed route   -4.169    -396.8       0.030      0           0      n/r
release 1.2, second build   19a4e58  ECO round 1      -0.474    -22.8        0.052      0           n/r    n/r
setup after hold (trial)    c881db7  clock tree       +0.050    0.0          0.050 met  none        none   n/r
setup after hold (trial)    c881db7  global route     -1.096    -556.0       n/r        0           none   n/r
setup after hold (re-read)  c881db7  global route     -0.826    -254.8       n/r        0           none   n/r
release 1.2, third build    6ee2837  clock tree       +0.117    0.0          n/r        none        none   n/r
release 1.2, third build    6ee2837  global route     -0.589    -93.6        n/r        0           none   n/r
release 1.2, third build    6ee2837  detailed route   -0.407    -0.483       0.031      0           0      n/r
release 1.2, third build    226d98b  ECO round 1      +0.041    0.000        0.050      0           0      n/r
release 1.2, sign-off       c9bd2ef  sign-off         +0.041    0.000        0.050      0           0      1.333 mm2
release 1.2, extra rules    c9bd2ef  sign-off (drc)   n/r       n/r          n/r        n/r         0      n/r
ECO slew step (trial)       965b8d8  ECO round 1      +0.041    0.000        0.050      0           0      n/r
sequencer build             828c571  placement        +0.232    0.0          -0.231     none        none   1.217 mm2
sequencer build             828c571  clock tree       +0.258    0.0          0.050 met  none        none   n/r
sequencer build             828c571  global route     -0.474    -47.7        n/r        0           none   n/r
sequencer build             828c571  detailed route   -0.205    -0.722       0.044      0           0      n/r
sequencer build             828c571  ECO round 1      -0.007    -0.007       0.044      0           0      n/r
sequencer build             828c571  ECO round 2      +0.012    0.000        0.048      0           0      n/r
sequencer build, sign-off   828c571  sign-off         +0.012    0.000        0.046      0           0      1.325 mm2
stitch build                cde3cab  placement        +0.219    0.0          -0.231     none        none   1.217 mm2
stitch build                cde3cab  clock tree       +0.300    n/r          n/r        none        none   n/r
stitch build                cde3cab  global route     -0.708    -65.8        n/r        0           none   n/r
stitch build                cde3cab  detailed route   -0.598    -6.771       0.038      0           0      n/r
stitch build                cde3cab  ECO round 1      -0.281    -1.743       0.051      0           0      n/r
stitch build                cde3cab  ECO round 2      -0.014    -0.021       0.051      0           0      n/r
stitch build                cde3cab  ECO round 3      +0.001    0.000        0.051      0           0      n/r
release 1.3, sign-off       cde3cab  sign-off         +0.001    0.000        0.051      0           0      1.330 mm2
release 1.3, extra rules    cde3cab  sign-off (drc)   n/r       n/r          n/r        n/r         0      n/r
release 1.3, rebuild        8ea82bb  ECO round 3      +0.001    0.000        0.051      0           0      n/r
==========================  =======  ===============  ========  ===========  =========  ==========  =====  ===========

n/r: not recorded by that run. The clock-tree and global-route trials ran on the
placed database of the RTL of 07:42, before the bin decoder's last revision; the
clock-tree trial repaired setup from -1.017 ns to -0.249 ns (14 endpoints) and
hold with 321 buffers, and global routing then stopped on GRT-0116 with 481 of
its 492 overflows on Metal5 above u_nbr1's pin edge.

Trial rows give placement before the placement stage's setup repair, and ran
at four threads in build folders of their own; flow rows at fbe66c0 and later
give the stage's figures after its repair. The e4ebc54 clock-tree run was
stopped in its setup repair, and the 9ce333c run in its placement repair.
The global route of c85e810 ran on its clock-tree database of 811c76c with
Metal2 and Metal3 derated by 0.5 and 0.25; its timing repair was stopped
after 1,380 iterations (WNS -1.475 ns) and is now skipped.

The third region series (loop-regions-3) gives the figures after the
placement stage's repair for every row. Rows t7 and t9 ran at four threads
on the trial outline with the placement scripts of a43867e; u7 ran at four
threads on the outline of RTL freeze; a and b are the flow at eight threads.
Run a's global route was stopped at its 25th extra iteration, still rising.
The third pass (third-pass) gives the routed database by sign-off's
extraction, the ECO's result by the flow's extraction, and the sign-off
run.

Records: first-placement, ci-trial, enable-extraction, global-route, bin-loop,
region-route, look-ahead-unit, first-pass, signoff-base, equiv-bisect,
rebuffer-chains, bin-loop-unit-2, loop-regions, second-pass, loop-regions-3, third-pass,
parasitics-correlation. The 09aaf20
detailed-route row gives the flow's own extraction after the finish stage
(hold at the fast corner); the eco row gives the whole sign-off run, where
every hold item passes and the DRC column counts the kit's deck. Region
trials ran from the floorplan of cdf51b6 with its placement scripts (before
the chain removal) in a work tree of their own; trial 2's global route was
stopped near 85,000 overflow. The detailed-route
row gives the sign-off command's slack with extracted parasitics (hold at the
slow corner) and the router's violations. The fitted-RC placement row is timed with the
fitted values (parasitics-correlation), which read the third pass's placement
at -0.755 ns; the correlation of estimates with sign-off's extraction in that
record has no row, since it ran no stage. A landing check is
.ci/run on a fresh clone of the commit with an empty HOME: it passed in
1,233 s at c5792b3, in 1,097 s at e4ebc54, in 1,940 s at c85e810 and in
2,089 s at c059bca, in 1,527 s at 4c109ee, in 1,347 s at 8ca013e and in
1,218 s at 04ec660.

The look-ahead 2 rows (look-ahead-2) ran at four threads in a work area of
their own. Their global-route figures were read from the stage's database
with the calibrated parasitics after its hold repair, and their worst
endpoints lie outside the bin loop. The margin 0.30 rows set the placement
stage's repair margin on the command line.

The fourth pass (fourth-pass) ran at eight threads and gives each stage's
figures after its repair. Its global-route row was read by a separate
session with the calibrated parasitics, its ECO row is the ECO's own
estimate after repair, and its sign-off row is the whole sign-off run. The
cb0c653, b70e5a6 and 438f8a9 rows ran at four threads in a work area of
their own and give placement after its repair (place-margin); the 438f8a9
rows have the placement margin of 0.30 ns in the flow settings, and their
global-route row was read as the fourth pass's was. Their detailed-route row
gives sign-off's extraction and slack check of the routed database, with no
ECO.

The ECO rows of 438f8a9 start from the routed database of the place-margin
rows. The 4400f11 row is the ECO's own estimate after repair; that run was
stopped in detailed routing (eco-skew). The tree rows without repair time
the clock-tree builder's result alone on the 438f8a9 placement, and the
20ddfc5 rows ran the 400 um tree through the clock-tree stage and global
routing at eight threads (cts-distance). The eco-skew ECO row gives the
ECO's closing figures with sign-off's extraction of its result, and its
sign-off row the whole sign-off run on that database, in which every
design item passed and the slack check failed only on a stale pending row.

The release rows ran from an empty build at eight threads; their placement
and clock-tree databases equal those of the place-margin rows of 438f8a9,
and the global-route row was read as theirs was. The sign-off row is the
full sign-off run of the release (release), on the same flow files as
51d0ae4.

The trunk-hop rows (run record "Clock gate buffers facing their gates, held
ECO route") ran from the clock tree on at eight threads on the placement
database of the release; their detailed-route row is sign-off's extraction
at the ECO's start, and the ECO rows are the closing figures of each round
with sign-off's extraction of its result. The held-ECO row ran the ECO with
the held route on the routed database of the release at four threads. The
tree-only trial turned the clock gates' buffers after the tree only, on a
branch that was not merged, and stopped before sign-off.

The extra-rules row ran only the drc check, with the kit's extra rules, on
the GDS of release 1.1 (run record "Extra DRC rules on the release 1.1 GDS").

The release 1.2 rows (run record "Release 1.2: spare cells from an empty
build") come from one build that began empty, at eight threads, with the
spare cells in. The placement row includes the 1,125 spare cells.

The release 1.2 second-build rows (run record "Release 1.2: second empty
build, with the ECO's load step") come from one ``make signoff`` from an
empty build at eight threads, stopped in the ECO's first round. Its
clock-tree row gives the setup repair's end, before the hold repair that
lost the 4 ns; its global-route row was read by an OpenSTA session of
``scripts/path_delays.tcl`` with the calibrated parasitics; its
detailed-route row is sign-off's extraction at the ECO's start, and its ECO
row the ECO's own estimate after its repair, before routing.

The trial rows (same run record) ran the clock-tree and global-route
stages again on the second build's placement with a setup repair after the
clock-tree stage's hold repair; their clock-tree row gives that repair's
end, and their global-route row was read as the second build's was.

The re-read trial row is the trial's global-route database timed again by
``scripts/stage_slack.py`` (sign-off's main-mode constraints, calibrated
parasitics). The trial row's -1.096 ns came from an OpenSTA session of
``scripts/path_delays.tcl`` whose settings were not kept, and this
session did not repeat it.

The third-build rows (run record "Release 1.2: third build, setup repaired
after the clock-tree stage's hold repair") come from one ``make signoff``
on the placed database of the second build, which make kept by its stage
stamps (same inputs at 6ee2837). Their clock-tree row gives the end of the
setup repair after the hold repair (aim 0.30 ns); their global-route row
was read by ``scripts/stage_slack.py``; their detailed-route row is
sign-off's extraction at the ECO's start, and their ECO row the round's
closing figures with sign-off's extraction of its result.

The release 1.2 sign-off rows (run record "Release 1.2: sign-off of the
third build") are ``make signoff SIGNOFF_FLAGS=--record`` on c9bd2ef, which
kept every stage of the third build by its stamps and ran the full
sign-off and the project checks, and the drc run of the kit's extra rules
on the same GDS. Their hold figure is at the fast corner.

The ECO slew step row (run record "ECO slew step on the release 1.2 routed
database") ran the ECO of 965b8d8 on a copy of the release's routed
database and extraction; it was not signed off.

The sequencer build rows (run record "Sequencer change: build and sign-off
from an empty folder") come from one ``make signoff SIGNOFF_FLAGS=--record``
from an empty build folder on 828c571. Their placement row is the stage's
repair with ideal clocks, their clock-tree row the end of the setup repair
after the hold repair, their global-route row ``scripts/stage_slack.py``,
their detailed-route row sign-off's extraction at the ECO's start, and
their ECO rows each round's closing figures with sign-off's extraction of
its result and the flow's constraints.

The sequencer build's sign-off row failed one check, crossings (a scan
chain ended on the link reset synchronizer's first stage); its other
checks passed.

The stitch build rows (run records "Sequencer change: build and sign-off
from an empty folder" and "Release 1.3: sign-off of the sequencer
change") come from ``make signoff SIGNOFF_FLAGS=--record`` on cde3cab,
which kept the sequencer build's synthesis and floorplan by their stamps;
its third ECO round ran in a later invocation on 4a8215e with
``ECO_FIRST_ROUND=3``. Their rows are read as the sequencer build's. The
release 1.3 rows are that invocation's sign-off (SIGNOFF PASS, 29 passed)
and the drc run of the kit's extra rules on the same GDS. Their hold
figure is at the fast corner.

The release 1.3 rebuild row is one ``make eco`` of 8ea82bb from an empty
build folder; its databases equal the signed-off build's (run record
"Release 1.3: sign-off of the sequencer change", section "Rebuild from an
empty folder").
