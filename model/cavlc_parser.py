# ----------------------------------------------------------------------------
# cavlc_parser.py
# CAVLC slice data parser for checking transcoded streams
# ----------------------------------------------------------------------------

from . import mbtypes
from .bits import BitReader
from .cavlc import CHROMA_DC_TABLE, CavlcError, chroma_nc, luma_nc, nc_table, read_block
from .macroblock import UNAVAILABLE, Macroblock, MbInfo, complete_info, nonzero, skipped_info
from .mbtypes import BLOCK_RASTER, DIRECT, I_NXN, I_PCM, uses_list
from .nal import split_annexb, unescape
from .params import I_SLICE, parse_pps, parse_slice_header, parse_slice_header_rest, parse_sps
from .records import transform_flag_after_cbp
from .syntax import SliceParams, zero_residual
from .tables import ME_CBP


class CavlcSlice:
    def __init__(self, reader, params):
        self.reader = reader
        self.params = params
        self.info = {}

    def neighbours(self, addr):
        width = self.params.width_mbs
        first = self.params.first_mb
        left = self.info.get(addr - 1, UNAVAILABLE) \
            if addr % width and addr - 1 >= first else UNAVAILABLE
        top = self.info.get(addr - width, UNAVAILABLE) if addr - width >= first else UNAVAILABLE
        return left, top

    def slice_data(self):
        reader = self.reader
        params = self.params
        macroblocks = []
        addr = params.first_mb

        # A slice closed before its first macroblock has no slice data
        if not reader.more_rbsp_data():
            return macroblocks
        while True:
            if params.slice_type != I_SLICE:
                run = reader.ue()
                for _ in range(run):
                    macroblocks.append(Macroblock(addr, skip=True))
                    self.info[addr] = skipped_info(params.slice_type)
                    addr += 1
                if run and not reader.more_rbsp_data():
                    addr -= 1
                    break
            mb = self.macroblock_layer(addr)
            macroblocks.append(mb)
            self.info[addr] = complete_info(mb, params.slice_type)
            if not reader.more_rbsp_data():
                break
            addr += 1
        if addr >= params.pic_size_mbs:
            raise CavlcError("slice runs past the picture")
        return macroblocks

    def macroblock_layer(self, addr):
        reader = self.reader
        params = self.params
        slice_type = params.slice_type
        mb = Macroblock(addr)
        mb.mb_type = reader.ue()
        if mb.mb_type > mbtypes.max_mb_type(slice_type):
            raise CavlcError("mb_type out of range")
        intra = mbtypes.intra_type(slice_type, mb.mb_type)
        if intra == I_PCM:
            reader.read((-reader.position) % 8)
            mb.pcm = [reader.read(8) for _ in range(384)]
            return mb
        i16 = intra is not None and intra != I_NXN

        # Prediction
        if intra is None and mbtypes.partitions(slice_type, mb.mb_type) is None:
            self.sub_mb_pred(mb)
        elif intra is None:
            self.mb_pred_inter(mb)
        else:
            if intra == I_NXN:
                if params.transform_8x8_mode:
                    mb.transform_8x8 = reader.bit()
                modes = []
                for _ in range(4 if mb.transform_8x8 else 16):
                    flag = reader.bit()
                    modes.append((1, None) if flag else (0, reader.read(3)))
                mb.intra_modes = modes
            mb.chroma_pred = reader.ue()
            if mb.chroma_pred > 3:
                raise CavlcError("intra_chroma_pred_mode out of range")

        # coded_block_pattern
        if i16:
            _, chroma, luma = mbtypes.i16x16_fields(intra)
            mb.cbp = luma | (chroma << 4)
        else:
            code = reader.ue()
            if code > 47:
                raise CavlcError("coded_block_pattern out of range")
            mb.cbp = ME_CBP[0 if intra == I_NXN else 1][code]
            if transform_flag_after_cbp(mb, params):
                mb.transform_8x8 = reader.bit()
        if not (mb.cbp or i16):
            zero_residual(mb, i16)
            return mb
        mb.qp_delta = reader.se()
        self.residual(mb, i16)
        return mb

    def mb_pred_inter(self, mb):
        parts = mbtypes.partitions(self.params.slice_type, mb.mb_type)
        count = len(parts)
        mb.ref_idx = [[None] * count, [None] * count]
        mb.mvd = [[None] * count, [None] * count]
        if parts[0][4] == DIRECT:
            return
        for list_index in range(2):
            maximum = self.params.num_ref_idx[list_index] - 1
            for index, part in enumerate(parts):
                if maximum > 0 and uses_list(part[4], list_index):
                    mb.ref_idx[list_index][index] = self.reader.te(maximum)
        for list_index in range(2):
            for index, part in enumerate(parts):
                if uses_list(part[4], list_index):
                    mb.mvd[list_index][index] = [(self.reader.se(), self.reader.se())]

    def sub_mb_pred(self, mb):
        slice_type = self.params.slice_type
        mb.sub_types = [self.reader.ue() for _ in range(4)]
        if max(mb.sub_types) > mbtypes.max_sub_type(slice_type):
            raise CavlcError("sub_mb_type out of range")
        mb.ref_idx = [[None] * 4, [None] * 4]
        mb.mvd = [[None] * 4, [None] * 4]
        layouts = [mbtypes.sub_partitions(slice_type, sub) for sub in mb.sub_types]
        for list_index in range(2):
            maximum = self.params.num_ref_idx[list_index] - 1
            for quadrant, (_, prediction) in enumerate(layouts):
                if prediction != DIRECT and maximum > 0 and uses_list(prediction, list_index):
                    mb.ref_idx[list_index][quadrant] = self.reader.te(maximum)
        for list_index in range(2):
            for quadrant, (parts, prediction) in enumerate(layouts):
                if prediction != DIRECT and uses_list(prediction, list_index):
                    mb.mvd[list_index][quadrant] = [(self.reader.se(), self.reader.se())
                                                    for _ in parts]

    def residual(self, mb, i16):
        reader = self.reader
        left, top = self.neighbours(mb.addr)
        current = MbInfo()
        cbp_luma = mb.cbp & 15
        if i16:
            mb.luma_dc = read_block(reader, nc_table(luma_nc(current, left, top, 0)), 16)
        if mb.transform_8x8:
            mb.luma8x8 = [[0] * 64 for _ in range(4)]
        else:
            mb.luma = [[0] * (15 if i16 else 16) for _ in range(16)]
        for quadrant in range(4):
            if not (cbp_luma >> quadrant) & 1:
                continue
            for k in range(4):
                index = 4 * quadrant + k
                table = nc_table(luma_nc(current, left, top, index))
                block = read_block(reader, table, 15 if i16 else 16)
                current.total_luma[BLOCK_RASTER[index]] = nonzero(block)
                if mb.transform_8x8:
                    mb.luma8x8[quadrant][k::4] = block
                else:
                    mb.luma[index] = block
        cbp_chroma = mb.cbp >> 4
        mb.chroma_dc = [[0] * 4, [0] * 4]
        mb.chroma_ac = [[[0] * 15 for _ in range(4)] for _ in range(2)]
        if cbp_chroma:
            for component in range(2):
                mb.chroma_dc[component] = read_block(reader, CHROMA_DC_TABLE, 4)
        if cbp_chroma == 2:
            for component in range(2):
                for index in range(4):
                    table = nc_table(chroma_nc(current, left, top, component, index))
                    block = read_block(reader, table, 15)
                    current.total_chroma[component][index] = nonzero(block)
                    mb.chroma_ac[component][index] = block


def parse_stream(stream):
    """Macroblocks of every slice of a CAVLC stream, as a list of lists."""
    sps_table = {}
    pps_table = {}
    slices = []
    for unit in split_annexb(stream):
        rbsp = unescape(unit)
        nal_type = rbsp[0] & 31
        if nal_type == 7:
            sps = parse_sps(rbsp)
            sps_table[sps.id] = sps
        elif nal_type == 8:
            pps, _ = parse_pps(rbsp)
            pps_table[pps.id] = pps
        elif nal_type in (1, 5):
            header = parse_slice_header(rbsp, nal_type, (rbsp[0] >> 5) & 3, sps_table, pps_table)
            if header.pps.entropy_coding_mode:
                raise CavlcError("CABAC slice in a CAVLC stream")
            parse_slice_header_rest(header, nal_type, (rbsp[0] >> 5) & 3)
            sps = header.sps
            params = SliceParams(header.slice_type, header.field_pic, sps.width_mbs, header.first_mb,
                                 header.pic_size_mbs, header.num_ref_idx,
                                 header.pps.transform_8x8_mode, sps.direct_8x8_inference)
            reader = BitReader(rbsp, header.end)
            slices.append(CavlcSlice(reader, params).slice_data())
    return slices

