# Hibbing-ETR

Hibbing-ETR is the CABAC-to-CAVLC entropy transcoder block of the broadcast bridge chip. It takes
H.264 High-profile 4:2:0 8-bit slices coded with CABAC (frame or field pictures, no MBAFF), decodes
every slice-data syntax element without reconstruction and writes the same elements again as CAVLC,
so installed receivers that decode only CAVLC show the headend's pictures bit-exact. It is one flat
hardened level, `hibbing_etr`, in IHP SG13G2 at 120 MHz with eight SRAM macros, and it is not signed
off yet.

![Placed hibbing_etr](runs/placed.png)

The picture is the placed database of the landing check at commit e4ebc54, drawn by
`scripts/layout_picture.py`: the north macro row (input buffer, two context stores, record buffer,
output buffer) and the south row (three neighbour macros) face the logic band between them.

## Targets and measured results

The table lists each target of the specification against the latest measured figure and the run
that made it. Runs are recorded in `runs/` (the run table is `runs/table.rst`).

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, setup at slow corner | 120 MHz (8.333 ns), 5% OCV, 0.25 ns uncertainty | WNS -2.183 ns, TNS -857.4 ns after placement, ideal clocks, before repair | landing check, e4ebc54 | open |
| Link clock, setup at slow corner | 81 MHz (12.345 ns), asynchronous | no link path among the reported failing paths after placement | landing check, e4ebc54 | open until routed |
| Scan shift | 25 MHz in mode `shift` | not timed (no routed database) | none | open |
| Hold at fast corner | 50 ps | -0.241 ns before the clock tree; met with 321 buffers in the clock-tree trial of the RTL of 07:42 | landing check e4ebc54, cts-trial | open |
| Port budgets | in_ 4.9 ns, out_ 5.6 ns from the mean clock arrival | constraints pass the early sign-off (sdc 21/21, constrained 19/19, exceptions 3/3) | landing check, e4ebc54 | constraints closed, slack open |
| Starting utilization | 52% | 53.2% (cells and macros over the core) | landing check, e4ebc54 | closed |
| Decoder throughput | at least 90 Mbin/s on the workload | 97.95 Mbin/s (workload run); the B-field segment of the fields run gives 89.46 | landing check, e4ebc54 | closed on the workload; B fields listed |
| Static IR drop | at most 3% per rail | not measured (no routed database) | none | open |
| Clock trunk on Metal4 and Metal5 | at least 95% | not measured (no routed database) | none | open |
| Padding violations | zero | 0 among 8,625 padded cells | check-targets on the placed database, e4ebc54 | closed at placement |
| Shapes on reserved Metal5 tracks | zero | 0 for the grid; signal routing not made | check-targets on the placed database, e4ebc54 | open until routed |
| Cell count | about 31,000 (estimate until trial synthesis) | 80,561 placed (62,655 at the floorplan of the first full RTL) | landing check, e4ebc54 | estimate exceeded, see below |
| Testbench coverage | 90% lines and branches | 97.08% lines, 94.87% branches | coverage, e4ebc54 | closed |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | landing check, e4ebc54 | closed |

## What is closed and what is open

Closed: the specification, the reference model, the full RTL of all five units with the eight
macros, the self-checking testbench with nine runs (all passing), coverage and mutants, the
constraints for both modes, the flow through placement on the designed floorplan, the early
sign-off on the placed database, and the project's scan shift, four-state and floorplan checks.

Open, each with its figure in `signoff/pending`:

- Setup timing. The worst path after placement is the bin loop, from
  `u_bin_decoder.u_engine.range_q` into the look-ahead candidate registers `u_control.cand1`
  and the walk state (WNS -2.183 ns before repair). The candidate read was moved a step ahead in
  commit 867ec63, which cut the total negative slack from -2,611.6 ns to -857.4 ns. Yosys's
  enable extraction lengthens the bin loop (`runs/2026-12-21-enable-extraction.rst`), and the
  next-state decode of the look-ahead still takes about 8.4 ns in the unit.
- Routing. Global routing of the clock-tree database of an earlier RTL overflowed on Metal5
  (481 of 492 overflows), because the clock trunks may use only Metal4 and Metal5 and signals
  filled the unreserved Metal5. With Metal3 derated by 0.3 instead of 0.5 the same database routes
  globally with no overflow (`runs/2026-12-21-global-route.rst`). Detailed routing, GDS, DRC, LVS,
  power, IR drop and the whole sign-off run have not been made.
- Size. Trial synthesis gave about twice the planned cell count (the bin decoder alone is about
  24,000 cells), so the die was sized again from the measured area at 52%: 3,800 x 950 um instead
  of the plan's 3,320 x 830 um. RTL freeze and the final outline are still to come.
- `LANES` stays at 2. One lane would save about 2,900 cells but needs 539 to 574 cycles for a worst
  8x8 macroblock against the 490 available.
- The B-field segment of the fields run (review finding DR-5) decodes at 89.46 Mbin/s, just under
  90. The target is the workload's average, which is met, but the B-field figure fell from 96.9 with
  the bin decoder's timing revisions and is listed here.
- Three mutants survive, within the bars. Two change only timing (a context-store load that runs 32
  extra idle steps, and an inverted clock at one context entry's gate, whose early value is never
  read), and one changes a next-state arm that no reachable state uses. No test catches them, and
  no cycle bound was added for the first.
- A slice that is closed before its first complete macroblock leaves as a slice with no
  macroblocks, which a CAVLC decoder rejects. Model and RTL agree on it; the specification should
  drop such a slice instead.

## Building and testing

The test command is `make test`: the Python model's tests (pytest), then the sign-off command's
lock, design, bench and mutants checks. `.ci/run` installs what it needs and runs that, the flow
through placement (`make place`), the early sign-off on the placed database (`make early`) and the
floorplan check (`make check-floorplan`). `make signoff` runs the whole flow and the full sign-off;
it stops at global routing today. The build folder is `build/`; every stage reruns only when the
content of its inputs changes.

Other targets: `make synth`, `make floorplan`, `make cts`, `make route`. The project's own checks
cover what the sign-off command does not measure: `make check-scan` (a shift through all eight
chains of the database's netlist), `make check-xprop` (a four-state Icarus run in which no output is
unknown after reset), `make check-targets` (utilization, trunk share on Metal4 and Metal5, padding,
shapes on reserved tracks, port-register clocks) and `make check-floorplan` (floorplan and scan
targets). Each prints PASS or FAIL and exits non-zero on a failure or a missing input. They take
`CHECK_ODB=...` to run on another database than the final one.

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
