# ----------------------------------------------------------------------------
# cabac_writer.py
# CABAC slice writer for field pictures and corner cases
# ----------------------------------------------------------------------------

import argparse
import contextlib
import sys

from . import mbtypes
from .bits import BitReader, BitWriter
from .cabac import Decoder, Encoder, TruncatedSlice, init_contexts
from .macroblock import Macroblock
from .nal import annexb, split_annexb, unescape
from .params import (B_SLICE, I_SLICE, P_SLICE, parse_pps, parse_slice_header,
                     parse_slice_header_rest, parse_sps)
from . import syntax as syntax_rules
from .syntax import CabacSyntax, SliceParams

LEVEL_LIMIT = 32767


class WriterError(Exception):
    pass


# ----------------------------------------------------------------------------
# Parsed input
# ----------------------------------------------------------------------------

class CodedSlice:
    """One CABAC slice of an input stream with its decoded macroblocks."""

    def __init__(self, rbsp, header, params, macroblocks):
        self.rbsp = rbsp
        self.header = header
        self.params = params
        self.macroblocks = macroblocks

    @property
    def slice_type(self):
        return self.header.slice_type


def read_stream(stream):
    """Splits a CABAC stream into NAL units; slices come back as CodedSlice."""
    sps_table = {}
    pps_table = {}
    items = []
    for unit in split_annexb(stream):
        rbsp = unescape(unit)
        nal_type = rbsp[0] & 31
        if nal_type == 7:
            sps = parse_sps(rbsp)
            sps_table[sps.id] = sps
        elif nal_type == 8:
            pps, _ = parse_pps(rbsp)
            pps_table[pps.id] = pps
        if nal_type not in (1, 5):
            items.append(rbsp)
            continue
        header = parse_slice_header(rbsp, nal_type, (rbsp[0] >> 5) & 3, sps_table, pps_table)
        if header.pps is None or header.sps is None or not header.pps.entropy_coding_mode:
            raise WriterError("input slices must be CABAC with known parameter sets")
        parse_slice_header_rest(header, nal_type, (rbsp[0] >> 5) & 3)
        params = slice_params(header)
        reader = BitReader(rbsp, header.end + (-header.end) % 8)
        decoder = Decoder(reader, init_contexts(header.slice_type == I_SLICE,
                                                header.cabac_init_idc, header.slice_qp))
        syntax = CabacSyntax(decoder, params, encoding=False)
        try:
            macroblocks = list(syntax.slice_data())
        except TruncatedSlice as error:
            raise WriterError(f"input slice cannot be decoded: {error.reason}") from None
        items.append(CodedSlice(rbsp, header, params, macroblocks))
    return items


def slice_params(header, first_mb=None):
    sps = header.sps
    return SliceParams(header.slice_type, header.field_pic, sps.width_mbs,
                       header.first_mb if first_mb is None else first_mb, header.pic_size_mbs,
                       header.num_ref_idx, header.pps.transform_8x8_mode, sps.direct_8x8_inference)


# ----------------------------------------------------------------------------
# Slice encoding
# ----------------------------------------------------------------------------

@contextlib.contextmanager
def limits_lifted():
    """Lets the writer produce values and escapes that the transcoder must
    reject (out-of-range mb_qp_delta, ref_idx, levels, mvd, long escapes)."""
    saved = syntax_rules.CHECK_RANGES
    syntax_rules.CHECK_RANGES = False
    try:
        yield
    finally:
        syntax_rules.CHECK_RANGES = saved


def write_slice_data(writer, params, macroblocks, cabac_init_idc, slice_qp, overlong=False):
    """cabac_alignment_one_bits, slice_data() and the trailing bits.

    With overlong, end_of_slice_flag stays 0 after the last macroblock.
    """
    while not writer.byte_aligned():
        writer.bit(1)
    states = init_contexts(params.slice_type == I_SLICE, cabac_init_idc, slice_qp)
    encoder = Encoder(writer, states)
    syntax = CabacSyntax(encoder, params, encoding=True)
    syntax.overlong = overlong
    for _ in syntax.slice_data(macroblocks):
        pass
    writer.align_zero()
    return encoder.bins


def copied_header(coded, first_mb, cabac_init_idc):
    """The slice header bits of an input slice with a new first_mb_in_slice
    and, for P and B slices, a new cabac_init_idc."""
    header = coded.header
    reader = BitReader(coded.rbsp)
    writer = BitWriter()
    writer.write(coded.rbsp[0], 8)
    writer.ue(first_mb)
    if header.cabac_init_range is None:
        writer.write(reader.slice_bits(header.first_mb_end, header.end),
                     header.end - header.first_mb_end)
        return writer
    start, stop = header.cabac_init_range
    writer.write(reader.slice_bits(header.first_mb_end, start), start - header.first_mb_end)
    writer.ue(header.cabac_init_idc if cabac_init_idc is None else cabac_init_idc)
    writer.write(reader.slice_bits(stop, header.end), header.end - stop)
    return writer


def encode_slice(coded, macroblocks=None, first_mb=None, cabac_init_idc=None, overlong=False):
    """RBSP of one slice NAL unit, header byte included."""
    macroblocks = coded.macroblocks if macroblocks is None else macroblocks
    first_mb = macroblocks[0].addr if first_mb is None else first_mb
    header = coded.header
    idc = header.cabac_init_idc if cabac_init_idc is None or header.cabac_init_range is None \
        else cabac_init_idc
    writer = copied_header(coded, first_mb, idc)
    write_slice_data(writer, slice_params(header, first_mb), renumber(macroblocks, first_mb),
                     idc, header.slice_qp, overlong)
    return writer.to_bytes()


def renumber(macroblocks, first_mb):
    for offset, mb in enumerate(macroblocks):
        mb.addr = first_mb + offset
    return macroblocks


def reencode(stream, edit=None, cabac_init_idc=None):
    """Decodes every CABAC slice and writes it again.

    edit(coded) may return the slice's macroblocks changed, or a list of
    macroblock lists to split the slice; each piece starts at the address
    of its first macroblock.
    """
    units = []
    for item in read_stream(stream):
        if not isinstance(item, CodedSlice):
            units.append(item)
            continue
        pieces = [item.macroblocks]
        if edit is not None:
            result = edit(item)
            if result is not None:
                pieces = result if result and isinstance(result[0], list) else [result]
        for piece in pieces:
            units.append(encode_slice(item, piece, piece[0].addr, cabac_init_idc))
    return annexb(units)


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

def pcm_macroblock(addr, slice_type, seed=0):
    """An I_PCM macroblock with a fixed sample pattern."""
    mb = Macroblock(addr)
    mb.mb_type = mbtypes.intra_offset(slice_type) + mbtypes.I_PCM
    mb.pcm = [(37 * i + 11 * addr + seed) & 0xFF for i in range(384)]
    return mb


def edit_pcm(every):
    """Replaces every Nth coded macroblock by I_PCM."""
    def edit(coded):
        result = []
        count = 0
        for mb in coded.macroblocks:
            if not mb.skip:
                count += 1
                if count % every == 0:
                    mb = pcm_macroblock(mb.addr, coded.slice_type)
            result.append(mb)
        return result
    return edit


def edit_mvd(values):
    """Sets the first mvd of inter macroblocks to the given values in turn."""
    def edit(coded):
        index = 0
        for mb in coded.macroblocks:
            if mb.skip or mb.mvd == [None, None]:
                continue
            for list_index in range(2):
                vectors = next((v for v in mb.mvd[list_index] or [] if v), None)
                if vectors:
                    value = values[index % len(values)]
                    vectors[0] = (value, value // 2)
                    index += 1
                    break
        return coded.macroblocks
    return edit


def edit_levels(values):
    """Sets the last coefficient of the first coded luma block of each
    macroblock with a residual to the given values in turn."""
    def edit(coded):
        index = 0
        for mb in coded.macroblocks:
            blocks = mb.luma8x8 if mb.luma8x8 is not None else (mb.luma or [])
            for block in blocks:
                positions = [i for i, value in enumerate(block) if value]
                if positions:
                    block[positions[-1]] = values[index % len(values)]
                    index += 1
                    break
        return coded.macroblocks
    return edit


def edit_split(chroma):
    """Ends slices after macroblocks whose CodedBlockPatternChroma equals
    chroma (1 ends on chroma DC, 2 on chroma AC).

    A cut is taken only where the next PicWidthInMbs macroblocks are inter
    or skipped, so no intra prediction of the new slice needs a macroblock
    of the old one.
    """
    def edit(coded):
        macroblocks = coded.macroblocks
        width = coded.params.width_mbs
        pieces = [[]]
        for index, mb in enumerate(macroblocks):
            pieces[-1].append(mb)
            if mb.skip or mb.pcm is not None or mb.cbp >> 4 != chroma:
                continue
            following = macroblocks[index + 1:index + 1 + width]
            if following and all(_inter(next_mb, coded.slice_type) for next_mb in following):
                pieces.append([])
        return [piece for piece in pieces if piece]
    return edit


def _inter(mb, slice_type):
    return mb.skip or mbtypes.intra_type(slice_type, mb.mb_type) is None


# ----------------------------------------------------------------------------
# Picture size
# ----------------------------------------------------------------------------

def resized_sps(rbsp, height_map_units, width_mbs=None):
    """The SPS in RBSP (header byte first) with a new
    pic_height_in_map_units_minus1, and a new pic_width_in_mbs_minus1 when
    WIDTH_MBS is given, its other bits kept. It must be of a High profile,
    without scaling matrices and with pic_order_cnt_type 0 or 2."""
    reader = BitReader(rbsp, 8)
    assert reader.read(8) in (100, 110, 122, 244)
    reader.read(16)
    reader.ue()
    assert reader.ue() == 1
    reader.ue()
    reader.ue()
    reader.bit()
    assert reader.bit() == 0
    reader.ue()
    order_type = reader.ue()
    assert order_type in (0, 2)
    if order_type == 0:
        reader.ue()
    reader.ue()
    reader.bit()
    start = reader.position
    width = reader.ue() + 1
    reader.ue()
    stop = reader.position

    # Bits up to the stop bit of rbsp_trailing_bits
    data = bytes(rbsp).rstrip(b"\x00")
    last_one = len(data) * 8 - (data[-1] & -data[-1]).bit_length()

    writer = BitWriter()
    writer.write(reader.slice_bits(0, start), start)
    writer.ue((width if width_mbs is None else width_mbs) - 1)
    writer.ue(height_map_units - 1)
    writer.write(reader.slice_bits(stop, last_one), last_one - stop)
    writer.trailing_bits()
    return writer.to_bytes()


# ----------------------------------------------------------------------------
# Field pictures
# ----------------------------------------------------------------------------

def field_sps(width_mbs, field_height_mbs, sps_id=0):
    writer = BitWriter()
    writer.write(0x67, 8)
    writer.write(100, 8)
    writer.write(0, 8)
    writer.write(30, 8)
    writer.ue(sps_id)
    writer.ue(1)
    writer.ue(0)
    writer.ue(0)
    writer.bit(0)
    writer.bit(0)
    writer.ue(4)
    writer.ue(2)
    writer.ue(4)
    writer.bit(0)
    writer.ue(width_mbs - 1)
    writer.ue(field_height_mbs - 1)
    writer.bit(0)
    writer.bit(0)
    writer.bit(1)
    writer.bit(0)
    writer.bit(0)
    writer.trailing_bits()
    return writer.to_bytes()


def field_slice_header(coded, frame_num, bottom, idr, cabac_init_idc):
    """Slice header of a field picture; every field is a reference field."""
    header = coded.header
    pps = header.pps
    slice_type = header.slice_type
    lists = {P_SLICE: 1, B_SLICE: 2}.get(slice_type, 0)
    writer = BitWriter()
    writer.write((3 << 5) | (5 if idr else 1), 8)
    writer.ue(header.first_mb)
    writer.ue(header.slice_type_raw)
    writer.ue(header.pps_id)
    writer.write(frame_num, 8)
    writer.bit(1)
    writer.bit(bottom)
    if idr:
        writer.ue(0)
    if slice_type == B_SLICE:
        writer.bit(header.direct_spatial)
    if lists:
        writer.bit(1)
        for list_index in range(lists):
            writer.ue(header.num_ref_idx[list_index] - 1)
        for _ in range(lists):
            writer.bit(0)
    if (pps.weighted_pred and slice_type == P_SLICE) or \
            (pps.weighted_bipred_idc == 1 and slice_type == B_SLICE):
        writer.ue(0)
        writer.ue(0)
        for list_index in range(lists):
            for _ in range(header.num_ref_idx[list_index]):
                writer.bit(0)
                writer.bit(0)
    if idr:
        writer.bit(0)
        writer.bit(0)
    else:
        writer.bit(0)
    if slice_type != I_SLICE:
        writer.ue(cabac_init_idc)
    writer.se(header.slice_qp_delta)
    if pps.deblocking_filter_control_present:
        disable, alpha, beta = header.deblocking
        writer.ue(disable)
        if disable != 1:
            writer.se(alpha)
            writer.se(beta)
    return writer


def to_fields(stream, cabac_init_idc=None):
    """Re-wraps a stream of frames as field pictures.

    Picture k of the input, in decoding order, becomes the top field (k even)
    or the bottom field (k odd) of output frame k // 2, so the input frame
    height is the field height. Every field is a reference field and picture
    order follows decoding order. Only the first picture may be an IDR
    picture. The fields decode to other pictures than the input frames, but
    their syntax is legal.
    """
    items = read_stream(stream)
    units = []
    sps_written = False
    picture = -1
    for item in items:
        if not isinstance(item, CodedSlice):
            nal_type = item[0] & 31
            if nal_type == 7:
                continue
            units.append(item)
            continue
        header = item.header
        if not sps_written:
            units.insert(0, field_sps(header.sps.width_mbs, header.sps.frame_height_mbs))
            sps_written = True
        if header.first_mb == 0:
            picture += 1
        idr = header.nal_unit_type == 5
        if idr and picture > 0:
            raise WriterError("only the first picture may be an IDR picture")
        idc = header.cabac_init_idc if cabac_init_idc is None else cabac_init_idc
        writer = field_slice_header(item, (picture // 2) & 0xFF, picture % 2, idr, idc)
        params = slice_params(header)
        params.field = 1
        write_slice_data(writer, params, item.macroblocks, idc, header.slice_qp)
        units.append(writer.to_bytes())
    return annexb(units)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.cabac_writer",
                                     description="Re-encode CABAC slices, with optional edits.")
    parser.add_argument("mode", choices=("reencode", "fields"))
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--cabac-init-idc", type=int, choices=(0, 1, 2))
    parser.add_argument("--pcm-every", type=int, help="every Nth coded macroblock becomes I_PCM")
    parser.add_argument("--mvd", type=int, nargs="+", help="first mvd values to force")
    parser.add_argument("--levels", type=int, nargs="+", help="coefficient levels to force")
    parser.add_argument("--split-chroma", type=int, choices=(1, 2),
                        help="end slices after macroblocks with this CodedBlockPatternChroma")
    args = parser.parse_args(argv)

    with open(args.input, "rb") as source:
        stream = source.read()
    if args.mode == "fields":
        result = to_fields(stream, args.cabac_init_idc)
    else:
        edits = []
        if args.pcm_every:
            edits.append(edit_pcm(args.pcm_every))
        if args.mvd:
            edits.append(edit_mvd(args.mvd))
        if args.levels:
            for value in args.levels:
                if abs(value) > LEVEL_LIMIT + (value < 0):
                    parser.error("levels must lie in -32768..32767")
            edits.append(edit_levels(args.levels))
        split = edit_split(args.split_chroma) if args.split_chroma else None

        def combined(coded):
            for edit in edits:
                coded.macroblocks = edit(coded)
            return split(coded) if split else coded.macroblocks
        result = reencode(stream, combined, args.cabac_init_idc)
    with open(args.output, "wb") as out:
        out.write(result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
