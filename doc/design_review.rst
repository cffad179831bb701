..
   ========================================================================
   design_review.rst
   Faults found in the plan and their cover
   ========================================================================

##########################
Hibbing-ETR Design Review
##########################

The plan was reviewed against the requirements before any design work, by
reviewers who took no part in it. Each fault below was shown with a
concrete failing case and fixed in the plan, which the specification
follows. Budgets that were recomputed and held are not listed. These are
the outline against 52% utilization, the macro rows against the strip, the
pin counts, the SRAM read time against the period, the port budgets, and
the context and record capacity.

The faults of the first review are listed below. The test runs are those
of the testbench (specification, section 12), and the layout checks those
of the floorplan and of the sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 7 35 10 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A link reset alone zeroes the write pointer of the input buffer
       while the core's read pointer stays put. Several Gray bits change at
       once, the core reads stale words and NAL units come out twice. A
       core reset alone mirrors this, and ``in_ready`` kept taking words.
     - serious
     - A reset bridge in each direction holds both halves of both
       bitstream buffers while either domain is in reset. A link reset
       drops the NAL unit in progress in the core.
     - resets run, crossings check
   * - DR-2
     - With a context cache written back at slice end, slice k+1 takes the
       freshly initialized store and the write-back of slice k overwrites
       its chroma AC contexts.
     - serious
     - Every context of the slice is held in a register file loaded at
       slice start, and nothing is written back.
     - slices run
   * - DR-3
     - Two mvd prefix contexts share one store word, so a write-back and
       the next read meet at one address on one edge. The macro's model
       returns the old word, and only silicon fails.
     - serious
     - No context is read from SRAM during a slice. Every two-port wrapper
       asserts that no write meets another access to its address.
     - wrapper assertion in every run and in gate-level simulation
   * - DR-4
     - Two consecutive macroblocks with chroma coded_block_pattern 1 reload
       the chroma DC contexts before the first write-back has landed.
     - serious
     - The register file of DR-2 removes reloads.
     - slices run
   * - DR-5
     - transform_size_8x8_flag selects the luma category one bin before
       the residual, too late to hide its load. A B_L0_16x16 macroblock
       falls to 0.72 bin a cycle.
     - moderate
     - The register file of DR-2. The model counts cycles per bin by cause.
     - workload and fields runs
   * - DR-6
     - Header contexts that depend on the previous bin arrive three cycles
       after their index from a registered SRAM. A P_L0_16x16 macroblock
       runs at 64 Mbin/s.
     - serious
     - Header contexts are in the register file, and both candidates for
       the next bin are selected a cycle ahead.
     - workload and fields runs
   * - DR-7
     - Dense coefficient records cost 32 words for an 8x8 block with one
       DC level, so a sparse P macroblock waits on the write port and runs
       at about 28 Mbin/s.
     - serious
     - Records carry a significance map and packed nonzero levels, so a
       block with one coefficient costs two words.
     - workload run (sparse segment), records run (largest record)
   * - DR-8
     - The reserved Metal5 bands run parallel to the followpins, so the
       rows under a band have no strap above them, and a via stack would
       land inside the band.
     - serious
     - Vertical Metal4 straps carry the rails across each band to vias
       outside it.
     - power grid check on the floorplan, reserved-track measurement,
       grid and IR checks of the sign-off run
   * - DR-9
     - A slice cut short never decodes end_of_slice_flag. The decoder reads
       the following NAL units as slice data or waits for ever.
     - moderate
     - The front end marks every NAL unit end. A slice that reaches it, or
       PicSizeInMbs, is closed after its last complete macroblock and
       counted.
     - errors run
   * - DR-10
     - A stream's own type-24 unit, or a PPS header hit by one bit error,
       is taken as configuration. A status packet ahead of a picture's
       first slice breaks the NAL order of ITU-T H.264.
     - moderate
     - Configuration and status packets carry a signature and a length,
       other type-24 and type-25 units are forwarded, and status follows
       only a slice.
     - foreign run, NAL order check in every run
   * - DR-11
     - A stream that sends PPS ids 0 to 16 overflows a 16-entry table, and
       slices of the evicted id cannot be parsed.
     - minor
     - Every SPS and PPS id is stored in the spare words of the neighbor
       macros.
     - pps run

A second review, of the plan with these fixes, found the faults listed
below.

.. list-table::
   :header-rows: 1
   :widths: 7 35 10 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - A reset of one domain, arriving through the bridge, changes
       registers and port signals of the domain that is still running at
       an arbitrary moment of its clock.
     - serious
     - The bridge synchronizes the assertion to the clock of the running
       domain as well as the release.
     - resets run, crossings check
   * - DR-13
     - After a core reset alone the PPS table is empty, so the CABAC slices
       that follow look like slices to forward and reach receivers that
       decode only CAVLC.
     - serious
     - A slice whose PPS or SPS is not stored is dropped and counted.
     - resets run
   * - DR-14
     - Status packets follow only slices, so none can leave while every
       slice is dropped.
     - moderate
     - A dropped slice whose picture has nothing on the output is an
       insertion point. Where the last unit on the output is not a slice,
       its status packet is held until the next access unit delimiter, end
       of sequence, end of stream or slice leaves (interface document,
       section 5.1).
     - config run (eight pictures of MBAFF frame slices after their
       delimiters, alone and after a transcoded IDR picture, which failed
       on the earlier RTL), model tests
       ``test_status_held_until_next_delimiter`` and
       ``test_status_held_after_transcoded_picture``

A review of the later change that drops a slice closed before its first
complete macroblock, and that settles the header length, frame size and
configuration length limits, found the faults listed below. The cases of
DR-15 to DR-17 were run on the RTL with the testbench and compared with the
reference model. DR-18 was found by reading the specification against the
RTL. The record buffer budget at the longest header, the order of
``slice_error`` against the blocked commit, the rollback of a dropped slice
and the three limits at their boundaries held and are not listed.

.. list-table::
   :header-rows: 1
   :widths: 7 35 10 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - Every picture starts with an access unit delimiter, and status
       packets are enabled with STATUS_INTERVAL 1. The first slice of a
       picture ends two bytes after its header, inside its first
       macroblock, and its second slice is intact. The first slice is
       dropped and taken as an insertion point, so the output carries the
       delimiter, a status packet and then the second slice. The status
       packet precedes the first VCL NAL unit of the picture, which
       ITU-T H.264 (clause 7.4.1.2.3) forbids. Before the change it
       followed the header-only slice. The same order already arose for a
       first slice dropped under section 1.3 of the specification, and the
       change adds every first slice that fails inside its first
       macroblock. The NAL order check of the testbench counts such a
       status packet as an allowed exception and passes.
     - moderate
     - A status packet due at a dropped slice takes its place only where
       the last NAL unit on the output, status packets aside, is a slice.
       Elsewhere it is held, and leaves ahead of the next access unit
       delimiter, end of sequence or end of stream, or after the next slice
       (interface document, section 5.1). Model and sequencer.
     - limits run (first slices dropped after a PPS, no status packet),
       errors run (pictures after a delimiter whose first slice is cut two
       bytes into its data or names a PPS never sent, which failed the
       order check on the earlier RTL and passes on the fix), model tests
       ``test_dropped_first_slice_after_delimiter_gets_no_status``,
       ``test_dropped_first_slice_after_a_slice_is_an_insertion_point`` and
       ``test_no_status_while_every_slice_since_reset_is_dropped``
   * - DR-16
     - A slice of one macroblock with end_of_slice_flag 1 commits its
       SLICE_END together with that macroblock. With a header of
       4,607 bits and a first record of 301 words, 496 words are then
       uncommitted, not the 495 of the budget in the specification
       (section 4.4). The margin is 16 words, and the longest header that
       the buffer could hold is 208 words rather than 209.
     - minor
     - The budget (specification, section 4.4) has a row for SLICE_END and
       totals 496 words, with 16 spare and room for headers of up to 208
       words, and section 3.5 of the specification states when the bin
       decoder commits. The header limit
       of 4,607 bits holds and is unchanged.
     - limits run (a picture of one B_8x8 macroblock with bi-predicted
       4x4 sub-macroblocks, ref_idx in both lists and 384 coefficients,
       whose slice has a header of 4,607 bits and ends with that
       macroblock). A counting build of the bench read 496 uncommitted
       words in the RTL, and the run stalled with the buffer cut to 495
       words (run record "Record buffer budget at the longest header and
       record")
   * - DR-17
     - An SPS of 64 by 128 macroblocks (1,024 by 2,048 samples,
       frame_mbs_only_flag 1) gives a frame size of 8,192. This is the
       maximum frame size of levels 4 and 4.1 and lies within every limit
       that the requirements state, yet the SPS is taken as unsupported
       and all its CABAC slices are dropped. The macroblock addresses of
       such a frame still fit 13 bits, and only PicSizeInMbs needs a
       fourteenth bit.
     - minor
     - The frame size limit is 8,192 macroblocks. PicSizeInMbs, the stored
       map size and the address of the first macroblock with a top
       neighbor in the slice are 14 bits wide in the sequencer and the bin
       decoder. The last of these wrapped in 13 bits for a slice starting
       at macroblock 8,072 or later of a 120 by 68 frame, whose top
       neighbors were then taken as available. The earlier RTL transcoded
       a one-macroblock slice at 8,072 wrongly and one at 8,071 correctly
       in a bench run of such a stream.
     - limits run (frames and fields of 8,192 and 8,193 macroblocks, a
       64 by 128 frame whose last slice ends at address 8,191, and 120 by
       68 slices from 8,071 and 8,072, of which the one at 8,072 failed on
       the earlier RTL at output word 351 of a run of that case alone and
       passes on the fix), model tests ``test_frame_size_limit`` and
       ``test_largest_frames_are_transcoded`` (64 by 128, 1 by 8,192 and
       120 by 68 frames, slices at their last macroblock)
   * - DR-18
     - A slice closed before its first macroblock ends with a SLICE_END
       whose commit is blocked. The specification (section 3.2) still
       states that ``slice_done`` follows a written and committed
       SLICE_END, so a check written from that section fails on every
       such slice.
     - minor
     - Section 3.2 of the specification states the exception, in which
       ``slice_done`` follows a written SLICE_END whose commit
       ``slice_empty`` blocked, and the sequencer rolls it back.
     - reading against the sequencer and the bin decoder, and the limits
       and errors runs drop such slices

A review of the bin loop look-ahead (specification, section on the bin
loop look-ahead) read the change to the walk control, its package and the
context file against the residual decoding of ITU-T H.264 (clause
9.3.3.1.3) and ran the design and bench checks of the sign-off command on
it. No fault was shown. The rows below give each suspected fault with the
reading or run that cleared it. No new directed stream was written, so the
cover is that of the existing bench runs, in which the new assertions raised
no message. The Python tests were not run, because pytest was missing from
the interpreter that was used, and the model is unchanged by the change.

.. list-table::
   :header-rows: 1
   :widths: 7 35 10 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - Suspected: the map indices are now formed from the registered
       position, so a coded_block_flag step whose position is stale from
       the previous block would give significant_coeff_flag of position 0
       the index of another position. Every block enters through a
       preparation step, which clears the position, so the flag step
       always holds position 0. The step after a map bin moves exactly one
       position (map_forward) or none, which matches the old successor
       position in every case, including the inferred last coefficient at
       positions 2, 13, 14 and 62 (maxNumCoeff 4, 15, 16 and 64).
     - none
     - none needed
     - design and bench checks (bench_mbin_per_s 97.95, minimum 89.46),
       map assertions silent in all ten runs
   * - DR-20
     - Suspected: ``level_one`` could stand stale for the sign step after
       an escape suffix, so numDecodAbsLevelEq1 and Gt1 would count the
       wrong level. The sign step is reached only from the prefix, which
       sets the flag from the prefix length, and from the suffix, which
       clears it on every bin, and the value is at least 14 there.
     - none
     - none needed
     - same run, level assertion silent
   * - DR-21
     - Suspected: with the step passed as a constant, a branch of
       ``ctx_of`` that still read the step of its walk argument would see
       the successor's step. No such read remains, and each outcome of
       ``next_ctx`` leads to the step that the walk transition takes for
       it, including the significance, last and sign steps for
       ctxBlockCat 0 to 5.
     - none
     - none needed
     - reading only
   * - DR-22
     - The bench streams were not measured for how often they reach the
       inferred last position of a chroma DC block or of an 8x8 block in
       a field picture, so the runs above may not exercise every branch of
       the map update.
     - minor
     - A directed stream from the model's CABAC writer ends blocks of every
       category at their last scan position, in frame and field pictures,
       and one block in five a position earlier.
     - positions run, which reaches the last position in 8 to 257 blocks
       of each category and picture structure

A review of the bin loop timing change (specification, section 5) read the
AND-OR bin pick, the one-hot step register, the record word stage and the
look-ahead clock gate against that section, against the residual decoding
of ITU-T H.264 (clause 9.3) and against the context file and record buffer
that the walk control feeds. The walk control and record queue before the
change (the first parent of its merge) and after it were run side by side
in a unit testbench, with random bins, slice parameters, bit counts,
neighbor data, back-pressure, flushes and short reads, and every output
was compared in every cycle. Nine runs of 300,000 cycles were made in
Verilator and two of 150,000 cycles in Icarus. The record queue was proved
equivalent to its earlier form, and the one-hot register equal to the
decoded step field, by k-induction in SymbiYosys. A counting module bound
into a build of the testbench measured how often the 12 bench runs reach
each condition of the change. The design and bench checks of the sign-off
command were run before and after the case of DR-26, and passed both times
with bench_mbin_per_s 97.95 (the bench's simulation time grew from 15.0 s
to 24.7 s). The four-state simulation was run once. The unit testbench,
the proofs and the counting build ran in a scratch area, and each was seen
to fail on a copy with a fault put in. The unit testbench and the counting
build are not kept in the repository. The two proofs are now kept in the
repository and run by ``make check-proofs``
(``scripts/prove_bin_loop.sh``, with the miters and a copy of the earlier
queue in ``tests/formal``), which reads the RTL files unchanged. On the
RTL of 51d0ae4 the target proved the queue at depth 12 and the one-hot
register at depth 8. The script's fault options failed with a
counterexample from reset on the queue without the bypass, on the register
that skips the load on an error and on the one that loads the bin-0 decode
only, at steps 2, 4 and 22 (run record "Bin loop proofs in the
repository"). Coverage, mutants, equivalence, gate-level simulation and
the flow were not run, and neither were the Python tests, because pytest
is missing from the interpreter. No fault of the RTL was shown. The rows
below give each suspected fault with the reading or run that cleared it,
one gap in the bench and one in the specification.

.. list-table::
   :header-rows: 1
   :widths: 7 35 10 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - Suspected: the one-hot step register could disagree with the step
       field after a reset, a flush, an error, a slice end or a stall, or
       while the look-ahead gate is closed. It is written in the same
       branches and under the same conditions as the step field, it is not
       on the gated clock, and on an advance the bin picks the decodes of
       both successors' steps exactly as it picks the successors. Of its 47
       bits the idle bit is read by nothing, which matches the 46
       flip-flops that its commit reports after synthesis.
     - none
     - none needed
     - one-hot proof by induction (fails on a copy that loads the bin-0
       decode only, and on one that skips the load on an error, with a
       trace of four cycles), no disagreement in the unit runs, step
       assertion silent in the 12 bench runs
   * - DR-24
     - Suspected: the stage register could lose, repeat or reorder a word
       when the queue is full or empty, when a push and a pop meet, when
       the record buffer refuses the head word while it is still in the
       stage, or on a flush with a word staged. The stage is loaded only by
       an accepted push, its slot is the one that push took, and that slot
       stays occupied until the stage has written it, so the bypass only
       ever gives the newest word, and only at the head.
     - none
     - none needed
     - queue proof against the earlier queue for any push, pop, flush and
       word sequence with pushes only while not full, as ``advance``
       ensures (fails at step 2 on a copy without the bypass), unit runs,
       and the head word read from the stage 752 to 20,902 times in each
       bench run
   * - DR-25
     - Suspected: the look-ahead registers could miss a load, or take an
       extra one, now that a clock gate holds them. The gate is enabled by
       the clear or advance condition under which they loaded before, and
       the walk registers change only under that condition. In the unit
       runs the gate was closed with changed inputs in 418,992 cycles and
       no candidate differed from the earlier RTL. A first Verilator run
       differed in 2,762 of 300,000 cycles, because Verilator gives a latch
       clock gate an enable from a testbench process one cycle late. An
       example of a few flip-flops repeats this and Icarus does not, and
       with the stimulus passed through a register the differences were
       gone. No enable of the four kinds of gate in the block was read to
       depend on an input port other than ``scan_en``, which the bench
       holds low.
     - none
     - none needed
     - unit runs (fail on a copy whose gate is enabled by an advance
       alone, 3 differences in 20,000 cycles), records run of DR-26
   * - DR-26
     - No bench run let the bin decoder wait on a full record queue. The
       counting build found no such cycle in any of the 12 runs, so the
       look-ahead gate never held a value that its inputs had left, and
       the record buffer never refused a word still in the stage. A copy
       of the RTL whose look-ahead gate is enabled in every cycle passed
       all 12 runs.
     - minor
     - The records run ends with the first four pictures of the workload
       while the output takes a word in 1% of the link cycles. The bin
       decoder then waits on a full queue in 17,860 cycles, in 15,348 of
       them with candidates that an open gate would change, and the record
       buffer refuses a word in the stage 68 times. The copy with the open
       gate fails at output word 3,292 and the RTL passes. The run table of the
       specification (section 12) lists the segment.
     - records run
   * - DR-27
     - Suspected: with an unknown bin the AND-OR pick makes every set bit
       of either successor unknown, where a multiplexer kept the bits on
       which both agree, so the four-state simulation could find the walk
       and its outputs unknown. The engine gives a bin of 0 outside a bin
       step and resets its range and offset, so the bin is unknown only if
       the bits it reads are.
     - none
     - none needed
     - four-state simulation on its own stream (7,880 output samples after
       both resets, none unknown, 161 words out). A stream that runs the
       engine past the end of its data was not tried.
   * - DR-28
     - Section 6 of the specification names the gates of the context
       register file but neither the look-ahead gate, which drives 41
       registers, nor the candidate gate of the context file, and its tree
       rules describe gates of up to eight registers only. The flow leaves
       a larger gate to the tree builder, which builds a tree of its own
       behind it, and the section does not say so.
     - minor
     - Section 6 names both gates and states that a gate of more than
       eight registers gets a tree of its own from the tree builder.
     - reading only
