Bin loop proofs in the repository
=================================

The design review of the bin loop timing change proved the record queue
equivalent to its earlier form, and the one-hot step register equal to the
decoded step field, by k-induction in SymbiYosys. Those proofs ran in a
scratch area with edited copies of the RTL. They are now the project's own
check, ``make check-proofs``, which runs ``scripts/prove_bin_loop.sh`` once
for each proof and reads the RTL files as they are. The runs below were made
on the RTL of 51d0ae4 (main), which this branch does not change, with the
tools below::

    Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    SBY v0.68
    Yices 2.7.0

Method
------

The queue miter in ``tests/formal`` drives ``etr_bin_fifo`` and
``etr_bin_fifo_before`` from the same inputs. The second module is a copy
of the queue at d2503bf, the first parent of merge cb0c653, with only its
banner and module name changed. Both are reset in the first cycle. No push
is made while the queue is full, as ``advance`` ensures in the bin decoder.
The miter asserts equal ``full``, ``empty``, ``wr_valid`` and ``wr_commit``,
equal ``wr_data`` while ``wr_valid`` is asserted, equal pointers and count,
a staged word only in the newest slot, and equal contents of every live
slot, with the staged word read in place of its slot. The proof runs at
depth 12, as in the review.

The step miter drives ``etr_bin_control`` from free inputs, with
``test_enable`` low and a reset in the first cycle, and asserts that
``step_hot_q`` equals 1 shifted left by ``walk_q.step`` in every later
cycle. The RTL's own look-ahead assertions are removed from this model,
because they are not all inductive at depth 8 (a trial with them kept ended
UNKNOWN on the ``last_now`` assertion). The script then requires exactly
one assertion to remain. The look-ahead registers behind the clock gate drive only the
candidate outputs, which the miter leaves open, so they drop out of the
model. The proof runs at depth 8.

Both miters read the internal registers by hierarchical reference, where the
scratch proofs had probe ports added to copies of the RTL. A fault is an
exact text edit made on a temporary copy of one RTL file, and the script
stops if the text is not found exactly once. Every outcome other than PASS
fails the script, including UNKNOWN, TIMEOUT, a crash of sby and a missing
tool.

Results
-------

The target ended::

    [queue] DONE (PASS, rc=0)
    PASS prove_bin_loop queue: proved by induction at depth 12 in 12 s
    [step_hot] DONE (PASS, rc=0)
    PASS prove_bin_loop step_hot: proved by induction at depth 8 in 16 s

The faults of the review failed with a counterexample from reset::

    [queue] summary:   failed assertion queue_miter._witness_.assert_227 at queue_miter.sv:91.9-91.50 step 2
    FAIL prove_bin_loop queue: counterexample found in 1 s
    [step_hot] summary:   failed assertion step_hot_miter._witness_.assert_6310 at step_hot_miter.sv:99.7-99.49 step 4
    FAIL prove_bin_loop step_hot: counterexample found in 15 s
    [step_hot] summary:   failed assertion step_hot_miter._witness_.assert_6306 at step_hot_miter.sv:99.7-99.49 step 22
    FAIL prove_bin_loop step_hot: counterexample found in 320 s

Without the bypass, a word pushed into the empty queue in cycle 1 is at the
head in cycle 2, and the queue gives the slot's old contents in its place.
With the load skipped on an error, a ``bits_short`` in ``ST_SETUP`` sends
the step field to ``ST_ERR_WAIT`` in cycle 4 while the register still holds
``ST_SETUP``. The bin-0 fault first shows in cycle 22. The trace sets up a
slice, decodes ``mb_skip_flag`` as 1 in cycle 21, and the step field then
holds ``ST_EOS`` where the register holds ``ST_MBT_P``. The script
therefore runs this fault with a base case of 24 cycles. At the proof's own
depth of 8 it ended UNKNOWN (induction fails, base case passes) in a trial
before the longer base case was added, and the script failed then as
undecided. The review's run of depth 1 had ended the same way.

The table lists the runs of the script as committed in a00f07b.

=======================================================  =======================================  =========
Run                                                      Result                                   Time
=======================================================  =======================================  =========
``make check-proofs``                                    PASS, PASS                               28.7 s
``make check-proofs`` in a clean clone of a00f07b        PASS, PASS                               41.4 s
``scripts/prove_bin_loop.sh queue no_bypass``            FAIL, counterexample at step 2           0.8 s
``scripts/prove_bin_loop.sh step_hot error_skip``        FAIL, counterexample at step 4           15.5 s
``scripts/prove_bin_loop.sh step_hot bin0_only``         FAIL, counterexample at step 22          320.4 s
``PATH=/usr/bin:/bin make check-proofs``                 FAIL, sby is not installed (both)        not timed
``PROVE_TIMEOUT=30 ... step_hot bin0_only``              FAIL, timed out after 30 s, undecided    not timed
``PROVE_TIMEOUT=3 ... step_hot``                         FAIL, sby ended with no status           not timed
=======================================================  =======================================  =========

The clean clone had no build folder, and its proof files named only files of
the clone. The run with a 3 s limit stopped sby while it was still building
the model, and sby then failed in its own time-out handling
(``AttributeError: 'NoneType' object has no attribute 'hierarchy'``). The
script reports this as a failure like any other outcome without a status.

The table below compares the review's scratch proofs with these.

===================  ========================================  ========================================
Item                 Scratch area of the review                Repository
===================  ========================================  ========================================
RTL read             copies with probe ports added             rtl/ files as they are
Queue proof          depth 12, PASS in 64 s                    depth 12, PASS in 12 s
Step proof           depth 1, PASS in 18 s                     depth 8, PASS in 16 s
No bypass            FAIL at step 2                            FAIL at step 2
Error skip           UNKNOWN, then a bounded run of depth 6    FAIL at step 4
                     failed at step 4
Bin-0 decode only    UNKNOWN                                   FAIL at step 22 (base case of 24)
Clock gate cell      clock passed through                      latch model, drops out of the model
===================  ========================================  ========================================

Not run
-------

The check is not part of CI or ``make signoff``. The RTL's other look-ahead
assertions (``sig_next``, ``last_now``, ``next_last`` and ``level_one``)
stay unproved. The proofs cover ``etr_bin_fifo`` and ``etr_bin_control``
alone, and the queue proof rests on the rule that the bin decoder never
pushes into a full queue, which is not proved here. The sign-off command,
the bench and the Python tests were not run, because neither the RTL nor
the testbench changed. The review's unit testbench and counting build are
still outside the repository.
