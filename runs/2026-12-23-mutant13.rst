Mutant survivor 13: byte carry of slices_forwarded
==================================================

The mutants check on main (914e134) passed its bars with two survivors::

    survivor 13 (all): rtl/etr_seq_status.sv:147: u_sequencer.u_status.forwarded_ones_q[0] stuck at 1
      in 'lower & (&(value[8 * (i / 8) +: 8] | ~((8'd1 << (i % 8)) - 8'd1)))', in the logic of
      u_sequencer.u_status.slices_forwarded
    survivor 98 (control): rtl/etr_sequencer.sv:1133: u_sequencer.field_fail stuck at 0 as the
      condition of 'if (nal_kind == KIND_SLICE) begin', in the logic of u_sequencer.sps_poc_type

Survivor 98 is the mutation that ``scripts/prove_mutant.sh`` proves
equivalent (record "Mutant survivor 98: equivalence proof of the
sequencer"). It was not looked at again here.

Cause
-----

``forwarded_ones_q[0]`` is the registered flag that the low byte of
``slices_forwarded`` is all ones. It enables the toggle of every bit above
the low byte. The report names the expression but not the bit. No status
packet of any run counted more than three forwarded slices, so no count in
the second byte was ever read.

The mutation was first taken to sit in the carry into the third byte, which
first shows at 65,281 forwarded slices. A trial extended the limits run by
65,536 forwarded slices with status at 65,280, 65,281 and 65,536, and gave
the bench a repeat command so that the data fit its arrays. It caught the
mutant, but the limits run took 1,763,507 core cycles and 31.1 s, and the
bench reported::

    PASS  bench        16 of 16 items passed, 233 s
            note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow

The mutant's run of that trial already failed at the first status packet::

    ERROR 14641147.8 ns: output word 132663 is 030001fd, expected 030000ff

This is a count of 0x0001FD00 where 0x0000FF00 (65,280) is expected. A
Python copy of ``increment_by_bytes`` gives exactly that count, and 0x1FF01
and 0x20000 at the two later packets as the mutant did, only with the flag
stuck in the toggle of bit 9. The first wrong count is then 257 (0x301
against 0x101). The trial was not committed.

Fix
---

The limits run ends with the CAVLC parameter sets of ``frame_cavlc``, a
configuration packet with CTRL 3 and STATUS_INTERVAL 256, and forwarded
slices of a one-byte header, with STATUS_INTERVAL written again so that
status follows 256, 257 and 512 slices after the clear. These counts are
the first carry into the second byte, the count after it (bit 8 set, low
byte not all ones) and the carry into bit 9. ``tests/make_cases.py`` exits
unless the model gives these counts, with config_packets at 1, 2 and 3 and
every other slice counter at 0. The bench and its data format are
unchanged::

    limits: 2517 words in, 3159 words out, 32896 bins, 0 status exceptions

The limits run grew from 59,214 to 72,799 core cycles.

Results
-------

The runs below were made with ``-j 2``. Before is a checkout of 914e134.
The mutants check after the fix ran on 440e1ad, and the other runs on
214eca7, which changes only the test generator's SPS helper and regenerates
the same data. Times are wall clock on a shared machine, so they vary with
its load.

=========================================================  ===========================================  ======
Run                                                        Result                                       Time
=========================================================  ===========================================  ======
``signoff run ... --only mutants`` (before)                pass, survivors 13 and 98                    471 s
``signoff run ... --only mutants``, 65,536-slice trial     pass, survivor 98, 13 caught                 702 s
``signoff run ... --only mutants`` (after)                 pass, survivor 98, 13 caught (test=limits)   486 s
``signoff run ... --only design,bench,coverage`` (before)  design, bench 16 of 16, coverage pass        289 s
``signoff run ... --only lock,design,bench,coverage``      lock, design, bench 16 of 16, coverage pass  301 s
``python3 -m pytest -q tests``                             85 passed                                    47 s
=========================================================  ===========================================  ======

Lines from the reports after the fix::

    PASS  mutants      2 of 2 items passed, 486 s
            note: survivor 98 (control): rtl/etr_sequencer.sv:1133: u_sequencer.field_fail stuck at 0 ...
    13,all,caught,test=limits,"rtl/etr_seq_status.sv:147: u_sequencer.u_status.forwarded_ones_q[0] stuck at 1 ..."
    ERROR 551386.4 ns: output word 2630 is 03010000, expected 01010000

The error line is the status packet after 257 slices, which reads 0x301.
The mutants check gave the figures below. In each draw one mutant proved
equivalent was replaced.

========  ======================================  ======================================
Bar       Before (914e134)                        After (440e1ad)
========  ======================================  ======================================
all       29 of 30 caught (96.7%), survivor 13    30 of 30 caught (100%)
control   19 of 20 caught (95%), survivor 98      19 of 20 caught (95%), survivor 98
========  ======================================  ======================================

The bench and coverage figures are listed below.

==========================  ================  ================
Figure                      Before (914e134)  After (214eca7)
==========================  ================  ================
rtl_simulation_s            23.6              26.7
limits run, processor time  1.15 s            1.91 s
limits run, core cycles     59,214            72,799
lines_percent               97.30             97.30
branches_percent            95.80             95.85
==========================  ================  ================

Not checked
-----------

The Python copy of the counter shows the run catching the flag stuck at 0
or 1 in the toggles of bits 8 and 9. Stuck in the toggles of bits 10 to 15
it first shows between 769 and 32,768 slices, and in the carry into the
third byte from 65,281 slices, which no run reaches. The byte carries of
slices_transcoded, slices_truncated and config_packets are read at no count
past 255 in any run. slices_dropped reaches 640 in the configuration run.
The change was not run in gatesim.
