Sequencer: parameter-set, slice-header and status rules
=======================================================

The sequencer of 0679e93 departed from sections 1.2 and 1.3 of the
specification and section 5.1 of the interface document in five ways. The
reference model made the same departures, so the bench passed on them:

- A slice whose slice_type is above 9 was dropped before its PPS was
  looked up, so a CAVLC slice of type 10 or 12 was dropped instead of
  forwarded (check 2 of section 1.3 comes before check 3).
- A PPS with pic_init_qp_minus26 outside -26 to 25 was stored, and one
  with a default reference count minus 1 above 31 was stored with a flag
  that only failed the slices that used the default.
- disable_deblocking_filter_idc above 2 was accepted, and
  modification_of_pic_nums_idc 4 and 5 were accepted with an argument.
- A slice was taken as a picture start only once pic_parameter_set_id
  was read, so a first slice dropped ahead of that field was not an
  insertion point.
- Review case DR-14 no longer held: after the DR-15 change, a status
  packet could follow only a slice, so a stream whose every picture opens
  with a delimiter and is dropped (eight MBAFF frames) gave no status
  packet at all.

Change
------

828c571 mends each cause in ``etr_sequencer`` and in the model
(``model/params.py``, ``model/transcode.py``). slice_type above 9 sets a
flag that check 3 reads after the CAVLC check. The PPS range checks send
the unit to the copy state, so it is forwarded, keeps its entropy flag
cleared and is not stored. The stored PPS word no longer carries the two
default-count flags, and the header step that tested them is gone, which
saves one core cycle a slice. first_mb_in_slice equal to 0 sets the
picture start as soon as it is read.

For DR-14, a packet due at a dropped slice is held where the last unit on
the output is not a slice. It leaves just ahead of the next access unit
delimiter, end of sequence or end of stream unit, or after the next slice,
and a reset or a CTRL write discards it. The sequencer holds back the
waiting unit's header for the length of the packet. Interface 5.1 states
the rule. The bench's NAL order check now allows a status packet after a
unit other than a slice only when a unit of type 9, 10 or 11 follows it.

Tests
-----

``tests/test_headers.py`` (23 model tests with stated expectations) and
new cases in the errors, pps and config runs of ``tests/make_cases.py``
were written from the specification's rules, apart from the RTL. Every
rule case of the model tests failed on the earlier model for its own
reason, and all 137 pytest tests pass on the new one.

The new data on the RTL of 0679e93 and of 828c571, by ``signoff run ...
--only bench``:

=======  ==================================================  ======
Run      0679e93                                             828c571
=======  ==================================================  ======
errors   FAIL, output word 3887 (the CAVLC slice of type 10)  PASS
pps      FAIL, output word 703 (the slice after the PPS with  PASS
         pic_init_qp_minus26 26)
config   FAIL, output word 19523 (no packet ahead of the      PASS
         second delimiter of the MBAFF case)
others   PASS (9 runs)                                        PASS
=======  ==================================================  ======

A run stops telling cases apart after its first mismatch, so each of the
20 new cases was also run alone: all 20 failed on 0679e93 and passed on
828c571. With the old NAL order check, 828c571 failed config with "status
packet after NAL unit type 9, ahead of the first slice of a picture". The
workload gives 97.98 Mbin/s (97.95 before) and the short slices 163.5
cycles (164.5). The three runs take 1,072, 386 and 1,934 us of simulated
time (893, 288 and 1,795 before), and all twelve runs took 28.5 s of CPU
time on a loaded machine.

Not checked
-----------

- No bench case discards a held packet at a core or link reset. The
  bench's model takes the input that survives a link reset as one stream,
  so it cannot predict that case without a change to the run script.
- The bench runs at the default LANES = 2. With LANES = 1, set as the
  default in a scratch copy of 01a3eeb's RTL and built by the bench's own
  Verilator command, errors, pps, config and workload passed. The other
  eight runs were not run at LANES = 1.
