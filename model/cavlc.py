# ----------------------------------------------------------------------------
# cavlc.py
# CAVLC residual blocks and nC prediction
# ----------------------------------------------------------------------------

from .mbtypes import BLOCK_RASTER
from .tables import COEFF_TOKEN, RUN_BEFORE, TOTAL_ZEROS, TOTAL_ZEROS_DC

CHROMA_DC_TABLE = 4


class CavlcError(Exception):
    pass


def nc_table(nc):
    if nc < 2:
        return 0
    if nc < 4:
        return 1
    if nc < 8:
        return 2
    return 3


def predict_nc(value_a, value_b):
    """nC from the neighbours' TotalCoeff, None where unavailable."""
    if value_a is not None and value_b is not None:
        return (value_a + value_b + 1) >> 1
    if value_a is not None:
        return value_a
    if value_b is not None:
        return value_b
    return 0


def luma_nc(current, left, top, index):
    """nC of luma 4x4 block index (z order); current holds this macroblock's totals."""
    raster = BLOCK_RASTER[index]
    x, y = raster % 4, raster // 4
    if x > 0:
        value_a = current.total_luma[raster - 1]
    else:
        value_a = left.total_luma[raster + 3] if left.available else None
    if y > 0:
        value_b = current.total_luma[raster - 4]
    else:
        value_b = top.total_luma[raster + 12] if top.available else None
    return predict_nc(value_a, value_b)


def chroma_nc(current, left, top, component, index):
    x, y = index % 2, index // 2
    if x > 0:
        value_a = current.total_chroma[component][index - 1]
    else:
        value_a = left.total_chroma[component][index + 1] if left.available else None
    if y > 0:
        value_b = current.total_chroma[component][index - 2]
    else:
        value_b = top.total_chroma[component][index + 2] if top.available else None
    return predict_nc(value_a, value_b)


# ----------------------------------------------------------------------------
# Block writer
# ----------------------------------------------------------------------------

def write_block(writer, coefficients, table, max_coeff):
    """residual_block_cavlc; coefficients in scan order, max_coeff entries."""
    positions = [i for i, value in enumerate(coefficients) if value]
    total = len(positions)
    levels = [coefficients[i] for i in reversed(positions)]
    ones = 0
    for level in levels:
        if abs(level) != 1 or ones == 3:
            break
        ones += 1
    code, length = COEFF_TOKEN[table][total][ones]
    writer.write(code, length)
    if total == 0:
        return

    # Levels
    suffix_length = 1 if total > 10 and ones < 3 else 0
    for i, level in enumerate(levels):
        if i < ones:
            writer.bit(int(level < 0))
            continue
        level_code = 2 * level - 2 if level > 0 else -2 * level - 1
        if i == ones and ones < 3:
            level_code -= 2
        write_level(writer, level_code, suffix_length)
        if suffix_length == 0:
            suffix_length = 1
        if abs(level) > (3 << (suffix_length - 1)) and suffix_length < 6:
            suffix_length += 1

    # Zeros
    total_zeros = positions[-1] + 1 - total
    if total < max_coeff:
        rows = TOTAL_ZEROS_DC if max_coeff == 4 else TOTAL_ZEROS
        code, length = rows[total][total_zeros]
        writer.write(code, length)
    zeros_left = total_zeros
    for k in range(total - 1, 0, -1):
        if zeros_left <= 0:
            break
        run = positions[k] - positions[k - 1] - 1
        code, length = RUN_BEFORE[min(zeros_left, 7)][run]
        writer.write(code, length)
        zeros_left -= run


def write_level(writer, level_code, suffix_length):
    if suffix_length == 0:
        if level_code < 14:
            writer.write(1, level_code + 1)
            return
        if level_code < 30:
            writer.write(1, 15)
            writer.write(level_code - 14, 4)
            return
        escape = level_code - 30
    else:
        if level_code < (15 << suffix_length):
            writer.write(1, (level_code >> suffix_length) + 1)
            writer.write(level_code, suffix_length)
            return
        escape = level_code - (15 << suffix_length)

    # level_prefix 15 and above carry a suffix of level_prefix - 3 bits
    prefix = 15
    offset = 0
    while escape - offset >= (1 << (prefix - 3)):
        prefix += 1
        offset = (1 << (prefix - 3)) - 4096
        if prefix > 30:
            raise CavlcError("level too large")
    writer.write(1, prefix + 1)
    writer.write(escape - offset, prefix - 3)


# ----------------------------------------------------------------------------
# Block reader
# ----------------------------------------------------------------------------

_TOKEN_CODES = []
for _table in COEFF_TOKEN:
    _codes = {}
    for _total, _row in enumerate(_table):
        for _ones, (_code, _length) in enumerate(_row):
            if _length:
                _codes[(_length, _code)] = (_total, _ones)
    _TOKEN_CODES.append(_codes)


def _vlc_map(row):
    return {(length, code): index for index, (code, length) in enumerate(row) if length}


_TOTAL_ZEROS_CODES = [_vlc_map(row) for row in TOTAL_ZEROS]
_TOTAL_ZEROS_DC_CODES = [_vlc_map(row) for row in TOTAL_ZEROS_DC]
_RUN_CODES = [_vlc_map(row) for row in RUN_BEFORE]


def read_vlc(reader, codes, limit=16):
    code = 0
    for length in range(1, limit + 1):
        code = (code << 1) | reader.bit()
        if (length, code) in codes:
            return codes[(length, code)]
    raise CavlcError("no matching code")


def read_block(reader, table, max_coeff):
    """Returns the coefficient list of one residual_block_cavlc."""
    total, ones = read_vlc(reader, _TOKEN_CODES[table])
    coefficients = [0] * max_coeff
    if total == 0:
        return coefficients
    if total > max_coeff:
        raise CavlcError("TotalCoeff above the block size")
    levels = []
    suffix_length = 1 if total > 10 and ones < 3 else 0
    for i in range(total):
        if i < ones:
            levels.append(-1 if reader.bit() else 1)
            continue
        prefix = 0
        while reader.bit() == 0:
            prefix += 1
            if prefix > 30:
                raise CavlcError("level_prefix too long")
        if prefix == 14 and suffix_length == 0:
            size = 4
        elif prefix >= 15:
            size = prefix - 3
        else:
            size = suffix_length
        level_code = (min(15, prefix) << suffix_length) + (reader.read(size) if size else 0)
        if prefix >= 15 and suffix_length == 0:
            level_code += 15
        if prefix >= 16:
            level_code += (1 << (prefix - 3)) - 4096
        if i == ones and ones < 3:
            level_code += 2
        level = (level_code + 2) >> 1 if level_code % 2 == 0 else (-level_code - 1) >> 1
        levels.append(level)
        if suffix_length == 0:
            suffix_length = 1
        if abs(level) > (3 << (suffix_length - 1)) and suffix_length < 6:
            suffix_length += 1
    if total < max_coeff:
        codes = _TOTAL_ZEROS_DC_CODES if max_coeff == 4 else _TOTAL_ZEROS_CODES
        total_zeros = read_vlc(reader, codes[total], 9)
    else:
        total_zeros = 0
    zeros_left = total_zeros
    runs = []
    for _ in range(total - 1):
        if zeros_left > 0:
            run = read_vlc(reader, _RUN_CODES[min(zeros_left, 7)], 11)
        else:
            run = 0
        runs.append(run)
        zeros_left -= run
    if zeros_left < 0:
        raise CavlcError("run_before beyond total_zeros")
    runs.append(zeros_left)
    position = total + total_zeros - 1
    if position >= max_coeff:
        raise CavlcError("coefficients beyond the block")
    for level, run in zip(levels, runs):
        coefficients[position] = level
        position -= 1 + run
    return coefficients

