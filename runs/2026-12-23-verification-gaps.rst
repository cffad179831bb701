Verification gaps: counter carries, header records, pushes into a full queue
============================================================================

Three gaps from the README's open list were closed or narrowed. The RTL
was not changed. The runs below were made on branch ``verif``, from
d741d56, at most four threads in all, with the tools below::

    Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    SBY v0.68
    Verilator 5.046 2026-02-28
    pytest 9.2.0 under /usr/bin/python3 (the Makefile's interpreter)

Times are wall clock on a machine shared with other runs of this branch.

Counter carries
---------------

No run read slices_forwarded above bit 9, nor slices_transcoded,
slices_truncated or config_packets past 255. Two checks now read them.

The counters proof (``make check-proofs``, ``scripts/prove_bin_loop.sh
counters``, miter ``tests/formal/counter_miter.sv``) drives
``etr_seq_status`` from free inputs. Beside it the miter keeps plain 32-bit
counts of the same events, one cycle late and cleared as the unit clears,
with a clearing packet counted after the clear. It asserts that the packet
field ``chunk`` equals the field of those counts for every ``chunk_index``,
so every bit of all six counters is covered, the byte carries and the wrap
at 32 bits among them. It also asserts the counters and the registered
events themselves, so that induction need not start from reset. The only
assumption is the rule that ``etr_seq_status`` states and asserts itself:
a count event never comes in the cycle after a change of its counter, that
is after its own event or a clear. The unit's five flag assertions stay in
the model and are proved as well. The proof holds at depth 4 in 2 s.

The proof covers the unit alone. That the sequencer keeps the rule is
checked by those assertions in every bench run, not proved.

The limits run now also reads the counts below after a clear, with each
STATUS_INTERVAL set so that status follows the named counts:

==================  ===============================  ============================================
Counter             Counts read                      Unit counted
==================  ===============================  ============================================
slices_forwarded    256, 257, 512, 769, 1,024        CAVLC slice of a one-byte header (as before)
slices_transcoded   256, 257                         P slice of one skipped macroblock, address 0
slices_truncated    256, 257                         the last slice of that picture written again
                                                     with end_of_slice_flag 0 (section 1.4, item 2)
config_packets      256, 257, 512                    configuration packets of length 0, with
                                                     status after every transcoded slice
==================  ===============================  ============================================

At 769, bits 8 and 9 are set and the low byte is not all ones, so a flag
stuck at 1 in the toggle of bit 10 first shows there. ``tests/make_cases.py``
exits unless the model gives exactly these counts, with every other slice
counter at 0. The bench and its data format are unchanged. The limits run
stays one of the bench's twelve runs, which is all that the sign-off
command allows::

    limits: 2785 words in, 3453 words out, 36344 bins, 0 status exceptions   (before)
    limits: 6484 words in, 5885 words out, 37378 bins, 0 status exceptions   (after)

A first version also read slices_transcoded and slices_truncated at 512.
That brought the limits run to 272,099 core cycles and 5.9 s, and it was
cut back to the counts above. No bench run reads a count past 1,024. The
toggles of bits 11 to 31 and the carries into the third and fourth bytes
would need 1,793 to 65,536 and more slices of a counter (the 65,536-slice
trial of the survivor 13 record took 31 s for one run against the bench's
40 s for all twelve), so the proof alone covers them.

Failures on bad inputs
~~~~~~~~~~~~~~~~~~~~~~

Each fault of the proof is an exact text edit of a copy of
``etr_seq_status.sv`` that the script makes (``scripts/prove_bin_loop.sh
counters FAULT OUT``)::

    forwarded_carry  (survivor 13, flag stuck at 1 in the increment)
        failed assertions counter_miter.sv:132 (chunk == expected) and :136 at step 3
    truncated_carry  (the same for slices_truncated)
        failed assertion counter_miter.sv:138 step 3
    config_clear     (config_packets cleared to 0, not to the clearing packet's count)
        failed assertion counter_miter.sv:139 step 3
    forwarded_third  (flag of the second byte stuck at 1; first wrong count 65,536)
        induction fails, base case passes: UNKNOWN, the script fails as undecided

For the bench, a scratch copy of ``etr_seq_status.sv`` took faults that
``$test$plusargs`` switches at run time. It was built with the sign-off
bench's own Verilator command line, with only that file and the object
folder replaced. The copy stays in the build folder and was not committed.
Each fault holds one flag at 0 (no carry into the second byte) or puts the
toggle of bit 10 on without the low byte's flag. Every run of the copy
passed with no fault on. The new limits data failed on each fault, and the
limits data of d741d56 and the other eleven runs passed on each::

    +mut_transcoded0  ERROR 1126179.1 ns: output word 5025 is 00030000, expected 00030100
    +mut_truncated0   ERROR 1484781.0 ns: output word 5824 is 00000300, expected 01000003
    +mut_config0      ERROR 1524584.5 ns: output word 5854 is 03000003, expected 03010000
    +mut_forwarded10  ERROR 716859.8 ns: output word 3971 is 03000007, expected 03000003

The same flags stuck at 1 are caught by status packets of the existing
runs, since bit 8 then toggles at every count.

Header records around cabac_init_idc
------------------------------------

The model wrote the copied header bits before and after cabac_init_idc as
two runs of BITS words, and so counted 193 header words and 497 record
words for the DR-16 slice. Section 3.4 of the specification packs them as
one run, and the RTL writes 496 words. ``model/transcode.py`` now joins the
two runs into one bit string before it makes the words. The sequencer cycle
estimate of the model counts the words as written. ``tests/make_cases.py``
now counts the model's own records of the DR-16 slice, where it used to
count them packed again, and it still exits unless they come to 496.

``tests/test_records.py`` builds the DR-16 slice as the limits run does. It
checks that the model writes 496 words from NAL_START to SLICE_END, 192
header words of 191 times 24 and then 23 bits, and that those bits are the
slice header without cabac_init_idc. For four streams (frame_ipb,
frame_slices, frame_id2, field_ipb) it checks that every header word holds
24 bits except the last, and that some slice has cabac_init_idc inside a
word. On the model of d741d56 the new tests failed::

    At index 191 diff: 19 != 23        (DR-16: 191 words of 24, then 19 and 4)
    assert ([24, 1, 4] and False)      (a frame_ipb header split at cabac_init_idc)

With the model fixed, ``python3 tests/make_cases.py`` (all runs, 12 s)
regenerated ``tb/data`` and ``tests/cases`` with no change to any file, so
the compared output did not change. No bench compares record counts: the
bench compares output words, and the counting build of the DR-16 record is
still outside the repository, so the RTL's 496 rests on that record.

Pushes into a full record queue
-------------------------------

The queue proof assumed that the bin decoder never pushes while the queue
is full. Without the assumption, a scratch copy of the queue miter failed
at step 6 on ``u_before.count_q <= 4``, after a fifth push into the full
queue. So the queue proof on free pushes does need the rule.

The push proof (``scripts/prove_bin_loop.sh push``, miter
``tests/formal/push_miter.sv``) connects ``etr_bin_control`` to
``etr_bin_fifo`` as ``etr_bin_decoder`` does, with ``etr_bin_fifo_before``
on the same pushes. The bin, bit counts, context ready, PCM bits, neighbor
data, slice inputs, flush and ``wr_ready`` are free inputs. They cover
everything the decoder's other units can give the control, so they
over-approximate the decoder. The control's own assertions are removed as
in the step proof. The script requires that no assertion of the control
and no assumption is left. The miter asserts that there is no push while
``full`` is high, no push while the count is 4, and a count of at most 4,
together with every assertion of the queue miter. It proved at depth 12
in 63 s. The queue proof keeps the rule as its assumption, now stated on
the queue's own ``full``, which is the output the push proof covers.

The fault ``push no_full_stop`` drops ``!fifo_full`` from ``advance``. It
fails the proof only by induction: the base case of 12 cycles passes, and
induction fails on ``!(push && queue_full)`` (line 159), so the script
reports UNKNOWN as undecided, in 71 s. A full queue needs a slice set up,
bins decoded and four pushes held by ``wr_ready``. A bounded run of the
fault from reset ran to step 24 in 30 minutes without reaching one, and
was stopped. The bench cannot hold an assertion of its own on this,
because the sign-off bench may not reach inside the design.

Results
-------

===================================================================  ========================================  =======
Run                                                                  Result                                    Time
===================================================================  ========================================  =======
``python3 -m pytest -q tests`` (d741d56)                             85 passed                                 41 s
``python3 -m pytest -q tests`` (after)                               90 passed                                 55 s
``tests/test_records.py`` on the model of d741d56                    4 of 5 failed (as listed)                 0.5 s
``python3 tests/make_cases.py`` after the model fix                  no file changed                           12 s
``make check-proofs``                                                queue, push, step_hot, counters PASS      103 s
``prove_bin_loop.sh queue no_bypass``                                FAIL, counterexample at step 2            1 s
``prove_bin_loop.sh counters``, three shallow faults                 FAIL, counterexample at step 3 (each)     1-2 s
``prove_bin_loop.sh counters forwarded_third``                       FAIL, undecided (induction)               4 s
``prove_bin_loop.sh push no_full_stop``                              FAIL, undecided (induction)               71 s
Queue miter without its assumption (scratch)                         FAIL, counterexample at step 6            1 s
``signoff run ... --only bench`` (first version, counts to 512)      bench 16 of 16, rtl_simulation_s 32.1     138 s
``signoff run ... --only lock,design,bench`` (after)                 lock, design, bench 16 of 16 pass         140 s
Scratch bench with faults, limits run (new data)                     4 of 4 faults fail, none on: pass         4 s each
Scratch bench with faults, limits of d741d56 and 11 other runs       all 48 pass                               2 min
``signoff run ... --only mutants`` (after)                           pass, 30 of 30 and 19 of 20, survivor 98  561 s
===================================================================  ========================================  =======

Output ends were read from the reports and logs::

    PASS  bench        16 of 16 items passed, 139 s
    figures: bench_mbin_per_s=97.95 bench_slice_cycles=164.5
    core cycles from first input word to last output word: 187600
    PASS prove_bin_loop queue: proved by induction at depth 12 in 15 s
    PASS prove_bin_loop push: proved by induction at depth 12 in 63 s
    PASS prove_bin_loop step_hot: proved by induction at depth 8 in 23 s
    PASS prove_bin_loop counters: proved by induction at depth 4 in 2 s

==========================================  ==========  ==========
Figure                                      d741d56     After
==========================================  ==========  ==========
Limits run, core cycles                     79,246      187,600
Limits run, wall time alone (same binary)   2.58 s      4.03 s
Limits run, wall time in the bench check    n/r         3.40 s
rtl_simulation_s                            n/r         28.7
Model record words, DR-16 slice             497         496
``make check-proofs`` proofs                2           4
==========================================  ==========  ==========

Not checked
-----------

Coverage and gatesim were not run. The mutants check gave the bars of
release 1.1 again (100% of all, 95% in control), with survivor 13 caught by
the limits run and survivor 98 as before; it took 561 s against 486 s in the
survivor 13 record, on a machine with other load. The sequencer's side of the
counter rule, and the decoder's other units under the push proof, are not
proved. The RTL's record stream is not compared with the model's in any
run.
