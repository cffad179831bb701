# Hibbing-ETR

Hibbing-ETR is the CABAC-to-CAVLC entropy transcoder block of the broadcast bridge chip. It takes
H.264 High-profile 4:2:0 8-bit slices coded with CABAC (frame or field pictures, no MBAFF), decodes
every slice-data syntax element without reconstruction and writes the same elements again as CAVLC,
so installed receivers that decode only CAVLC show the headend's pictures bit-exact. It is one flat
hardened level, `hibbing_etr`, in IHP SG13G2 at 120 MHz with eight SRAM macros, and it is not signed
off yet.

![Routed hibbing_etr](runs/routed.png)

The picture is the routed ECO database of the flow at commit 4c109ee (the run of
`runs/2026-12-21-second-pass.rst`), drawn by `scripts/layout_picture.py`: the north macro row
(input buffer, two context stores, record buffer, output buffer) and the south row (three
neighbour macros) face the logic band between them.

## Sign-off state

The whole sign-off (`signoff run signoff/hibbing_etr.toml -j 8 --record`) ran on the GDS and ECO
database of the flow at 4c109ee and ended with SIGNOFF FAIL, so the block is not signed off. Two
checks fail on the design: slack (setup at the slow corner in mode func) and electrical (slew and
capacitance), both in `signoff/pending`. Every other check passes its items, among them rtl,
equiv and gatesim on the final netlist, drc and lvs on the GDS, routing, antenna, power and IR
drop, in both modes and at the slow, typical and fast corners. The other failures of that run
were pending rows of the earlier database that asked to be removed; they are removed, and the
run has not been repeated with the new list. Its figures are in `runs/signoff.csv` (power
69.1 mW, hold slack +0.036 ns). The record is `runs/2026-12-21-second-pass.rst`.

## Targets and measured results

The table lists each target against the latest measured figure and the run that made it. Runs
are recorded in `runs/` (the run table is `runs/table.rst`).

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, setup at slow corner | 120 MHz (8.333 ns), 5% OCV, 0.25 ns uncertainty | -2.326 ns, TNS -991.7 ns at sign-off (1,063 of 16,944 endpoints); -1.608 ns placed after repair; -1.651 ns at the clock-tree stage | second-pass, 4c109ee | open |
| Placed setup, bar of the trial netlist | WNS no worse than -0.42 ns | -1.608 ns (flow); -0.402 ns with a region for the whole bin decoder and -0.710 ns with one for the loop's units, neither of which routes globally | second-pass, 09aaf20; loop-regions trials from the floorplan and scripts of cdf51b6 | open |
| Link clock, setup at slow corner | 81 MHz (12.345 ns), asynchronous | +2.588 ns worst link_clk to link_clk slack at sign-off | second-pass, 4c109ee | closed |
| Scan shift | 25 MHz in mode `shift` | setup and hold met at every corner | second-pass, 4c109ee | closed |
| Hold | 50 ps at every corner | met at every corner and in both modes | second-pass, 4c109ee | closed |
| Port budgets | in_ 4.9 ns, out_ 5.6 ns from the mean clock arrival | met (sdc 21/21, constrained 19/19, exceptions 3/3, slack items of the ports pass) | second-pass, 4c109ee | closed |
| Slew and capacitance | Liberty's limits | 23 pins over slew and 6 over capacitance at the slow corner; u_ctx0 address inputs over their slew limit at every corner | second-pass, 4c109ee | open |
| Starting utilization | 52% | 53.6% at the floorplan | check-targets, 4c109ee | closed (49 to 55% accepted) |
| Decoder throughput | at least 90 Mbin/s on the workload | 97.95 Mbin/s (workload run); the B-field segment of the fields run gives 89.46 | bench, 368cee4 and later | closed on the workload; B fields listed |
| Short slices | at most 180 core cycles a one-macroblock slice | 164.5 | bench, 368cee4 and later | closed |
| Static IR drop | at most 3% per rail | 0.17% (VDD), 0.16% (VSS), with ideal supplies on the TopMetal1 pins | second-pass, 4c109ee | closed for the block's grid |
| Clock trunk on Metal4 and Metal5 | at least 95% | 83.3% of 137,785 um | check-targets, 4c109ee | open |
| Padding violations | zero | 0 among 8,766 padded cells | check-targets, 4c109ee | closed |
| Shapes on reserved Metal5 tracks | zero | 0 | check-targets, 4c109ee | closed |
| Port-register clocks | skew and insertion reported | slow: insertion 1.410 to 1.614 ns, skew 204 ps; fast: 0.547 to 0.626 ns, 79 ps | check-targets, 4c109ee | measured |
| Cell count | about 31,000 (estimate until trial synthesis) | 82,238 placed after repair | second-pass, 4c109ee | estimate exceeded, see below |
| Testbench coverage | 90% lines and branches | 97.10% lines, 94.88% branches; the coverage check passes at 4c109ee | coverage, 368cee4; second-pass | closed |
| Mutants | 26 of 30, 14 of 20 in control | the mutants check passes; survivors 28 and 98 | second-pass, 4c109ee | closed, survivors listed |

## What is closed and what is open

Closed: the specification, the reference model, the full RTL of all five units with the eight
macros, the self-checking testbench with ten runs (all passing), coverage and mutants, the
constraints for both modes, and the flow from synthesis to GDS with its ECO stage. The final
netlist is equal to the synthesized one (equiv), passes every gate-level run (gatesim) and
shifts every pattern through all eight scan chains (check-scan). DRC with the kit's main rules,
LVS, routing, antenna, power and IR drop pass.

Open, each with its figure in `signoff/pending`:

- Setup timing. The bin loop sets it. Its walk register, engine and context file are placed up
  to 1.7 mm apart, and one loop step crosses up to 3.7 mm of wire. A placement region for the
  whole bin decoder met the placed bar (-0.402 ns) but doubled the horizontal demand inside the
  region and could not be routed globally. A region for the loop's units alone gave -0.710 ns
  placed and -0.536 ns after the clock tree, and overflowed at the macro corners
  (`runs/2026-12-21-loop-regions.rst`). Two unit-level restructurings of the look-ahead gained
  at most 0.41 ns on their own path and moved the limit to the next register stage
  (`runs/2026-12-21-look-ahead-unit.rst`, `runs/2026-12-21-bin-loop-unit-2.rst`).
- Electrical. A register next to u_ctx0 drives one gate 750 um away at 612.7 fF against 300 fF,
  and u_ctx0's address inputs miss their slew limit. The ECO's repair_design left both. It ran
  with the finish stage's SPEF but without estimated parasitics for the nets that it changes
  (EST-0027, wire load models), which is the first thing to change in the ECO stage.
- Clock trunk share. The global router put trunk nets on Metal3, so only 83.3% of the trunk wire
  is on Metal4 and Metal5. The tree builder also gives every gated clock of the context file
  three sg13g2_buf_16.
- RTL freeze is not declared, and the outline stays the trial outline of 3,800 x 950 um, because
  the bin loop still needs RTL or floorplan work.
- Size. Trial synthesis gave about twice the planned cell count, so the die was sized again from
  the measured area at 52%: 3,800 x 950 um instead of the plan's 3,320 x 830 um.
- `LANES` stays at 2. One lane would save about 2,900 cells but needs 539 to 574 cycles for a worst
  8x8 macroblock against the 490 available.
- The B-field segment of the fields run (review finding DR-5) decodes at 89.46 Mbin/s, just under
  90. The target is the workload's average, which is met.
- Two mutants survive, within the bars, and have no better test: an inverted clock at one context
  entry's gate, whose early value is never read (survivor 28), and u_sequencer.field_fail stuck
  at 0 in the logic of sps_poc_type (survivor 98). By reading the sequencer, not by a proof, the
  second is equivalent: the only arm that it opens loads sps_poc_type from the stored parameter
  set in ST_SH_SPS_LOAD, a state that requests no field, so no field can fail there. The context
  load that was 32 cycles longer is caught by the short run's cycle bound.
- A slice that is closed before its first complete macroblock leaves as a slice with no
  macroblocks, which a CAVLC decoder rejects. Model and RTL agree on it; the specification should
  drop such a slice instead.
- The context file's comment calls table0_q and table1_q second copies of the state registers,
  but synthesis merges them into state0_q and state1_q (`runs/2026-12-21-bin-loop-unit-2.rst`).
- IR drop was computed with ideal supplies on every TopMetal1 pin, not with the chip's bumps.

## Building and testing

The test command is `make test`: the Python model's tests (pytest), then the sign-off command's
lock, design, bench and mutants checks. `.ci/run` installs what it needs and runs that, the flow
through placement (`make place`), the early sign-off on the placed database (`make early`) and the
floorplan check (`make check-floorplan`). It passed on a fresh clone of 8ca013e with an empty HOME
in 1,347 s. `make signoff` runs the whole flow to GDS, the ECO stage and the full sign-off, then the
project's checks. The build folder is `build/`; every stage reruns only when the content of its
inputs changes.

Flow targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`, `eco` (slew,
capacitance and hold repair on the routed database with the finish stage's parasitics, setup
repair with `ETR_ECO_SETUP=1`, written as the flow variant `eco`, which sign-off reads) and `handoff` (GDS, LEF, slow and fast Liberty, netlist, SPEF and SDC into
`build/handoff/`; made once from the ECO database of 4c109ee, not checked at a chip top). The project's own checks cover what the sign-off command does not measure:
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
