Landing checks on a fresh copy
==============================

The landing script ran once on a copy of the working tree with an empty build
folder, as CI runs it: package installation, the Python tests and the bench, the
flow from synthesis through detailed placement, the early sign-off run on the
placed database and the floorplan check. It passed in 1,041 s on the RTL of that
hour, with sign-off given one core and OpenROAD eight.

The stage times below come from the flow's own log lines.

=====================  ==========
Step                   Time (s)
=====================  ==========
Tests and bench        125
Synthesis              200
Floorplan and grid     27
Global placement       330
Resizing               34
Detailed placement     77
Early sign-off         142
Floorplan check        75
=====================  ==========

The check's closing lines were::

    PASS  starting utilization     53.1% of the core (cells and macros) at the floorplan, target 52%
    PASS  placed utilization       57.3% after placement and repair, at most 70%
    PASS  chains                   7920 of 7920 scan registers in 8 chains
    46 passed, 0 failed
    CI: finished in 1041 s

The bin decoder's new revision cut the placed slack at the slow corner, with ideal
clocks, from -7.233 ns to -2.268 ns and the total from -6,823 ns to -389 ns. The
worst path still runs from u_control.walk_q into u_ctx_file.state0, now 10.01 ns
against 7.75 ns, and the bin decoder holds 853 of the 938 failing endpoints.

Two earlier tries stopped as they should: one on a pending row under which nothing
failed any longer (the resets run of the bench had been fixed), one on a file list
in design.json that no longer matched the RTL's hierarchy.

Mutants were left out of that run, because their clean run then failed on the RTL
as Yosys reads it (output word 1 is 09000000, expected 09100000). A later run with
a newer RTL passed the bench (13 of 13) and the mutant bars in 1,616 s on one core,
with four survivors in the general draw and three in control logic. Their pending
row was removed, and mutants are now part of the test target. With eight cores
the whole landing run is expected to stay near 20 minutes.
