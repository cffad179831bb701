Mutant survivor 28: inverted clock at one context entry
=======================================================

The mutants check reported survivor 28 with no proof::

    28,all,survived,,rtl/etr_clock_gate.sv:13: ... clk inverted at pin CLK of
    u_bin_decoder.u_ctx_file.g_entry[254].u_gate.u_cell

The gate of one context register entry then opens on the falling edge of
``core_clk`` instead of the rising one.

The entry and its use
---------------------

Entry 254 lies in the coeff_abs_level_minus1 bank, which starts at entry
238, so its bank index is 16. The bin decoder addresses that bank with
1 + ctxBlockCatOffset + ctxIdxInc, and index 16 is ctxBlockCat 1
(Intra16x16ACLevel) with ctxIdxInc 5. The entry is loaded from context store
word 121 and holds ctxIdx 242. It is used by every prefix bin after the
first of a level in an Intra16x16 AC block before any level above 1 has been
decoded in that block, in frame and field slices alike.

The reference model was run on the input of each bench run and counted the
decisions on ctxIdx 242. The counts are listed below.

============  =================  ====================================
Run           Decisions on 242   Directly after a decision on 242
============  =================  ====================================
records       63                 39
fields        17                 4
workload      0                  0
slices        0                  0
============  =================  ====================================

The records run therefore reads the entry 63 times, and 39 of those reads
directly follow a decision that wrote it. It passed with the mutant in the
last mutant run::

    test records: 2336 script entries, 2461 output words to compare, ...
    BENCH PASS

Why no test catches it
----------------------

The entry is written from ``forward_q`` or from the load lanes, and both come
from rising-edge registers, so the value at the falling edge equals the
value at the next rising edge. The mutant thus writes the same value half a
cycle early. A read in that half cycle is captured at the next rising edge.
In that cycle ``pending_q`` is set for this entry, so the pending-write
bypass returns ``forward_q`` in the original and in the mutant alike. Load
writes happen while the register file is loaded at slice start, when the
bin decoder waits on its first header element and reads no level context. A
core reset that falls into the half cycle can leave the entry different, but
every entry is loaded again at the next slice start before it is read. No
output changes in any cycle, so no bench run can fail on this mutant, and no
test was added for it.

Proof
-----

``scripts/prove_entry_clock.sh`` proves this for ``etr_bin_ctx_file``. It
makes a copy with the gate clock of one entry inverted, models the kit's
gate as a latch that is open while its clock is low, turns both clock edges
into logic with ``clk2fflogic``, and has ABC prove with ``&scorr`` and
``pdr`` that no output of the two copies differs in any step. The inputs
change only at rising edges and the reset is applied at a rising edge. The
candidates are held to what the bin decoder guarantees: each lies inside its
bank, the two never read one residual bank at two indices, and no
level-bank candidate is read while the file loads. These guarantees are
read from ``etr_bin_control``, not proved. Inverting the clock of the
candidate registers instead must fail, and does. The runs are listed below.

==========================================  =======================================
Command                                     Result
==========================================  =======================================
``scripts/prove_entry_clock.sh``            property proved in 2.7 s (entry 254)
``scripts/prove_entry_clock.sh 297``        property proved
``scripts/prove_entry_clock.sh candidate``  counterexample in frame 4, fails
``scripts/prove_entry_clock.sh 10``         not proved, fails
==========================================  =======================================

Entry 10 is a header context, which the candidate of the first element of a
slice can read while the file loads. That case lies outside the guarantees
above, so the proof says nothing about header entries.

Not covered
-----------

The guarantees of the bin decoder are taken from reading its control, and a
core reset between two rising edges is argued above, not proved.

Survivor 29
-----------

The mutants check on c9c209d, after the sequencer fixes of DR-15 to DR-18,
drew this mutation again as survivor 29. The context file has changed only
in a comment since the proof above, and both runs were repeated on c9c209d::

    Property proved.  Time =     2.37 sec
    PASS prove_entry_clock: the inverted gate clock of context entry 254 changes no output of etr_bin_ctx_file

    Output 0 of miter ".../miter" was asserted in frame 4.  Time =     0.12 sec
    FAIL prove_entry_clock: not proved (see .../prove_entry_clock/candidate/proof.log)

The second line pair is ``scripts/prove_entry_clock.sh candidate``, which
must fail. The candidate functions of ``etr_bin_control`` were rewritten
after this record, and the guarantees that the miter assumes were not read
again against them.
