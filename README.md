# Hibbing-ETR

Hibbing-ETR is the CABAC-to-CAVLC entropy transcoder block of the broadcast bridge chip. It takes
H.264 High-profile 4:2:0 8-bit slices coded with CABAC (frame or field pictures, no MBAFF), decodes
every slice-data syntax element without reconstruction and writes the same elements again as CAVLC,
so installed receivers that decode only CAVLC show the headend's pictures bit-exact. It is one flat
hardened level, `hibbing_etr`, in IHP SG13G2 at 120 MHz with eight SRAM macros.

Release 1.2 adds 75 groups of spare cells for metal-only changes and is signed off. On c9bd2ef,
`make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS for hibbing_etr (29 passed) and every
project check passed, `signoff run signoff/hibbing_etr.toml --release` on the same database passed
(30 passed), the kit's extra DRC rules found no marker on its GDS, and `make handoff` read back
every view (run record "Release 1.2: sign-off of the third build"). Setup at the slow corner is met
by 41 ps and hold by 50 ps. Release 1.2 is tagged v1.2, release 1.1 v1.1 and release 1.0 v1.0.

Main is not signed off. Since v1.2 it changes the sequencer to follow the specification's
parameter-set, slice-header and status rules and holds a status packet that cannot yet be placed
(828c571, tests in 01a3eeb, run record "Sequencer: parameter-set, slice-header and status rules"),
gives the ECO a slew step (965b8d8) and keeps synchronizer stages together in the scan stitch
(cde3cab). A build of 828c571 from an empty folder ran through the ECO in one `make signoff`, and
its sign-off failed one check, crossings, because scan chain 7 ended on the first stage of the link
reset synchronizer (run record "Sequencer change: build and sign-off from an empty folder").
cde3cab mends the stitch, and a build of it, which keeps that build's synthesis and floorplan by
their stamps, was running when this was written. The figures below are release 1.2's unless a
line names the build of 828c571.

![Routed hibbing_etr](runs/routed.png)

The picture is the ECO database of the build of 828c571, drawn by `scripts/layout_picture.py`:
the north macro row (input buffer, two context stores, record buffer, output buffer) and the south
row (three neighbor macros) face the logic band between them.

## Sign-off state

The state below is that of the sign-off run on c9bd2ef, on the third build's database. Every
sign-off check passed in both modes at the slow, typical and fast corners. Among them are slack
(setup +0.041 ns at the slow corner in mode func, worst u_bin_decoder.u_engine.range_q[8] from
u_ctx_file.table1[3]; hold +0.050 ns at the fast corner), electrical, clocks, antenna, rtl, equiv
and gatesim on the final netlist with the spares in, drc and lvs on the GDS, routing, power (69.76
mW at the typical corner on the workload, 56.86 mW at the slow corner in a run of its own) and IR
drop. `runs/signoff.csv` holds the recorded figures (cell area 1.333 mm2), and the --release run
found all 17 within 2%. At the slow corner 1 endpoint is within 50 ps and 44 within 200 ps, by
sign-off's own endpoint table. `make signoff` then ran `make check-floorplan` (46 of 46), `make
check-targets` (7 of 7), `make check-scan`, `make check-xprop` and `make check-proofs`, and every
one passed.

The kit's extra DRC rules, which `signoff/hibbing_etr.toml` leaves out as a release of this size
does, ran in a drc run of `signoff/hibbing_etr_extra.toml` of their own (`make check-extra-rules`)
on the final GDS: 862 rules, 0 markers, in 8,183 s at three jobs. Density was not checked by
either drc run.

The build of 828c571 (run record "Sequencer change: build and sign-off from an empty folder")
gave SIGNOFF FAIL with 28 checks passed and one failed, crossings, on the scan chain that ended on
the link reset synchronizer's first stage. Its slack, electrical, clocks, rtl (6,015 s), equiv,
gatesim, drc, lvs, power (69.02 mW at the typical corner) and IR checks passed, with setup +0.012
ns at the slow corner and hold +0.046 ns at the fast corner. The project checks did not run on it,
since make stops at a failed sign-off. `runs/signoff.csv` keeps release 1.2's figures.

## Spare cells

The block holds 75 spare groups for metal-only changes (specification, section 10.6). Each group
is one run of cells in a row: sg13g2_inv_4, buf_4, nand2_2, nor2_2, a21o_2, o21ai_1, xor2_1,
xnor2_1, mux2_2, sdfrbpq_2 and slgcp_1, and four sg13g2_tielo that tie every spare input low. The
groups stand on columns 240 um apart in three rows across the logic band, with denser columns over
the sequencer, the CAVLC encoder and the packer, five under the east end of the south macro row
and one in each north-row channel. Every site lies within 346 um of a group's centre (plan 350
um). The spares take 18,371 um2, 1.8% of the cell area at the floorplan and 1.5% after placement,
and raise the starting utilization from 51.7% to 52.2%. They are placed and fixed at the end of
the floorplan stage and marked so that no later stage touches them. The spare flip-flops join no
scan chain, so that the tree and the chains stay as they are whether a spare is used or not. `make
check-targets` holds them to the plan, and `make handoff` writes the spare list; the integration
notes say how a metal-only change uses them.

## Targets and measured results

The table lists each target against the measured figure and the run that made it. Runs are
recorded in `runs/` (the run table is `runs/table.rst`, the last sign-off's figures
`runs/signoff.csv`). Unless a row says otherwise, its figure comes from the sign-off run of release
1.2 on c9bd2ef (run record "Release 1.2: sign-off of the third build"), named "1.2" below, and its
project checks.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, setup at slow corner | 120 MHz (8.333 ns), 5% OCV, 0.25 ns uncertainty | +0.041 ns at sign-off, worst u_bin_decoder.u_engine.range_q[8] from u_ctx_file.table1[3]; 1 endpoint within 50 ps | 1.2, c9bd2ef | closed |
| Placed setup margin | +0.25 ns after the placement stage's repair | +0.239 ns, TNS 0 (first build +0.209 ns) | 1.2 placement, 19a4e58 | open (0.011 ns short) |
| Global-route setup | 0 or better | -0.589 ns, TNS -93.6 ns, 0 overflow (`scripts/stage_slack.py`; first build -0.599 ns, release 1.1 -0.760 ns) | 1.2 global route, 6ee2837 | open |
| Routed setup before the ECO | 0 or better at sign-off | -0.407 ns, TNS -0.483 ns, by sign-off's extraction at the ECO's start | 1.2 route, 6ee2837 | closed by the ECO (one round, +0.041 ns) |
| Link clock, setup at slow corner | 81 MHz (12.345 ns), asynchronous | every link_clk item passes at sign-off | 1.2, c9bd2ef | closed |
| Hold | 50 ps at every corner | every hold item passes in both modes at every corner (worst 0.050 ns at the fast corner, 0.206 ns at slow) | 1.2, c9bd2ef | closed |
| Scan shift | 25 MHz in mode `shift` | setup +18.16 ns, recovery +15.82 ns and hold +0.050 ns at the worst corners | 1.2, c9bd2ef | closed |
| Port budgets | in_ 4.9 ns, out_ 5.6 ns from the mean clock arrival | sdc, constrained and exceptions pass | 1.2, c9bd2ef | closed |
| Slew, capacitance, fanout | Liberty's limits at every corner | 0 pins over at every corner (least slack: slew 2.274 ns against 2.507 ns at slow; load 34.5 fF against 64 fF at a macro pin) | 1.2, c9bd2ef | closed |
| Electrical margin | worst load and slew at 90% of the limit or less at every corner | slew 90.7% of its limit at slow (_232707_/C, an sg13g2_nor4_1 input behind a nor4_1 with 87 fF), no pin over 90% at typical and fast; load 84.8% at slow (u_nbr2.rdata[21], an sdfrbpq_1 Q with 254.4 fF), 76.3% at typical, 67.8% at fast (`make check-electrical`); the ECO with the slew step passes at every corner on the same routed database | 1.2, c9bd2ef; slew step 965b8d8 | open for the release (slew 0.7 points over at slow); met by the slew step, not signed off |
| Clock tree | sign-off's clock items, clock-pin slew at most 150 ps at typical | the clocks check passes (56.1 ps) | 1.2, c9bd2ef | closed |
| Antenna | the kit's rules | the antenna check passes; 0 antenna nets after the ECO | 1.2, c9bd2ef | closed |
| Clock trunk on Metal4 and Metal5 | at least 95% | 96.2% of 152,992 um (`make check-targets`) | 1.2, c9bd2ef | closed |
| Port-register clocks | skew and insertion reported | slow 1.728 to 2.100 ns, skew 372 ps; fast 0.728 to 0.938 ns, skew 210 ps (169 registers, `make check-targets`) | 1.2, c9bd2ef | measured |
| Starting utilization | 52% | 52.2% with the spares (51.7% without) on the outline of RTL freeze | 1.2, c9bd2ef | closed |
| Spare cells | 1% to 2% of the cell area, every input tied, fixed, within a stated distance | 75 groups, 1,125 cells, 18,371 um2 (1.8% at the floorplan, 1.5% placed); every input tied, none moved; every site within 346 um (plan 350 um) | 1.2, c9bd2ef | closed |
| Padding violations, shapes on reserved Metal5 tracks | zero | 0 and 0 (`make check-targets`) | 1.2, c9bd2ef | closed |
| Static IR drop | at most 3% per rail, of which the block takes 0.5% in the chip | typical: 1.91 mV (VDD) and 1.99 mV (VSS), 0.166% at most; slow: 1.72 mV and 1.78 mV; ideal supplies on the TopMetal1 pins | 1.2, c9bd2ef | closed for the block's grid |
| Power on the workload | reported | 69.76 mW at typical, 56.86 mW at slow | 1.2, c9bd2ef | measured |
| Extra DRC rules | the kit's extra rules, once on the release GDS | 0 markers of 862 rules on the final GDS | 1.2, c9bd2ef | closed |
| Decoder throughput | at least 90 Mbin/s on the workload | 97.95 Mbin/s (workload run); the B-field segment of the fields run gives 89.46 | 1.2, c9bd2ef | closed on the workload; B fields listed |
| Short slices | at most 180 core cycles a one-macroblock slice | 164.5 | 1.2, c9bd2ef | closed |
| Testbench coverage | 90% lines and branches | the coverage check passes (3 of 3 items) | 1.2, c9bd2ef | closed |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 caught, 19 of 20 in control; survivor 98 proved equivalent | 1.2, c9bd2ef | closed |
| Hand-off read-back | each port group of the model within 20 ps of the block, never optimistic beyond it | every view read back by `make handoff`; in func the model reads 2 to 116 ps worse than the block at every port group and corner, never better; the netlist, SPEF and constraints give sign-off's worst setup and hold within 5 ps | 1.2, c9bd2ef | closed |
| Cell count | about 31,000 (estimate until trial synthesis) | 126,843 synthesized cells in all, 60,474 logic cells (sign-off's size check) | 1.2, c9bd2ef | estimate exceeded; the outline follows the frozen RTL's cell area (specification, section 10.1) |

## What is closed and what is open

Closed: the specification, the reference model, the full RTL of all five units with the eight
macros, the self-checking testbench (every run passes), coverage and mutants, the constraints
for both modes, and the flow from synthesis to GDS with its ECO stage. The outline is that of RTL
freeze, a die of 3,856 x 964 um (3.717 mm2) with a core of 3,835.20 x 941.22 um (specification,
section 10.1). Release 1.2 is signed off on c9bd2ef: every sign-off check passed in the main run
and in the --release run, every project check passed, the extra DRC rules found no marker on the
final GDS, and the hand-off views were read back. Every target of the requirements is met by
release 1.2. Main's sequencer change is closed in RTL, model and tests (`make test` on 01a3eeb:
every bench run and 137 pytest tests pass, mutants 30 of 30 and 19 of 20 in control), and open in layout until a build of
it passes sign-off. `signoff/pending` holds three rows of the project's own aims, the placed setup margin, the
global-route setup and the electrical margin, each with its figure; no sign-off item is pending.

Open:

- The setup margin at sign-off is 41 ps, and it comes from the route and the ECO, not from the
  stages before them: the placement stage ends at +0.239 ns, 0.011 ns short of its 0.25 ns
  margin, and global route reads -0.589 ns by `scripts/stage_slack.py`. Sign-off's extraction of
  the routed database read -0.407 ns, and the ECO's useful skew and hold repair closed it in one
  round. The build of 828c571 gave +0.232 ns after placement, -0.474 ns (TNS -47.7 ns) at global
  route, -0.205 ns routed, and +0.012 ns after two ECO rounds.
- The electrical margin: a slew of 2.274 ns against 2.507 ns (90.7%) at the slow corner, at the C
  input of an sg13g2_nor4_1 behind another sg13g2_nor4_1 that drives 87 fF (`make
  check-electrical` fails on it). The ECO's load step (`flow/load_margin.tcl`, aim 88% of the
  Liberty limit) judges loads only, and this driver's load is 29% of its limit. Loads are within
  the aim at every corner (84.8% at most, at slow). Since 965b8d8 the ECO also gives a driver the
  next drive of its footprint where a pin of its net is above 88% of the slew limit. That ECO
  passed `make check-electrical` on the release's routed database. In the build of 828c571 the
  ECO's load and slew steps found nothing above 88%, and `make check-electrical` passed at every
  corner (loads 82.6% at most, at slow, no slew above 90%); no passing sign-off has run on a
  database with the step. `make check-electrical` is not part of `make signoff`, since the aim is
  the project's own and not a target of the requirements.
- The clock-tree stage's hold repair on the trial global route puts about 515 delay cells at the
  macro pins in 55 minutes, and its legalization moves the logic in the rows under the output
  buffer macro by up to 3.9 ns of setup, which the stage's setup repair after it (aim 0.30 ns,
  6ee2837) takes back to +0.117 ns. The repair's bound of 400 iterations did not stop it at 400,
  saved no time and left out only its closing pass; the bound and its comment stay in the flow
  until the next change of the clock-tree stage. Room for the delay cells under the macros was not
  tried. In the build of 828c571 the same repair inserted 603 buffers in 188 s, went past the bound
  again (about 430 iterations), and setup read +0.020 ns after its legalization, so the stage took
  8 minutes. Why it ran so differently was not traced.
- The third build's ECO first stopped on GRT-0267 (a net next to the hold repair's buffers, inside
  a setup repair with nothing to repair); the cause in repair_timing was not traced. The ECO calls
  its setup repair only when path search finds a path under the margin (226d98b). Its path search
  also runs when `ETR_ECO_SETUP=0`, which costs one search a round.
- The release 1.2 database was not made in one `make` from an empty folder: make kept the second
  build's first three stages and the third build's later ones by their stamps. The build of
  828c571 ran from an empty folder to the end of its ECO in one `make signoff` on the machine of
  2026-12-25: 2 hours 51 minutes (placement 18 minutes, clock tree 8, detailed route and its
  antenna rounds 83, two ECO rounds 49), then sign-off.
- Sign-off of the build of 828c571 failed crossings: the location-order scan stitch counted the
  name-order chains as loads, so no synchronizer pair was kept together, and chain 7 ran
  u_link_reset.stage2, stage1, scan_out[7]. cde3cab leaves the scan path out of that count. Run
  as the flow runs it on that build's database ahead of global placement, the earlier code left 84
  first stages feeding two registers and cde3cab none. The build of cde3cab placed the pair in
  order and passed `make check-floorplan`. It routed at -0.598 ns (TNS -6.8 ns) by sign-off's
  extraction. Its first ECO round closed at -0.281 ns (TNS -1.7 ns), though its estimate line read
  -1.107 ns after its setup repair, and its second round closed at -0.014 ns (TNS -0.021 ns). The
  run was stopped in the third round at the end of the session, so no ECO result that meets timing
  and no sign-off of cde3cab exists yet. Its build folder holds every stage up to the route.
- No bench case discards a held status packet at a core or link reset. The bench's model takes the
  input that survives a link reset as one stream, so the run script would need a change first.
  The new header and status cases ran at LANES = 1 in the errors, pps, config and workload runs
  only, in a scratch copy of the RTL.
- The second build's record gave the trial's global route as -1.096 ns; the same database timed
  by `scripts/stage_slack.py` reads -0.826 ns, and the earlier session's settings were not kept.
- `LANES` stays at 2. One lane would save about 2,900 cells but needs 539 to 574 cycles for a worst
  8x8 macroblock against the 490 available.
- The B-field segment of the fields run (review finding DR-5) decodes at 89.46 Mbin/s, just under
  90. The target is the workload's average, which is met.
- The mutant survivor u_sequencer.field_fail stuck at 0 in the logic of sps_poc_type (98 in
  release 1.2's draw, 99 in that of 828c571) is proved equivalent by `scripts/prove_mutant.sh`
  (run record "Mutant survivor 98: equivalence proof of the sequencer"), which passed again on the
  RTL of 828c571.
- The status counters' byte carries: the limits run now reads slices_forwarded at 256, 257, 512,
  769 and 1,024, and slices_transcoded, slices_truncated and config_packets at 256 and 257
  (config_packets also at 512), in `make test`'s bench check. The counters proof of `make
  check-proofs` shows every bit of every counter, as the status packet's fields read it, equal to
  a plain 32-bit count, under the rule that the unit's own assertions check in the bench (a count
  event never follows a change of its counter). No bench run reads a count past 1,024, so the
  toggles of bits 11 to 31 and the carries into the third and fourth bytes are checked by the
  proof alone, and the proof covers `etr_seq_status` alone, not the sequencer's count events (run
  record "Verification gaps: counter carries, header records, pushes into a full queue").
- The model now packs the slice header's BITS words across cabac_init_idc as section 3.4 of the
  specification does, and counts 496 record words for the DR-16 slice, as the RTL writes it
  (`tests/test_records.py`). The RTL's record stream is still not compared with the model's by
  any run: the bench compares output words only.
- The loop proofs no longer rest on an unproved rule: the push proof of `make check-proofs`
  shows, with no assumption, that the bin control never pushes into a full record queue and that
  the queue on its pushes equals its earlier form. The bin control's other inputs (bits, bin,
  context ready, neighbor data) are free in it, not the decoder's other units. The queue proof on
  free pushes keeps the rule as its assumption. A fault that lets the control push into a full
  queue fails the push proof only by induction (undecided), since no base case within minutes
  reaches a full queue from reset. The walk control's other look-ahead assertions are not proved.
  The review's unit testbench and counting build are not in the repository.
- IR drop was computed with ideal supplies on every TopMetal1 pin, not with the chip's bumps.
- The ECO's figure line after its skew buffers, which read about -6.4 ns at the slow corner, was
  traced to OpenSTA's incremental worst slack after pin slack queries and a netlist edit (in the
  same state path search gives -0.009 ns; run record "Release 1.2: spare cells from an empty
  build") and is no longer written. The ECO's "estimate" line still reads sta::worst_slack after
  its edits; it agreed with path search where compared, but is not checked against it each
  round.

## Building and testing

The test command is `make test`: the Python model's tests (pytest), then the sign-off command's
lock, design, bench and mutants checks. `.ci/run` installs what it needs and runs that, the flow
through placement (`make place`), the early sign-off on the placed database (`make early`) and the
floorplan check (`make check-floorplan`). Between placement and the early sign-off it fails on an
unconstrained endpoint or on an unclocked register other than the 75 spare flip-flops, whose clock
pins are tied (`scripts/check_placed_setup.py`, seen to fail on made-up reports in
`tests/test_placed_setup.py` and on a copy of a placement report with one register added). CI failed at this point on 3c9ff44, whose check counted the spare flip-flops' tied clock pins as unclocked registers. It last passed on a clean checkout of c9bd2ef
with an empty HOME in 2,515 s. `make signoff` runs the whole flow to GDS, the ECO stage and the full sign-off,
then the project's checks (`SIGNOFF_FLAGS=--record` records the figures). The build folder is `build/`; every stage reruns only when the content
of its inputs changes. The flow runs at eight threads (`NUM_CORES` in `flow/config.mk`). The
floorplan, placement and clock-tree databases of the same flow came out with the same hashes at
four threads, and the routed and ECO DEF files of two runs were identical.

Flow targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`, `eco` and
`handoff`. The ECO stage times the routed database with sign-off's own extraction (it runs
`signoff run ... --only parasitics` on the routed database first). It repairs slew and
capacitance, leaving alone the nets that only antenna diodes take over the fanout limit, then
delays the clock leaf of each register that misses setup by buffers ahead of the leaf where the
registers' launched paths have slack to spare (useful skew), repairs hold, and repairs setup
toward zero slack by resizing within each cell's footprint (`ETR_ECO_SETUP=0` leaves that out).
Ahead of that setup repair, a driver whose load in sign-off's extraction (or, on a net that the ECO
changed, in the resizer's estimate) is above `ETR_ECO_LOAD_AIM` (0.88) of its Liberty limit at any
corner takes the cell of its footprint with the smallest limit that holds the load at that share,
or, where no cell of its footprint holds it, a buffer after it that does (`flow/load_margin.tcl`);
clock nets are reported and left alone.
Its detailed route runs in a scratch session read from the DEF, in which the clock nets above the
leaf level are special nets whose wire the router keeps (`flow/held.tcl`), and the nets that the
router changed are read back into the database. It writes the flow variant `eco`, which sign-off
reads, and extracts it with sign-off; a round whose result still misses timing or an electrical
limit is followed by another on that result, up to `ECO_ROUNDS` (3); `ECO_FIRST_ROUND=N` resumes the
rounds at round N on the ECO result as it stands. `handoff` takes sign-off's extraction of
the ECO database at every corner and writes GDS, LEF, a Liberty model for each mode and corner
(one session each), the netlist with and without supply pins, SPEF for each corner, the resolved
SDC of each mode, the scan chain description and the spare cell list into `build/handoff/`. It then reads every view
back at a stand-in chip top (`scripts/handoff.py`) and fails on a missing view or a failed
read-back. `make handoff-views` does the same on the ECO database as it stands, without running
the flow, and the integration notes in `doc/integration.rst` say how to use each view.

The project's own checks cover what the sign-off command does not measure: `make check-scan` (a
shift through all eight chains of the database's netlist), `make check-xprop` (a four-state Icarus
run in which no output is unknown after reset), `make check-targets` (utilization, trunk share on
Metal4 and Metal5 with the wire below Metal4 by net, padding, shapes on reserved tracks,
port-register clocks, spare cells against their plan), `make check-floorplan` (floorplan and scan targets),
`make check-electrical` (slews above 90% of the standard cells' limit and loads above 90% of each
driver's own limit at every corner, on sign-off's extraction of the ECO result; run alone, not by
`make signoff`) and `make check-proofs`
(the bin loop's record queue against its earlier form, on free pushes and on the bin control's
with no push into a full queue, the one-hot step register against the step field, and the status
counters against plain counts, by k-induction). Each prints PASS or FAIL and exits non-zero on a failure or a missing
input. The layout checks take `CHECK_ODB=...` to run on another database than the final one.

Test streams are made by `tests/make_cases.py` (x264 and the model's own CABAC writer) into
`tests/cases/` and `tb/data/`.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS
is signed off. It also uses OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, SymbiYosys with Yices (for `make check-proofs`), the IHP SG13G2 kit, and
from Debian x264, ffmpeg and python3-pytest.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and the derived budgets
- `doc/interface.rst`: ports, stream format, configuration and status packets, registers
- `doc/integration.rst`: notes for the chip top
- `doc/design_review.rst`: the design review table
