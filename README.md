# Hibbing-ETR

Hibbing-ETR is the CABAC-to-CAVLC entropy transcoder block of the broadcast bridge chip. It takes
H.264 High-profile 4:2:0 8-bit slices coded with CABAC (frame or field pictures, no MBAFF), decodes
every slice-data syntax element without reconstruction and writes the same elements again as CAVLC,
so installed receivers that decode only CAVLC show the headend's pictures bit-exact. It is one flat
hardened level, `hibbing_etr`, in IHP SG13G2 at 120 MHz with eight SRAM macros, and it is not signed
off yet.

![Routed hibbing_etr](runs/routed.png)

The picture is the routed database of the flow at commit 04ec660 (the run of
`runs/2026-12-22-third-pass.rst`), drawn by `scripts/layout_picture.py`: the north macro row
(input buffer, two context stores, record buffer, output buffer) and the south row (three
neighbor macros) face the logic band between them.

## Sign-off state

The whole sign-off (`signoff run signoff/hibbing_etr.toml -j 8 --record`) ran on the GDS and ECO
database of the flow at 04ec660 and ended with SIGNOFF FAIL, so the block is not signed off. Four
checks fail on the design: slack (setup at the slow corner in mode func, and hold at one SRAM
data input in both modes), electrical (slew at the context stores' address inputs), antenna (one
net) and clocks (one register's clock-pin slew at typical). All four stand in `signoff/pending`;
the run read the list of the previous pass, which named only slack and electrical, so antenna and
clocks were reported as failed rather than open. Every other check passes, among them rtl, equiv
and gatesim on the final netlist, drc and lvs on the GDS, routing, power (69.53 mW) and IR drop
(0.17%), in both modes and at the slow, typical and fast corners. Its figures are in
`runs/signoff.csv`. The record is `runs/2026-12-22-third-pass.rst`.

## Targets and measured results

The table lists each target against the latest measured figure and the run that made it. Runs
are recorded in `runs/` (the run table is `runs/table.rst`).

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, setup at slow corner | 120 MHz (8.333 ns), 5% OCV, 0.25 ns uncertainty | -1.710 ns, TNS -129.8 ns (573 of 16,948 endpoints) at sign-off; -0.087 ns placed after repair, -0.012 ns at the clock-tree stage, -1.417 ns routed before the ECO (sign-off's extraction) | third-pass, 04ec660 | open |
| Placed setup, bar of the trial netlist | WNS no worse than -0.42 ns | -0.087 ns, TNS -0.196 ns after the placement stage's repair (-1.033 ns before it); the landing check's placement gave the same figures | third-pass and landing check, 29d3efe to 04ec660 | closed |
| Link clock, setup at slow corner | 81 MHz (12.345 ns), asynchronous | every link_clk item passes at sign-off | third-pass, 04ec660 | closed |
| Scan shift | 25 MHz in mode `shift` | setup met at every corner; hold misses with the func-mode hold miss below | third-pass, 04ec660 | open (hold) |
| Hold | 50 ps at every corner | one SRAM data input (u_mbuf A_DIN[8] from u_fifo.word_q[2][8]) misses by 0.088 ns slow, 0.061 ns typical, 0.054 ns fast in both modes; every other endpoint meets | third-pass, 04ec660 | open |
| Port budgets | in_ 4.9 ns, out_ 5.6 ns from the mean clock arrival | sdc 21/21, constrained 19/19, exceptions 3/3 pass | third-pass, 04ec660 | closed |
| Slew and capacitance | Liberty's limits | slow: 27 pins over slew (u_ctx0 and u_ctx1 B_ADDR[3], 1.598 ns against 0.595 ns) and 1 over capacitance (u_nbr0 A_DOUT[53], 65.5 fF against 64 fF); typical 8, fast 5 pins over slew | third-pass, 04ec660 | open |
| Clock tree | sign-off's clock items | clocks fails 2 of 16 items (clock-pin slew at typical 189.5 ps against 150 ps at u_ctx_file.pending_q) | third-pass, 04ec660 | open |
| Antenna | the kit's rules | 1 net over its ratio after the ECO's antenna round (net49341 on Metal3 at _204840_/A, 260.3 against 200) | third-pass, 04ec660 | open |
| Starting utilization | 52% | 51.9% on the outline of RTL freeze | check-targets, 04ec660 | closed |
| Decoder throughput | at least 90 Mbin/s on the workload | 97.95 Mbin/s (workload run); the B-field segment of the fields run gives 89.46 | bench, 368cee4 and later | closed on the workload; B fields listed |
| Short slices | at most 180 core cycles a one-macroblock slice | 164.5 | bench, 368cee4 and later | closed |
| Static IR drop | at most 3% per rail, of which the block takes 0.5% in the chip | typical 0.155% (VDD), 0.172% (VSS); slow 0.158%, 0.179%; ideal supplies on the TopMetal1 pins | third-pass and hand-off, 04ec660 | closed for the block's grid |
| Clock trunk on Metal4 and Metal5 | at least 95% | 82.3% of 153,640 um | check-targets, 04ec660 | open |
| Padding violations | zero | 0 among 8,766 padded cells | check-targets, 04ec660 | closed |
| Shapes on reserved Metal5 tracks | zero | 0 | check-targets, 04ec660 | closed |
| Port-register clocks | skew and insertion reported | slow: insertion 1.525 to 1.633 ns, skew 108 ps; fast: 0.591 to 0.632 ns, 42 ps | check-targets, 04ec660 | measured |
| Cell count | about 31,000 (estimate until trial synthesis) | 84,258 placed after repair | third-pass, 04ec660 | estimate exceeded, see below |
| Testbench coverage | 90% lines and branches | the coverage check passes | third-pass, 04ec660 | closed |
| Mutants | 26 of 30, 14 of 20 in control | the mutants check passes, 29 of 30 and 19 of 20 in control; survivors 29 and 99 | mutants, c9c209d RTL | closed, survivors listed |

## What is closed and what is open

Closed: the specification, the reference model, the full RTL of all five units with the eight
macros, the self-checking testbench (every run passes), coverage and mutants, the constraints
for both modes, and the flow from synthesis to GDS with its ECO stage. RTL freeze is declared at
the content of 2938a79, and the outline is derived from the frozen RTL's cell area at 52%: a
die of 3,856 x 964 um (3.717 mm2) with a core of 3,835.20 x 941.22 um (specification, section
10.1). Placement regions hold the bin loop and the sequencer together, and the placed design
meets the trial netlist's bar (-0.087 ns after repair, against -0.42 ns).

Open, each with its figure in `signoff/pending`:

- Setup timing after routing. Placement and the clock tree now meet the clock, but the routed
  database reads -1.417 ns by sign-off's extraction before the ECO and -1.710 ns at sign-off (TNS -129.8 ns, against -991.7 ns in the previous pass).
  The placement and clock-tree stages estimate wires with the platform's RC values, which read
  the loop's look-ahead path about 1 ns faster than sign-off's extraction (via resistance of
  20 ohm a cut, slow-corner capacitance 1.12 times nominal), so their repair aims at a target
  that is too easy. Before the ECO the worst routed path was a detoured context-store net that an
  a21oi_1 drove at 219 fF; at sign-off the worst is the look-ahead path (walk_q[598] to
  ahead00_q[3]). The flow now takes RC values fitted to sign-off's extraction of that routed
  database (flow/parasitics.tcl, run parasitics-correlation). With them the global-route estimate
  reads sign-off's 20 worst paths within 3.2%, and the placement estimate reads them 3 to 7% fast
  on the look-ahead paths and up to 25% fast on detoured context-store nets. One placement run
  with them reached -1.011 ns after repair by those values, where the third pass's placement
  reads -0.755 ns. No full pass has run with them yet.
- The ECO stage. It now reads sign-off's extraction and repairs setup (from -1.417 ns to
  -0.241 ns by its own count), but times the nets that it changes with wire load models
  (EST-0027), and its 1,023 changed cells made 2,824 nets route again; its result reads hold
  -0.135 ns at the slow corner in the flow's extraction and leaves one antenna net. Run without
  setup repair on the same routed database, it gave -1.932 ns at sign-off, so setup repair stays
  on. A version
  that estimates changed nets from placement, repairs long SRAM nets within a wire length and
  checks a child extraction in up to two rounds was tried on the database of 4c109ee (electrical
  misses from 29 to 1 there); it has not run end to end and is not merged.
- Electrical and clock items: the context stores' address nets detour around the north macro row and miss their slew limits at every corner, one neighbor-macro output is 1.5 fF over its load limit, and one antenna net is left after the ECO's single antenna round; the clocks check fails on one register's clock-pin slew at typical (189.5 ps against 150 ps). Hold misses at one SRAM data input (u_mbuf A_DIN[8]) by up to 0.088 ns, which the ECO's hold repair left.
- Clock trunk share, 82.3% against 95%. The global router keeps a clock net to the Metal4 and
  Metal5 range only when the net has a non-default rule wider than one track, so the trunk nets
  without one get Metal3 guides. A rule of double spacing on every trunk net and one
  sg13g2_buf_16 abutted to each small clock gate, in place of the tree builder's three, reached
  95.0 to 95.5% by an estimate from global-route guides on the database of 4c109ee; that has not
  been detailed-routed. This pass also cleared the non-default rule of the gated-branch nets to
  let the packed loop route, which works against the trunk share.
- `LANES` stays at 2. One lane would save about 2,900 cells but needs 539 to 574 cycles for a worst
  8x8 macroblock against the 490 available.
- The B-field segment of the fields run (review finding DR-5) decodes at 89.46 Mbin/s, just under
  90. The target is the workload's average, which is met.
- Two mutants survive, within the bars, and no bench run can catch them. Survivor 29 (drawn as 28
  before the sequencer fixes) inverts the
  clock of the gate of the context entry that holds ctxIdx 242. The entry then takes the same
  value half a cycle early, and the pending-write bypass serves every read in that half cycle
  (run record "Mutant survivor 28: inverted clock at one context entry", proved for the context
  file by `scripts/prove_entry_clock.sh` under the bin decoder's guarantees on its candidates). Survivor 99 (formerly 98), u_sequencer.field_fail stuck at 0 in the logic
  of sps_poc_type, is proved equivalent to the sequencer by `scripts/prove_mutant.sh` (run record
  "Mutant survivor 98: equivalence proof of the sequencer").
- The bin loop look-ahead change (specification, section on the look-ahead) is in the RTL and
  passes the design and bench checks at 97.95 Mbin/s. Its trial to global route (run
  look-ahead-trial, b42b012) placed at -0.303 ns after repair and -0.435 ns after the clock tree,
  short of the +0.25 ns that the loop needs at placement. No full pass has run on this revision, so
  every routed and sign-off figure in the table above is still that of the third pass (04ec660).
- Review findings DR-15 to DR-18 are fixed in the specification, model and RTL. The testbench
  still lacks the directed cases for DR-15 (a dropped first slice after an access unit delimiter)
  and DR-17 (slices at the last macroblock of 64 by 128 and 120 by 68 frames), and its NAL order
  check still counts a status packet after a non-slice unit as an allowed exception. DR-22 (no
  directed stream for the inferred last position of every block category) is open.
- IR drop was computed with ideal supplies on every TopMetal1 pin, not with the chip's bumps.

## Building and testing

The test command is `make test`: the Python model's tests (pytest), then the sign-off command's
lock, design, bench and mutants checks. `.ci/run` installs what it needs and runs that, the flow
through placement (`make place`), the early sign-off on the placed database (`make early`) and the
floorplan check (`make check-floorplan`). It passed on a fresh clone of 04ec660 with an empty HOME
in 1,218 s, and its placement gave the flow's figures exactly. `make signoff` runs the whole flow to GDS, the ECO stage and the full sign-off, then the
project's checks. The build folder is `build/`; every stage reruns only when the content of its
inputs changes.

Flow targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`, `eco` and
`handoff`. The ECO stage times the routed database with sign-off's own extraction (it runs
`signoff run ... --only parasitics` on the routed database first), repairs slew, capacitance,
hold and setup (setup by resizing within each cell's footprint; `ETR_ECO_SETUP=0` leaves it out),
and writes the flow variant `eco`, which sign-off reads. `handoff` takes sign-off's extraction
of the ECO database at every corner and writes GDS, LEF, a Liberty model for each mode and corner (one session each), the
netlist with and without supply pins, SPEF for each corner, the resolved SDC of each mode and the
scan chain description into `build/handoff/`. It then reads every view back at a stand-in chip
top (`scripts/handoff.py`) and fails on a missing view or a failed read-back. `make
handoff-views` does the same on the ECO database as it stands, without running the flow. It was
last made from the ECO database of 04ec660 (run record "Hand-off views of the third pass"), not
yet from the final one, and the integration notes in `doc/integration.rst` say how to use each view. The project's own checks cover what the sign-off command does not measure:
`make check-scan` (a shift through all eight chains of the database's netlist), `make check-xprop`
(a four-state Icarus run in which no output is unknown after reset), `make check-targets`
(utilization, trunk share on Metal4 and Metal5, padding, shapes on reserved tracks, port-register
clocks) and `make check-floorplan` (floorplan and scan targets). Each prints PASS or FAIL and exits
non-zero on a failure or a missing input. They take `CHECK_ODB=...` to run on another database
than the final one.

Test streams are made by `tests/make_cases.py` (x264 and the model's own CABAC writer) into
`tests/cases/` and `tb/data/`.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS
is signed off. It also uses OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 kit, and from Debian x264, ffmpeg and python3-pytest.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and the derived budgets
- `doc/interface.rst`: ports, stream format, configuration and status packets, registers
- `doc/integration.rst`: notes for the chip top
- `doc/design_review.rst`: the design review table
