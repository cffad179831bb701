Mutant survivor 98: equivalence proof of the sequencer
======================================================

The mutants check left survivor 98 undecided after its own proof time::

    98,control,survived,,"rtl/etr_sequencer.sv:1114: u_sequencer.field_fail stuck at 0 as the
    condition of 'if (nal_kind == KIND_SLICE) begin', in the logic of u_sequencer.sps_poc_type"

No bench run can fail on a mutant that changes no output, so the mutant was
proved equivalent instead of getting a test.

Method
------

``scripts/prove_mutant.sh`` reads ``etr_sequencer`` and its submodules with
read_slang, flattens it and finds, in the next-state multiplexer chain of
``sps_poc_type``, the one multiplexer whose select is ``field_fail``. Any
other count than one fails the script. It writes the original and a copy
with that select tied to 0 into a temporary folder, and proves the two
equal with ``equiv_make``, ``equiv_simple -seq 4`` and ``equiv_induct -seq
4``. Both copies start in the same state. An unproven equivalence cell, a
time-out or a read error fails the script.

Result
------

The run on the sequencer of this commit (``scripts/prove_mutant.sh``, 9.5 s)
proved every equivalence cell::

    mutated: field_fail stuck at 0 at pin S of $procmux$14833
      (rtl/etr_sequencer.sv:1114.9-1120.12|rtl/etr_sequencer.sv:1113.7-1853.10),
      in the logic of sps_poc_type
      Of those cells 2335 are proven and 0 are unproven.
    PASS prove_mutant: field_fail stuck at 0 in the logic of sps_poc_type is equivalent to etr_sequencer

The same select stuck in the logic of ``outcome`` is not equivalent, because
a broken field of a slice then no longer drops the slice. The script fails on
it (``scripts/prove_mutant.sh etr_sequencer outcome field_fail 0``, 14.8 s)::

      Of those cells 2332 are proven and 3 are unproven.
      Unproven $equiv ...: \outcome_gold [2] \outcome_gate [2]
    FAIL prove_mutant: not proved equivalent

The two runs are listed below.

==========================  ==================  ======================
Register of the mutant      Equivalence cells   Result
==========================  ==================  ======================
``sps_poc_type`` (98)       2,335 of 2,335      proved
``sps_poc_type``, depth 3   2,327 of 2,335      undecided, fails
``outcome`` (control)       2,332 of 2,335      not proved, fails
==========================  ==================  ======================

Why it holds
------------

``fire`` and ``field_fail`` exclude each other, so the stuck select only
opens the later arms of the chain while a field fails. The one later arm that
writes ``sps_poc_type`` is the load from the stored SPS in
``ST_SH_SPS_LOAD``, which requests no field. A field that fails is retired
in the cycle after it is taken, and a field is taken only in the state that
requested it, so ``field_fail`` is never high in ``ST_SH_SPS_LOAD``. The
induction needs four cycles to see this. With ``PROVE_DEPTH`` set to 1, 2 or
3 the same mutant stays unproven and the script fails.

Not covered
-----------

The proof covers the sequencer module alone, for every input sequence. It
does not cover a mutant of another kind (an inverted clock or a lost reset),
which the script does not make.

Survivor 99
-----------

The mutants check on c9c209d, after the sequencer fixes of DR-15 to DR-18,
drew this mutation again as survivor 99, now at line 1133. The sequencer
changed, so both runs were repeated on c9c209d. The proof still closes at
depth 4 (13.1 s), and the select stuck in the logic of ``outcome`` still
fails::

    mutated: field_fail stuck at 0 at pin S of $procmux$15084
      (rtl/etr_sequencer.sv:1133.9-1139.12|rtl/etr_sequencer.sv:1132.7-1884.10),
      in the logic of sps_poc_type
      Of those cells 2347 are proven and 0 are unproven.
    PASS prove_mutant: field_fail stuck at 0 in the logic of sps_poc_type is equivalent to etr_sequencer

      Of those cells 2344 are proven and 3 are unproven.
    FAIL prove_mutant: not proved equivalent

The depth-3 run was not repeated.
