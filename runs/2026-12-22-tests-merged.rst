Tests after the main merge and the held-output configuration case
=================================================================

The configuration run gained a case in which the output is held while
status-enabled slices, access unit delimiters and short filler units are
fed, so that short units and status packets meet a full output queue in the
sequencer. The generator raised a TypeError on this case (a list of pictures
was passed where NAL units were expected), and the data in ``tb/data`` were
left from an earlier form of the case that stalled the output 99% of the
time. The list is now flattened and ``tests/make_cases.py --only config``
writes the data again::

    config: 1984 words in, 2802 words out, 68767 bins, 0 status exceptions

Main was then merged (flow and parasitics files only, no conflict), and the
tests ran on the merge f66f244.

Results
-------

The runs below were made on f66f244.

=============================================  ==================================  ========
Run                                            Result                              Time
=============================================  ==================================  ========
``python3 -m pytest -q tests``                 73 passed                           93.8 s
``signoff run ... --only design,bench -j 4``   design pass, bench 15 of 15 items   107 s
``scripts/prove_mutant.sh``                    PASS, survivor 98 equivalent        24.1 s
``scripts/prove_entry_clock.sh``               PASS, entry 254                     13.7 s
``scripts/prove_entry_clock.sh candidate``     FAIL (bad input), not proved        9.0 s
=============================================  ==================================  ========

Lines from the reports::

    PASS  bench        15 of 15 items passed, 107 s
    figures: bench_mbin_per_s=97.95 bench_slice_cycles=164.5
    mutated: field_fail stuck at 0 at pin S of $procmux$14883 ... in the logic of sps_poc_type
    PASS prove_mutant: field_fail stuck at 0 in the logic of sps_poc_type is equivalent to etr_sequencer
    FAIL prove_entry_clock: not proved (see .../prove_entry_clock/candidate/proof.log)

The resets run reports every release with the input word offered from the
first link edge after it, taken at edge 22 after each link release and at
edge 17 or 18 after each core release, with four link resets, three core
resets and one reset of both domains, each in mid-traffic. The configuration
run offered 23,343 random words while in_ready was low.

Not checked
-----------

The bench has no count of the cycles in which the sequencer's output queue
is full, so this run does not show that the new case reaches a full queue.
It shows only that the case passes. The failing run of
``prove_entry_clock.sh candidate`` ended as not proved, where the record of
survivor 28 gives a counterexample in frame 4. Both fail the script. The
negative run of ``prove_mutant.sh`` was not repeated on the merge. The
mutants check was not run.
