Look-ahead path in the unit flow
================================

After 368cee4 the worst placed paths of the bin decoder run from the walk
register through the walk step and the context selection of the successor
into the look-ahead candidates (walk_q to ahead*_q). Three changes of
etr_bin_control were tried in the unit flow of the bin decoder alone (Yosys
with the ABC area script at 8,333 ps, global placement, repair_design, slow
corner, no timing repair, SRAMs replaced by register stand-ins), to cut that
path by 2 ns. None reached it, and none was committed.

The table below gives the worst arrival and slack (ns) of each endpoint
family in the unit flow.

==================================  ===============  ===============  ===============
Endpoint family                     368cee4          Try B            Try C
==================================  ===============  ===============  ===============
Look-ahead candidates (ahead*_q)    7.972 / -0.093   7.804 / +0.059   7.564 / +0.318
Candidate state (state*, table*_q)  6.614 / +1.153   7.303 / +0.488   7.189 / +0.666
Walk registers                      7.805 / +0.054   7.733 / +0.057   8.049 / -0.208
Bit buffer                          8.255 / -0.392   8.590 / -0.741   8.512 / -0.657
Cells                               40,682           39,298           41,083
==================================  ===============  ===============  ===============

Try A built the walk step and the context selection once per value of the
current step. Yosys left 6,840 function locals undriven and the Verilator
build passed 10.7 GB, so it was stopped. Try B built the context selection
once per successor step, and moved the path by less than the flow's noise
of about 0.2 ns while the candidate read lost 0.66 ns. Try C registered the
map and level context fields one step ahead, each with a simulation
assertion against the value it predicts (seen to fail on a broken copy),
and passed all 53 test streams of the unit bench against the model. It
gained 0.41 ns on the look-ahead path and lost 0.24 ns on the walk
registers.

The slack of the look-ahead path is spread over about fifteen fields of the
successor walk state (value, step, sig_next and last_now, next_last,
bin_index, mvd_inc, position, the pending fields, block and category), each
arriving with less than 1.9 ns to spare, so no single field sets it. The
top-level bench, coverage and mutants were not run on any try.
