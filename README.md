# Hibbing-ETR

Hibbing-ETR is the CABAC-to-CAVLC entropy transcoder block of the broadcast bridge chip. It takes
H.264 High-profile 4:2:0 8-bit slices coded with CABAC (frame or field pictures, no MBAFF), decodes
every slice-data syntax element without reconstruction and writes the same elements again as CAVLC,
so installed receivers that decode only CAVLC show the headend's pictures bit-exact. It is one flat
hardened level, `hibbing_etr`, in IHP SG13G2 at 120 MHz with eight SRAM macros.

Release 1.3 is signed off. It changes the sequencer to follow the specification's parameter-set,
slice-header and status rules, and holds a status packet that has no place on the output yet until
just ahead of the next access unit delimiter, end of sequence or end of stream, or just after the
next slice (828c571, tests in 01a3eeb, run record "Sequencer: parameter-set,
slice-header and status rules"). It also gives the ECO a slew step (965b8d8) and keeps
synchronizer stages together in the scan stitch (cde3cab). The block was laid out again from
synthesis, not changed in metal from release 1.2. Every earlier ECO of the block is the flow's own
ECO stage, which this layout runs too, so no separate ECO script or metal patch is kept. On the
build of cde3cab, `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS for hibbing_etr (29
passed) and every project check passed, `signoff run signoff/hibbing_etr.toml --release` on the
same database passed (30 passed), the kit's extra DRC rules found no marker on its GDS, and `make
handoff-views` read back every view (run record "Release 1.3: sign-off of the sequencer change").
Setup at the slow corner is met by 0.7 ps and hold by 50.5 ps. Release 1.3 is tagged v1.3, release
1.2 v1.2, release 1.1 v1.1 and release 1.0 v1.0. Main equals release 1.3 in every design and flow
file.

![Routed hibbing_etr](runs/routed.png)

The picture is the ECO database of release 1.3, drawn by `scripts/layout_picture.py`:
the north macro row (input buffer, two context stores, record buffer, output buffer) and the south
row (three neighbor macros) face the logic band between them.

## Sign-off state

The state below is that of the sign-off run of release 1.3 on the build of cde3cab. Every sign-off
check passed in both modes at the slow, typical and fast corners. Among them are slack (setup
+0.000657 ns at the slow corner in mode func, worst u_bin_decoder.u_ctx_store.mn_even_q[11] from
u_ctx_store.word_q[4]; hold +0.0505 ns at the fast corner), electrical, clocks, antenna,
crossings, rtl, equiv and gatesim on the final netlist with the spares in, drc and lvs on the GDS,
routing, power (69.51 mW at the typical corner on the workload, 56.64 mW at the slow corner in a
run of its own) and IR drop. `runs/signoff.csv` holds the recorded figures (cell area 1.330 mm2),
and the --release run found all 17 within 2%.
At the slow corner 3 endpoints are within 50 ps and 56 within 200 ps, by sign-off's own endpoint
table. `make signoff` then ran `make check-floorplan` (46 of 46), `make check-targets` (7 of 7),
`make check-scan`, `make check-xprop` and `make check-proofs`, and every one passed. `make
check-electrical` passed at every corner on the same extraction (loads 82.6% of their limit at
most, no slew above 90%).

The kit's extra DRC rules, which `signoff/hibbing_etr.toml` leaves out as a release of this size
does, ran in a drc run of `signoff/hibbing_etr_extra.toml` of their own (`make check-extra-rules`)
on the final GDS: 862 rules, 0 markers, in 3,603 s at three jobs. Density was not checked by
either drc run.

The database was made in three `make` invocations on the same inputs: synthesis and floorplan by
the build of 828c571 (whose RTL and floorplan scripts equal cde3cab's), placement to the second
ECO round at cde3cab, and the third ECO round with `ECO_FIRST_ROUND=3` at 4a8215e, whose commits
after cde3cab touch no stage input (run records "Sequencer change: build and sign-off from an
empty folder" and "Release 1.3: sign-off of the sequencer change"). One `make eco` of 8ea82bb
from an empty build folder then made it again in 2 hours 25 minutes: every stage's database and
the ECO result's DEF, database and netlist equal the signed-off ones byte for byte, the ECO
reports differ only in their run times, and the GDS and SPEF only in their time stamps (KLayout's
layout comparison finds the GDS identical). The build of 828c571 before it gave SIGNOFF FAIL on crossings alone, since a scan chain ended on the link reset
synchronizer's first stage; cde3cab mends the stitch.

## Spare cells

The block holds 75 spare groups for metal-only changes (specification, section 10.6). Each group
is one run of cells in a row: sg13g2_inv_4, buf_4, nand2_2, nor2_2, a21o_2, o21ai_1, xor2_1,
xnor2_1, mux2_2, sdfrbpq_2 and slgcp_1, and four sg13g2_tielo that tie every spare input low. The
groups stand on columns 240 um apart in three rows across the logic band, with denser columns over
the sequencer, the CAVLC encoder and the packer, five under the east end of the south macro row
and one in each north-row channel. Every site lies within 346 um of a group's centre (plan 350
um). The spares take 18,371 um2, 1.8% of the cell area at the floorplan and 1.5% after placement,
and raise the starting utilization from 51.8% to 52.3%. They are placed and fixed at the end of
the floorplan stage and marked so that no later stage touches them. The spare flip-flops join no
scan chain, so that the tree and the chains stay as they are whether a spare is used or not. `make
check-targets` holds them to the plan, and `make handoff` writes the spare list; the integration
notes say how a metal-only change uses them.

## Targets and measured results

The table lists each target against the measured figure and the run that made it. Runs are
recorded in `runs/` (the run table is `runs/table.rst`, the last sign-off's figures
`runs/signoff.csv`). Unless a row says otherwise, its figure comes from the sign-off run of release
1.3 on the build of cde3cab (run record "Release 1.3: sign-off of the sequencer change"), named
"1.3" below, and its project checks.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, setup at slow corner | 120 MHz (8.333 ns), 5% OCV, 0.25 ns uncertainty | +0.000657 ns at sign-off, worst u_bin_decoder.u_ctx_store.mn_even_q[11] from u_ctx_store.word_q[4]; 3 endpoints within 50 ps, 56 within 200 ps | 1.3, cde3cab | closed (0.7 ps of margin) |
| Placed setup margin | +0.25 ns after the placement stage's repair | +0.219 ns, TNS 0 (release 1.2 +0.239 ns) | 1.3 placement, cde3cab | open (0.031 ns short) |
| Global-route setup | 0 or better | -0.708 ns, TNS -65.8 ns, 0 overflow (`scripts/stage_slack.py`; release 1.2 -0.589 ns) | 1.3 global route, cde3cab | open |
| Routed setup before the ECO | 0 or better at sign-off | -0.598 ns, TNS -6.771 ns, by sign-off's extraction at the ECO's start | 1.3 route, cde3cab | closed by the ECO (three rounds, +0.001 ns) |
| Link clock, setup at slow corner | 81 MHz (12.345 ns), asynchronous | every link_clk item passes at sign-off | 1.3, cde3cab | closed |
| Hold | 50 ps at every corner | every hold item passes in both modes at every corner (worst 0.0505 ns at the fast corner, 0.205 ns at slow) | 1.3, cde3cab | closed |
| Scan shift | 25 MHz in mode `shift` | setup +17.53 ns, recovery +14.95 ns and hold +0.051 ns at the worst corners | 1.3, cde3cab | closed |
| Port budgets | in_ 4.9 ns, out_ 5.6 ns from the mean clock arrival | sdc, constrained and exceptions pass | 1.3, cde3cab | closed |
| Slew, capacitance, fanout | Liberty's limits at every corner | 0 pins over at every corner (least slack: slew 0.232 ns against 0.595 ns and load 49.7 fF against 64 fF, both at macro pins at slow) | 1.3, cde3cab | closed |
| Electrical margin | worst load and slew at 90% of the limit or less at every corner | loads 82.6% of their limit at slow, 73.9% at typical, 65.2% at fast; no slew above 90% (`make check-electrical`) | 1.3, cde3cab | closed |
| Clock tree | sign-off's clock items, clock-pin slew at most 150 ps at typical | the clocks check passes (64.8 ps) | 1.3, cde3cab | closed |
| Antenna | the kit's rules | the antenna check passes; 0 antenna nets after the ECO | 1.3, cde3cab | closed |
| Clock trunk on Metal4 and Metal5 | at least 95% | 96.3% of 149,665 um (`make check-targets`) | 1.3, cde3cab | closed |
| Port-register clocks | skew and insertion reported | slow 1.606 to 1.650 ns, skew 44 ps; fast 0.681 to 0.710 ns, skew 29 ps (169 registers, `make check-targets`) | 1.3, cde3cab | measured |
| Starting utilization | 52% | 52.3% with the spares (51.8% without) on the outline of RTL freeze | 1.3, cde3cab | closed |
| Spare cells | 1% to 2% of the cell area, every input tied, fixed, within a stated distance | 75 groups, 1,125 cells, 18,371 um2 (1.8% at the floorplan, 1.5% placed); every input tied, none moved; every site within 346 um (plan 350 um) | 1.3, cde3cab | closed |
| Padding violations, shapes on reserved Metal5 tracks | zero | 0 and 0 (`make check-targets`) | 1.3, cde3cab | closed |
| Static IR drop | at most 3% per rail, of which the block takes 0.5% in the chip | typical: 1.92 mV (VDD) and 2.01 mV (VSS), 0.168% at most; slow: 1.76 mV and 1.78 mV; ideal supplies on the TopMetal1 pins | 1.3, cde3cab | closed for the block's grid |
| Power on the workload | reported | 69.51 mW at typical, 56.64 mW at slow | 1.3, cde3cab | measured |
| Extra DRC rules | the kit's extra rules, once on the release GDS | 0 markers of 862 rules on the final GDS | 1.3, cde3cab | closed |
| Decoder throughput | at least 90 Mbin/s on the workload | 97.98 Mbin/s (workload run); the fields run, the B-field segment of review finding DR-5, gives 89.50 | 1.3, cde3cab | closed on the workload; B fields listed |
| Short slices | at most 180 core cycles a one-macroblock slice | 163.5 | 1.3, cde3cab | closed |
| Testbench coverage | 90% lines and branches | 97.6% of lines and 96.1% of branches (3 of 3 items) | 1.3, cde3cab | closed |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 caught, 19 of 20 in control; survivor 99 proved equivalent | 1.3, cde3cab | closed |
| Hand-off read-back | each port group of the model within 20 ps of the block, never optimistic beyond it | every view read back by `make handoff-views`; in func the model reads 3 to 100 ps worse than the block at every port group and corner, never better; the netlist, SPEF and constraints give sign-off's worst setup and hold within 5 ps | 1.3, cde3cab | closed |
| Cell count | about 31,000 (estimate until trial synthesis) | 127,575 synthesized cells in all, 60,842 logic cells (sign-off's size check) | 1.3, cde3cab | estimate exceeded; the outline follows the frozen RTL's cell area (specification, section 10.1) |

## What is closed and what is open

Closed: the specification, the reference model, the full RTL of all five units with the eight
macros, the self-checking testbench (every run passes), coverage and mutants, the constraints
for both modes, and the flow from synthesis to GDS with its ECO stage. The outline is that of RTL
freeze, a die of 3,856 x 964 um (3.717 mm2) with a core of 3,835.20 x 941.22 um (specification,
section 10.1). Release 1.3 is signed off on the build of cde3cab: every sign-off check passed in
the main run and in the --release run, every project check passed, `make check-electrical` passed at every
corner, the extra DRC rules found no marker on the final GDS, and the hand-off views were read
back. Every target of the requirements is met by release 1.3. Its RTL, model and tests were run
by `make test` on 01a3eeb (every bench run and 137 pytest tests pass, mutants 30 of 30 and 19 of
20 in control), and its sign-off ran the same checks again. `signoff/pending` holds two rows of
the project's own aims, the placed setup margin and the global-route setup, each with its figure;
no sign-off item is pending.

Open:

- The setup margin at sign-off is 0.7 ps (release 1.2: 41 ps), and it comes from the route and
  the ECO, not from the stages before them: the placement stage ends at +0.219 ns, 0.031 ns short
  of its 0.25 ns margin, and global route reads -0.708 ns (TNS -65.8 ns) by
  `scripts/stage_slack.py`, worst u_front_end.window[91] to u_sequencer.zeros[0]. Sign-off's
  extraction of the routed database read -0.598 ns (TNS -6.8 ns), and three ECO rounds of useful
  skew, hold and setup repair closed it at -0.281, -0.014 and +0.001 ns. The ECO repairs toward
  zero slack, not toward a margin. Its first round's estimate line read -1.107 ns against -0.281
  ns by sign-off's extraction of its result, so that line is not used as a figure.
- The clock-tree stage's hold repair on the trial global route inserted 647 delay cells in 191 s
  in the build of cde3cab (603 in 188 s in that of 828c571, about 515 in 55 minutes in release
  1.2's third build), each time going past its bound of 400 iterations. Its legalization moves the
  logic in the rows under the output buffer macro, and the stage's setup repair after it (aim 0.30
  ns) takes setup back (+0.300 ns in the build of cde3cab). The bound and its comment stay in the
  flow until the next change of the clock-tree stage. Room for the delay cells under the macros
  was not tried, and why the repair ran 17 times faster in the 2026-12-25 builds was not traced.
- The third build of release 1.2 first stopped in the ECO on GRT-0267 (a net next to the hold
  repair's buffers, inside a setup repair with nothing to repair); the cause in repair_timing was
  not traced. The ECO calls its setup repair only when path search finds a path under the margin
  (226d98b). Its path search also runs when `ETR_ECO_SETUP=0`, which costs one search a round.
- Release 1.3's signed-off database came from three `make` invocations; one `make eco` from an
  empty folder rebuilt it identically (see "Sign-off state"), but that rebuild was not signed off
  again. Release 1.2 was not rebuilt from an empty folder.
- No bench case discards a held status packet at a core or link reset. The bench's model takes the
  input that survives a link reset as one stream, so the run script would need a change first.
  The new header and status cases ran at LANES = 1 in the errors, pps, config and workload runs
  only, in a scratch copy of the RTL.
- The second build's record gave the trial's global route as -1.096 ns; the same database timed
  by `scripts/stage_slack.py` reads -0.826 ns, and the earlier session's settings were not kept.
- `LANES` stays at 2. One lane would save about 2,900 cells but needs 539 to 574 cycles for a worst
  8x8 macroblock against the 490 available.
- The B-field segment of the fields run (review finding DR-5) decodes at 89.50 Mbin/s, just under
  90 (89.46 in release 1.2). The target is the workload's average, which is met.
- The mutant survivor u_sequencer.field_fail stuck at 0 in the logic of sps_poc_type (98 in
  release 1.2's draw, 99 in that of release 1.3) is proved equivalent by `scripts/prove_mutant.sh`
  (run record "Mutant survivor 98: equivalence proof of the sequencer"), which passed again on the
  RTL of 828c571, which release 1.3 keeps.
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
  its edits and is not checked against path search each round; in the first ECO round of release
  1.3 it read 0.83 ns worse than sign-off's extraction of the round's result, and in the third
  round it read the same +0.001 ns.

## Building and testing

The test command is `make test`: the Python model's tests (pytest), then the sign-off command's
lock, design, bench and mutants checks. `.ci/run` installs what it needs and runs that, the flow
through placement (`make place`), the early sign-off on the placed database (`make early`) and the
floorplan check (`make check-floorplan`). Between placement and the early sign-off it fails on an
unconstrained endpoint or on an unclocked register other than the 75 spare flip-flops, whose clock
pins are tied (`scripts/check_placed_setup.py`, seen to fail on made-up reports in
`tests/test_placed_setup.py` and on a copy of a placement report with one register added). CI failed at this point on 3c9ff44, whose check counted the spare flip-flops' tied clock pins as unclocked registers. It last passed on a clean checkout of 4a8215e
with an empty HOME in 1,222 s. `make signoff` runs the whole flow to GDS, the ECO stage and the full sign-off,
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
