# Hibbing-ETR

Hibbing-ETR is the CABAC-to-CAVLC entropy transcoder block of the broadcast bridge chip. It takes
H.264 High-profile 4:2:0 8-bit slices coded with CABAC (frame or field pictures, no MBAFF), decodes
every slice-data syntax element without reconstruction and writes the same elements again as CAVLC,
so installed receivers that decode only CAVLC show the headend's pictures bit-exact. It is one flat
hardened level, `hibbing_etr`, in IHP SG13G2 at 120 MHz with eight SRAM macros, and it is not signed
off yet.

![Placed hibbing_etr](runs/placed.png)

The picture is the placed database of the flow at commit c85e810 (the run of `runs/2026-12-21-first-pass.rst`), drawn by
`scripts/layout_picture.py`: the north macro row (input buffer, two context stores, record buffer,
output buffer) and the south row (three neighbour macros) face the logic band between them.

## Targets and measured results

The table lists each target against the latest measured figure and the run that made it. Runs
are recorded in `runs/` (the run table is `runs/table.rst`).

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, setup at slow corner | 120 MHz (8.333 ns), 5% OCV, 0.25 ns uncertainty | -2.748 ns, TNS -1,153 ns routed and extracted; placed -1.615 ns after repair; -1.627 ns after the clock-tree stage | sign-off on base 1acbd10; flow c85e810 and 811c76c | open |
| Placed setup, bar of the trial netlist | WNS no worse than -0.42 ns | -1.615 ns (c85e810); -0.855 ns with the bin loop region at fbe66c0, which did not route | flow, c85e810 and fbe66c0 | open |
| Link clock, setup at slow corner | 81 MHz (12.345 ns), asynchronous | no link path among the failing paths after placement | flow, c85e810 | open until routed |
| Scan shift | 25 MHz in mode `shift` | setup met at every corner (slack 15.44 ns slow); hold -0.104 ns on the same SRAM input paths as `func` | sign-off on base, 1acbd10 | open (hold) |
| Hold at fast corner | 50 ps | -0.089 ns at the fast corner after routing (17 endpoints at u_mbuf A_DIN); met with 1,115 buffers at the clock-tree stage | sign-off on base, 1acbd10 | open |
| Port budgets | in_ 4.9 ns, out_ 5.6 ns from the mean clock arrival | constraints pass the early sign-off (sdc 21/21, constrained 19/19, exceptions 3/3) | landing check, c059bca | constraints closed, slack open |
| Starting utilization | 52% | 53.6% (cells and macros over the core at the floorplan); 57.5% after placement and repair | landing check, c85e810 | closed (the check allows 49 to 55%) |
| Decoder throughput | at least 90 Mbin/s on the workload | 97.95 Mbin/s (workload run); the B-field segment of the fields run gives 89.46 | bench, 368cee4 and later | closed on the workload; B fields listed |
| Short slices | at most 180 core cycles a one-macroblock slice | 164.5 | bench, 368cee4 and later | closed |
| Static IR drop | at most 3% per rail | not measured: the workload fails on the final netlist, so there is no activity | sign-off on base, 1acbd10 | open |
| Clock trunk on Metal4 and Metal5 | at least 95% | not measured on the routed database | none | open |
| Padding violations | zero | 0 among 8,625 padded cells | check-targets on the placed database, e4ebc54 | closed at placement |
| Shapes on reserved Metal5 tracks | zero | 0 for the grid at placement; not measured on the routed database | check-targets on the placed database, e4ebc54 | open |
| Cell count | about 31,000 (estimate until trial synthesis) | 82,251 placed after repair | flow, c85e810 | estimate exceeded, see below |
| Testbench coverage | 90% lines and branches | 97.10% lines, 94.88% branches | coverage, 368cee4 | closed |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | landing check, c059bca | closed |

## What is closed and what is open

Closed: the specification, the reference model, the full RTL of all five units with the eight
macros, the self-checking testbench with ten runs (all passing), coverage and mutants, the
constraints for both modes, the flow through placement on the designed floorplan, the early
sign-off on the placed database, and the project's four-state and floorplan checks. The scan
shift check last passed on the placed database of e4ebc54 and has not run on the routed one.
The flow now also has the clock-tree, global-route, detailed-route, finish, ECO (`make eco`) and
hand-off (`make handoff`) stages.

Open, each with its figure in `signoff/pending`:

- Setup timing. The bin loop sets it. The engine was reworked in 368cee4 (the whole rangeTabLPS
  row of each candidate is compared at once, and the bin is an AND-OR under registered selects),
  and the decoded bin no longer reaches the look-ahead candidate registers. The worst paths now
  run from the walk register through the walk step into the walk register and the look-ahead
  candidates, and about a third of their delay is wire, because one step of the loop crosses up
  to 2.5 mm of the strip (`runs/2026-12-21-bin-loop.rst`). A placement region for the loop cut
  the placed TNS by half and gave -0.855 ns after repair, but its west edge made a wall that
  global routing could not clear (`runs/2026-12-21-region-route.rst`), so the region was
  dropped. Unit-level changes of the look-ahead decode gained at most 0.41 ns
  (`runs/2026-12-21-look-ahead-unit.rst`).
- Final netlist. The routed database of 1acbd10 is not equal to its synthesized netlist: the
  sign-off command's equivalence check finds 154 registers and 34 SRAM inputs that differ, and
  gate-level simulation of the final netlist fails every bench run while that of the synthesized
  netlist passes them all (`runs/2026-12-21-signoff-base.rst`). The cause is not found yet. The
  structure check also reports two drivers on each of scan_out[0] to [7].
- Routing and sign-off. The first pass of c85e810 reached global routing with no overflow (Metal2
  and Metal3 derated by 0.5 and 0.25) after a clock-tree stage that left setup at -1.627 ns (TNS
  -778.0 ns) and met hold with 1,115 buffers (`runs/2026-12-21-first-pass.rst`). Detailed routing
  of 1acbd10 ended with no violation, and antennas were repaired with 247 diodes. With extracted
  parasitics setup is -2.748 ns (1,082 endpoints) and hold -0.104 ns at the record buffer's SRAM
  inputs. Placement, macros, grid, routing, antenna, corners, parasitics, clocks, crossings,
  constrained, exceptions, sdc and size pass on that database. The ECO stage stops on RSZ-0074 in
  its first repair, so there is no final GDS yet, and DRC, LVS, power and IR drop have not run.
- RTL freeze is not declared, and the outline stays the trial outline of 3,800 x 950 um, because
  the bin loop still needs RTL work.
- Size. Trial synthesis gave about twice the planned cell count, so the die was sized again from
  the measured area at 52%: 3,800 x 950 um instead of the plan's 3,320 x 830 um.
- `LANES` stays at 2. One lane would save about 2,900 cells but needs 539 to 574 cycles for a worst
  8x8 macroblock against the 490 available.
- The B-field segment of the fields run (review finding DR-5) decodes at 89.46 Mbin/s, just under
  90. The target is the workload's average, which is met.
- Two mutants survive, within the bars: an inverted clock at one context entry's gate, whose early
  value is never read, and a next-state arm that no reachable state uses. The third, a context
  load 32 cycles longer, is now caught by the short run's cycle bound.
- A slice that is closed before its first complete macroblock leaves as a slice with no
  macroblocks, which a CAVLC decoder rejects. Model and RTL agree on it; the specification should
  drop such a slice instead.

## Building and testing

The test command is `make test`: the Python model's tests (pytest), then the sign-off command's
lock, design, bench and mutants checks. `.ci/run` installs what it needs and runs that, the flow
through placement (`make place`), the early sign-off on the placed database (`make early`) and the
floorplan check (`make check-floorplan`). It passed on a fresh clone of c059bca with an empty HOME
in 2,089 s. `make signoff` runs the whole flow to GDS, the ECO stage and the full sign-off, then the
project's checks. The build folder is `build/`; every stage reruns only when the content of its
inputs changes.

Flow targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`, `eco` (timing
repair on the routed database with extracted parasitics, written as the flow variant `eco`, which
sign-off reads) and `handoff` (GDS, LEF, slow and fast Liberty, netlist, SPEF and SDC into
`build/handoff/`). The project's own checks cover what the sign-off command does not measure:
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
