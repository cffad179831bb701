Look-ahead, second revision
===========================

The look-ahead trial (b42b012) ended placement at -0.303 ns after repair
and the clock-tree stage at -0.435 ns. A flow run of d41eaff, whose RTL and
flow settings are those of b42b012, placed the same design at -1.806 ns
before repair and -0.747 ns after it (TNS -151.9 ns) at eight threads, so
placement alone moved the repaired slack of this RTL by 0.44 ns between two
runs. Its placement database was read again with the calibrated parasitics,
and the 1,000 worst endpoints were grouped by start and end register.

Causes
------

Of the 1,000 worst endpoints, 610 ran from the context file's state
registers through the engine into the walk registers (482, -0.597 ns) and
the record queue's words (128, -0.599 ns). On these paths the engine's
compare was done at about 5.2 ns, and ten gates followed it besides the
buffers, where the bin's own selection and the pick need about five. The synthesized netlist showed why: 308 bits of the bin-0 successor
(``result0``) and 180 of the bin-1 successor depended on engine and context
file registers, all of them in the map, the neighbor records, ``count4``
and the block word. Resource sharing in Yosys had merged the shifts and
indexed selects of the two successors that meet at the bin multiplexer and
steered their inputs by the bin, so the bin entered ahead of ``put4``,
``put5``, ``put6`` and ``put64`` instead of at the last gate. The keep
attribute on both successors does not stop that pass. The share pass took
391 s of the 9-minute synthesis.

The look-ahead itself (walk_q to ahead*_q, -0.747 ns) started at the walk
step field on every one of its worst paths. The decode of the 6-bit step
and the buffers of its decoded lines took up to 2.6 ns before the walk step
logic began.

Fix
---

16704bd picks the successor by AND-OR instead of a multiplexer. After it no
bit of either successor depends on the engine, the share pass takes 33 s,
and synthesized area falls by 0.028 mm2 although the record stage adds 35
flip-flops.
The same commit passes each record word through a stage register ahead of
its queue slot, with the queue reading the stage while the write is
pending, and loads the look-ahead registers through a clock gate of their
own so that no hold multiplexer ends the look-ahead.

89de899 keeps the step one-hot in a register beside the step field, loaded
from decodes of both successors' steps ahead of the bin pick, and the walk
step branches on it. An assertion holds it to the step field and was seen
to fail on a copy that loads the bin-0 decode only::

    %Error: etr_bin_control.sv:2379: Assertion failed in
    hibbing_etr_tb.dut.u_bin_decoder.u_control: etr_bin_control: one-hot
    step 1000000 for step 23

Both commits keep one bin a cycle and the cycle counts: the bench passed
15 of 15 with ``bench_mbin_per_s=97.95`` and ``bench_slice_cycles=164.5``
on each, as on d41eaff. The engine was also given LPS offsets formed beside
the compare, but run 1 read its offset endpoints at +0.495 ns, so that
change was dropped before it ran.

Results
-------

Runs 1 and 2 ran ``make place NUM_CORES=4`` and then ``make grt
NUM_CORES=4`` in a work area of their own. The placement report of run 2
reads as follows::

    placed cells            85463
    placed slow_wns_ns      -0.757
    placed slow_tns_ns      -80.359
    repaired slow_wns_ns    -0.248
    repaired slow_tns_ns    -0.487
    repaired fast_hold_ns   -0.212

The table compares the stages of the three revisions. Slack is setup at
the slow corner, placement figures are before and after the stage's
repair, and the global-route figure was read from the global-route
database with the calibrated parasitics.

===========================  ================  ================  ================  ================
Item                         b42b012 (trial)   d41eaff           16704bd (run 1)   89de899 (run 2)
===========================  ================  ================  ================  ================
Placed WNS / TNS (ns)        -1.318 / -516.6   -1.806 / -439.8   -1.193 / -30.5    -0.757 / -80.4
Repaired WNS / TNS (ns)      -0.303 / -63.0    -0.747 / -151.9   -0.375 / -0.88    -0.248 / -0.49
Clock-tree stage WNS (ns)    -0.435            not run           -0.483            -0.305
Global route WNS / TNS (ns)  not read          not run           -0.957 / -95.0    -0.962 / -129.4
Cell area after repair       1.231 mm2         1.235 mm2         1.222 mm2         1.210 mm2
===========================  ================  ================  ================  ================

The next table gives the worst slack (ns) of each loop family after the
placement stage's repair.

==============================================  =========  =========  =========
Family                                          d41eaff    run 1      run 2
==============================================  =========  =========  =========
Bin to walk registers                           -0.597     +0.107     -0.009
Bin to record queue words (stage from run 1)    -0.599     +0.244     +0.648
Look-ahead (walk_q to ahead*_q)                 -0.747     -0.011     +0.046
Engine offset (offset_q)                        -0.377     +0.495     +0.050
Bit buffer (bits)                               -0.149     +0.016     +0.166
Context read (ahead_bin_q to state and table)   +0.707     +0.067     +0.159
One-hot step register                           none       none       +0.075
==============================================  =========  =========  =========

The worst endpoint of runs 1 and 2 is outside the loop:
``u_sequencer.u_status.config_packets[31]``, the 32-bit status counter,
whose ripple increment reads -0.375 ns and -0.248 ns. It was not among the
1,000 worst endpoints of the d41eaff run, which reach +0.448 ns. At the
clock-tree stage of run 1 it stayed the worst endpoint (-0.483 ns, 15
endpoints left), and at global route it read
-0.957 ns, ahead of the CAVLC dispatch (-0.769 ns), the context store
addresses (-0.710 ns), the CAVLC header (-0.549 ns) and the loop's bit
buffer and look-ahead (-0.486 ns and -0.483 ns). Run 2's clock-tree stage
ended at -0.305 ns on the same counter (8 endpoints left). Its global route
read -0.962 ns at the core bridge's ``busy`` to ``obuf_write_gray``, then
the context store addresses (-0.959 ns) and the status counter
(-0.686 ns). The loop read -0.509 ns from the bin to the walk registers
(229 endpoints), -0.448 ns into the bit buffer, -0.438 ns into the engine
offset and -0.379 ns on the look-ahead. Both global routes ended with no
overflow, with 7,322,997 um and 7,072,070 um of wire, and hold repaired to
+0.050 ns.

The loop is not closed with margin in the flow. Its endpoints end just
above zero after repair, which is where the placement stage's repair stops
(``ETR_PLACE_SETUP_MARGIN`` 0.05 ns). A probe repaired run 2's placed
database again in an OpenROAD session of its own with ``repair_timing
-setup -setup_margin 0.30`` and no legalization after it. It resized 100
cells, inserted 51 buffers and swapped pins on 42, and lifted every loop
family to +0.309 ns or better, as the table below gives. Only the status
counter stayed short, at -0.187 ns.

==============================================  =========
Family after the probe                          Slack
==============================================  =========
Look-ahead (walk_q to ahead*_q)                 +0.309
One-hot step register                           +0.311
Context read (ahead_bin_q to state and table)   +0.332
Bin to walk registers                           +0.347
Engine offset (offset_q)                        +0.379
Bit buffer (bits)                               +0.384
==============================================  =========

Run 3 placed 89de899 again in the flow with the same margin given on the
command line (``make place NUM_CORES=4 ETR_PLACE_SETUP_MARGIN=0.30``, then
``make grt``), with legalization and padding as usual. The flow settings
were not changed. Global placement gave exactly run 2's figures, and after
repair the loop read +0.236 ns from the bin to the walk registers (327
endpoints), +0.291 ns on the look-ahead, +0.320 ns at the one-hot step,
+0.332 ns on the context read, +0.381 ns into the engine offset and
+0.384 ns into the bit buffer. The status counter stayed at -0.253 ns, the
clock-tree stage ended at -0.305 ns on it, and cell area rose by 722 um2.
At global route the margin did not carry through: the loop read -0.488 ns
on the look-ahead, -0.413 ns from the bin to the walk registers and
-0.408 ns into the bit buffer, against -0.379, -0.509 and -0.448 ns for
run 2, and the design's worst was -1.211 ns from the sequencer's state to
the front end's window.

On run 2 the bin is ready at about 5.6 ns, and its fan-out to the walk,
one-hot and record registers takes nine buffer levels (1.8 ns) before the
two gates of the pick. That tree, and the walk registers' spread over the
loop box, are the next cause to work on for the global route, where the
loop reads -0.38 to -0.51 ns on run 2.

Not checked
-----------

pytest was not run, since the reference model is unchanged. Coverage,
mutants, equivalence and every stage past global route were not run. The
placement repair margin in the flow settings was left at 0.05 ns, and run 3
is the only flow run with 0.30 ns. Why the global route reads the loop
0.4 to 0.8 ns below the placement estimate was not traced.
