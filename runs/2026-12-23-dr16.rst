Record buffer budget at the longest header and record
=====================================================

Design review DR-16 corrected the record buffer budget (specification,
section 4.4) to 496 uncommitted words for a slice of one macroblock, whose
SLICE_END is committed together with that macroblock. The row was covered by
reading only. Before this change the limits run had the 4,607-bit header in
a P slice of several macroblocks, and a counting build read at most 211
uncommitted words in it and 297 in any run.

Case
----

The limits run gained a picture of one macroblock, the third picture of
``frame_id2`` after its I and P pictures. Its slice is a reference B slice
with num_ref_idx_active 2 in both lists, lengthened to 4,607 copied header
bits by marking operations as in the existing header case. Its macroblock is
B_8x8 with four B_Bi_4x4 sub-macroblocks, ref_idx in both lists and 384
nonzero coefficients in 4x4 blocks, the 301-word record of section 4.4, and
end_of_slice_flag 1 follows it. ``tests/make_cases.py`` counts the model's
records of the slice from NAL_START to SLICE_END, with the header packed in
24-bit BITS words, and exits unless they come to 496. With the header cut to
4,583 bits as a bad input, it stopped with::

    limits: the longest slice of one macroblock holds 495 record words, the specification 496

The model writes the header bits before and after cabac_init_idc as two
runs of BITS words (19 and 4 bits at the split for this slice), so its own
record stream holds 193 header words and 497 in all, where section 3.4 of
the specification packs across cabac_init_idc. The output words, which the
bench compares, do not depend on this packing. Regenerated data changed
only for the limits run::

    limits: 2517 words in, 3159 words out, 32896 bins, 0 status exceptions   (before)
    limits: 2785 words in, 3453 words out, 36344 bins, 0 status exceptions   (after)

The fill is seen only inside the design, so it was measured in a counting
build that is not committed. It is the bench's own Verilator build with a
copy of the testbench that also samples ``write_pointer``,
``commit_pointer`` and ``read_pointer`` of ``dut.u_record_buffer`` on every
core edge and prints the peaks at the end. Two more builds replaced the
buffer's ``DEPTH`` of 512 with 495 and 496 in a copy of
``etr_record_buffer.sv``, which limits the words that the writer may hold.
The counting build gave, for the limits run::

    COUNT limits uncommitted_peak 211 at core cycle 10666 (334 words out, 1 cycles at the peak) held_peak 211   (before)
    COUNT limits uncommitted_peak 496 at core cycle 21279 (709 words out, 1 cycles at the peak) held_peak 496   (after)

With 495 words the writer waits for ever on its own uncommitted words, as
section 4.4 states, and the run fails on the watchdog::

    ERROR: no transfer for 20000 link cycles, 709 of 3453 words out, script entry 1395 of 2785
    BENCH FAIL

The limits data of 51d0ae4 pass with 495 words, and the new data pass with
496, so the new case needs the whole budget. Smaller depths were not built.
The committed bench is unchanged and reads nothing inside the design.

Results
-------

The runs below were made with ``-j 2`` on 51d0ae4 (before) and on the
content of 0e66263 (after). Times are wall clock on a machine with other
load, and the runs whose data did not change took up to 0.94 s longer in
the after run, so the change of ``rtl_simulation_s`` is mostly load.

=============================================================  ===========================================  =========
Run                                                            Result                                       Time
=============================================================  ===========================================  =========
``signoff run ... --only lock,design,bench,coverage``, before  lock, design, bench 16 of 16, coverage pass  291 s
``signoff run ... --only lock,design,bench,coverage``, after   lock, design, bench 16 of 16, coverage pass  311 s
``python3 -m pytest -q tests``, after                          85 passed                                    52 s
Counting build, all 12 runs, before and after                  all pass, peaks as listed                    13 s each
Counting build with 495 words, limits run, before and after    before pass, after BENCH FAIL                2 s
Counting build with 496 words, limits run, after               pass                                         2 s
=============================================================  ===========================================  =========

Lines from the sign-off report after the change::

    PASS  bench        16 of 16 items passed, 259 s
    PASS  coverage     3 of 3 items passed, 310 s
    figures: bench_mbin_per_s=97.95 bench_slice_cycles=164.5

The figures before and after are listed below.

===============================================  ==================  ==================
Figure                                           Before (51d0ae4)    After (0e66263)
===============================================  ==================  ==================
Uncommitted words, limits run (counting build)   211                 496
Uncommitted words, other runs (counting build)   297 (records)       297 (records)
Limits run with a buffer of 495 words            pass                fail at output word 709
Limits run, core cycles                          72,799              79,246
Limits run, wall time in the bench check         1.49 s              1.53 s
rtl_simulation_s                                 20.8                23.7
lines_percent                                    97.30 (3,898)       97.35 (3,900)
branches_percent                                 95.85 (1,733)       95.96 (1,735)
===============================================  ==================  ==================

The two branches gained are in ``etr_bin_control.sv`` at lines 974 and 1824,
the list-1 mask of ref_idx and the list-1 update of ``ref_gt0``. No earlier
run had a B slice with two list-1 references, so list-1 ref_idx was first
decoded in a run by this case.

The slice before lengthening was also decoded with ffmpeg from the CABAC
input and from the model's CAVLC output, which gave the same three frames.
The lengthened slice is refused by ffmpeg ("illegal long ref in memory
management control operation 3"), because its marking operations are there
for length only.

Not checked
-----------

The mutants and gatesim checks were not run. The counting builds ran the
RTL alone, not a netlist. Only the peak of each run was read, so the
uncommitted count of the 512-byte configuration packet in the limits run
(173 words by section 4.4) was not read on its own. The model's
split of the header BITS words at cabac_init_idc, against section 3.4 of
the specification, was left as it is.
