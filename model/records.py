# ----------------------------------------------------------------------------
# records.py
# Record words between decoder and CAVLC encoder
# ----------------------------------------------------------------------------

from . import mbtypes
from .bits import BitWriter
from .cavlc import CHROMA_DC_TABLE, chroma_nc, luma_nc, nc_table, write_block
from .mbtypes import DIRECT, I_NXN, I_PCM, uses_list
from .params import B_SLICE, I_SLICE
from .tables import ME_CBP

NAL_START, NAL_END, SLICE_DATA, SKIP, MB, ELEMENT, PCM, BLOCK, BLOCK8, SLICE_END, STATUS_HOLD = range(11)

UE, SE, TE, ME_INTRA, ME_INTER, UN = range(6)

MAX_CODE = {16: 0, 15: 1, 4: 2}
MAX_OF_CODE = {0: 16, 1: 15, 2: 4}
BITS_CHUNK = 24


# ----------------------------------------------------------------------------
# Word constructors
# ----------------------------------------------------------------------------

def bits_word(value, count):
    return (3 << 30) | (count << 25) | (value & ((1 << count) - 1))


def bits_words(value, count):
    """A bit string as BITS words of 24 bits, the last one shorter."""
    words = []
    while count > 0:
        size = min(BITS_CHUNK, count)
        count -= size
        words.append(bits_word(value >> count, size))
    return words


def byte_words(data):
    return bits_words(int.from_bytes(data, "big"), 8 * len(data)) if data else []


def tag(kind, fields=0):
    return (kind << 28) | fields


def element(descriptor, value, param=0):
    return tag(ELEMENT, (descriptor << 24) | (param << 16) | (value & 0xFFFF))


def level_words(levels):
    words = []
    for i in range(0, len(levels), 2):
        first = levels[i] & 0xFFFF
        second = levels[i + 1] & 0xFFFF if i + 1 < len(levels) else 0
        words.append((first << 16) | second)
    return words


def block_words(coefficients, table):
    significance = 0
    levels = []
    for i, value in enumerate(coefficients):
        if value:
            significance |= 1 << i
            levels.append(value)
    levels.reverse()
    fields = (table << 25) | (MAX_CODE[len(coefficients)] << 23) | (len(levels) << 16) | significance
    return [tag(BLOCK, fields)] + level_words(levels)


def block8_words(coefficients, tables):
    significance = 0
    levels = []
    for i, value in enumerate(coefficients):
        if value:
            significance |= 1 << i
            levels.append(value)
    levels.reverse()
    packed = tables[0] | (tables[1] << 3) | (tables[2] << 6) | (tables[3] << 9)
    return [tag(BLOCK8, (packed << 16) | len(levels)), significance >> 32,
            significance & 0xFFFFFFFF] + level_words(levels)


def slice_data_word(slice_type, num_ref_idx):
    l0 = max(num_ref_idx[0] - 1, 0)
    l1 = max(num_ref_idx[1] - 1, 0)
    return tag(SLICE_DATA, (l1 << 7) | (l0 << 2) | slice_type)


# ----------------------------------------------------------------------------
# Macroblock records
# ----------------------------------------------------------------------------

def transform_flag_after_cbp(mb, params):
    """Whether transform_size_8x8_flag follows coded_block_pattern."""
    slice_type = params.slice_type
    intra = mbtypes.intra_type(slice_type, mb.mb_type)
    if intra is not None and intra != I_NXN:
        return False
    if not (mb.cbp & 15) or not params.transform_8x8_mode or intra == I_NXN:
        return False
    if mb.sub_types is not None:
        for sub_type in mb.sub_types:
            parts, prediction = mbtypes.sub_partitions(slice_type, sub_type)
            if prediction == DIRECT:
                if not params.direct_8x8_inference:
                    return False
            elif len(parts) > 1:
                return False
    if slice_type == B_SLICE and mb.mb_type == mbtypes.B_DIRECT_16X16:
        return bool(params.direct_8x8_inference)
    return True


def motion_records(mb, params, words):
    slice_type = params.slice_type
    if mb.sub_types is not None:
        layouts = [mbtypes.sub_partitions(slice_type, sub) for sub in mb.sub_types]
        for sub in mb.sub_types:
            words.append(element(UE, sub))
        indices = range(4)
        predictions = [prediction for _, prediction in layouts]
        counts = [len(parts) for parts, _ in layouts]
    else:
        parts = mbtypes.partitions(slice_type, mb.mb_type)
        if parts[0][4] == DIRECT:
            return
        indices = range(len(parts))
        predictions = [part[4] for part in parts]
        counts = [1] * len(parts)
    for list_index in range(2):
        maximum = params.num_ref_idx[list_index] - 1
        for index in indices:
            if predictions[index] != DIRECT and maximum > 0 and uses_list(predictions[index], list_index):
                words.append(element(TE, mb.ref_idx[list_index][index], maximum))
    for list_index in range(2):
        for index in indices:
            if predictions[index] != DIRECT and uses_list(predictions[index], list_index):
                for part in range(counts[index]):
                    x, y = mb.mvd[list_index][index][part]
                    words.append(element(SE, x))
                    words.append(element(SE, y))


def macroblock_records(mb, current, left, top, params):
    """Record words of one complete macroblock; current is its own MbInfo."""
    if mb.skip:
        return [tag(SKIP)]
    slice_type = params.slice_type
    words = [tag(MB, mb.mb_type)]
    intra = mbtypes.intra_type(slice_type, mb.mb_type)

    if intra == I_PCM:
        words.append(tag(PCM))
        for i in range(0, 384, 3):
            words.append(bits_word((mb.pcm[i] << 16) | (mb.pcm[i + 1] << 8) | mb.pcm[i + 2], 24))
        return words

    # Prediction
    if intra is None:
        motion_records(mb, params, words)
    else:
        if intra == I_NXN:
            if params.transform_8x8_mode:
                words.append(element(UN, mb.transform_8x8, 1))
            for flag, remainder in mb.intra_modes:
                words.append(element(UN, flag, 1))
                if not flag:
                    words.append(element(UN, remainder, 3))
        words.append(element(UE, mb.chroma_pred))

    # coded_block_pattern
    i16 = intra is not None and intra != I_NXN
    if not i16:
        words.append(element(ME_INTRA if intra == I_NXN else ME_INTER, mb.cbp))
        if transform_flag_after_cbp(mb, params):
            words.append(element(UN, mb.transform_8x8, 1))
    if not (mb.cbp or i16):
        return words
    words.append(element(SE, mb.qp_delta))

    # Luma
    cbp_luma = mb.cbp & 15
    if i16:
        words += block_words(mb.luma_dc, nc_table(luma_nc(current, left, top, 0)))
    for quadrant in range(4):
        if not (cbp_luma >> quadrant) & 1:
            continue
        if mb.transform_8x8:
            tables = [nc_table(luma_nc(current, left, top, 4 * quadrant + k)) for k in range(4)]
            words += block8_words(mb.luma8x8[quadrant], tables)
        else:
            for k in range(4):
                index = 4 * quadrant + k
                words += block_words(mb.luma[index], nc_table(luma_nc(current, left, top, index)))

    # Chroma
    cbp_chroma = mb.cbp >> 4
    if cbp_chroma:
        for component in range(2):
            words += block_words(mb.chroma_dc[component], CHROMA_DC_TABLE)
    if cbp_chroma == 2:
        for component in range(2):
            for index in range(4):
                table = nc_table(chroma_nc(current, left, top, component, index))
                words += block_words(mb.chroma_ac[component][index], table)
    return words


# ----------------------------------------------------------------------------
# Record encoder and packer input
# ----------------------------------------------------------------------------

class RecordError(Exception):
    pass


class RecordEncoder:
    """Turns committed record words into NAL units (header byte and RBSP)."""

    def __init__(self):
        self.units = []
        self.writer = None
        self.slice_type = None
        self.skip_run = 0

    def run(self, words):
        position = 0
        count = len(words)
        while position < count:
            word = words[position]
            position += 1
            if word >> 30 == 3:
                self._need_unit()
                self.writer.write(word & 0xFFFFFF, (word >> 25) & 31)
                continue
            kind = word >> 28
            if kind == NAL_START:
                self.writer = BitWriter()
                self.writer.write(word & 0xFF, 8)
            elif kind == NAL_END:
                self._need_unit()
                self.writer.align_zero()
                self.units.append(self.writer.to_bytes())
                self.writer = None
            elif kind == SLICE_DATA:
                self.slice_type = word & 3
                self.skip_run = 0
            elif kind == SKIP:
                self.skip_run += 1
            elif kind == MB:
                self._need_unit()
                if self.slice_type != I_SLICE:
                    self.writer.ue(self.skip_run)
                    self.skip_run = 0
                self.writer.ue(word & 0x3F)
            elif kind == ELEMENT:
                self._element(word)
            elif kind == PCM:
                self.writer.align_zero()
            elif kind == BLOCK:
                table = (word >> 25) & 7
                size = MAX_OF_CODE[(word >> 23) & 3]
                total = (word >> 16) & 31
                coefficients, position = self._levels(words, position, word & 0xFFFF, total, size)
                write_block(self.writer, coefficients, table, size)
            elif kind == BLOCK8:
                tables = [(word >> (16 + 3 * k)) & 7 for k in range(4)]
                total = word & 0x7F
                significance = (words[position] << 32) | words[position + 1]
                position += 2
                coefficients, position = self._levels(words, position, significance, total, 64)
                for k in range(4):
                    write_block(self.writer, coefficients[k::4], tables[k], 16)
            elif kind == SLICE_END:
                self._need_unit()
                if self.slice_type != I_SLICE and self.skip_run:
                    self.writer.ue(self.skip_run)
                self.skip_run = 0
                self.writer.trailing_bits()
            elif kind == STATUS_HOLD:
                pass
            else:
                raise RecordError(f"unknown record tag {kind:#x}")
        return self.units

    def _need_unit(self):
        if self.writer is None:
            raise RecordError("record outside a NAL unit")

    def _levels(self, words, position, significance, total, size):
        levels = []
        for i in range((total + 1) // 2):
            word = words[position + i]
            levels.append(_signed16(word >> 16))
            levels.append(_signed16(word & 0xFFFF))
        position += (total + 1) // 2
        levels = levels[:total]
        indices = [i for i in range(size) if (significance >> i) & 1]
        if len(indices) != total:
            raise RecordError("significance map and TotalCoeff disagree")
        coefficients = [0] * size
        for index, level in zip(reversed(indices), levels):
            coefficients[index] = level
        return coefficients, position

    def _element(self, word):
        descriptor = (word >> 24) & 15
        param = (word >> 16) & 31
        value = word & 0xFFFF
        if descriptor == UE:
            self.writer.ue(value)
        elif descriptor == SE:
            self.writer.se(_signed16(value))
        elif descriptor == TE:
            self.writer.te(value, param)
        elif descriptor in (ME_INTRA, ME_INTER):
            self.writer.ue(ME_CBP[descriptor - ME_INTRA].index(value))
        elif descriptor == UN:
            self.writer.write(value, param)
        else:
            raise RecordError(f"unknown element descriptor {descriptor}")


def _signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# ----------------------------------------------------------------------------
# Text form
# ----------------------------------------------------------------------------

def write_hex(path, words):
    with open(path, "w") as out:
        for word in words:
            out.write(f"{word:08x}\n")


def read_hex(path):
    with open(path) as source:
        return [int(line, 16) for line in source if line.strip()]

