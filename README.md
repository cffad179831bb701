# Hibbing-ETR

Hibbing-ETR is the CABAC-to-CAVLC entropy transcoder block of the broadcast bridge chip. It takes
H.264 High-profile 4:2:0 8-bit slices coded with CABAC (frame or field pictures, no MBAFF), decodes
every slice-data syntax element without reconstruction and writes the same elements again as CAVLC,
so installed receivers that decode only CAVLC show the headend's pictures bit-exact. It is one flat
hardened level, `hibbing_etr`, in IHP SG13G2 at 120 MHz with eight SRAM macros.

Release 1.0 is tagged v1.0. Its figures come from the release run: `make signoff` from an empty
build on the flow files, RTL and tests of aaab326 ran the whole flow, the ECO stage and the full
sign-off, which ended with SIGNOFF PASS for hibbing_etr, and `signoff run
signoff/hibbing_etr.toml --release` passed on the same database (run record "Release run").
The commits from aaab326 to the tag change documents, run records and the wording of the pending
row only. Setup at the slow corner is met by 2.9 ps. One target of the project's own checks is
missed: the clock trunk share on Metal4 and Metal5 is 92.8% against 95%, a listed miss in
`signoff/pending`.

![Routed hibbing_etr](runs/routed.png)

The picture is the ECO database of the release run (aaab326, run record "Release run"), drawn by `scripts/layout_picture.py`: the
north macro row (input buffer, two context stores, record buffer, output buffer) and the south row
(three neighbor macros) face the logic band between them.

## Sign-off state

`make signoff` ran on an empty build at eight threads, on the flow files of aaab326: synthesis to
GDS, the ECO
stage, `signoff run signoff/hibbing_etr.toml -j 8 --record` and the project's checks. Every
sign-off check passed in both modes and at the slow, typical and fast corners, and the verdict is
SIGNOFF PASS. Among them are slack (setup +0.0029 ns at the slow corner in mode func, hold
+0.052 ns at the fast corner), electrical, clocks, antenna, rtl, equiv and gatesim on the final
netlist, drc and lvs on the GDS, routing, power (69.28 mW at the typical corner on the
workload) and IR drop. `signoff run ... --release` on the same database also passed. The
figures of the run are in `runs/signoff.csv`.

Setup closed in the ECO stage. The routed database read -0.327 ns with 7 endpoints missing, the
worst behind look-ahead clock leaves that the tree builder had balanced 0.33 ns early against the
walk registers feeding them. The ECO now delays such leaves where the paths they launch have slack to spare, and no
longer buffers nets that only antenna diodes take over the fanout limit (run record "ECO on the
routed 438f8a9: antenna diodes, useful skew, zero margin"). The margin is thin: 14 endpoints at
the slow corner are within 50 ps.

## Targets and measured results

The table lists each target against the measured figure and the run that made it. Runs are
recorded in `runs/` (the run table is `runs/table.rst`, the last sign-off's figures
`runs/signoff.csv`). Unless a row says otherwise, its figure comes from the release run on aaab326.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, setup at slow corner | 120 MHz (8.333 ns), 5% OCV, 0.25 ns uncertainty | +0.0029 ns at sign-off; 14 endpoints within 50 ps | release, aaab326 | closed |
| Placed setup margin | +0.25 ns after the placement stage's repair | +0.170 ns, TNS 0 | release, aaab326 | open (0.08 ns short) |
| Global-route setup | 0 or better | -0.636 ns, TNS -232.3 ns, 0 overflow | release, aaab326 | open |
| Routed setup before the ECO | 0 or better at sign-off | -0.327 ns, TNS -0.719 ns, by sign-off's extraction at the ECO's start (7 endpoints) | release, aaab326 | closed by the ECO |
| Link clock, setup at slow corner | 81 MHz (12.345 ns), asynchronous | every link_clk item passes at sign-off | release, aaab326 | closed |
| Hold | 50 ps at every corner | every hold item passes in both modes at every corner (worst 0.052 ns at the fast corner) | release, aaab326 | closed |
| Scan shift | 25 MHz in mode `shift` | setup +15.716 ns and hold +0.052 ns at the worst corners | release, aaab326 | closed |
| Port budgets | in_ 4.9 ns, out_ 5.6 ns from the mean clock arrival | sdc, constrained and exceptions pass | release, aaab326 | closed |
| Slew, capacitance, fanout | Liberty's limits at every corner | 0 pins over at every corner (worst slew 0.235 ns against 0.595 ns at slow) | release, aaab326 | closed |
| Clock tree | sign-off's clock items, clock-pin slew at most 150 ps at typical | clock-pin slew 51.9 ps at typical; port skew at most 0.235 ns | release, aaab326 | closed |
| Antenna | the kit's rules | the antenna check passes; 0 antenna nets after the ECO | release, aaab326 | closed |
| Clock trunk on Metal4 and Metal5 | at least 95% | 92.8% of 151,967 um over 988 trunk nets; 94.4% on the routed database before the ECO | release, aaab326; run record "Clock trunk share by net" | open |
| Port-register clocks | skew and insertion reported | slow: insertion 1.603 to 1.933 ns, skew 330 ps; fast: insertion 0.677 to 0.862 ns, skew 185 ps (169 registers) | release, aaab326 | measured |
| Starting utilization | 52% | 51.7% on the outline of RTL freeze | release, aaab326 | closed |
| Padding violations, shapes on reserved Metal5 tracks | zero | 0 among 8,765 padded cells; 0 shapes in the 8 reserved bands | release, aaab326 | closed |
| Static IR drop | at most 3% per rail, of which the block takes 0.5% in the chip | typical: 1.73 mV (VDD) and 1.82 mV (VSS), 0.15% at most; slow: 1.54 mV (VDD) and 1.61 mV (VSS), 0.15% at most, with ideal supplies on the TopMetal1 pins | release, aaab326 | closed for the block's grid |
| Power on the workload | reported | 69.28 mW at typical, 56.47 mW at slow | release, aaab326 | measured |
| Decoder throughput | at least 90 Mbin/s on the workload | 97.95 Mbin/s (workload run); the B-field segment of the fields run gives 89.46 | release, aaab326 | closed on the workload; B fields listed |
| Short slices | at most 180 core cycles a one-macroblock slice | 164.5 | release, aaab326 | closed |
| Testbench coverage | 90% lines and branches | 97.35% of lines, 95.96% of branches | release, aaab326 | closed |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 caught, 19 of 20 in control; survivor 98 proved equivalent | release, aaab326; run record "Mutant survivor 13: byte carry of slices_forwarded" | closed |
| Hand-off read-back | each port group of the model within 20 ps of the block, never optimistic beyond it | every view written and read back; every compared port group 3 to 101 ps pessimistic in both modes at every corner, none optimistic; the views give sign-off's worst setup and hold within 5 ps | release, aaab326 | closed |
| Cell count | about 31,000 (estimate until trial synthesis) | 60,474 cells at synthesis, buffers and ties aside (sign-off bound 93,000); 126,843 synthesized cells in all | release, aaab326 | estimate exceeded; the outline follows the frozen RTL's cell area (specification, section 10.1) |

## What is closed and what is open

Closed: the specification, the reference model, the full RTL of all five units with the eight
macros, the self-checking testbench (every run passes), coverage and mutants, the constraints
for both modes, and the flow from synthesis to GDS with its ECO stage. The outline is that of RTL
freeze, a die of 3,856 x 964 um (3.717 mm2) with a core of 3,835.20 x 941.22 um (specification,
section 10.1). Every sign-off check passes on the release database, and every project check but
the clock trunk share passes: scan shift through all eight chains, the four-state run, the loop
proofs, padding, reserved tracks, port-register clocks and the floorplan checks. The hand-off
views are written from the release database and read back at a stand-in chip top.

Open:

- Clock trunk share, 92.8% against 95% (run record "Clock trunk share by net"). The routed
  database before the ECO reads 94.4%. Most of the wire below Metal4 is pin access (about 6.3 mm
  in 860 nets), and the rest lies in 128 nets with more than 20 um each, up to 73 um, among them leaf
  nets of the macro tree into clock gates that were routed wholly on Metal2 and Metal3. The ECO's
  detailed route took the share from 94.4% to 92.8%: it was asked to route 84 nets again, and the
  wire of 284 trunk nets changed. No flow change for this has been made or run.
- The setup margin is 2.9 ps, and it comes from useful skew in the ECO, not from the stages
  before it: the placement stage ends 0.08 ns short of its 0.25 ns margin, and the global route
  reads -0.636 ns. A clock tree with buffers 400 um apart cut insertion by 0.27 ns but did not
  raise the global-route slack (run record "Clock tree trials: buffer distance and macro
  clustering"), so it was not taken.
- Right after the ECO inserts its skew buffers, and before hold repair, its per-corner figure read
  -6.4 ns at the slow corner while report_checks showed no violated path. The figure after hold
  repair and sign-off's slack agree; the transient was not traced.
- `LANES` stays at 2. One lane would save about 2,900 cells but needs 539 to 574 cycles for a worst
  8x8 macroblock against the 490 available.
- The B-field segment of the fields run (review finding DR-5) decodes at 89.46 Mbin/s, just under
  90. The target is the workload's average, which is met.
- Mutant survivor 98, u_sequencer.field_fail stuck at 0 in the logic of sps_poc_type, is proved
  equivalent by `scripts/prove_mutant.sh` (run record "Mutant survivor 98: equivalence proof of
  the sequencer"). The byte carries of slices_forwarded above bit 9, and those of
  slices_transcoded, slices_truncated and config_packets past 255, are read by no run.
- The model writes the slice header bits on either side of cabac_init_idc as two groups of
  records, where section 3.4 of the specification packs them across it, so the model counts 497
  records for the DR-16 slice where the RTL writes 496. The compared output is not affected (run
  record "Record buffer budget at the longest header and record").
- The loop proofs assume that the bin decoder never pushes into a full record queue, which is not
  proved, and the walk control's other look-ahead assertions are not proved. The review's unit
  testbench and counting build are not in the repository.
- IR drop was computed with ideal supplies on every TopMetal1 pin, not with the chip's bumps.

## Building and testing

The test command is `make test`: the Python model's tests (pytest), then the sign-off command's
lock, design, bench and mutants checks. `.ci/run` installs what it needs and runs that, the flow
through placement (`make place`), the early sign-off on the placed database (`make early`) and the
floorplan check (`make check-floorplan`). It last passed on a clean checkout of 914e134 with an
empty HOME in 1,055 s. `make signoff` runs the whole flow to GDS, the ECO stage and the full sign-off,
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
It writes the flow variant `eco`, which sign-off reads. `handoff` takes sign-off's extraction of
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
(the bin loop's record queue against its earlier form and the one-hot step register against the
step field, by k-induction). Each prints PASS or FAIL and exits non-zero on a failure or a missing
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
