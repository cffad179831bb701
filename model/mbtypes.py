# ----------------------------------------------------------------------------
# mbtypes.py
# Macroblock and sub-macroblock type semantics
# ----------------------------------------------------------------------------

from .params import B_SLICE, I_SLICE, P_SLICE

I_NXN = 0
I_PCM = 25
P_8X8 = 3
P_8X8_REF0 = 4
B_DIRECT_16X16 = 0
B_8X8 = 22

L0, L1, BI, DIRECT = "L0", "L1", "Bi", "Direct"

B_PAIRS = [(L0, L0), (L1, L1), (L0, L1), (L1, L0), (L0, BI), (L1, BI), (BI, L0), (BI, L1), (BI, BI)]

P_SUB = [(2, 2, L0), (2, 1, L0), (1, 2, L0), (1, 1, L0)]
B_SUB = [(2, 2, DIRECT), (2, 2, L0), (2, 2, L1), (2, 2, BI), (2, 1, L0), (1, 2, L0),
         (2, 1, L1), (1, 2, L1), (2, 1, BI), (1, 2, BI), (1, 1, L0), (1, 1, L1), (1, 1, BI)]


def intra_offset(slice_type):
    return {I_SLICE: 0, P_SLICE: 5, B_SLICE: 23}[slice_type]


def intra_type(slice_type, mb_type):
    """mb_type as in I slices (0 to 25), or None for an inter macroblock."""
    offset = intra_offset(slice_type)
    return mb_type - offset if mb_type >= offset else None


def i16x16_fields(intra):
    """(prediction mode, CodedBlockPatternChroma, CodedBlockPatternLuma)."""
    t = intra - 1
    return t % 4, (t // 4) % 3, 15 if t >= 12 else 0


def i16x16_type(pred, chroma, luma):
    return 1 + pred + 4 * chroma + (12 if luma else 0)


def partitions(slice_type, mb_type):
    """Partitions as (x4, y4, width4, height4, prediction), or None for 8x8 types."""
    if slice_type == P_SLICE:
        shapes = {0: [(0, 0, 4, 4)], 1: [(0, 0, 4, 2), (0, 2, 4, 2)], 2: [(0, 0, 2, 4), (2, 0, 2, 4)]}
        if mb_type in shapes:
            return [shape + (L0,) for shape in shapes[mb_type]]
        return None
    if mb_type == B_DIRECT_16X16:
        return [(0, 0, 4, 4, DIRECT)]
    if mb_type <= 3:
        return [(0, 0, 4, 4, (L0, L1, BI)[mb_type - 1])]
    if mb_type < B_8X8:
        first, second = B_PAIRS[(mb_type - 4) // 2]
        if mb_type % 2 == 0:
            return [(0, 0, 4, 2, first), (0, 2, 4, 2, second)]
        return [(0, 0, 2, 4, first), (2, 0, 2, 4, second)]
    return None


def sub_partitions(slice_type, sub_type):
    """Sub-partitions of one 8x8 as (x4, y4, width4, height4) and the prediction."""
    width, height, prediction = (P_SUB if slice_type == P_SLICE else B_SUB)[sub_type]
    parts = [(x, y, width, height) for y in range(0, 2, height) for x in range(0, 2, width)]
    return parts, prediction


def uses_list(prediction, list_index):
    if prediction == BI:
        return True
    return prediction == (L0, L1)[list_index]


def max_mb_type(slice_type):
    return {I_SLICE: 25, P_SLICE: 30, B_SLICE: 48}[slice_type]


def max_sub_type(slice_type):
    return 3 if slice_type == P_SLICE else 12


# 4x4 block index (z order) to raster position in the 4x4 grid
BLOCK_X = [0, 1, 0, 1, 2, 3, 2, 3, 0, 1, 0, 1, 2, 3, 2, 3]
BLOCK_Y = [0, 0, 1, 1, 0, 0, 1, 1, 2, 2, 3, 3, 2, 2, 3, 3]
BLOCK_RASTER = [BLOCK_X[i] + 4 * BLOCK_Y[i] for i in range(16)]
