# Hibbing-ETR

Hibbing-ETR is the CABAC-to-CAVLC entropy transcoder block of the broadcast bridge chip. It takes
H.264 High-profile 4:2:0 8-bit slices coded with CABAC (frame or field pictures, no MBAFF), decodes
every slice-data syntax element without reconstruction and writes the same elements again as CAVLC,
so installed receivers that decode only CAVLC show the headend's pictures bit-exact. It is one flat
hardened level, `hibbing_etr`, in IHP SG13G2 at 120 MHz with eight SRAM macros, and it is not signed
off yet: setup at the slow corner misses the clock by 1.312 ns on the last routed database.

![Routed hibbing_etr](runs/routed.png)

The picture is the ECO database of the fourth pass (the flow of d41eaff with the ECO script of
4400f11, run record `runs/2026-12-23-fourth-pass.rst`), drawn by `scripts/layout_picture.py`: the
north macro row (input buffer, two context stores, record buffer, output buffer) and the south row
(three neighbor macros) face the logic band between them.

## Sign-off state

The whole sign-off (`signoff run signoff/hibbing_etr.toml -j 8 --record`) ran on the ECO database
of the fourth pass and ended with SIGNOFF FAIL, so the block is not signed off. One check fails on
the design: slack, with setup at the slow corner in mode func at -1.312 ns (TNS -283.3 ns, 611 of
16,950 endpoints), on the bin loop's look-ahead path from walk_q[601] to ahead11_q[0]. Every other
slack item passes, hold among them in both modes at every corner (worst 0.044 ns at the fast
corner). The antenna, clocks and electrical checks pass on the design and failed only because the
pending list of that commit still named them ("nothing fails under the pending row: remove the
row"); those rows are now gone. The other checks pass, among them rtl, equiv and gatesim on the
final netlist, drc and lvs on the GDS, routing, power (69.40 mW) and IR drop, in both modes and at
the slow, typical and fast corners. Its figures are in `runs/signoff.csv`.

The RTL on main is newer than that run. The bin loop's successor pick and one-hot step (cb0c653),
the status counters (b70e5a6) and the sequencer fixes of design review rows DR-15 to DR-18 came
after it, and the placement stage now repairs to a 0.30 ns margin (438f8a9). That RTL placed at
+0.170 ns after repair (run place-margin, 438f8a9, four threads), the first positive placed slack
of the block. Routed, and before any ECO, sign-off's extraction and slack check read -0.327 ns at
the slow corner with only 7 of 17,159 endpoints missing (0.718 ns in all), and every hold item
passing. No ECO and no full sign-off have run on that database yet.

## Targets and measured results

The table lists each target against the latest measured figure and the run that made it. Runs
are recorded in `runs/` (the run table is `runs/table.rst`). The test checks are `signoff run
signoff/hibbing_etr.toml --only lock,design,bench,coverage,mutants` on the content of 438f8a9.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, setup at slow corner | 120 MHz (8.333 ns), 5% OCV, 0.25 ns uncertainty | -1.312 ns, TNS -283.3 ns (611 of 16,950 endpoints) at sign-off; routed -1.205 ns by sign-off's extraction before the ECO | fourth-pass, d41eaff | open |
| Placed setup margin | +0.25 ns after the placement stage's repair | +0.170 ns, TNS 0 | place-margin, 438f8a9 | open (0.08 ns short) |
| Global-route setup | 0 or better | -1.632 ns on d41eaff; -0.636 ns, TNS -232.3 ns on 438f8a9 | fourth-pass, d41eaff; place-margin, 438f8a9 | open |
| Routed setup of the current RTL | 0 or better at sign-off | -0.327 ns, 7 of 17,159 endpoints, TNS -0.718 ns, by sign-off's extraction before any ECO | place-margin, 438f8a9 | open |
| Link clock, setup at slow corner | 81 MHz (12.345 ns), asynchronous | every link_clk item passes at sign-off | fourth-pass, d41eaff | closed |
| Hold | 50 ps at every corner | every hold item passes in both modes at every corner (worst slack 0.044 ns at the fast corner) | fourth-pass, d41eaff | closed |
| Scan shift | 25 MHz in mode `shift` | setup and hold met at every corner | fourth-pass, d41eaff | closed |
| Port budgets | in_ 4.9 ns, out_ 5.6 ns from the mean clock arrival | sdc 21/21, constrained 19/19, exceptions 3/3 pass | fourth-pass, d41eaff | closed |
| Slew, capacitance, fanout | Liberty's limits at every corner | 0 pins over at every corner (worst slew 0.341 ns against 0.595 ns at slow); the 20th item failed on a stale pending row | fourth-pass, d41eaff | closed |
| Clock tree | sign-off's clock items, clock-pin slew at most 150 ps at typical | clock-pin slew 58.4 ps at typical (189.5 ps on the third pass); port skew at most 0.193 ns; the 17th item failed on a stale pending row | fourth-pass, d41eaff | closed |
| Antenna | the kit's rules | the antenna check passes; the ECO's two antenna rounds took 2 nets to 0 | fourth-pass, d41eaff | closed |
| Clock trunk on Metal4 and Metal5 | at least 95% | 93.1% of 152,557 um over 1,003 trunk nets (82.3% on the third pass) | fourth-pass, d41eaff | open |
| Port-register clocks | skew and insertion reported | slow: insertion 1.613 to 1.666 ns, skew 53 ps; fast: 0.685 to 0.717 ns, skew 32 ps (169 registers) | fourth-pass, d41eaff | measured |
| Starting utilization | 52% | 51.9% on the outline of RTL freeze | check-targets, 04ec660 | closed |
| Padding violations, shapes on reserved Metal5 tracks | zero | 0 among 8,694 padded cells; 0 shapes in the 8 reserved bands | fourth-pass, d41eaff | closed |
| Static IR drop | at most 3% per rail, of which the block takes 0.5% in the chip | worst drop 1.75 mV (VDD) and 1.83 mV (VSS), 0.15% each, at the typical corner with ideal supplies on the TopMetal1 pins | fourth-pass, d41eaff | closed for the block's grid |
| Decoder throughput | at least 90 Mbin/s on the workload | 97.95 Mbin/s (workload run); the B-field segment of the fields run gives 89.46 | bench, 438f8a9 | closed on the workload; B fields listed |
| Short slices | at most 180 core cycles a one-macroblock slice | 164.5 | bench, 438f8a9 | closed |
| Testbench coverage | 90% lines and branches | the coverage check passes | test checks, 438f8a9 | closed |
| Mutants | 26 of 30, 14 of 20 in control | the mutants check passes; survivors 13 and 98 | test checks, 438f8a9 | closed, survivors listed |
| Cell count | about 31,000 (estimate until trial synthesis) | 85,685 placed after repair | place-margin, 438f8a9 | estimate exceeded; the outline follows the frozen RTL's cell area (specification, section 10.1) |

## What is closed and what is open

Closed: the specification, the reference model, the full RTL of all five units with the eight
macros, the self-checking testbench (every run passes), coverage and mutants, the constraints
for both modes, and the flow from synthesis to GDS with its ECO stage. The outline is that of RTL
freeze, a die of 3,856 x 964 um (3.717 mm2) with a core of 3,835.20 x 941.22 um (specification,
section 10.1). On the fourth pass every sign-off class but setup passes on the design: hold, slew
and capacitance, clock-pin slew, antenna, DRC, LVS and the rest, and every project check but the
clock trunk share passes (run record "Fourth full pass: look-ahead RTL, clock trunk structure and SRAM pins").

Open:

- Setup timing. The last routed database misses by 1.312 ns at sign-off on the bin loop's
  look-ahead path. Its RTL (d41eaff) placed at -0.747 ns after repair and read -1.632 ns at
  global route, and the ECO's footprint-bound resizing did not move it. The loop's RTL has since
  been reworked (run record "Look-ahead, second revision"): the decoded bin picks the successor walk through
  AND-OR, so synthesis no longer shares the walk step's logic under the bin, and a one-hot step
  register is loaded from both successors' steps ahead of the bin. With the status counters'
  carry chain cut into bytes and the placement repair aimed at 0.30 ns, placement of 438f8a9
  ends at +0.170 ns. The loop still read 0.4 to 0.8 ns worse at global route than at placement
  in the look-ahead-2 runs; the bin's fan-out to about 700 registers (nine buffer levels) and the
  spread of the walk registers are the next causes to work on. The global-route trial of 438f8a9 reads -0.636 ns (from -1.632 ns on d41eaff), with the context file into the engine and bit buffer as the worst path, 0.29 ns of it clock skew between the context file's gated branches and the bit buffer.
- The ECO and the full sign-off have not run on the current RTL. Its routed database reads
  -0.327 ns at sign-off's slack check with 7 endpoints missing, so the next full run, with the
  ECO, is the first one that can close setup.
- The clock tree script's fix for leaf buffers fixed in a flipped row (d2503bf) ran through the
  routed database of 438f8a9, whose final report passed its power grid check. In the fourth pass
  the ECO reoriented the 36 cells and routed their nets again.
- `LANES` stays at 2. One lane would save about 2,900 cells but needs 539 to 574 cycles for a worst
  8x8 macroblock against the 490 available.
- The B-field segment of the fields run (review finding DR-5) decodes at 89.46 Mbin/s, just under
  90. The target is the workload's average, which is met.
- Two mutants survive, within the bars. Survivor 98, u_sequencer.field_fail stuck at 0 in the
  logic of sps_poc_type, is proved equivalent to the sequencer by `scripts/prove_mutant.sh` (run
  record "Mutant survivor 98: equivalence proof of the sequencer", rerun on the current sequencer
  in run record "Mutants check after the sequencer fixes"). Survivor 13 sits in the byte carry of slices_forwarded from b70e5a6. A
  copy with the byte flag forced to 1 at every use fails the errors and foreign runs, so the
  survivor is a use whose effect needs a count of at least 65,280 forwarded slices by reading,
  which no bench run reaches; a wrap test with preloaded counters has not been written.
- Review findings DR-15 to DR-18, DR-22 and DR-28 are fixed or covered; DR-16 is covered by
  reading only, since no run fills the record buffer to 496 words. The review of the loop change
  (DR-23 to DR-28) made its proofs and random comparisons in scratch folders, which are not in
  the repository.
- Hand-off views were last made from the ECO database of the fourth pass (run record "Hand-off
  views of the fourth pass"), not from a signed-off one. Every view was written, and the read-back
  failed on one port group: the scan_in setup model is 22 ps optimistic at the slow corner against
  a 20 ps bound, a listed miss whose cause was not traced. Release 1.0 waits for SIGNOFF PASS.
- IR drop was computed with ideal supplies on every TopMetal1 pin, not with the chip's bumps.

## Building and testing

The test command is `make test`: the Python model's tests (pytest), then the sign-off command's
lock, design, bench and mutants checks. `.ci/run` installs what it needs and runs that, the flow
through placement (`make place`), the early sign-off on the placed database (`make early`) and the
floorplan check (`make check-floorplan`). It passed on a clean checkout of d41eaff with an empty HOME in 3,686 s. `make signoff` runs the whole flow to GDS, the ECO stage and the full sign-off, then the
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
last made from the ECO database of the fourth pass, not yet from a signed-off one, and the integration notes in `doc/integration.rst` say how to use each view. The project's own checks cover what the sign-off command does not measure:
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
