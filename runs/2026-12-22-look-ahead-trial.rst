Look-ahead trial to global route
================================

The flow of b42b012 was run from synthesis to global route at eight
threads (``make grt NUM_CORES=8``) in a work area of its own. The commit
holds the bin loop look-ahead in the walk control, the clock-tree structure
of run clock-trunk, the SRAM pin buffers and hold repair of run sram-pins,
and the ECO stage's corner procedures. Placement is timed with the
calibrated parasitics of run parasitics-correlation.

The placement report reads as follows::

    placed cells            87149
    placed slow_wns_ns      -1.318
    placed slow_tns_ns      -516.580
    repaired slow_wns_ns    -0.303
    repaired slow_tns_ns    -63.014
    repaired fast_hold_ns   -0.191

The table compares the placement stage after repair with the placement
run of cd1f28e, which had the same calibrated parasitics and the old
look-ahead.

=========================  ==================  ==================
Item                       cd1f28e             b42b012
=========================  ==================  ==================
Setup WNS after repair     -1.011 ns           -0.303 ns
Setup TNS after repair     -183.9 ns           -63.0 ns
Clock-tree stage setup     not run             -0.435 ns
Cell area after repair     1.244 mm2           1.231 mm2
=========================  ==================  ==================

The clock-tree stage's setup repair ended at -0.435 ns (TNS -11.0 ns) with
u_bin_decoder.u_fifo.word_q[2][14] as its worst endpoint, and global
routing ended with no overflow on Metal2. The placement stage's slack is
still short of the +0.25 ns that closure asks of it, so the look-ahead
change alone does not give the bin loop its margin.

Not checked
-----------

The global-route slack, the worst placed paths by group and the total
overflow line were not read, and the run went no further than global
route. No sign-off item was run on it.
