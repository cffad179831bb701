# ----------------------------------------------------------------------------
# macroblock.py
# Macroblock syntax elements and neighbour state
# ----------------------------------------------------------------------------

from . import mbtypes
from .mbtypes import BLOCK_RASTER, DIRECT, I_NXN, I_PCM, uses_list


class Macroblock:
    """Syntax elements of one macroblock, shared by every parser and writer.

    Residual blocks always hold every coefficient of the coded list (zeros
    for blocks that are not coded), so macroblocks from a CABAC and a CAVLC
    parse of the same content compare equal.
    """

    FIELDS = ("addr", "skip", "mb_type", "transform_8x8", "intra_modes", "chroma_pred",
              "sub_types", "ref_idx", "mvd", "cbp", "qp_delta", "pcm", "luma_dc", "luma",
              "luma8x8", "chroma_dc", "chroma_ac")

    def __init__(self, addr, skip=False):
        self.addr = addr
        self.skip = skip
        self.mb_type = None
        self.transform_8x8 = 0
        self.intra_modes = None
        self.chroma_pred = None
        self.sub_types = None
        self.ref_idx = [None, None]
        self.mvd = [None, None]
        self.cbp = 0
        self.qp_delta = None
        self.pcm = None
        self.luma_dc = None
        self.luma = None
        self.luma8x8 = None
        self.chroma_dc = None
        self.chroma_ac = None

    def key(self):
        return tuple(_freeze(getattr(self, name)) for name in self.FIELDS)

    def __eq__(self, other):
        return isinstance(other, Macroblock) and self.key() == other.key()

    def __repr__(self):
        items = ", ".join(f"{name}={getattr(self, name)!r}" for name in self.FIELDS
                          if getattr(self, name) not in (None, 0, False))
        return f"Macroblock({items})"


def _freeze(value):
    if isinstance(value, (list, tuple)):
        return tuple(_freeze(item) for item in value)
    return value


class MbInfo:
    """What later macroblocks of the slice see of one macroblock."""

    def __init__(self, available=True):
        self.available = available
        self.skip = False
        self.intra = False
        self.pcm = False
        self.i16 = False
        self.inxn = False
        self.direct16 = False
        self.cbp_luma = 0
        self.cbp_chroma = 0
        self.chroma_pred = 0
        self.transform_8x8 = 0
        self.qp_delta = 0
        self.ref_gt0 = [[False] * 16, [False] * 16]
        self.mvd_abs = [[[0, 0] for _ in range(16)], [[0, 0] for _ in range(16)]]
        self.cbf_luma = [0] * 16
        self.cbf_luma_dc = 0
        self.cbf_chroma_dc = [0, 0]
        self.cbf_chroma_ac = [[0] * 4, [0] * 4]
        self.total_luma = [0] * 16
        self.total_chroma = [[0] * 4, [0] * 4]


UNAVAILABLE = MbInfo(available=False)


def skipped_info(slice_type):
    info = MbInfo()
    info.skip = True
    info.direct16 = slice_type == 1
    return info


def pcm_info():
    info = MbInfo()
    info.intra = True
    info.pcm = True
    info.cbp_luma = 15
    info.cbp_chroma = 2
    info.cbf_luma = [1] * 16
    info.cbf_luma_dc = 1
    info.cbf_chroma_dc = [1, 1]
    info.cbf_chroma_ac = [[1] * 4, [1] * 4]
    info.total_luma = [16] * 16
    info.total_chroma = [[16] * 4, [16] * 4]
    return info


def nonzero(coefficients):
    return sum(1 for value in coefficients if value)


def fill_totals(info, mb):
    """CAVLC TotalCoeff of every 4x4 block, as neighbours count them."""
    if mb.luma8x8 is not None:
        for quadrant in range(4):
            block = mb.luma8x8[quadrant]
            for part in range(4):
                info.total_luma[BLOCK_RASTER[4 * quadrant + part]] = nonzero(block[part::4])
    elif mb.luma is not None:
        for index in range(16):
            info.total_luma[BLOCK_RASTER[index]] = nonzero(mb.luma[index])
    if mb.chroma_ac is not None:
        for component in range(2):
            for index in range(4):
                info.total_chroma[component][index] = nonzero(mb.chroma_ac[component][index])


def motion_state(info, mb, slice_type):
    """ref_idx and mvd state of an inter macroblock for later neighbours."""
    parts = mbtypes.partitions(slice_type, mb.mb_type)
    if parts is not None:
        for index, (x, y, width, height, prediction) in enumerate(parts):
            if prediction == DIRECT:
                continue
            for list_index in range(2):
                if not uses_list(prediction, list_index):
                    continue
                ref = mb.ref_idx[list_index][index] if mb.ref_idx[list_index] else None
                mvd = mb.mvd[list_index][index][0]
                fill_motion(info, list_index, x, y, width, height, ref, mvd)
        return
    for quadrant in range(4):
        sub_parts, prediction = mbtypes.sub_partitions(slice_type, mb.sub_types[quadrant])
        if prediction == DIRECT:
            continue
        qx, qy = 2 * (quadrant % 2), 2 * (quadrant // 2)
        for list_index in range(2):
            if not uses_list(prediction, list_index):
                continue
            ref = mb.ref_idx[list_index][quadrant] if mb.ref_idx[list_index] else None
            for part, (x, y, width, height) in enumerate(sub_parts):
                mvd = mb.mvd[list_index][quadrant][part]
                fill_motion(info, list_index, qx + x, qy + y, width, height, ref, mvd)


def fill_motion(info, list_index, x0, y0, width, height, ref, mvd):
    for y in range(y0, y0 + height):
        for x in range(x0, x0 + width):
            position = x + 4 * y
            if ref is not None:
                info.ref_gt0[list_index][position] = ref > 0
            if mvd is not None:
                info.mvd_abs[list_index][position] = [abs(mvd[0]), abs(mvd[1])]


def complete_info(mb, slice_type):
    """Neighbour state of a finished macroblock, rebuilt from its elements."""
    if mb.skip:
        return skipped_info(slice_type)
    intra = mbtypes.intra_type(slice_type, mb.mb_type)
    if intra == I_PCM:
        return pcm_info()
    info = MbInfo()
    info.intra = intra is not None
    info.i16 = intra is not None and intra not in (I_NXN, I_PCM)
    info.inxn = intra == I_NXN
    info.direct16 = slice_type == 1 and mb.mb_type == mbtypes.B_DIRECT_16X16
    info.cbp_luma = mb.cbp & 15
    info.cbp_chroma = mb.cbp >> 4
    info.chroma_pred = mb.chroma_pred or 0
    info.transform_8x8 = mb.transform_8x8
    info.qp_delta = mb.qp_delta or 0
    if not info.intra:
        motion_state(info, mb, slice_type)
    if mb.luma_dc is not None:
        info.cbf_luma_dc = int(nonzero(mb.luma_dc) > 0)
    if mb.luma8x8 is not None:
        for quadrant in range(4):
            flag = (info.cbp_luma >> quadrant) & 1
            for part in range(4):
                info.cbf_luma[BLOCK_RASTER[4 * quadrant + part]] = flag
    elif mb.luma is not None:
        for index in range(16):
            info.cbf_luma[BLOCK_RASTER[index]] = int(nonzero(mb.luma[index]) > 0)
    if mb.chroma_dc is not None:
        info.cbf_chroma_dc = [int(nonzero(block) > 0) for block in mb.chroma_dc]
    if mb.chroma_ac is not None:
        info.cbf_chroma_ac = [[int(nonzero(block) > 0) for block in component]
                              for component in mb.chroma_ac]
    fill_totals(info, mb)
    return info
