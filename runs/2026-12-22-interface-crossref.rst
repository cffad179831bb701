Interface rules against the testbench
=====================================

The interface document was read rule by rule against the testbench, the
stream generator and the reference model, and the bench was run once on
d41eaff to see what the reset and back-pressure runs actually reach::

    signoff run signoff/hibbing_etr.toml --only bench -j 1 -v --out build/bench_intf

    PASS  bench        15 of 15 items passed, 202 s
    figures: bench_mbin_per_s=97.95 bench_min_mbin_per_s=89.46 ...

Lines from the resets run::

    link release: word offered from the first link edge, taken at edge 22
    link reset: 299 words of the interrupted segment taken, output held
    core reset: 697 words of the interrupted segment taken, output held
    core release: word offered from the first link edge, taken at edge 18
    core reset: 24 words of the interrupted segment taken, output held
    core release: word offered from the first link edge, taken at edge 18
    core reset: 499 words of the interrupted segment taken, output held
    core release: word offered from the first link edge, taken at edge 17
    both reset: 599 words of the interrupted segment taken, output held
    core release: word offered from the first link edge, taken at edge 18
    output words given in the first link cycles of a core reset: 9

Findings
--------

The three core resets alone gave nine output words in the bench's window of
three link edges, three each. The RTL closes the ports at the third link
edge after ``core_rst_n`` falls, and a word is still transferred on that
edge, so three transfers take place, or four when the synchronizer resolves
late. The document said two and three, and now says three and four.

The first transfer after a core release came at edges 17 and 18, which the
document gave as "about the 18th". From the reset bridge it is the fifth
link edge after the 18th core edge that follows the release, which is the
17th to 19th at the specified periods. The document now gives that range,
the link case as the 22nd edge exactly, and the end of the core flush as 27
to 30 core cycles.

Outcomes that were missing were added: a counter clear in one entry of a
packet takes effect even when a later entry writes CTRL without it (the
sequencer's pending clear is sticky, as is the model's), a link reset keeps
the interval count, the state left by NAL units in flight at a link reset is
free, a link reset on a transfer edge is free, and the bitstream buffers and
context stores never read and write one address.

The cross-reference table in section 8 of the interface document lists the
run and the failing check of every rule. The rules without a run or without
a failing check are marked there.

Not checked
-----------

The bench does not show that the held output of a link reset had reached
the output buffer, nor that ``in_ready`` fell on a full input buffer in the
reset run (299 of 300 and 799 of 800 words were taken). In the records and
config runs 32,145 and 23,343 random words were offered while ``in_ready``
was low, so back-pressure was reached there. The limits run is in the bench
but not in the run list of the specification. The mutants and gate-level
checks were not run.
