..
   ========================================================================
   specification.rst
   Hibbing-ETR block specification
   ========================================================================

##########################
Hibbing-ETR Specification
##########################

Hibbing-ETR is the CABAC-to-CAVLC entropy transcoder of the broadcast
bridge chip. It accepts H.264 High-profile slices coded with CABAC and
re-encodes their entropy layer as CAVLC without reconstructing any picture,
so that installed receivers that decode only CAVLC can show streams from
High-profile headends. The decoded video of the output is bit-exact with
that of the input. The block is one hardened level, ``hibbing_etr``,
implemented in IHP SG13G2 for 120 MHz with eight SRAM macros. It was
planned at about 31,000 standard cells, and its synthesized size at RTL
freeze is given in section 10.1. The chip carries one instance.

What is seen at the ports and registers is specified in the interface
document, and the chip-level view in the integration notes.


1 Function
==========

1.1 Transcoded slices
---------------------

A slice is transcoded when its NAL unit is of type 1 or 5, its PPS has
entropy_coding_mode_flag equal to 1, and both that PPS and the SPS it names
are stored and supported. Supported content is High profile, chroma format
4:2:0, bit depth 8, frame or field pictures without MBAFF, at most
120 macroblocks wide and with one slice group. Every slice-data syntax
element is decoded and written again with the CAVLC binarization of
ITU-T H.264 (clause 7.3.4 and clause 9.2). The element values are not
changed, so the decoded pictures stay identical.

The output slice differs from the input slice only in the following syntax:

* cabac_init_idc is removed from the slice header, which is otherwise
  copied bit for bit.
* cabac_alignment_one_bit and cabac_zero_word are removed.
* Every run of mb_skip_flag equal to 1 becomes one mb_skip_run.
* end_of_slice_flag is removed, and the slice data ends with
  rbsp_slice_trailing_bits.

A PPS with entropy_coding_mode_flag equal to 1 is forwarded with that one
bit cleared. Its other bits are copied unchanged.

1.2 Forwarded and consumed NAL units
------------------------------------

Every NAL unit that is not transcoded, dropped or consumed is forwarded
unchanged. The treatment of each kind of NAL unit is listed below. The
counters are those of the status packet, and each slice is counted in
exactly one of them.

.. list-table::
   :header-rows: 1
   :widths: 44 32 24

   * - NAL unit
     - Treatment
     - Counter
   * - Slice (type 1 or 5) of a supported CABAC PPS
     - transcoded
     - slices_transcoded
   * - The same, truncated or corrupt (section 1.4)
     - transcoded up to its last complete macroblock
     - slices_truncated
   * - The same, closed before its first complete macroblock (section 1.4)
     - dropped
     - slices_dropped
   * - Slice (type 1 or 5) of a stored CAVLC PPS and SPS
     - forwarded unchanged, whatever its content
     - slices_forwarded
   * - Slice for a reason of section 1.3
     - dropped
     - slices_dropped
   * - SPS and PPS
     - stored by id and forwarded (a CABAC PPS with its flag cleared)
     -
   * - SPS or PPS that cannot be parsed
     - forwarded and not stored, an earlier set of its id stays (a PPS
       keeps its entropy flag cleared if parsing passed it)
     -
   * - Data partitions (types 2 to 4) and extensions (types 20, 21)
     - forwarded unchanged
     -
   * - Configuration packet (type 24 with the signature and a valid
       length)
     - consumed
     - config_packets
   * - Types 24 and 25 without the signature, or with an invalid length,
       and every other type
     - forwarded unchanged
     -
   * - NAL unit without any byte
     - discarded
     -

An SPS or PPS cannot be parsed when the NAL unit ends inside it, an
Exp-Golomb prefix has 32 or more zeros, or a value lies outside the range
that ITU-T H.264 (clause 7.4.2) allows for its id, log2_max_frame_num_minus4,
pic_order_cnt_type, log2_max_pic_order_cnt_lsb_minus4,
num_ref_frames_in_pic_order_cnt_cycle, delta_scale,
num_ref_idx_l0_default_active_minus1, num_ref_idx_l1_default_active_minus1
or pic_init_qp_minus26. The entropy flag of a PPS is cleared whenever
parsing passed it with both ids in range, because the PPS is forwarded
while it is parsed. The SPS is parsed up to direct_8x8_inference_flag and
the PPS up to second_chroma_qp_index_offset, with more_rbsp_data() taken on
the bytes received and the scaling lists counted as for 4:2:0. A set whose
unit ends after its last parsed field is stored.

1.3 Dropped slices
------------------

A dropped slice is removed as a whole NAL unit, and nothing of it reaches
the output. The checks below are made in this order, and the first that
applies decides. A slice is dropped for no other reason.

#. Its PPS, or the SPS that the PPS names, is not stored. This is the case
   after a core reset until both arrive again. The slice is dropped.
#. Its PPS is a CAVLC PPS. The slice is forwarded unchanged, and no further
   check is made.
#. Its slice_type is SP or SI, or above 9. The slice is dropped.
#. Its PPS has num_slice_groups_minus1 above 0. The slice is dropped.
#. Its SPS is unsupported. The SPS is unsupported when chroma_format_idc
   is not 1, a bit depth is not 8, pic_width_in_mbs_minus1 is above 119,
   or the frame size in macroblocks exceeds 8,192. The slice is dropped.
#. Its SPS has mb_adaptive_frame_field_flag equal to 1 and the slice has
   field_pic_flag equal to 0 (an MBAFF frame). The slice is dropped. Field
   slices of such an SPS are transcoded.
#. Its slice header cannot be parsed. The slice is dropped.

A slice header cannot be parsed when the NAL unit ends inside it, an
Exp-Golomb prefix has 32 or more zeros, pic_parameter_set_id is above 255,
first_mb_in_slice is not below PicSizeInMbs, a num_ref_idx_active_minus1
is above 31, modification_of_pic_nums_idc is above 3,
memory_management_control_operation is above 6, cabac_init_idc is above 2,
SliceQPY is outside 0 to 51, disable_deblocking_filter_idc is above 2, or
the header exceeds 4,607 bits.

The two size limits of this section are listed below, with the value at
which each starts to apply. The header length is counted in the RBSP, after
emulation prevention bytes are removed.

.. list-table::
   :header-rows: 1
   :widths: 30 44 13 13

   * - Limit
     - Quantity
     - Accepted
     - Rejected
   * - Frame size
     - PicWidthInMbs times FrameHeightInMbs, where FrameHeightInMbs is
       (2 - frame_mbs_only_flag) times PicHeightInMapUnits
     - up to 8,192
     - 8,193 or more
   * - Header length
     - bits of slice_header() from the first bit of first_mb_in_slice to
       the last bit before cabac_alignment_one_bit, without the bits of
       cabac_init_idc
     - up to 4,607
     - 4,608 or more

The frame size limit is the largest frame of levels 4 to 4.2, so a 1,024 by
2,048 frame (64 by 128 macroblocks) is transcoded. It holds
first_mb_in_slice and every macroblock address to 13 bits, and PicSizeInMbs
to 14 bits. It applies to frame and field slices alike, so a field slice of
an SPS with frame_mbs_only_flag equal to 0 is dropped when the frame
exceeds 8,192 macroblocks, although each field has half of that. The header
length is the number of bits that the output slice header carries. Those
bits wait uncommitted in the record buffer until the first macroblock of
the slice is complete, and section 4.4 derives the limit from the buffer
size.

The SPS and PPS themselves are always forwarded, even when their slices
will be dropped.

1.4 Truncated and corrupt slices
--------------------------------

The front end marks the end of every NAL unit, so a damaged slice can never
consume the NAL unit that follows it. A CABAC slice is closed after its last
complete macroblock and counted as slices_truncated when one of the
following conditions occurs before end_of_slice_flag equal to 1 is decoded:

#. The arithmetic decoder needs a bit beyond the last bit of the NAL unit.
#. The next macroblock address would reach PicSizeInMbs.
#. A prefix runs past its limit, which is a 16th one in the Exp-Golomb
   suffix prefix of coeff_abs_level_minus1 or of an mvd component, a 53rd
   one of mb_qp_delta (a mapped value above 52), or a 32nd one of ref_idx.
#. An mb_type bin string is one that H.264 leaves unassigned.
#. A decoded value is out of range, which is mb_qp_delta outside -26 to 25,
   ref_idx above num_ref_idx_active_minus1, intra_chroma_pred_mode above 3,
   or a coefficient level or mvd component outside -32768 to 32767.

A value is checked when its element is complete, sign included. A
macroblock is complete once its SKIP record or the last record of its
macroblock_layer is written, before its end_of_slice_flag. The incomplete
macroblock is discarded, the slice data is ended with mb_skip_run (if
pending) and rbsp_slice_trailing_bits, and the rest of the NAL unit is
skipped. The output slice is then a valid slice that covers fewer
macroblocks than the input slice. A slice whose last macroblock is
followed by end_of_slice_flag equal to 0 keeps every macroblock and is
still counted as truncated.

A slice that is closed before its first macroblock is complete has no
macroblock to carry, and a slice header without slice data is not a valid
slice. It is therefore dropped as a whole NAL unit and counted in
slices_dropped, like the slices of section 1.3, so nothing of it reaches
the output. This applies to every condition of the list above that can
occur inside the first macroblock, and to a slice whose NAL unit ends
before the arithmetic decoder has its first nine bits.
Its bins are still counted in bins_decoded. For status insertion the slice
is a dropped slice (interface document, section 5.1).


2 Structure and data flow
=========================

2.1 Units
---------

The stream moves west to east through one linear pipeline: input buffer,
front end, sequencer and bin decoder, record buffer, CAVLC encoder, packer
and output buffer. Everything that reaches the output passes through the
record buffer as records in stream order. This includes re-encoded slice
headers, forwarded NAL units and status packets, so the packer has one
ordered source and no second bus crosses the strip.

The units are listed below. The cell counts are the planning estimates,
which the first synthesis exceeded about twofold (section 10.1).

.. list-table::
   :header-rows: 1
   :widths: 18 20 50 12

   * - Unit
     - Module
     - Function
     - Cells (est.)
   * - Front end
     - ``etr_front_end``
     - reads the input buffer four bytes a cycle, finds start codes,
       removes emulation prevention bytes, and presents the RBSP bits
       through a bit-aligning shifter with a 64-bit window
     - 3,000
   * - Syntax sequencer
     - ``etr_sequencer``
     - decodes ue(v), se(v) and u(n) from the window, parses NAL headers,
       SPS, PPS and slice headers, stores parameter sets, decodes
       configuration packets, writes status packets, header records and
       forwarded NAL units
     - 4,000
   * - CABAC bin decoder
     - ``etr_bin_decoder``
     - arithmetic decoding engine, context initialization and register
       file, debinarization and context selection for every slice-data
       element, macroblock records, nC of every block
     - 15,000
   * - CAVLC encoder
     - ``etr_cavlc_encoder``
     - ``LANES`` block-encoder lanes (coeff_token, trailing ones, levels,
       total_zeros, run_before), macroblock header writer, mb_skip_run
     - 7,500
   * - Packer
     - ``etr_packer``
     - appends one code a cycle to a bit accumulator, inserts emulation
       prevention bytes, start codes and word padding, writes the output
       buffer
     - 2,000
   * - Link side
     - ``etr_link_rx``, ``etr_link_tx``, wrappers
     - link-clock halves of both bitstream buffers, Gray pointers,
       synchronizers and reset bridges
     - 500

The encoder size parameter ``LANES`` is the number of block-encoder lanes.
It may be 1 to 3 and is 2 in this implementation. The encoder cell count is
given for ``LANES`` = 2.

The shifter of the front end and the Exp-Golomb decoder of the sequencer
follow the barrel shifter and Exp-Golomb decoder of "Parser em VHDL para
decodificador de vídeo H.264 para SBTVD" (chapter 5).
The CAVLC encoder and the packer follow the CAVLC coder and the final
bitstream assembler of "Integrated Architecture Development of CAVLC and
CABAC Context-Adaptive Entropy Encoders for H.264/AVC" (chapter 5).

2.2 Ownership of shared paths
-----------------------------

The sequencer and the bin decoder work in turn on one NAL unit at a time,
so three paths are shared between them and switched by the top on one
signal, ``bin_busy``. The sequencer drives it from a flip-flop, high from
the cycle after its ``slice_start`` pulse through the cycle of the bin
decoder's ``slice_done`` pulse. The sequencer raises ``slice_start`` only
when its own records up to SLICE_DATA are written into the record buffer,
and it drives its side of every shared path to 0 while ``bin_busy`` is
high. The owner of each shared path is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Shared path
     - Owner while ``bin_busy``
     - Owner otherwise
   * - Front-end bit window (``fe_take``, ``fe_next``)
     - bin decoder
     - sequencer
   * - Record buffer write port
     - bin decoder
     - sequencer
   * - Neighbor macros ``u_nbr0`` to ``u_nbr2``
     - bin decoder (addresses 0 to 119)
     - sequencer (addresses 128 to 255)

Because the input is one sequential stream, the two owners never request a
shared path at the same time, and no arbitration is needed.

One signal of the sequencer acts on the bin decoder's side. While
``bin_busy`` is high the record buffer takes the bin decoder's commit only
when ``slice_empty`` is low. The sequencer drives ``slice_empty`` high
while ``bin_busy`` and ``slice_error`` are high and the bin decoder has not
committed since ``slice_start``. This blocks the commit of a slice that
failed before its first complete macroblock (section 3.5).


3 Internal interfaces
=====================

3.1 Bit window
--------------

The front end presents the RBSP bits of one NAL unit at a time, with
emulation prevention bytes removed and the zero bytes before a start code
excluded. A NAL unit ends before the first 00 00 00 or 00 00 01 within it,
as ITU-T H.264 (Annex B) states. The window is the upper 64 bits of a
96-bit register, and up to six new bytes are appended only when they fit
with nothing taken, so ``fe_take`` passes one shifter and nothing else. The
signals are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Signal
     - Dir
     - Meaning
   * - ``fe_window[63:0]``
     - out
     - next RBSP bits of the current NAL unit, bit 63 first
   * - ``fe_count[6:0]``
     - out
     - valid bits in the window, 0 to 64
   * - ``fe_last``
     - out
     - no bits of this NAL unit exist beyond those in the window
   * - ``fe_open``
     - out
     - a NAL unit is open
   * - ``fe_align[2:0]``
     - out
     - bits from the window start to the next byte boundary
   * - ``fe_take[6:0]``
     - in
     - bits consumed in this cycle, at most ``fe_count``
   * - ``fe_next``
     - in
     - pulse that discards the rest of the NAL unit and opens the next

The consumer may derive ``fe_take`` combinationally from ``fe_window`` in
the same cycle, and ``fe_take`` and ``fe_next`` act on the window of the
next cycle. The front end must supply at least 16 bits a cycle while the
input buffer holds data, and supplies about 30 bits a cycle to a consumer
that takes 32 or more. The end of a NAL unit is known only when the next
start code arrives, so the last NAL unit of a stream waits until a start
code follows it.

3.2 Slice parameters
--------------------

At ``slice_start`` the window stands at the first bit of slice_data(),
after the cabac_alignment_one_bit bits. The sequencer holds the following
values stable until ``slice_done``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Width
     - Meaning
   * - ``sl_type``
     - 2
     - 0 P, 1 B, 2 I (slice_type modulo 5)
   * - ``sl_qp``
     - 6
     - SliceQPY, 0 to 51
   * - ``sl_cabac_init_idc``
     - 2
     - cabac_init_idc
   * - ``sl_field``
     - 1
     - field_pic_flag
   * - ``sl_num_ref_l0``, ``sl_num_ref_l1``
     - 5 each
     - num_ref_idx_l0_active_minus1, num_ref_idx_l1_active_minus1
   * - ``sl_transform_8x8``
     - 1
     - transform_8x8_mode_flag of the PPS
   * - ``sl_direct_8x8``
     - 1
     - direct_8x8_inference_flag of the SPS
   * - ``sl_first_mb``
     - 13
     - first_mb_in_slice
   * - ``sl_width_mbs``
     - 7
     - PicWidthInMbs, 1 to 120
   * - ``sl_size_mbs``
     - 14
     - PicSizeInMbs of this frame or field, 1 to 8,192

The bin decoder answers with ``slice_done`` after it has written and
committed SLICE_END, with ``slice_error`` beside it for a truncated or
corrupt slice, and with one ``bin_count_inc`` pulse for every decoded bin.
The sequencer then writes NAL_END and releases the NAL unit with
``fe_next``. A slice closed before its first complete macroblock is the one
exception. Its SLICE_END is written, but ``slice_empty`` blocks the commit,
so ``slice_done`` comes with ``slice_error`` high and that SLICE_END
uncommitted, and the sequencer rolls it back in place of writing NAL_END
(section 3.5). ``slice_error`` rises in the cycle after the bin decoder's
rollback and stays high until the next ``slice_start``. The rollback comes
at least two cycles before the commit of the SLICE_END that follows it,
because SLICE_END passes the record queue of the bin decoder as a word and
then as a commit alone. The sequencer relies on this order (section 2.2).

3.3 Record buffer ports
-----------------------

The record buffer carries 32-bit record words from the sequencer and the
bin decoder to the CAVLC encoder. A writer makes its words visible in
groups by a commit, and can discard the words written since its last commit
by a rollback. The writer port is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Dir
     - Meaning
   * - ``wr_valid``, ``wr_data[31:0]``
     - in
     - one word a cycle while ``wr_ready`` is high
   * - ``wr_ready``
     - out
     - a free word exists
   * - ``wr_commit``
     - in
     - pulse that makes every word written so far visible to the reader,
       including a word written in the same cycle
   * - ``wr_rollback``
     - in
     - pulse that discards every word written since the last commit,
       including a word written in the same cycle

The reader port is listed below. The buffer hides the two-cycle read
latency of the macro with its own prefetch.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Dir
     - Meaning
   * - ``rd_valid``, ``rd_data[31:0]``
     - out
     - next committed word
   * - ``rd_ready``
     - in
     - the reader takes the word

3.4 Record words
----------------

A word with bits 31:30 equal to 11 is a BITS word. Its bits 29:25 give a
count of 0 to 24 bits, and the bits themselves are right-aligned in
bits 23:0, so bit 0 is appended last. BITS words carry copied header bits,
the payload of forwarded NAL units and of status packets, and I_PCM
samples. The sequencer fills every BITS word with 24 bits except the last
one before a non-BITS record, which holds the remaining 1 to 23 bits, and
never writes an empty one. The bits of cabac_init_idc and
cabac_alignment_one_bit are skipped without breaking this packing.

Every other word carries a tag in bits 31:28. The tags are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 14 40 40

   * - Tag
     - Name
     - Fields
     - Action
   * - 0x0
     - NAL_START
     - [7:0] NAL header byte
     - packer writes 00 00 00 01 and the header byte
   * - 0x1
     - NAL_END
     -
     - packer pads to the byte boundary with zero bits, appends 0x03 if
       the last payload byte is 0x00, and pads the output word with zero
       bytes
   * - 0x2
     - SLICE_DATA
     - [1:0] slice type (0 P, 1 B, 2 I), [6:2]
       num_ref_idx_l0_active_minus1, [11:7] num_ref_idx_l1_active_minus1
     - encoder starts slice data with a skip run of 0
   * - 0x3
     - SKIP
     -
     - encoder adds 1 to the skip run
   * - 0x4
     - MB
     - [5:0] mb_type
     - encoder writes ue(skip run) in P and B slices and clears it, then
       ue(mb_type)
   * - 0x5
     - ELEMENT
     - [27:24] descriptor, [20:16] parameter, [15:0] value (signed for se)
     - encoder writes the element
   * - 0x6
     - PCM
     -
     - encoder writes pcm_alignment_zero_bit to the byte boundary, and
       128 BITS words of 24 bits follow with the 384 samples
   * - 0x7
     - BLOCK
     - [27:25] table, [24:23] maximum coefficients, [20:16] TotalCoeff,
       [15:0] significance map
     - followed by one level word for every two nonzero coefficients
   * - 0x8
     - BLOCK8
     - [27:16] four 3-bit tables (4x4 block 0 in [18:16] to block 3 in
       [27:25]), [6:0] TotalCoeff, 0 to 64
     - followed by two map words (bits 63:32, then 31:0) and one level word
       for every two nonzero coefficients
   * - 0x9
     - SLICE_END
     -
     - encoder writes a pending skip run in P and B slices, then
       rbsp_slice_trailing_bits
   * - 0xA
     - STATUS_HOLD
     -
     - reserved for the sequencer, ignored by the encoder

The ELEMENT descriptors are listed below. For te(v) the parameter is cMax,
which is num_ref_idx_active_minus1 of the list, and for u(n) it is n.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Code
     - Descriptor
   * - 0
     - ue(v)
   * - 1
     - se(v)
   * - 2
     - te(v)
   * - 3
     - me(v), intra mapping of coded_block_pattern
   * - 4
     - me(v), inter mapping of coded_block_pattern
   * - 5
     - u(n)

The 3-bit table field of BLOCK and BLOCK8 selects the coeff_token table
from nC as listed below. The 2-bit maximum-coefficient field codes 16 as 0,
15 as 1 and 4 as 2.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Table
     - nC
   * - 0
     - 0 to 1
   * - 1
     - 2 to 3
   * - 2
     - 4 to 7
   * - 3
     - 8 or more
   * - 4
     - -1 (chroma DC)

Bit i of a significance map is set when coefficient i of the coded list of
the block is nonzero, with coefficient 0 first in scan order. A level word
holds two signed 16-bit levels, the first in bits 31:16 and the second in
bits 15:0. Levels are listed from the highest coefficient index down, which
is the order in which CABAC decodes them and CAVLC writes them. An odd
count leaves bits 15:0 of the last level word at zero. The encoder codes a
BLOCK8 as four 4x4 blocks, in which block k takes the 8x8 scan positions
4j + k for j from 0 to 15.

3.5 Record order
----------------

Elements follow the macroblock_layer syntax of ITU-T H.264 (clause 7.3.5),
which CABAC and CAVLC share, with SKIP in place of mb_skip_flag and
SLICE_END in place of end_of_slice_flag. Residual blocks appear as CAVLC
codes them:

* Every 4x4 block of a coded 8x8 quadrant, including those with
  TotalCoeff 0.
* One BLOCK8 for a coded quadrant when transform_size_8x8_flag is 1.
* The Intra16x16 DC block always, and the Intra16x16 AC blocks when
  CodedBlockPatternLuma is 15.
* Chroma DC of Cb and Cr when CodedBlockPatternChroma is not 0.
* Chroma AC of Cb blocks 0 to 3 and Cr blocks 0 to 3 when
  CodedBlockPatternChroma is 2.

The bin decoder computes the table of every block from the CAVLC
TotalCoeff of its neighbors, as ITU-T H.264 (clause 9.2.1) defines nC.
An I_PCM neighbor counts 16 and a skipped one 0. In an 8x8-transformed
quadrant each 4x4 block counts its own interleaved coefficients.

Each kind of NAL unit produces the record sequence listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - NAL unit
     - Records
   * - Transcoded slice
     - NAL_START, BITS (slice header without cabac_init_idc), SLICE_DATA,
       then SKIP or MB with its ELEMENT, BLOCK, BLOCK8 and PCM records for
       each macroblock, SLICE_END, NAL_END
   * - Forwarded NAL unit
     - NAL_START, BITS (the whole RBSP after the header byte), NAL_END
   * - Status packet
     - NAL_START (0x19), ten BITS words of 24 bits and one of 8 bits
       (31 payload bytes), NAL_END

The sequencer writes every record up to SLICE_DATA before it raises
``slice_start``, and leaves them uncommitted. The bin decoder commits after
SLICE_END, after the samples of an I_PCM macroblock, and after every other
complete macroblock that end_of_slice_flag equal to 0 follows, each time in
a cycle of its own after the last word. Any other macroblock followed by
end_of_slice_flag equal to 1 is thus committed together with SLICE_END. The
first commit of a slice makes the slice header visible together with the
first macroblock, and in a slice of one macroblock also with its SLICE_END.
On a truncated or corrupt slice the bin decoder rolls back the incomplete
macroblock and writes SLICE_END. After ``slice_done`` the
sequencer writes NAL_END.

A rollback that the bin decoder makes before its first commit of the slice
also removes NAL_START, the header and SLICE_DATA. The commit of the
SLICE_END that follows is then blocked by ``slice_empty`` (section 2.2).
After ``slice_done`` the sequencer rolls that SLICE_END back, writes no
NAL_END and counts the slice as dropped (section 1.4).


4 Memories
==========

4.1 Macros and wrappers
-----------------------

All eight macros are SRAMs of the IHP SG13G2 kit, each behind a wrapper.
They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 36 22 26

   * - Instance
     - Macro
     - Clocks
     - Use
   * - ``u_ibuf``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - A write on ``link_clk``, B read on ``core_clk``
     - input bitstream buffer, 2 KB
   * - ``u_ctx0``, ``u_ctx1``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - both ports on ``core_clk``
     - context stores, two 7-bit contexts a word
   * - ``u_nbr0`` to ``u_nbr2``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``core_clk``
     - top-neighbor row and parameter sets
   * - ``u_mbuf``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - A write, B read, both on ``core_clk``
     - record buffer
   * - ``u_obuf``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - A write on ``core_clk``, B read on ``link_clk``
     - output bitstream buffer, 2 KB

The slow-corner clock-to-output of the 512x32 macros is 6.6 ns, and that of
the others 5.1 to 5.2 ns, against a core period of 8.333 ns. Every wrapper
therefore captures its read data in flip-flops before any logic. Address and
enable presented in cycle t give usable data in cycle t+2. The macros have
no conflict handling, so every two-port wrapper asserts in simulation that
a write never meets another access to the same address on one edge. The
design forwards or delays instead. A_DLY and B_DLY are tied to 1, the BIST
pins are tied inactive, and unused bit masks are tied to ones.

4.2 Context stores
------------------

H.264 defines 460 contexts (ctxIdx 0 to 459), which occupy 230 words of a
context store at two contexts a word. Each store carries a tag, which is the
initialization table (I slices or cabac_init_idc) and SliceQPY that it was
filled for. Nothing is ever written back into a store, so a filled store
stays exact for every later slice with the same tag.

At ``slice_start`` the bin decoder compares the slice's tag with both
stores. On a hit it loads its context register file from that store at
once, 149 words read through both ports in 75 cycles. On a miss it first
fills the least recently used store, one word a cycle in 230 cycles, and
then loads. Two stores thus keep two tags, which covers a stream that
alternates I slices with P and B slices, or two values of SliceQPY. No
context is read from or written to SRAM while a slice decodes.

4.3 Neighbor macros
-------------------

The three neighbor macros hold the top-neighbor row at addresses 0 to 119,
one address for each macroblock column and 192 bits across the three
macros, of which bits 158:0 carry data. The row holds macroblock types,
coded-block flags, coefficient counts and mvd magnitudes, and its layout
belongs to the bin decoder. The bin decoder reads all three macros once
and writes them once for every macroblock, at the address of its column.
Addresses 128 to 255 hold the stored parameter sets, 32 SPS and 256 PPS,
and belong to the sequencer. The sequencer keeps only the fields that the
transcoder needs, which fit one word for each set, placed as listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 24 26 24

   * - Set
     - Macro
     - Address
     - Bits
   * - PPS id p, p even
     - ``u_nbr0``
     - 128 + p/2
     - 29:0
   * - PPS id p, p odd
     - ``u_nbr1``
     - 128 + (p-1)/2
     - 29:0
   * - SPS id s
     - ``u_nbr2``
     - 128 + s
     - 34:0

The valid bit of every set (256 for PPS and 32 for SPS) is a flip-flop, so
a core reset clears the whole table at once. The sequencer reads and writes
the sets only while the bin decoder is between slices (section 2.2).

4.4 Record buffer
-----------------

``u_mbuf`` is a circular buffer of 512 words with commit. A writer stalls
only when no free word is left, and the reader sees a word only after it is
committed. The writer writes only free words and the reader reads only
committed ones, so the two ports never access one address on the same
edge.

The largest record is bounded by the macroblock syntax. Its contents are
listed below for a B_8x8 macroblock with four bi-predicted 8x8
sub-macroblocks and 384 nonzero coefficients in 4x4 blocks, which is the
worst case allowed for a 1080i stream at level 4.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Content
     - Words
   * - MB, four sub_mb_type, transform_size_8x8_flag,
       coded_block_pattern, mb_qp_delta
     - 8
   * - ref_idx, four for each list
     - 8
   * - mvd components, four partitions, two lists, two components
     - 32
   * - 16 luma blocks, one BLOCK and eight level words each
     - 144
   * - 2 chroma DC blocks, one BLOCK and two level words each
     - 6
   * - 8 chroma AC blocks of 15 coefficients, one BLOCK and eight level
       words each
     - 72
   * - Total
     - 270

An I_PCM record takes 130 words (MB, PCM and 128 BITS words), and a block
with one nonzero coefficient takes two words, so a sparse macroblock never
waits on the write port. The buffer holds two records of up to 256 words at
once, one being written while the other is read. A worst-case record of
270 words leaves room for 242 words of the next, so the decoder can wait on
the write port for the last 28 words of a second worst-case record until
the encoder has read them. The largest record that the syntax allows without
level limits (B_8x8 with bi-predicted 4x4 sub-macroblocks, 64 mvd
components) is 301 words. It still fits the buffer alone, so the writer can
always complete a record and the buffer never deadlocks.

The header of a slice is committed only with its first macroblock, and in a
slice of one macroblock with its SLICE_END as well (section 3.5), so all of
them are uncommitted at the same time. The reader frees
words but reads only committed ones, so a writer whose uncommitted words
fill the buffer would wait for ever. The uncommitted words of a slice must
therefore fit 512 words, and this sets the header length limit of
section 1.3. The words are listed below for the longest accepted header.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Content
     - Words
   * - NAL_START
     - 1
   * - Header of 4,607 bits, 191 BITS words of 24 bits and one of 23
     - 192
   * - SLICE_DATA
     - 1
   * - Largest first macroblock record
     - 301
   * - SLICE_END, when end_of_slice_flag equal to 1 follows that macroblock
     - 1
   * - Total
     - 496

A header of 4,608 bits fills 192 BITS words of 24 bits, and the sequencer
drops the slice when the 192nd full word of its header has been written.
The longest accepted header thus leaves 16 words of the buffer unused, and
the buffer would hold headers of up to 208 words.

A configuration packet is also held uncommitted until it has been read
whole, because an invalid one is forwarded. Its payload limit of 512 bytes
(interface document, section 4.1) holds it to 173 words, which are
NAL_START and the 172 full BITS words of its signature, length and entries.

A word becomes free once the reader has fetched it into its prefetch. A
rollback returns the write
pointer to the last commit and also discards a word written in the same
cycle. A commit and a rollback in one cycle are an assertion error. The
reader keeps a prefetch of four words and supplies one word a cycle.

4.5 Bitstream buffers
---------------------

``u_ibuf`` and ``u_obuf`` each hold 512 words, written on one clock and read
on the other. Their write and read pointers are 10 bits wide, one wrap bit
above the 9-bit address, and cross between the domains Gray-coded through a
two-flop synchronizer and one more register (section 7). The core side of
``u_ibuf`` keeps a prefetch of four words in the front end, and the link
side of ``u_obuf`` a small queue in front of the output register, so that
the two-cycle read latency never stalls a transfer. A full input buffer
drops ``in_ready``, and an empty output buffer drops ``out_valid``.


5 Bin loop and throughput
=========================

The bin loop closes in one core cycle. In that cycle the forwarded context
state selects the LPS range from the table, the range is reduced, the offset
is compared, the engine renormalizes and the context state is updated. The
contexts of the current slice are held in a register file inside the bin
decoder. A frame slice uses no field-coded significance contexts and a field
slice no frame-coded ones, and MBAFF is excluded. The frame and field
variants, and the mb_type, skip and sub_mb_type contexts of I, P and B
slices, therefore share entries, so the register file holds 298 contexts of
7 bits in five banks, as listed below. Each entry has its own clock gate,
enabled by its write.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Bank
     - Contexts
   * - Header elements
     - 66
   * - coded_block_flag
     - 22
   * - significant_coeff_flag
     - 78
   * - last_significant_coeff_flag
     - 72
   * - coeff_abs_level_minus1
     - 60
   * - Total
     - 298

The load at slice start picks the store words by slice type and
field_pic_flag. The two candidates for the next bin (after a bin
of 0 and after a bin of 1) are selected from the register file a cycle
ahead, and a state written in the current cycle is forwarded when the next
bin uses the same context. No state is written back during a slice, so none
can cross into the next slice.

The candidates come from a look-ahead in the walk control. In each cycle it
forms both successors of the registered walk state, and for each successor
the context of the step after it for either bin. The four references are
registered with the current bin, which picks two of them in the next cycle
for the register file read. The look-ahead registers load through a clock
gate of their own, enabled by an advance or a clear, so that no hold
multiplexer follows the look-ahead logic. The look-ahead names the step of
each outcome as a constant, so the successor's step only selects among
finished context indices and is never encoded and decoded a second time.

The walk control also holds its step one-hot in a register of 47 bits
beside the 6-bit step field. Each successor's step is decoded before the
bin picks, and the walk step branches on one register a step instead of a
decode of the field, which shortens the front of the look-ahead. A
simulation assertion holds the one-hot register to the step field.

The decoded bin is the latest signal of the loop. Both successors of the
walk are formed from registers alone, and the bin picks one of them with an
AND-OR ahead of the walk registers. A multiplexer is avoided there because
synthesis would share the shifters and indexed selects of its two inputs
and steer them by the bin, which moves the bin ahead of the map, count and
neighbor updates. A record word pushed by a step passes a stage register
before it is written to its slot in the record queue, and the queue reads
the stage while that write is pending. The queue's count and its full and
empty flags change in the cycle of the push, so the stage costs no cycle.

The values below are kept in the walk state one step ahead of the step that
reads them. The flag and map steps set the three map values from the
registered position for both outcomes of their bin, so none of them waits
for the successor's step.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Value
     - Held in the step
     - Equals
   * - ``sig_next``
     - coded_block_flag
     - significance context index of position 0
   * - ``sig_next``
     - significance or last flag at position p
     - significance context index of position p + 1
   * - ``last_now``
     - significance or last flag at position p
     - last context index of position p
   * - ``next_last``
     - significance or last flag at position p
     - 1 when p + 1 is the last position of the block
   * - ``level_one``
     - coeff_sign_flag
     - 1 when coeff_abs_level_minus1 of the level is 0

Simulation assertions in the walk control hold each value to what it
equals. The look-ahead costs no cycle, and the decoder still takes one bin
a cycle within a coefficient block.

The throughput requirement follows from one 1080i stream at 40 Mbit/s. Its
frames are coded as 120 by 68 macroblocks, 30 frames (60 fields) a second,
so the figures below apply.

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - Quantity
     - Derivation
     - Value
   * - Macroblocks a second
     - 120 x 68 x 30
     - 244,800
   * - Core cycles a macroblock at 120 MHz
     - 120 M / 244,800
     - 490
   * - Required bin rate
     - requirement
     - 90 Mbin/s
   * - Bins a cycle at that rate
     - 90 M / 120 M
     - 0.75
   * - Bins a macroblock on average at that rate
     - 90 M / 244,800
     - 367
   * - Encoder cycles for a worst macroblock, ``LANES`` = 2
     - 384 / 2, plus block and header overhead
     - about 250

The decoder takes one bin a cycle within a coefficient block, and must
average 0.75 bin a cycle over the whole stream, headers and slice starts
included. The reference model counts cycles by cause: one for each bin,
one for each residual block, two for each macroblock, 80 for the register
file load of each slice, 230 for a store fill, 192 for an I_PCM macroblock,
and the sequencer's cycles for headers and other NAL units. On the streams
of its own tests it predicts 107.6 to 118.0 Mbin/s. This is an estimate,
because it leaves out back-pressure from the encoder. The testbench
measures the figure on the workload run (section 12).

Every slice also costs cycles that carry no bin, and these dominate when
slices are short. The sequencer reads the slice header at four cycles for
each syntax element, and spends about 20 more on the PPS and SPS reads and
its checks. The bin decoder then loads its register file, which on a store
hit takes the 75 read steps of section 4.2 and four cycles of latency. A P
slice of one skipped macroblock whose header holds 12 syntax elements
(pic_order_cnt_type 2, no weighted prediction, deblocking offsets present)
therefore costs the cycles listed below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Core cycles
   * - Slice header, 12 syntax elements, parameter sets and checks
     - 70
   * - Register file load on a store hit
     - 79
   * - Slice data and SLICE_END
     - 10
   * - NAL_END and the next start code
     - 5
   * - Total
     - 164

With the output link never stalled and a store hit at every slice start, a
stream of such slices must average at most 180 core cycles a slice. The
bound leaves 16 cycles of margin, which is about a fifth of the load. The
testbench checks it on its short run, timing the slices from their first
input word to their last output word, and prints ``FIGURE slice_cycles``.

Each encoder lane takes one coefficient a cycle. A worst macroblock of 384
nonzero coefficients needs 192 cycles of coefficients on two lanes, and
about 250 cycles with the per-block codes and the header elements, against
490 available. The read port of the record buffer supplies one level word,
two coefficients, a cycle, so a third lane would shorten only the per-block
overhead.


6 Clocks
========

The block has two clocks, which are listed below with their periods in
each mode.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Clock
     - ``func``
     - ``shift``
     - Logic
   * - ``core_clk``
     - 8.333 ns (120 MHz)
     - 40 ns (25 MHz)
     - front end, sequencer, bin decoder, encoder, packer, read side of
       ``u_ibuf``, write side of ``u_obuf``, every macro port on the core
       side
   * - ``link_clk``
     - 12.345 ns (81 MHz)
     - 40 ns (25 MHz)
     - ``etr_link_rx``, ``etr_link_tx``, write side of ``u_ibuf``, read
       side of ``u_obuf``

``link_clk`` is asynchronous to ``core_clk``. Both clocks enter on the south
edge at the centre of the strip, in the channel between ``u_nbr1`` and
``u_nbr2``. The core tree reaches every register and
core-side macro port along the strip. The link tree has two branches, one
to the input side of ``u_ibuf`` at the west end and one to the output side
of ``u_obuf`` at the east end. The only crossings are the Gray-coded buffer
pointers and the busy bits of the reset bridges (section 7). Clock nets
above the leaf level route on Metal4 and Metal5 (section 11).

Clock gates are sg13g2_slgcp_1 cells behind the ``etr_clock_gate`` wrapper.
Each is enabled by its unit and, during scan shift, by ``scan_en``. The bin
decoder gates each of the 298 entries of its context register file with
its own gate, enabled by the entry's write. Two more gates in the bin
decoder load whole register groups of the loop on each bin step. The
look-ahead gate of the walk control drives the 41 look-ahead registers, and
the candidate gate of the context file drives the candidate references and
states. They keep hold multiplexers off the ends of the loop's paths.

The trees are built of sg13g2_buf_16 cells, with at most eight sinks on a
leaf buffer because the kit's Liberty limits every output to a fanout of
eight, and a buffer at least every 200 µm along a branch. The structure
below serves the trunk rule of section 11.2. A trunk net is a clock net
that reaches no register or macro clock pin.

- A clock gate with three to eight registers drives them through one
  sg13g2_buf_16 abutted to it, and a gate with two registers drives them
  directly. No tree is built behind such a gate, which the tree above
  balances as a single sink. The net from a gate to its own buffer is the
  gate's hop.
- A gate with more than eight registers, such as the look-ahead and
  candidate gates, is left to the tree builder, which builds a tree of its
  own behind it.
- A register that the tree builder hangs on a branch net gets a leaf buffer
  of its own beside it.
- Every cell with a pin on a trunk net stands in a row at least 3.6 µm (half
  a global-route cell) clear of the reserved Metal5 bands, so that each
  trunk net can leave its pins on Metal4 and run east to west on Metal5.
- Every trunk net except a hop carries the non-default rule CLOCK_TRUNK,
  twice the minimum spacing on Metal1 to Metal5. The global router holds a
  clock net to Metal4 and Metal5 only with such a rule.
- The clock gates and the SRAM clock pins hang on the tree builder's macro
  tree, which splits from the register tree at the clock port. A path
  between the two trees therefore gets no reconvergence credit, and the
  builder balances them only coarsely. The ECO stage delays the leaf of a
  register that misses setup by up to five sg13g2_buf_16 ahead of the
  leaf's input, while the worse of the setup slack captured and launched
  by that leaf's registers rises and their hold keeps its margin. A leaf
  that drives a macro is not moved.


7 Resets
========

``core_rst_n`` and ``link_rst_n`` are asynchronous and active low. Each
domain has one reset synchronizer and one reset bridge.

The synchronizer asserts its domain's reset asynchronously with the port
and releases it on the second rising edge of the domain's own clock. When
``scan_mode`` is 1 the port drives the flip-flops directly.

The bridge of each domain holds a busy flip-flop, which the domain's own
reset sets asynchronously and which stays set for 16 cycles of the own
clock after the release. The busy flip-flop is the only signal by which a
domain learns of the other's reset. Each domain samples the other's busy
bit through a two-flop synchronizer on its own clock, and is on hold while
either its own busy bit or the synchronized remote one is set. A reset
therefore reaches the running domain synchronously, in assertion as well as
release, and no register or port signal of the running domain changes
asynchronously.

While a domain is on hold, every buffer half on its side is cleared at each
edge of its clock. These are the write and read pointers, their Gray
copies, the prefetch registers and the link port registers. Pointers move
and ports open only when the hold has been low for two cycles. A remote Gray
pointer passes the two-flop synchronizer and one more register, so a
pointer that the other domain's reset has cleared reaches the local copy
one edge after the hold has closed it. The 16-cycle stretch lets the other
side clear its halves (within four of its cycles) and its cleared pointer
cross the three stages. It holds while neither clock is more than 3.5 times
faster than the other, which covers both the functional clocks and scan
shift.

What each reset does alone is listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Own domain
     - Other domain
   * - ``link_rst_n`` alone
     - ``in_ready`` and ``out_valid`` low at once, link halves of both
       buffers cleared
     - core halves of both buffers cleared, ``flush`` drops the NAL unit in
       progress from front end to packer, configuration, parameter sets and
       counters kept
   * - ``core_rst_n`` alone
     - every core register cleared, including configuration, parameter
       sets and counters
     - link halves of both buffers cleared and ``in_ready`` and
       ``out_valid`` low from the third link edge

``flush`` is a register of the core hold, so the core units see a link
reset as a synchronous flush of one or more cycles, while a core reset
resets them.

No port accepts a transfer while the logic behind it is in reset. The link
ports and the buffer halves behind them belong to the link domain, and
their registers are cleared asynchronously by its reset. A core reset
reaches them through the bridge, so they close at the third link edge after
``core_rst_n`` falls (the fourth when the synchronizer resolves late), and a
word taken in between is discarded with the input buffer.

After either reset the front end discards the input up to the next start
code, so the output restarts at a NAL unit boundary. After a core reset no
parameter set is stored, so every slice is dropped and counted until its
PPS and SPS arrive again. The port behaviour and cycle
counts are given in the interface document.


8 Test
======

The block has full scan with eight chains. Chains 0 to 6 hold the core-domain
flip-flops and chain 7 the link-domain flip-flops, so no chain crosses
between the clocks. The macros are not in the chains. ``scan_en`` selects
shift and enables every clock gate, and ``scan_mode`` routes the reset ports
straight to the flip-flops. In the RTL ``scan_in`` is unused and
``scan_out`` is tied low. Synthesis maps every flip-flop to a scan
flip-flop, and the flow stitches the chains twice. Ahead of global
placement they are stitched in name order, which keeps the registers of
each unit together while the cells spread. After global placement they are
stitched again by location, behind the buffers that placement puts on the
scan ports. The core-domain flip-flops are then sorted from
west to east and split evenly over chains 0 to 6, and each chain runs as a
serpentine over rows of 50 µm through its own part of the strip. Chain 7
runs the same way through the link-domain flip-flops. A flip-flop whose
output feeds only the next flip-flop, such as a synchronizer stage, is kept
directly ahead of it in the chain, so no chain ends on the first stage of a
synchronizer. The spare flip-flops of section 10.6 are not in the chains.

The two timing modes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 8.333 ns, ``link_clk`` 12.345 ns
   * - ``shift``
     - 1
     - 1
     - both 40 ns

A scan shift simulation pushes a pattern through every chain on the
netlist.


9 Ports and timing targets
==========================

The ports are specified in the interface document. The link ports are
timed against ``link_clk``, and their budgets are counted from the clock
arrival at the register nearest the mean arrival over all registers of
that clock. The budgets are listed below, with the time left inside the
block after the setup uncertainty of 0.37 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Direction
     - Delay outside
     - Time left inside
   * - ``in_data``, ``in_valid``
     - input
     - 4.9 ns
     - 7.08 ns
   * - ``in_ready``
     - output
     - 4.9 ns
     - 7.08 ns
   * - ``out_data``, ``out_valid``
     - output
     - 5.6 ns
     - 6.38 ns
   * - ``out_ready``
     - input
     - 5.6 ns
     - 6.38 ns

``in_ready``, ``out_data`` and ``out_valid`` come straight from flip-flops.
The 6.38 ns left for an output is shorter than the 6.6 ns clock-to-output
of a 512x32 macro, so no SRAM output may reach a port in the same cycle.

The scan ports are timed against the clock of their chain, ``core_clk`` for
bits 0 to 6 and ``link_clk`` for bit 7. Their budgets are 10 ns outside the
block in ``shift`` and 2.0 ns in ``func``. In ``func`` sign-off holds
``scan_en`` and ``scan_mode`` at 0, and in ``shift`` at 1. Every input is
driven by an sg13g2_buf_4 and every output loaded with 10 fF.

The timing targets are listed below. Setup and hold are met at the slow
corner (1.08 V, 125 C) and hold also at the fast corner, in both modes,
with 5% on-chip variation on cells and nets.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Value
   * - ``core_clk`` in ``func``
     - 8.333 ns (120 MHz)
   * - ``link_clk`` in ``func``, asynchronous
     - 12.345 ns (81 MHz)
   * - Both clocks in ``shift``
     - 40 ns (25 MHz)
   * - Setup uncertainty
     - 3% of the period (0.25 ns, 0.37 ns, 1.2 ns)
   * - Hold uncertainty
     - 50 ps
   * - On-chip variation
     - 5%, early and late

The paths between the clocks carry a maximum delay of one core period
(8.333 ns, and 20 ns in ``shift``) measured without clock latency, and no
hold check. The bound keeps every Gray pointer bit within one cycle of the
others. The reset ports carry the same bound, because they are asynchronous
inputs to the reset synchronizers.


10 Floorplan
============

10.1 Outline
------------

The outline is a 4:1 east-west strip between the DDR controller to the
north and the transport processor to the south. It was fixed at RTL freeze
from the measured cell area at 52% starting utilization, counting cells and
macros over the core.

At the floorplan of the frozen RTL (ABC buffers removed, scan flip-flops
and tap cells in) the cells take 1.028 mm² and the eight macros 0.847 mm².
The core therefore needs (1.028 + 0.847) / 0.52 = 3.606 mm². As a 4:1
strip with margins of about 10 µm this gives a die of 3,856 by 964 µm
(3.717 mm²) and a core of 3,835.20 by 941.22 µm (3.610 mm², 249 rows of
3.78 µm and 7,990 sites of 0.48 µm), for a starting utilization of 51.9%.

The plan's first outline of 3,320 by 830 µm was sized for an estimated
31,000 cells. The first synthesis of the complete RTL mapped about 62,700
cells with 0.978 mm² of cell area, and on that outline the macro placer
could not place the rows (run record "First placement of the full RTL"). A
trial outline of 3,800 by 950 µm, derived from that first area in the same
way, served until RTL freeze.

10.2 Macro rows
---------------

The SRAMs block Metal1 to Metal4, so the macros are placed in two rows along
the north and south edges of the core, with their pin edges facing the
logic band between them. North-row macros are placed R0 against the top
edge of the core, and south-row macros MX against its bottom edge. The rows
are listed below from west to east.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Row
     - Macros from west to east
   * - North (R0)
     - ``u_ibuf``, ``u_ctx0``, ``u_ctx1``, ``u_mbuf``, ``u_obuf``
   * - South (MX)
     - ``u_nbr0``, ``u_nbr1``, ``u_nbr2``, then open to the east end

The macro sizes from the kit are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macro
     - Width
     - Height
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 µm
     - 219.77 µm
   * - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 419.95 µm
     - 136.97 µm
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 µm
     - 118.78 µm

The north row holds 2,896 µm of macros. It is spread from end to end of
the core, so its four channels are each 235 µm wide, well above the
minimum of 40 µm. The south row holds 2,353 µm of macros and starts at the
west end of the core with channels of 80 µm. The channel between
``u_nbr1`` and ``u_nbr2`` then lies at 1,659 to 1,739 µm from the west
edge, near the centre of the strip, where the clocks enter. The south row
ends at 2,524 µm, and the 1,322 µm east of it are open.

Every macro has a hard placement keep-out of 10 µm. The channels are left
open to placement, because at 235 µm they hold logic of the units above
them. The logic band between the rows is 603 µm high under the 512x32
macros, 685 µm under the context stores and 721 µm east of ``u_nbr2``.

10.3 Placement of the units
---------------------------

The units follow the data flow from west to east. The front end lies under
``u_ibuf``, and the sequencer between the front end and the bin decoder.
The bin decoder sits between the context stores and the neighbor macros,
which it uses every cycle. Its write port and the encoder's read port meet
under ``u_mbuf``. The encoder and the packer fill the east end, with the
packer next to ``u_obuf``.

The bin loop closes in one cycle through the walk register, the engine, the
context file, the bit buffer and the record queue. Without guidance the
placer spreads these over up to 2.5 mm of the strip, because the neighbor
macros pull the control west and the free band under ``u_mbuf`` draws the
context file east. Global placement therefore holds them in a region
between the input and record buffers, and the sequencer in a second one
under ``u_ibuf``, next to the loop. The regions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Region
     - Units
     - Box (x, y in µm)
   * - Bin loop
     - control, engine, context file, bit buffer and record queue of the
       bin decoder
     - 706 to 2,226, 175 to 735
   * - Sequencer
     - sequencer
     - 300 to 696, 175 to 715

Each region holds its units' registers and the logic of their fan-in cones,
and every other cell is kept out of it. The boxes leave a strip of 80 µm
under the context macros for the context store and one of 35 µm over the
neighbor macros for their read registers. The loop's cells fill about 0.6
of their box once global placement has resized them, which leaves room to
route (run record "Placement regions for the bin loop, third series"). The
regions steer global placement only. The placer counts every placement
blockage against a region's free area, so the macro keep-outs are taken out
during global placement and drawn again before legalization. Global
placement aims at a cell density of 0.66.

10.4 Pins
---------

The pins are placed as listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 42

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``in_data``, ``in_valid``, ``in_ready``
     - west
     - Metal3
     - 2.52 µm pitch, centred on the logic band
   * - ``out_data``, ``out_valid``, ``out_ready``
     - east
     - Metal3
     - 2.52 µm pitch, centred on the logic band
   * - ``core_clk``, ``link_clk``
     - south
     - Metal4
     - 19.2 µm apart, centred in the channel between ``u_nbr1`` and
       ``u_nbr2``
   * - ``core_rst_n``, ``link_rst_n``
     - south
     - Metal2
     - 9.6 µm apart, in the same channel
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south
     - Metal2
     - 4.8 µm pitch, from 60 µm east of ``u_nbr2``
   * - Power and ground
     - top
     - TopMetal1
     - the grid straps

Each link edge holds 34 pins in 83 µm, well inside the logic band, which is
603 µm high at the west edge and 721 µm at the east edge.

10.5 Macro pins
---------------

Every macro pin lies on the edge that faces the logic band, and the macros
bound their pins more tightly than the cells do. The limits that the flow
must meet at the macro pins are listed below, from the kit's Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Limit
     - Slow
     - Typical
     - Fast
   * - Input slew
     - 0.595 ns
     - 0.476 ns
     - 0.380 ns
   * - Output load
     - 64 fF
     - 64 fF
     - 64 fF

An input also needs up to 1.03 ns of hold after the clock at the slow
corner, and only 0.50 ns at a data slew of 0.6 ns. Because the hold time
falls as the data slew grows, a change of the wire at an input moves both
the arrival and the requirement. Each read port drives
exactly one flip-flop, which is placed against its pin after global
placement, and a buffer that placement put between them is removed. Each
input that is not tied is driven by its own sg13g2_buf_4 beside the pin,
and hold delay cells go between that buffer and the pin. Long nets and
their slew therefore end on cells, and the pin sees a stub of a few
micrometres.

Hold is repaired on a global route, at the clock-tree stage and again after
global routing, because the placement estimate reads long Metal4 and
Metal5 wires about three times too resistive. During those repairs the
macro clock pins carry 0.15 ns of hold uncertainty, the SDC's 0.05 ns and
0.10 ns for the macro clock branches. Global routing read those branches
0.05 to 0.13 ns early against sign-off's extraction of the routed database
of 04ec660 (run record "SRAM pins: hold, slew and load"). The extra
uncertainty is removed before each stage writes its constraints.


10.6 Spare cells
----------------

Spare cells let a logic fix found after tape-out be made in the metal
layers alone. They are placed in groups, each a single run of cells in one
row. Every group holds the cells below, chosen from what a change in this
design uses, at drives that carry a few hundred micrometres of wire.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Function
     - Cell
     - Sites of 0.48 µm
   * - Inverter
     - sg13g2_inv_4
     - 6
   * - Buffer
     - sg13g2_buf_4
     - 8
   * - NAND2, NOR2
     - sg13g2_nand2_2, sg13g2_nor2_2
     - 6 each
   * - AND-OR (2-1)
     - sg13g2_a21o_2
     - 8
   * - OR-AND-invert (2-1)
     - sg13g2_o21ai_1
     - 5
   * - XOR2, XNOR2
     - sg13g2_xor2_1, sg13g2_xnor2_1
     - 8 each
   * - MUX2
     - sg13g2_mux2_2
     - 11
   * - Scan flip-flop with reset
     - sg13g2_sdfrbpq_2
     - 36, and one free site on each side for the padding rule
   * - Clock gate
     - sg13g2_slgcp_1
     - 17
   * - Tie low
     - four sg13g2_tielo
     - 4 each

A group is 137 sites (65.76 µm) long and takes 244.9 µm² of cells. Every
spare input is tied low by a tie cell of its own group, each tie cell
driving at most eight inputs, the Liberty fanout limit. No spare output
drives anything. The flip-flop is therefore held in reset with its clock
low, and the clock gate is closed.

The 75 groups are listed below by where they stand. The three rows of
groups in the logic band keep clear of the reserved Metal5 bands, and the
denser columns lie over the sequencer and its status logic, the CAVLC
encoder and the packer, where a change is likeliest.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Place
     - Group centres (x, y in µm)
     - Groups
   * - Logic band
     - x from 130 to 3,730 every 240, and 490, 2,410, 2,650, 2,890, 3,130
       and 3,370; y 240, 480 and 700
     - 66
   * - East of the south macro row
     - x 2,650 to 3,610 every 240; y 75
     - 5
   * - North-row channels
     - x 813, 1,467, 2,122 and 3,042; y 860
     - 4

Each group is placed at the nearest free row span to its centre. The flow
places and fixes the groups at the end of the floorplan stage, after the
power grid and before global placement, and marks every spare cell and tie
net so that no later stage resizes, buffers, moves or removes it. Every
standard-cell site lies within 350 µm (Manhattan distance) of the centre of
a group. The farthest sites lie at the foot of the south-row channels.

The spares take 18,371 µm², 1.8% of the 1.041 mm² of cells at the floorplan
of release 1.3 and 1.5% of its placed cell area. They raise its starting
utilization from 51.8% to 52.3%, against the 52% of the outline.

The spare flip-flops are not in the scan chains. A chain flip-flop needs
the clock, so each spare would be a sink of the clock tree, and a spare put
to use would have to be cut out of its chain or keep the chain's pattern.
With the clock pin tied, the tree, the chain lengths and the scan
description stay as in section 8 whether or not a spare is used. A fix that
needs a spare flip-flop connects its clock to a nearby leaf net of the tree
in metal.

11 Power grid and manufacturability rules
=========================================

11.1 Power grid
---------------

The block has one supply, VDD, and one ground, VSS. The grid layers are
listed below from the bottom up.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Layer
     - Direction
     - Straps
   * - Metal1
     - east-west
     - followpins of 0.44 µm on every row
   * - Metal4
     - north-south
     - pairs of 1.8 µm, pitch 75.6 µm
   * - Metal5
     - east-west
     - pairs of 2.0 µm between the reserved bands, two pairs in each of
       the seven gaps between bands and one in each edge gap
   * - TopMetal1
     - north-south
     - pairs of 2.2 µm, pitch 75.6 µm, which are the block's supply pins

TopMetal2 is left to the chip. The reserved Metal5 bands run east to west
like the followpins, so rows inside a band reach the grid only through the
Metal4 straps, which cross the band to the Metal5 straps and TopMetal1 vias
outside it. No via stack lands on Metal5 inside a band. The Metal5 straps
also cross the Metal4 supply pins of every macro and connect to them. The
static IR drop must be at most 3% of the supply on each rail.

11.2 Power and static IR drop
-----------------------------

In the chip the 3% limit is shared out, because the drop of the chip's grid
to the block's pins adds to the block's own. The block takes at most 0.5% of
the supply on each rail, measured with ideal supplies on its TopMetal1 pins,
and leaves 2.5% to the chip.

Power is taken on the testbench's sustained workload (605 µs of simulated
traffic) at the signed-off periods, with extracted parasitics, and the drop
is solved at that power. Sign-off's power check runs at one corner a run,
the typical one by default. The configuration takes that corner from its
variable ``power_corner``, so the slow corner is run with
``-D power_corner=slow_1p08V_125C``. The figures below come from the ECO
database of release 1.3, signed off on cde3cab, and are recorded in the
run record "Release 1.3: sign-off of the sequencer change". Glitch power is left
out, since the activity comes from a simulation without cell delays.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Corner
     - Total
     - Clock
     - Registers
     - Logic
     - Macros
     - Leakage
   * - typ_1p20V_25C
     - 69.51 mW
     - 33.72 mW
     - 26.24 mW
     - 9.27 mW
     - 0.29 mW
     - 0.02 mW
   * - slow_1p08V_125C
     - 56.64 mW
     - 26.80 mW
     - 21.87 mW
     - 7.72 mW
     - 0.25 mW
     - 0.10 mW

Leakage is part of the other columns, which add up to the total. The slow
corner draws less because its supply is 10% lower. The static drop at the
same runs is listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Corner
     - VDD
     - VSS
   * - typ_1p20V_25C
     - 0.160% (1.92 mV)
     - 0.168% (2.01 mV)
   * - slow_1p08V_125C
     - 0.163% (1.76 mV)
     - 0.165% (1.78 mV)

The largest drop on VDD is at the clock tree buffer
clkbuf_7_74__f_core_clk_regs at x 1,639 µm, y 394 µm at both corners. On
VSS it is at x 499 µm, y 276 µm at the logic buffer place37636 at the
typical corner, and at the clock leaf buffer clkbuf_leaf_37_core_clk_regs
beside it (x 524 µm, y 276 µm) at the slow corner.

11.3 Manufacturability rules
----------------------------

Three rules tighten the kit. A Python script generates them from the
installed kit at build time, and the flow applies them in every stage. They
are listed below with the measured targets.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - Target
   * - Every clock net above the leaf level routes on Metal4 and Metal5,
       with lower layers only for pin access.
     - At least 95% of the clock trunk length on Metal4 and Metal5.
   * - Every cell with six or more signal pins, scan flip-flops included,
       gets one site (0.48 µm) of padding on each side.
     - Zero padding violations.
   * - A quarter of the Metal5 tracks, in eight evenly spaced bands, are
       kept free for chip signals that pass over the block.
     - Zero block shapes on reserved tracks.

The script reads the Metal5 pitch and direction from the technology LEF,
and the signal pins of every cell from the cell LEF. Seven cells of the
library have six or more signal pins, among them every scan flip-flop.
Metal5 runs east to west at a pitch of 0.42 µm, so the 964 µm height of the
outline holds 2,296 tracks. The bands reserve 576 of them (25.1%), 72
tracks or 30.0 µm to a band, with band centres about 120.5 µm apart. The
bands are drawn as routing blockages that the grid, the clock trunks and
every signal respect. Signals route on Metal2 to Metal5, and Metal1 carries
only cell pins and followpins. Project scripts measure the three targets on
the routed design.


12 Verification
===============

The reference model is written in Python. It transcodes an Annex B stream,
counts bins and cycles per bin by cause, and has its own CABAC writer for
field pictures and corner cases. Frame-picture streams are produced by
x264, and the decoded video of input and output is compared with ffmpeg.
The CABAC tables are those of ITU-T H.264, and a test compares them with
the tables in the installed libavcodec and libx264.

The self-checking testbench is written from this specification and the
interface document. It drives both links with random gaps and
back-pressure, compares every output word with the model, and checks the
NAL unit order of every output. Its runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - Content
   * - workload
     - x264 frame pictures (I, P and B, two slices a picture, weighted
       prediction, 8x8 transforms, access unit delimiters and SEI) and a
       sparse segment of 8x8 blocks with one DC level, at the full link
       rate, printing ``FIGURE mbin_per_s`` and giving the activity for
       power
   * - fields
     - I, P and B field pictures from the model's CABAC writer, some with
       cabac_init_idc 2, then B fields alone at the full rate, printing
       ``FIGURE mbin_per_s`` for that segment
   * - slices
     - small slices, slices that end on chroma AC and on chroma DC,
       macroblocks with chroma coded_block_pattern 1, short luma blocks
       followed by chroma AC, and pictures 120 macroblocks wide
   * - records
     - the largest records (P_8x8 and B_8x8 with 4x4 sub-macroblocks and
       I_NxN, each with 384 coefficients), I_PCM, extreme mvd and level
       values, level codes of 34 and 36 bits, B_8x8 macroblocks with small
       list-1 motion, a sparse stream, and the first four pictures of the
       workload with the output taking a word in 1% of the link cycles, so
       that the bin decoder waits on a full record queue inside coefficient
       blocks
   * - errors
     - truncated, bit-flipped and overlong slices, escapes and mb_qp_delta
       out of range, a slice without its PPS, dropped MBAFF, 4:2:2 and
       121-macroblock-wide slices, forwarded CAVLC slices, start-code
       bursts inside a slice and headers that cannot be parsed, each
       followed by a picture that must come out bit-exact, with status
       packets on, pictures after an access unit delimiter whose first
       slice is cut inside its first macroblock, CAVLC slices of slice_type
       1, 6, 10 and 12, slices dropped before or at slice_type (a two-byte
       unit and slice_type 10, 15 and 100), and disable_deblocking_filter_idc
       and modification_of_pic_nums_idc on both sides of their limits
   * - foreign
     - type-24 and type-25 units with and without the signature, with
       invalid lengths, a PPS header turned into type 24 by one bit, types
       10, 12, 20 and 21, and a CAVLC stream
   * - pps
     - SPS and PPS ids 0 to 19, SPS 31, PPS ids 130 to 242 and 255, a slice
       naming a PPS never sent, slices in shuffled id order, a PPS sent
       again, and PPS 0 sent again with pic_init_qp_minus26 or a default
       reference count out of range, each followed by a slice of the first
       PPS 0
   * - resets
     - link and core resets alone at different times in mid-segment, with
       the output held, and a word offered in the first cycle after each
       release
   * - config
     - status on and off, intervals of 0, 3 and 256, a counter clear, an
       invalid packet, a packet longer than its unit followed by a CTRL
       write, an unknown address, and short units and status packets that
       end while the record buffer is full, with the output taking a word
       in a quarter of the link cycles, and held status packets (eight
       MBAFF frame pictures after their delimiters, alone and after a
       transcoded IDR picture, a packet released by the next slice, and
       one discarded by a CTRL write)
   * - limits
     - each limit of section 1.3 on both sides of its boundary (slice
       header length, configuration payload, frame size of 8,192
       macroblocks as frames and fields), slices closed before their first
       complete macroblock, a 64 by 128 frame whose last slice ends at
       address 8,191, 120 by 68 slices starting at macroblocks 8,071
       and 8,072, and a picture of one B_8x8 macroblock whose slice has a
       header of 4,607 bits and a record of 301 words, so that the record
       buffer holds the 496 uncommitted words of section 4.4
   * - positions
     - frame and field pictures from the model's CABAC writer in which
       blocks of every category end at their last scan position, so that
       the last coefficient is inferred, and one block in five ends one
       position earlier
   * - short
     - P pictures cut into slices of one skipped macroblock, timed with the
       output never stalled against the bound of section 5, printing
       ``FIGURE slice_cycles``

``FIGURE mbin_per_s`` is the number of bins in the run, taken from the
model, divided by the core cycles from the first input word to the last
output word, times 120. The workload's figure must be at least 90. The
test streams that the project writes itself, and the script that writes
them, are kept with the tests. Every stream ends with 00 00 00 01, so that
its last NAL unit leaves the block.

Every two-port wrapper checks its address-conflict assertion in every run
and in gate-level simulation. A short four-state simulation checks that no
control output is unknown after reset. The full sign-off run also checks
the clock-domain crossings, equivalence, timing in both modes at both
corners, the layout, the power grid and the static IR drop. Measured
figures of the implementation are kept in the run records. This document
quotes only the cell area at RTL freeze (section 10.1), because it sets the
outline.

The RTL is frozen at the content of commit 2938a79, the last change to the
RTL and its file list. A later change to the RTL needs a reason from a
timing or sign-off report, a review finding or a failing test, named with
the change.


13 References
=============

* ITU-T H.264, Advanced video coding for generic audiovisual services.
* "Parser em VHDL para decodificador de vídeo H.264 para SBTVD", chapter 5.
* "Integrated Architecture Development of CAVLC and CABAC Context-Adaptive
  Entropy Encoders for H.264/AVC", chapter 5.
