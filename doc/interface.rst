..
   ========================================================================
   interface.rst
   Ports, stream format, packets and registers
   ========================================================================

######################
Hibbing-ETR Interface
######################

Hibbing-ETR takes an H.264 Annex B byte stream on a 32-bit input link and
returns the transcoded stream on a 32-bit output link. Both links run on
``link_clk`` with valid/ready handshakes. The block is configured by
configuration packets carried in the input stream, and reports its counters
in status packets carried in the output stream. It has no other register
access. The function is specified in the specification document.


1 Ports
=======

The ports of ``hibbing_etr`` are listed below. The block has one parameter,
``LANES``, which is 2 and is not changed at the chip.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 20 46

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 120 MHz
   * - ``link_clk``
     - in
     - 1
     -
     - link clock, 81 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core-domain reset, active low
   * - ``link_rst_n``
     - in
     - 1
     - asynchronous
     - link-domain reset, active low
   * - ``in_data``
     - in
     - 32
     - ``link_clk``
     - input stream word
   * - ``in_valid``
     - in
     - 1
     - ``link_clk``
     - ``in_data`` holds a word
   * - ``in_ready``
     - out
     - 1
     - ``link_clk``
     - the block takes a word
   * - ``out_data``
     - out
     - 32
     - ``link_clk``
     - output stream word
   * - ``out_valid``
     - out
     - 1
     - ``link_clk``
     - ``out_data`` holds a word
   * - ``out_ready``
     - in
     - 1
     - ``link_clk``
     - the receiver takes a word
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - chain clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain clock
     - scan chain outputs

``in_ready``, ``out_data`` and ``out_valid`` are driven straight from
flip-flops.


2 Link protocol
===============

A word is transferred on a rising edge of ``link_clk`` at which valid and
ready are both high. Nothing else is a transfer.

On the input link the block samples ``in_data`` only in a transfer. The
sender may raise, hold or drop ``in_valid`` and change ``in_data`` at any
edge, and a word offered while ``in_ready`` is low is simply not taken.
``in_ready`` is a flip-flop. It is high when the link domain is neither in
reset nor on hold for the core's reset (section 7) and the input buffer
has a free word. It never depends on ``in_valid`` in the same cycle.

On the output link ``out_valid`` does not depend on ``out_ready``. Once
``out_valid`` is high, it stays high and ``out_data`` stays unchanged until
the word is transferred, unless a reset closes the port (section 7). The
receiver may hold ``out_ready`` low for any time. The block then holds its
output and, when its buffers are full, drops ``in_ready``. No word is lost
or repeated by back-pressure.

Each word carries four stream bytes. The first byte of the stream in the
word is in bits 31:24 and the last in bits 7:0.


3 Stream format
===============

3.1 Input
---------

The input is an Annex B byte stream (ITU-T H.264, Annex B) packed four
bytes to a word. Start codes may begin at any byte of a word. A start code
is 00 00 01 with any number of zero bytes before it, and zero bytes before
a start code are never part of a NAL unit. Bytes before the first start
code are discarded, and a NAL unit without any byte is discarded too. A NAL
unit ends before the first three-byte sequence 00 00 00 or 00 00 01 within
it, as Annex B states. After 00 00 00 the bytes up to the next start code
are discarded, so a corrupt stream loses them rather than having them
taken as content. Emulation prevention bytes are removed before parsing.

The end of a NAL unit is known only when the next start code arrives. The
last NAL unit of a stream therefore stays in the block until a start code
follows it, and a stream must end with 00 00 00 01 to be output completely.

3.2 Output
----------

The output is an Annex B byte stream with the same packing. Every output NAL
unit begins on a word boundary with the word 00 00 00 01, followed by its
header byte in bits 31:24 of the next word. The payload carries emulation
prevention bytes wherever ITU-T H.264 (clause 7.4.1) requires them. If the
last payload byte would be 0x00, a byte 0x03 is appended. The last word of
every NAL unit is padded with zero bytes, which Annex B permits as
trailing_zero_8bits, so the next start code again begins a word.

A forwarded NAL unit leaves with the bytes it arrived with, except that the
zero bytes around it are replaced by this padding. A transcoded slice
leaves as specified in the specification document, section 1.

NAL units leave in the order in which they arrived, with dropped slices and
configuration packets removed and status packets inserted (section 5).


4 Configuration
===============

4.1 Configuration packets
-------------------------

A configuration packet is a NAL unit of type 24 whose RBSP begins with the
signature 0x48455452 ("HETR"). Its layout, counted in RBSP bytes after the
header byte, is listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bytes
     - Field
     - Content
   * - 0 to 3
     - signature
     - 0x48 0x45 0x54 0x52
   * - 4 to 5
     - length
     - payload length in bytes, most significant byte first
   * - 6 onward
     - entries
     - one entry of 4 bytes for each register write

Each entry is 4 bytes and its fields are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Byte
     - Field
     - Content
   * - 0
     - address
     - register address
   * - 1
     - reserved
     - ignored
   * - 2 to 3
     - value
     - 16-bit value, most significant byte first

The length must be a multiple of 4, at most 512, and no longer than the
rest of the RBSP. A length of 512 is therefore valid and one of 516 or more
is invalid, whatever the unit holds after it. Bytes after the entries, such
as the rbsp_trailing_bits byte 0x80, are ignored. A packet with a valid
length is consumed, not forwarded, and counted in config_packets. Its
entries take effect together when the whole packet has been read, in their
order, so a later write to a register wins, except for a counter clear
(section 6). Writes to an address without a register are ignored.

A type-24 NAL unit without the signature, or with a length field that is
cut short or invalid, is forwarded unchanged, configures nothing and is not
counted. A configuration packet is accepted with any nal_ref_idc, and with
nal_ref_idc 0 it begins with the header byte 0x18.

4.2 Registers
-------------

The registers are listed below with their reset values. They are cleared by
a core reset and kept by a link reset alone. They are written only by
configuration packets and cannot be read.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - Address
     - Name
     - Reset
     - Function
   * - 0x00
     - CTRL
     - 0x0000
     - bit 0 (status_enable) inserts status packets when 1, bit 1 clears
       every counter when written 1 and is not stored, other bits are
       ignored
   * - 0x01
     - STATUS_INTERVAL
     - 0x0001
     - N, the number of insertion points from one status packet to the
       next (section 5.1), 1 to 65535, with 0 acting as 1


5 Status
========

5.1 Position
------------

A status packet never stands ahead of the first VCL NAL unit of a picture
on the output, because ITU-T H.264 (clause 7.4.1.2.3) forbids NAL unit
types 20 to 31 there. Every slice that leaves the block, transcoded,
truncated or forwarded, is an insertion point, and a packet due there
follows it. Data partitions and extension slices (types 2 to 4, 20 and 21)
are not slices for this rule.

A dropped slice is an insertion point when no slice of its picture has left
the block so far. A picture begins at a slice with first_mb_in_slice equal
to 0, which is its first slice in decoding order in the High profile. This
holds for a slice dropped before its pic_parameter_set_id is read, once
first_mb_in_slice has been read. Where a packet falls due at a dropped
slice, one of two cases applies:

* The last NAL unit on the output, status packets aside, is a slice. The
  packet takes the place of the dropped slice.
* Any other unit is the last on the output, or nothing has left since a
  core or link reset. The packet is held, because the next slice to leave
  could begin a picture in the same access unit.

A held packet leaves just ahead of the next access unit delimiter, end of
sequence or end of stream NAL unit (types 9 to 11) that leaves the block,
or just after the next slice that leaves, whichever comes first. At most one
packet is held, and a packet that falls due while one is held joins it. The
counters are read as the packet leaves. A core or link reset, or a write to
CTRL, discards a held packet. Consumed configuration packets and discarded
empty units do not reach the output and change nothing.

While status_enable is 1, every insertion point advances an interval count.
A status packet falls due at the insertion point at which the count reaches
or passes N, and the count then starts again from 0. A lowered N therefore
takes effect at the next insertion point. A slice that leaves while a packet
is held advances the count as usual, and one packet follows it. Every write
to CTRL restarts the count from 0. While status_enable is 0 the count is
held at 0 and no status packet is inserted.

Every write to CTRL also sets status_enable from bit 0, so a packet that
clears the counters with bit 1 must carry bit 0 as well to keep status
packets enabled.

5.2 Content
-----------

A status packet is a NAL unit with header byte 0x19 (nal_ref_idc 0,
nal_unit_type 25). H.264 leaves type 25 unspecified, so receivers ignore
it. Its RBSP is listed below, before emulation prevention.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Bytes
     - Field
     - Content
   * - 0 to 3
     - signature
     - 0x48 0x45 0x54 0x52
   * - 4 to 5
     - length
     - 24 (0x00 0x18)
   * - 6 to 9
     - slices_transcoded
     - 32 bits, most significant byte first
   * - 10 to 13
     - slices_forwarded
     - as above
   * - 14 to 17
     - slices_dropped
     - as above
   * - 18 to 21
     - slices_truncated
     - as above
   * - 22 to 25
     - config_packets
     - as above
   * - 26 to 29
     - bins_decoded
     - as above
   * - 30
     - rbsp_trailing_bits
     - 0x80

The counters are taken when the packet is inserted, and include the slice
after which it stands. The packet is written with emulation prevention, so
it can be longer than the 36 bytes of start code, header and RBSP.

5.3 Counters
------------

The counters are listed below. Each is 32 bits wide and wraps. Every slice
is counted in exactly one of the four slice counters. All counters are
cleared by a core reset and by writing 1 to CTRL bit 1, and are kept by a
link reset alone.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Counter
     - Counts
   * - slices_transcoded
     - CABAC slices transcoded completely
   * - slices_forwarded
     - CAVLC slices forwarded unchanged
   * - slices_dropped
     - slices removed as a whole NAL unit (specification, sections 1.3
       and 1.4), including CABAC slices closed before their first complete
       macroblock
   * - slices_truncated
     - CABAC slices closed after their last complete macroblock, with at
       least one macroblock on the output (specification, section 1.4)
   * - config_packets
     - configuration packets consumed, including one that clears the
       counters
   * - bins_decoded
     - CABAC bins decoded, including those of a discarded incomplete
       macroblock and the bin during which the decoder runs out of the NAL
       unit, low 32 bits


6 Ordering on shared resources
==============================

Where two requests can meet on one resource, the outcome is listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Configuration packet after a slice
     - The packet takes effect at the NAL unit boundary at which it
       arrives. The slice before it, and a status packet inserted after
       that slice, use the previous values. Every NAL unit after it uses
       the new ones.
   * - Configuration packet that clears the counters
     - The counters are cleared and the packet is then counted, so
       config_packets reads 1 and every other counter 0 afterwards.
   * - Status packet under back-pressure
     - The status packet waits in stream order like any other NAL unit,
       and holds the counter values of the unit boundary at which it is
       placed (section 5.1). Back-pressure neither skips nor merges status
       packets.
   * - Parameter sets and the top-neighbor row in ``u_nbr0`` to ``u_nbr2``
     - The sequencer reads and writes parameter sets only between slices,
       and the bin decoder uses the row only during a slice. The stream
       order decides, so the two never meet.
   * - SPS or PPS that replaces a stored one with the same id
     - It is stored when it arrives. Slices before it use the old set and
       slices after it the new one.
   * - Record buffer write port
     - The sequencer writes between slices and the bin decoder during a
       slice, so the order is that of the stream.
   * - Record buffer read and write at one address
     - Never occur, because only free words are written and only committed
       words are read.
   * - Bitstream buffer or context store read and write at one address
     - Never occur. A bitstream buffer is written only where the
       synchronized read pointer shows a free word and read only where the
       synchronized write pointer shows a written one. A context store is
       loaded only after its fill has ended.
   * - Link reset asserted at a rising ``link_clk`` edge
     - The order is free. The transfer on that edge may or may not take
       place. A word taken on the input is discarded with the input buffer,
       and a word given on the output is a whole word from before the
       reset.
   * - Two writes to one register in one packet
     - The later entry wins. A counter clear (CTRL bit 1) in any entry takes
       effect, even when a later entry writes CTRL without it.
   * - Configuration packet that sets status_enable or STATUS_INTERVAL
     - The new values apply from the next insertion point after the
       packet. A write to CTRL restarts the interval count, and a write to
       STATUS_INTERVAL alone keeps it.


7 Resets
========

7.1 Reset of both domains
-------------------------

Both resets are asynchronous and active low, and may be asserted and
released in any order. While ``link_rst_n`` is low, ``in_ready`` and
``out_valid`` are low and no transfer takes place. After both domains have
been released, every register has its reset value, no parameter set is
stored, both buffers are empty and the counters are zero. Each domain opens
2 + 16 cycles of its own clock after its release, plus the other domain's
synchronizer delay.

7.2 Link reset alone
--------------------

A link reset while the core runs has the following effects:

* ``in_ready`` and ``out_valid`` go low at once, asynchronously.
* Every word in the input and output buffers is discarded.
* The core drops the NAL unit in progress from the front end to the
  packer.
* Configuration, the interval count, parameter sets and counters are kept.

The front end then discards the input up to the next start code, so the
output restarts with a whole NAL unit and contains no word from before the
reset. A NAL unit whose start code arrived before the reset never reaches
the output, even in part. A configuration packet cut off by the reset
configures nothing, because its entries take effect only when the whole
packet has been read. For the NAL units that were in the block when the
reset hit, the order is free. Depending on how far each had been processed,
it may or may not have been counted, advanced the interval count or marked
its picture as having a slice on the output (section 5.1). A configuration
packet that had arrived whole either took effect whole and was counted, or
configured nothing.

7.3 Core reset alone
--------------------

A core reset while the link runs has the following effects:

* The core is reset at once, asynchronously.
* ``in_ready`` and ``out_valid`` go low at the third rising ``link_clk``
  edge after ``core_rst_n`` falls, or at the fourth when the synchronizer
  resolves late.
* Every word in the input and output buffers is discarded.
* Configuration returns to its reset values, every stored parameter set is
  cleared and the counters are zero.

The link ports reach the core's reset only through the synchronizer, so up
to three (at worst four) transfers can still take place on each link after
``core_rst_n`` falls, on the edges up to the one at which the ports close. A
word taken on the input in that window is discarded with the input buffer,
like every word that was already there. A word given on the output in that
window is a whole word of the stream from before the reset. Because no
parameter set is stored afterwards, every slice is dropped and counted until
its PPS and the SPS that PPS names arrive again, so a CABAC slice is never
forwarded to a receiver that decodes only CAVLC.

7.4 First cycle after a release
-------------------------------

The ports stay closed for a fixed time after a release, so a word offered
on the input in the first cycle after a release is not taken in that cycle.
It is taken when ``in_ready`` rises, if the sender still offers it. The
first edge at which a word can be taken is listed below at the specified
clock periods (``core_clk`` 8.333 ns, ``link_clk`` 12.345 ns), counting
rising ``link_clk`` edges from the first one after the release.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Event
     - Mechanism
     - First transfer
   * - ``link_rst_n`` rises
     - release at the 2nd edge, 16 busy cycles, 2 settle cycles, port
       register
     - 22nd edge, with ``in_ready`` high from the 21st
   * - ``core_rst_n`` rises
     - release at the 2nd core edge and 16 busy core cycles, which end
       141.7 to 150 ns after the release, then 2 link synchronizer edges,
       2 settle cycles and the port register
     - 17th to 19th edge, depending on the phase of the clocks, and one
       edge later when the synchronizer resolves late

When both domains are released, the later of the two applies. ``out_valid``
opens at the same edge as ``in_ready``, and rises when the first word of the
new output is ready. The core flush after a link reset ends 27 to 30 core
cycles after the release of ``link_rst_n``, before the first word can be
taken.


8 Testbench cross-reference
===========================

The rules that verification needs are listed below with the testbench runs
that exercise them and the check that fails when a rule is broken, named by
the start of its failure message.

.. list-table::
   :header-rows: 1
   :widths: 38 26 36

   * - Rule (section)
     - Run
     - Testbench check
   * - Transfers on valid and ready, back to back at the full rate, no
       word lost or repeated, byte order in a word (2)
     - every run, at the full rate in workload and short
     - output word comparison ("output word ... expected", "extra output
       word")
   * - ``in_data`` sampled only in a transfer, random ``in_data`` while
       ``in_valid`` is low (2)
     - fields, slices, records, errors, foreign, pps, resets, config,
       limits
     - output word comparison
   * - A word offered while ``in_ready`` is low is not taken (2)
     - records, config, with a random word offered in place of the next
       one while ``in_ready`` is low
     - output word comparison
   * - ``in_valid`` dropped before its word is taken (2)
     - records, config, with a word that was offered and not taken
       withdrawn in a quarter of the following cycles
     - output word comparison
   * - ``in_ready`` high whenever the input buffer has a free word and the
       link domain is neither in reset nor on hold (2)
     - config, with the output held and a word offered in every cycle until
       ``in_ready`` stays low for 256 link cycles
     - "in_ready stayed low after", which needs 512 words taken by then. The
       bound is one-sided, because the words that the core read in the
       meantime (184 in the config run) cannot be seen at the ports. A
       shortfall of up to that many free words passes, and elsewhere only a
       stall of 20,000 link cycles fails ("no transfer for")
   * - Port signals from flip-flops, ``in_ready`` independent of
       ``in_valid``, ``out_valid`` independent of ``out_ready`` (1, 2)
     - every run
     - "changed between rising link_clk edges", since ``in_ready``,
       ``out_valid`` and ``out_data`` may change only at a rising
       ``link_clk`` edge or when ``link_rst_n`` falls, and the bench changes
       its inputs at falling edges
   * - ``out_valid`` and ``out_data`` held until the word is taken (2)
     - every run except workload and short, and the held output of resets
       and config
     - "out_valid dropped before output word", "out_data changed from"
   * - Start codes at any byte of a word, zero to four zero bytes before
       00 00 01, emulation prevention removed (3.1)
     - every run, three-byte start codes in limits
     - output word comparison
   * - Five or more zero bytes before a start code (3.1)
     - foreign, with 5 to 9, 12 and 67 zero bytes ahead of forwarded units,
       a PPS and slices
     - output word comparison
   * - Bytes before the first start code and NAL units without any byte
       discarded (3.1)
     - limits
     - output word comparison
   * - A NAL unit ends at 00 00 00 or 00 00 01 inside it, and the bytes
       after 00 00 00 are discarded (3.1)
     - errors
     - output word comparison
   * - The last NAL unit stays in the block until a start code follows
       (3.1)
     - every run ends with 00 00 00 01
     - stimulus only, not checked
   * - Output NAL units word-aligned, emulation prevention, zero padding,
       forwarded units unchanged, arrival order kept (3.2)
     - every run, NAL types 10, 12, 20, 21, 24 and 25 in foreign
     - output word comparison
   * - Byte 0x03 after a last payload byte 0x00 (3.2)
     - foreign
     - output word comparison
   * - Configuration packet consumed, applied and counted (4.1)
     - errors, foreign, resets, config, limits
     - output word comparison of the status packets
   * - Invalid length forwarded and not counted (not a multiple of 4,
       longer than the RBSP, 516 against 512), type 24 and 25 without the
       signature forwarded (4.1)
     - config, foreign, limits
     - output word comparison
   * - Length 0, payload ending at the last RBSP byte, length field cut
       short, nonzero reserved byte (4.1)
     - config, with units that end after the signature and after the first
       length byte
     - output word comparison of the forwarded units and status packets
   * - Entries take effect only when the whole packet has been read (4.1,
       7.2)
     - resets, with a packet cut off by a link reset
     - output word comparison
   * - Address without a register ignored, packet with nal_ref_idc 3
       (4.1)
     - config
     - output word comparison
   * - Reset values of CTRL and STATUS_INTERVAL (4.2)
     - CTRL in every run without a configuration packet, STATUS_INTERVAL
       in resets after a core reset
     - output word comparison
   * - CTRL bit 1 clears every counter and is not stored, STATUS_INTERVAL
       0 acts as 1 (4.2)
     - config, resets
     - output word comparison
   * - CTRL bits 15 to 2 ignored, STATUS_INTERVAL 65535 (4.2)
     - config, with CTRL written 0xFFFE and then 0xFFFD, and 65535 held for
       three slices before N is lowered to 3
     - output word comparison. STATUS_INTERVAL cannot be read, so 65535 is
       only told apart from values up to 3
   * - Status packets directly after a slice or, when held, directly ahead
       of type 9, 10 or 11, types 20 to 31 never ahead of the first slice of
       a picture (5.1)
     - errors, foreign, resets, config, limits
     - "status packet after NAL unit type", "ahead of the first slice of a
       picture", output word comparison
   * - Transcoded, truncated and forwarded slices as insertion points (5.1)
     - config, truncated slices in errors and limits, forwarded slices in
       errors, foreign and limits
     - output word comparison
   * - Dropped slice as an insertion point while no slice of its picture
       has left (5.1)
     - errors, limits, config
     - "status packets after a dropped slice, case data says", output word
       comparison
   * - A picture begins at first_mb_in_slice 0 of a slice dropped before
       pic_parameter_set_id is parsed (5.1)
     - errors, with the unit 45 88 after a forwarded slice and CABAC slices
       of slice_type 10, 15 and 100 after a transcoded one
     - output word comparison of the status packet in place of each
   * - Status packet held while the last unit on the output is not a slice,
       leaving ahead of the next unit of type 9 to 11 or after the next
       slice, which advances the interval count, and discarded by a CTRL
       write (5.1)
     - config, with eight pictures of MBAFF frame slices after their
       delimiters, alone and after a transcoded IDR picture, errors, with
       two dropped slices after a PPS
     - output word comparison, and "status packet after NAL unit type" when
       a packet that follows neither a slice nor a status packet is not
       followed by type 9, 10 or 11
   * - Interval count reaches N, restarts at a CTRL write, kept at a
       STATUS_INTERVAL write alone, no packet while disabled (5.1)
     - config
     - output word comparison
   * - Interval count passes a lowered N (5.1)
     - config, with N lowered from 4 to 2 alone after three slices
     - output word comparison of the status packet after the next slice
   * - Slices of a stored CAVLC PPS forwarded with slice_type 1, 6, 10 and
       12, and a CABAC slice dropped for disable_deblocking_filter_idc 3, 4,
       7, 8 or 100 or for modification_of_pic_nums_idc 4 or 5, with idc 2 of
       each kept (specification, section 1.3)
     - errors
     - output word comparison
   * - A PPS with pic_init_qp_minus26 of 26 or -27, or a default reference
       count minus 1 of 32 or 34, forwarded with its entropy flag cleared
       and not stored (specification, section 1.2)
     - pps, with each such PPS 0 followed by a B slice that takes both
       default counts from the first PPS 0
     - output word comparison of the slice and of its status packet
   * - Status packet content and counter values at the insertion point
       (5.2)
     - errors, foreign, resets, config, limits
     - output word comparison
   * - Each counter, bins of a discarded macroblock, each slice counted
       once (5.3)
     - slices_forwarded in errors, foreign and limits, slices_dropped in
       errors, resets and limits, slices_truncated in errors and limits, the
       others in every run with status packets
     - output word comparison
   * - Counts past 255 (5.3)
     - limits, with slices_forwarded read at 256, 257, 512, 769 and 1,024
       forwarded slices after a clear, slices_transcoded and
       slices_truncated at 256 and 257, and config_packets at 256, 257 and
       512. No run takes a slice or packet counter past 65,535; the
       counters proof of ``make check-proofs`` shows every bit of every
       counter, as the packet fields read it, equal to a plain 32-bit count
     - output word comparison of the status packets; induction proof of
       ``etr_seq_status`` (``tests/formal/counter_miter.sv``)
   * - Counter wrap at 32 bits (5.3)
     - no run, since 4,294,967,296 slices or bins are out of reach in
       simulation time; the counters proof of ``make check-proofs``
       compares each counter with a 32-bit count that wraps
     - induction proof of ``etr_seq_status``
   * - Configuration packet after a slice, clear then count, status packet
       under back-pressure (6)
     - config
     - output word comparison, "out_data changed from"
   * - SPS or PPS replaced under its id (6)
     - errors and foreign (the sets of other streams under id 0, then the
       first sets again), pps (a PPS sent again unchanged)
     - output word comparison
   * - Shared paths between sequencer and bin decoder (6)
     - every run with CABAC slices
     - output word comparison
   * - Read and write at one address of a two-port macro (6)
     - every run
     - wrapper assertion ("write and read of address"), whose error fails
       the run
   * - Two writes to one register in one packet (6)
     - config
     - output word comparison
   * - Counter clear followed by a CTRL write without it in one packet (6)
     - config, with the entries CTRL 3 and CTRL 1
     - output word comparison of the status packet after the next slice
   * - Link reset asserted at a rising ``link_clk`` edge (6)
     - resets, with the output held and ``out_ready`` high for that edge
       alone
     - "output word ... in the first link cycles of a link reset" against
       the held stream, "no output word offered at the rising edge",
       output word comparison afterwards. Whether the transfer on that edge
       took place is free and not checked
   * - Ports closed while a reset is asserted (7.1)
     - every run (first reset), resets
     - "in_ready high while a reset is asserted", "out_valid high while a
       reset is asserted"
   * - Both resets in any order, and the state after both (7.1)
     - every run (asserted together, core released 5 link edges before
       link), resets (asserted together in mid-traffic, link released 10
       link edges before core)
     - output word comparison, first-word check of section 7.4
   * - One reset asserted while the other is held, a second reset before
       the ports reopen (7.1)
     - resets, with the link then the core asserted and the core then the
       link, each pair released in the order asserted, and a core reset or a
       second link reset asserted after the 11th or the 9th link edge that
       follows a link release
     - "in_ready high while a reset is asserted", output word comparison
       (every sequence with a core reset clears the parameter sets),
       first-word check of section 7.4 counted from the later release
   * - Link reset alone in mid-traffic, with buffers and the NAL unit in
       progress discarded and configuration, parameter sets and counters
       kept (7.2)
     - resets, 300, 40 and 800 link cycles into a segment with the output
       held, and 60 cycles into a configuration packet with the output
       running
     - "in_ready high while a reset is asserted", output word comparison
   * - Interval count kept by a link reset (7.2)
     - resets, with N 2 and the count at 1 when the reset hits
     - output word comparison of the status packet after the first slice
       after the release
   * - Input discarded up to the next start code after a link reset (7.2)
     - resets, with 46 bytes of an interrupted unit, the first 0x0C, fed
       after each single reset ahead of the next start code
     - output word comparison
   * - Core reset alone in mid-traffic, with ports closed from the third
       edge, configuration, parameter sets and counters cleared, and slices
       dropped until their sets arrive again (7.3)
     - resets, 700, 25 and 500 link cycles into a segment with the output
       held
     - "in_ready high while a reset is asserted", output word comparison
   * - Transfers before the ports close after ``core_rst_n`` falls (7.3)
     - resets, with the interrupted word still offered and the output
       ready
     - "output word ... in the first link cycles of a core reset" against
       the held stream, output word comparison for the discarded input
   * - Access in the first cycle after each release, first word taken at
       the edge of section 7.4, ``out_valid`` low until then (7.4)
     - every run (release of ``link_rst_n``), resets (four link, three core
       and one of both domains)
     - "first input word after a ... release taken at link edge",
       "out_valid high after a reset release before in_ready opened"
   * - Scan ports at 0 in functional operation (1)
     - every run ties them to 0
     - stimulus only, not checked
