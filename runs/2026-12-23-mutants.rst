Mutants check after the sequencer fixes
=======================================

The mutants check on main, with the RTL and bench data of c9c209d after the
sequencer fixes of DR-15 to DR-18 and the new bench cases, passed its bars
with three survivors::

    survivor 29 (all): rtl/etr_clock_gate.sv:13: ... clk inverted at pin CLK of
      u_bin_decoder.u_ctx_file.g_entry[254].u_gate.u_cell
    survivor 90 (control): rtl/etr_sequencer.sv:902: u_sequencer.fifo_space stuck at 1
      in 'step && fifo_space', in the logic of u_sequencer.record_push
    survivor 99 (control): rtl/etr_sequencer.sv:1133: u_sequencer.field_fail stuck at 0
      as the condition of 'if (nal_kind == KIND_SLICE) begin', in the logic of u_sequencer.sps_poc_type

Survivors 29 and 99 are the mutations of the earlier survivors 28 and 98.
Their proofs were run again on c9c209d and both still close. The lines are
added to the records "Mutant survivor 28: inverted clock at one context
entry" and "Mutant survivor 98: equivalence proof of the sequencer".

Survivor 90
-----------

The sequencer's two-entry output queue takes the record words of
``ST_END_NAL``, ``ST_STATUS_START``, ``ST_STATUS_END`` and
``ST_SH_SLICE_DATA`` only while it has space, and each of these states waits
for space before it moves on. With the select stuck at 1 such a state pushes
into a full queue. The count then passes 2 without an entry being written,
so the queue lets out a stale word and later loses words. The queue is full
only while the record buffer refuses words, which needs 512 words between
its write pointer and its read pointer, so the output must have backed up
through the output buffer and the record buffer.

A scratch copy of the RTL, not committed, printed every cycle in which one
of the four states waited on a full queue. No bench run reached it on
c9c209d. The last case of the configuration run was written to reach a full
queue, but its output fits in the output buffer, and the record buffer
behind it never filled. Its comment now says so, and the case is kept.

Added case
----------

The configuration run ends with a new case. Status packets are enabled, the
input is offered in every cycle, and the output is held until in_ready
stays low, with four filler units of 2,000 bytes. The output then takes a
word in a quarter of the link cycles. Six turns follow, each of a filler
unit of 4,000 bytes that backs the output up again, three short filler
units, an access unit delimiter, one picture of the configuration stream
and 40 slices that name a PPS never sent, each of which is dropped and
followed by a status packet. The data were written by
``/usr/bin/python3 tests/make_cases.py``, which changed only the
configuration run::

    config: 12476 words in, 19508 words out, 108212 bins, 640 status exceptions

The bench prints for the new fill::

    input buffer fill: 1434 words taken before in_ready stayed low, buffer of 512 words

The scratch copy counted 16 places in the new case where a record push
waited on a full queue (13 in ``ST_END_NAL`` and 3 in ``ST_STATUS_END``).

Results
-------

The runs below were made on the RTL of c9c209d with the new configuration
data. The mutated copy holds the tracked files with line 902 of the
sequencer changed to ``end else if (step) begin``.

================================================================  ===========================================
Run                                                               Result
================================================================  ===========================================
``signoff run ... --only design,bench``, mutated copy             bench fails, 15 of 16 (test=config)
``signoff run ... --only lock,design,bench -j 3``                 lock, design and bench pass, 16 of 16
``signoff run ... --only mutants -j 3``                           pass, survivors 29 and 99, 90 caught
``scripts/prove_entry_clock.sh``                                  PASS, entry 254, proved in 2.37 s
``scripts/prove_entry_clock.sh candidate``                        FAIL (bad input), counterexample in frame 4
``scripts/prove_mutant.sh``                                       PASS, 2,347 of 2,347 cells
``scripts/prove_mutant.sh etr_sequencer outcome field_fail 0``    FAIL (bad input), 3 cells unproven
================================================================  ===========================================

Lines from the reports::

    fail run/test=config: BENCH FAIL, after: ERROR 1382864.8 ns: output word 11321 is 0c000000,
      expected 0cff8000
    PASS  bench        16 of 16 items passed, 94 s
    figures: bench_mbin_per_s=97.95 bench_slice_cycles=164.5
    PASS  mutants      2 of 2 items passed, 299 s
    90,control,caught,test=config,"rtl/etr_sequencer.sv:902: u_sequencer.fifo_space stuck at 1 ..."

The configuration run took 3.8 s of the bench's 15.8 s of run time.

The mutants check gave the figures below before and after the case.

========  ===========================================  ===========================================
Bar       Before (main)                                After
========  ===========================================  ===========================================
all       29 of 30 caught, 1 equivalent, survivor 29   29 of 30 caught, 1 equivalent, survivor 29
control   18 of 20 caught, 1 equivalent, survivors     19 of 20 caught, 1 equivalent, survivor 99
          90 and 99
========  ===========================================  ===========================================

Not checked
-----------

No push waited on a full queue in ``ST_STATUS_START`` or
``ST_SH_SLICE_DATA``, so the case reaches the mutation only through the
other two states. The mutants check still lists 29 and 99 as survivors,
because its own proofs stay undecided. They rest on the two scripts. For
survivor 29 the guarantees of the bin decoder that the miter assumes were
not read again against the rewritten candidate functions of
``etr_bin_control``. Coverage, gatesim and the depth-3 run of
``prove_mutant.sh`` were not run.
