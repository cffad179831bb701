Bin loop at unit level, second attempt
======================================

A second restructuring of the bin decoder's loop was tried on a copy of
the RTL of 0ac2b3b, with the unit flow of the first attempt (yosys-slang,
ABC area script at 8.333 ns, OpenROAD global placement and repair_design,
slow corner, 5% OCV, 0.25 ns uncertainty). A single unit placement moves a
path family by up to 0.5 ns, so each netlist was placed three times
(utilization and density 50%/0.60, 45%/0.55, 55%/0.65).

Changes tried
-------------

- The rangeTabLPS rows are registered in the context file, a cycle ahead of
  the bin, so the engine compares from registers.
- The engine compares rLPS + offset against range with one carry chain, and
  its range, offset and candidate-picking bin registers are duplicated to
  cut fanout.
- The map and level fields of the walk are kept a step ahead (try C of the
  first attempt), and the mvd increment leaves the look-ahead.

Result
------

The table below gives the change of the mean worst register-to-register
slack of each path family (ns).

================================  =========
Family                            Change
================================  =========
Look-ahead (walk_q to ahead*_q)   +0.41
Context read (ahead*_q to rows)   -0.96
Walk step                         +0.71
Record queue words                +0.77
Engine registers                  +0.09
Bit buffer                        +0.64
================================  =========

The context read becomes the worst family, so the unit's worst slack does
not move (-0.386 ns before, -0.357 ns after). Cells rose from 40,682 to
42,428. The bench stayed cycle-exact (97.95 Mbin/s on the workload, 164.5
cycles for a short slice), and coverage and mutants passed on the copy. The
change was not merged, since it moves the loop's limit from one register
stage to the next and the chip's placement was not run on it.

Found on the way
----------------

yosys merges the context file's table0_q and table1_q registers into
state0_q and state1_q, because they hold the same values. A wire with a
keep attribute does not keep a duplicate register apart; only a register
block with the attribute does. The comment in the context file that calls
them second copies therefore describes registers that the netlist does not
have. The RTL was left as it is (listed in the README).

The loop needs a deeper change. Every field within 1 ns of the worst
look-ahead path passes through the successor's 6-bit step and the case
statement of the next-context function.
