# Hibbing-ETR

Hibbing-ETR is the CABAC-to-CAVLC entropy transcoder block of the broadcast bridge chip. It takes
H.264 High-profile 4:2:0 8-bit slices coded with CABAC (frame or field pictures, no MBAFF), decodes
every slice-data syntax element without reconstruction and writes the same elements again as CAVLC,
so installed receivers that decode only CAVLC show the headend's pictures bit-exact. It is one flat
hardened level, `hibbing_etr`, in IHP SG13G2 at 120 MHz with eight SRAM macros.

Release 1.1 is tagged v1.1, and release 1.0 stays tagged v1.0. The figures below come from the
sign-off run of release 1.1 on the flow files of e842a3d (run record "Clock gate buffers facing
their gates, held ECO route"): the clock tree, routing and ECO stages ran again on the placement
database of release 1.0, with each clock gate's buffer mirrored so that its input faces the gate's
output, and with the ECO's detailed route holding the clock trunk wire. `signoff run
signoff/hibbing_etr.toml` gave SIGNOFF PASS for hibbing_etr, `signoff run ... --release` passed on
the same database, and every project check passes, the clock trunk share among them (96.1%
against 95%). Setup at the slow corner is met by 11 ps.

![Routed hibbing_etr](runs/routed.png)

The picture is the ECO database of that run, drawn by `scripts/layout_picture.py`: the
north macro row (input buffer, two context stores, record buffer, output buffer) and the south row
(three neighbor macros) face the logic band between them.

## Sign-off state

The flow of e842a3d ran from the clock tree on, at eight threads, on the placement database of the
release 1.0 build (whose stage stamps matched), through two ECO rounds. Then `signoff run
signoff/hibbing_etr.toml -j 8 --record` and the project's checks ran. Every sign-off check passed in
both modes and at the slow, typical and fast corners, and the verdict is SIGNOFF PASS. Among them
are slack (setup +0.011 ns at the slow corner in mode func, hold +0.050 ns at the fast corner),
electrical, clocks, antenna, rtl, equiv and gatesim on the final netlist, drc and lvs on the GDS,
routing, power (69.48 mW at the typical corner on the workload) and IR drop. `signoff run ...
--release` on the same database also passed. The figures of the run are in `runs/signoff.csv`.
The kit's extra DRC rules, which `signoff/hibbing_etr.toml` leaves out as a release of this size
does, ran once on the same GDS in a drc run of `signoff/hibbing_etr_extra.toml` (69 minutes at
four threads) and found no marker (run record "Extra DRC rules on the release 1.1 GDS").
`make check-extra-rules` makes that run again.
The synthesis, floorplan and placement stages were not run again for this database; release 1.0
ran them from an empty build with the same RTL and flow settings.

Setup closed in the ECO stage. The routed database read -0.236 ns by sign-off's extraction. The
first ECO round delayed 17 clock leaves (24 buffers) and repaired hold and setup; its result read
-0.003 ns by sign-off's extraction, one endpoint, and a second round on that result (2 buffers, 3
cells changed) closed it at +0.011 ns. The margin is thin: 26 endpoints at the slow corner are
within 50 ps, by an OpenSTA session of its own on sign-off's extraction of that corner.

## Targets and measured results

The table lists each target against the measured figure and the run that made it. Runs are
recorded in `runs/` (the run table is `runs/table.rst`, the last sign-off's figures
`runs/signoff.csv`). Unless a row says otherwise, its figure comes from the sign-off run of release 1.1
(run record "Clock gate buffers facing their gates, held ECO route", flow of e842a3d), named "1.1" below.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, setup at slow corner | 120 MHz (8.333 ns), 5% OCV, 0.25 ns uncertainty | +0.011 ns at sign-off, worst u_bin_decoder.u_bits.bits[30] from u_ctx_file.table1[0] | 1.1, e842a3d | closed |
| Placed setup margin | +0.25 ns after the placement stage's repair | +0.170 ns, TNS 0 (placement database of release 1.0) | release 1.0, aaab326 | open (0.08 ns short) |
| Global-route setup | 0 or better | -0.760 ns, TNS -247.9 ns, 0 overflow (release 1.0: -0.636 ns) | 1.1, 228be0c flow | open |
| Routed setup before the ECO | 0 or better at sign-off | -0.236 ns, TNS -2.050 ns, by sign-off's extraction at the ECO's start | 1.1, 228be0c flow | closed by the ECO (two rounds) |
| Link clock, setup at slow corner | 81 MHz (12.345 ns), asynchronous | every link_clk item passes at sign-off | 1.1, e842a3d | closed |
| Hold | 50 ps at every corner | every hold item passes in both modes at every corner (worst 0.050 ns at the fast corner) | 1.1, e842a3d | closed |
| Scan shift | 25 MHz in mode `shift` | setup +17.79 ns and hold +0.050 ns at the worst corners | 1.1, e842a3d | closed |
| Port budgets | in_ 4.9 ns, out_ 5.6 ns from the mean clock arrival | sdc, constrained and exceptions pass | 1.1, e842a3d | closed |
| Slew, capacitance, fanout | Liberty's limits at every corner | 0 pins over at every corner (worst slew 0.279 ns against 0.595 ns at slow; worst load 298.3 fF against 300 fF at slow) | 1.1, e842a3d | closed |
| Clock tree | sign-off's clock items, clock-pin slew at most 150 ps at typical | clock-pin slew 57.3 ps at typical; port skew at most 0.249 ns | 1.1, e842a3d | closed |
| Antenna | the kit's rules | the antenna check passes; 0 antenna nets after the ECO | 1.1, e842a3d | closed |
| Clock trunk on Metal4 and Metal5 | at least 95% | 96.1% of 146,656 um over 989 trunk nets (release 1.0: 92.8%) | 1.1, e842a3d | closed |
| Port-register clocks | skew and insertion reported | slow: insertion 1.621 to 1.964 ns, skew 342 ps; fast: insertion 0.686 to 0.877 ns, skew 192 ps (169 registers) | 1.1, e842a3d | measured |
| Starting utilization | 52% | 51.7% on the outline of RTL freeze | 1.1, e842a3d | closed |
| Padding violations, shapes on reserved Metal5 tracks | zero | 0 among 8,765 padded cells; 0 shapes in the 8 reserved bands | 1.1, e842a3d | closed |
| Static IR drop | at most 3% per rail, of which the block takes 0.5% in the chip | typical: 1.74 mV (VDD) and 1.82 mV (VSS), 0.15% at most; slow: 1.57 mV (VDD) and 1.61 mV (VSS), 0.15% at most, with ideal supplies on the TopMetal1 pins | 1.1, e842a3d | closed for the block's grid |
| Power on the workload | reported | 69.48 mW at typical, 56.62 mW at slow | 1.1, e842a3d | measured |
| Decoder throughput | at least 90 Mbin/s on the workload | 97.95 Mbin/s (workload run); the B-field segment of the fields run gives 89.46 | 1.1, e842a3d | closed on the workload; B fields listed |
| Short slices | at most 180 core cycles a one-macroblock slice | 164.5 | 1.1, e842a3d | closed |
| Testbench coverage | 90% lines and branches | 97.35% of lines, 95.96% of branches | 1.1, e842a3d | closed |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 caught, 19 of 20 in control; survivor 98 proved equivalent | 1.1, e842a3d; run record "Mutant survivor 13: byte carry of slices_forwarded" | closed |
| Hand-off read-back | each port group of the model within 20 ps of the block, never optimistic beyond it | every view written and read back; every compared port group 3 to 103 ps pessimistic in both modes at every corner, none optimistic; the views give sign-off's worst setup and hold within 5 ps | 1.1, e842a3d | closed |
| Cell count | about 31,000 (estimate until trial synthesis) | 60,474 cells at synthesis, buffers and ties aside (sign-off bound 93,000); 126,843 synthesized cells in all | 1.1, e842a3d | estimate exceeded; the outline follows the frozen RTL's cell area (specification, section 10.1) |

## What is closed and what is open

Closed: the specification, the reference model, the full RTL of all five units with the eight
macros, the self-checking testbench (every run passes), coverage and mutants, the constraints
for both modes, and the flow from synthesis to GDS with its ECO stage. The outline is that of RTL
freeze, a die of 3,856 x 964 um (3.717 mm2) with a core of 3,835.20 x 941.22 um (specification,
section 10.1). Every sign-off check passes on the database of release 1.1, and so does every
project check: the clock trunk share, scan shift through all eight chains, the four-state run, the
loop proofs, padding, reserved tracks, port-register clocks and the floorplan checks.
`signoff/pending` holds two project rows, the placed setup margin and the global-route setup
below, each with its figure; no sign-off item is pending. The hand-off views are written from that database and read back at
a stand-in chip top.

The clock trunk share rose from 92.8% to 96.1% by two changes (run record "Clock gate buffers
facing their gates, held ECO route"). Each clock gate's buffer was abutted in the gate's
orientation, with its input 10.6 um from the gate's output, and the 378 gate nets carried 3,712 um
of trunk wire below Metal4; the buffer is now mirrored and its input sits 0.9 um from the output.
The ECO's detailed route moved trunk wire that it was not asked to route; it now runs in a scratch
session in which the clock nets above the leaf level are fixed special nets.

Open:

- The setup margin is 11 ps, and it comes from useful skew in the ECO's two rounds, not from the
  stages before it: the placement stage ends 0.08 ns short of its 0.25 ns margin, and the global
  route reads -0.760 ns (-0.636 ns for release 1.0, whose tree the buffer turn changed: the tree
  builder sees the turned pairs). A trial that turns the pairs only after the tree is built kept
  release 1.0's tree and global-route slack (-0.632 ns) and also closed in two ECO rounds, at
  +0.005 ns with 95.8% trunk share, but was not run through sign-off. A clock tree with buffers
  400 um apart cut insertion by 0.27 ns but did not raise the global-route slack (run record
  "Clock tree trials: buffer distance and macro clustering"), so it was not taken.
- The ECO's first round estimated +0.008 ns after its repair and read -0.003 ns by sign-off's
  extraction of its routed result, so the estimate of the nets it routes again is about 10 ps
  optimistic; the second round is what closes setup.
- The worst load at the slow corner is 298.3 fF against the 300 fF limit.
- The stages of release 1.1 from the clock tree on ran on the placement database of release 1.0,
  not from an empty build; the first ECO round ran under `make eco` with a one-round recipe and
  the second by the same commands outside make, before the rounds were in the Makefile. The flow
  files of main differ from those of e842a3d only in comments of `flow/held.tcl` and one unused
  procedure removed from it (8a83dba); the flow was not run again after that change.
- Right after the ECO inserts its skew buffers, and before hold repair, its per-corner figure read
  -6.4 ns at the slow corner while report_checks showed no violated path. The figure after hold
  repair and sign-off's slack agree; the transient was not traced.
- `LANES` stays at 2. One lane would save about 2,900 cells but needs 539 to 574 cycles for a worst
  8x8 macroblock against the 490 available.
- The B-field segment of the fields run (review finding DR-5) decodes at 89.46 Mbin/s, just under
  90. The target is the workload's average, which is met.
- Mutant survivor 98, u_sequencer.field_fail stuck at 0 in the logic of sps_poc_type, is proved
  equivalent by `scripts/prove_mutant.sh` (run record "Mutant survivor 98: equivalence proof of
  the sequencer").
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
- Two procedures walk the clock tree in the same way and are not merged: `etr_sinks_below` in
  `flow/eco.tcl` and `etr_clock_nets` in `flow/setup.tcl`; `flow/tree.tcl` also keeps its own loop
  over the rows beside `etr_row_map`.

## Building and testing

The test command is `make test`: the Python model's tests (pytest), then the sign-off command's
lock, design, bench and mutants checks. `.ci/run` installs what it needs and runs that, the flow
through placement (`make place`), the early sign-off on the placed database (`make early`) and the
floorplan check (`make check-floorplan`). It last passed on a clean checkout of a34988d (v1.1)
with an empty HOME in 1,045 s. `make signoff` runs the whole flow to GDS, the ECO stage and the full sign-off,
then the project's checks. The build folder is `build/`; every stage reruns only when the content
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
Its detailed route runs in a scratch session read from the DEF, in which the clock nets above the
leaf level are special nets whose wire the router keeps (`flow/held.tcl`), and the nets that the
router changed are read back into the database. It writes the flow variant `eco`, which sign-off
reads, and extracts it with sign-off; a round whose result still misses timing or an electrical
limit is followed by another on that result, up to `ECO_ROUNDS` (2). `handoff` takes sign-off's extraction of
the ECO database at every corner and writes GDS, LEF, a Liberty model for each mode and corner
(one session each), the netlist with and without supply pins, SPEF for each corner, the resolved
SDC of each mode and the scan chain description into `build/handoff/`. It then reads every view
back at a stand-in chip top (`scripts/handoff.py`) and fails on a missing view or a failed
read-back. `make handoff-views` does the same on the ECO database as it stands, without running
the flow, and the integration notes in `doc/integration.rst` say how to use each view.

The project's own checks cover what the sign-off command does not measure: `make check-scan` (a
shift through all eight chains of the database's netlist), `make check-xprop` (a four-state Icarus
run in which no output is unknown after reset), `make check-targets` (utilization, trunk share on
Metal4 and Metal5 with the wire below Metal4 by net, padding, shapes on reserved tracks,
port-register clocks), `make check-floorplan` (floorplan and scan targets) and `make check-proofs`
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
