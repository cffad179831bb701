# ----------------------------------------------------------------------------
# syntax.py
# CABAC slice data, decoded or encoded by one traversal
# ----------------------------------------------------------------------------

from . import mbtypes
from .cabac import TruncatedSlice
from .macroblock import (UNAVAILABLE, Macroblock, MbInfo, complete_info, fill_motion, nonzero,
                         pcm_info, skipped_info)
from .mbtypes import BLOCK_RASTER, BLOCK_X, BLOCK_Y, DIRECT, I_NXN, I_PCM, uses_list
from .params import B_SLICE, I_SLICE, P_SLICE
from .tables import LAST_8X8, SIG_8X8

# Context index bases
CBF_BASE      = 85
CBF_CAT       = [0, 4, 8, 12, 16]
SIG_BASE      = (105, 277)
LAST_BASE     = (166, 338)
SIG_CAT       = [0, 15, 29, 44, 47]
ABS_BASE      = 227
ABS_CAT       = [0, 10, 20, 30, 39]
SIG_8X8_BASE  = (402, 436)
LAST_8X8_BASE = (417, 451)
ABS_8X8_BASE  = 426

# Unary prefix and escape limits beyond which a slice is closed
QP_DELTA_ONES        = 52
REF_IDX_ONES         = 31
ESCAPE_ONES          = 15
LEVEL_MIN, LEVEL_MAX = -32768, 32767
CHECK_RANGES         = True

# Bin causes for the cycle estimate
HEADER, BLOCK = "header", "block"


class SliceParams:
    def __init__(self, slice_type, field, width_mbs, first_mb, pic_size_mbs, num_ref_idx,
                 transform_8x8_mode, direct_8x8_inference):
        self.slice_type = slice_type
        self.field = field
        self.width_mbs = width_mbs
        self.first_mb = first_mb
        self.pic_size_mbs = pic_size_mbs
        self.num_ref_idx = list(num_ref_idx)
        self.transform_8x8_mode = transform_8x8_mode
        self.direct_8x8_inference = direct_8x8_inference


class CabacSyntax:
    """Walks slice_data(); with a Decoder it fills macroblocks, with an
    Encoder it writes the given ones. Both share every context choice."""

    def __init__(self, engine, params, encoding):
        self.engine = engine
        self.params = params
        self.encoding = encoding
        self.info = {}
        self.counts = {HEADER: 0, BLOCK: 0}
        self.cause = HEADER
        self.overlong = False

    # ------------------------------------------------------------------------
    # Bins
    # ------------------------------------------------------------------------

    def decision(self, ctx, value=None):
        self.counts[self.cause] += 1
        if self.encoding:
            return self.engine.decision(ctx, value)
        return self.engine.decision(ctx)

    def bypass(self, value=None):
        self.counts[self.cause] += 1
        if self.encoding:
            return self.engine.bypass(value)
        return self.engine.bypass()

    def terminate(self, value=None):
        self.counts[self.cause] += 1
        if self.encoding:
            return self.engine.terminate(value)
        return self.engine.terminate()

    def bins_from(self, source, ctx):
        return self.decision(ctx, None if source is None else next(source))

    def source(self, bins):
        return iter(bins) if self.encoding else None

    # ------------------------------------------------------------------------
    # Neighbours
    # ------------------------------------------------------------------------

    def neighbours(self, addr):
        width = self.params.width_mbs
        first = self.params.first_mb
        left = self.info.get(addr - 1, UNAVAILABLE) \
            if addr % width and addr - 1 >= first else UNAVAILABLE
        top = self.info.get(addr - width, UNAVAILABLE) if addr - width >= first else UNAVAILABLE
        return left, top

    @staticmethod
    def block_left(current, left, x, y, size=4):
        """MbInfo and raster position of the block left of (x, y)."""
        if x > 0:
            return current, x - 1 + size * y
        return left, size - 1 + size * y

    @staticmethod
    def block_top(current, top, x, y, size=4):
        if y > 0:
            return current, x + size * (y - 1)
        return top, x + size * (size - 1)

    # ------------------------------------------------------------------------
    # Slice
    # ------------------------------------------------------------------------

    def slice_data(self, macroblocks=None):
        """Yields each macroblock once it is complete.

        Decoding raises TruncatedSlice where the slice must be closed; the
        macroblocks yielded before stand.
        """
        params = self.params
        addr = params.first_mb
        index = 0
        while True:
            given = macroblocks[index] if self.encoding else None
            left, top = self.neighbours(addr)
            skip = False
            self.cause = HEADER
            if params.slice_type != I_SLICE:
                skip = self.mb_skip_flag(left, top, given.skip if given else None)
            if skip:
                mb = Macroblock(addr, skip=True)
                self.info[addr] = skipped_info(params.slice_type)
            else:
                mb = self.macroblock_layer(addr, left, top, given)
                self.info[addr] = complete_info(mb, params.slice_type)
            yield mb

            self.cause = HEADER
            if not self.encoding and self.engine.restart_pending:
                self.engine.restart_pending = False
                self.engine.start()
            if self.encoding:
                last = index == len(macroblocks) - 1
                if last and self.overlong:
                    # end_of_slice_flag 0 after the last macroblock, then a
                    # flush that no decoder reaches
                    self.terminate(0)
                    self.terminate(1)
                    return
                self.terminate(int(last))
                if last:
                    return
            elif self.terminate():
                return
            addr += 1
            index += 1
            if addr >= params.pic_size_mbs:
                raise TruncatedSlice("picture ends before end_of_slice_flag")

    # ------------------------------------------------------------------------
    # Macroblock header elements
    # ------------------------------------------------------------------------

    def mb_skip_flag(self, left, top, value):
        inc = int(left.available and not left.skip) + int(top.available and not top.skip)
        base = 11 if self.params.slice_type == P_SLICE else 24
        return self.decision(base + inc, value)

    def mb_type(self, left, top, value):
        slice_type = self.params.slice_type
        if slice_type == I_SLICE:
            inc = int(left.available and not left.inxn) + int(top.available and not top.inxn)
            return self.mb_type_intra(3, inc, True, value)
        if slice_type == P_SLICE:
            wanted = None if value is None else value >= 5
            if self.decision(14, wanted):
                return 5 + self.mb_type_intra(17, 0, False, None if value is None else value - 5)
            if value is None:
                if self.decision(15) == 0:
                    return 3 if self.decision(16) else 0
                return 1 if self.decision(17) else 2
            if value in (0, 3):
                self.decision(15, 0)
                self.decision(16, int(value == 3))
            else:
                self.decision(15, 1)
                self.decision(17, int(value == 1))
            return value
        inc = int(left.available and not left.direct16) + int(top.available and not top.direct16)
        return self.mb_type_b(inc, value)

    def mb_type_b(self, inc, value):
        source = self.source(b_mb_type_bins(value)) if self.encoding else None
        if not self.bins_from(source, 27 + inc):
            return 0
        if not self.bins_from(source, 30):
            return 1 + self.bins_from(source, 32)
        bits = self.bins_from(source, 31) << 3
        bits |= self.bins_from(source, 32) << 2
        bits |= self.bins_from(source, 32) << 1
        bits |= self.bins_from(source, 32)
        if bits < 8:
            return bits + 3
        if bits == 13:
            return 23 + self.mb_type_intra(32, 0, False, None if value is None else value - 23)
        if bits == 14:
            return 11
        if bits == 15:
            return 22
        bits = (bits << 1) | self.bins_from(source, 32)
        return bits - 4

    def mb_type_intra(self, base, inc, intra_slice, value):
        if self.decision(base + inc, None if value is None else int(value != I_NXN)) == 0:
            return I_NXN
        if self.terminate(None if value is None else int(value == I_PCM)):
            return I_PCM
        if value is not None:
            pred, chroma, luma = mbtypes.i16x16_fields(value)
        if intra_slice:
            luma_ctx, chroma_ctx, chroma2_ctx, pred_ctx = base + 3, base + 4, base + 5, (base + 6, base + 7)
        else:
            luma_ctx, chroma_ctx, chroma2_ctx, pred_ctx = base + 1, base + 2, base + 2, (base + 3, base + 3)
        luma_bit = self.decision(luma_ctx, None if value is None else int(luma != 0))
        chroma_value = self.decision(chroma_ctx, None if value is None else int(chroma != 0))
        if chroma_value:
            chroma_value += self.decision(chroma2_ctx, None if value is None else int(chroma == 2))
        high = self.decision(pred_ctx[0], None if value is None else pred >> 1)
        low = self.decision(pred_ctx[1], None if value is None else pred & 1)
        return mbtypes.i16x16_type(2 * high + low, chroma_value, luma_bit)

    def sub_mb_type(self, value):
        if self.params.slice_type == P_SLICE:
            if value is None:
                if self.decision(21):
                    return 0
                if not self.decision(22):
                    return 1
                return 2 if self.decision(23) else 3
            if self.decision(21, int(value == 0)):
                return 0
            if not self.decision(22, int(value != 1)):
                return 1
            return 2 if self.decision(23, int(value == 2)) else 3
        source = self.source(b_sub_type_bins(value)) if self.encoding else None
        if not self.bins_from(source, 36):
            return 0
        if not self.bins_from(source, 37):
            return 1 + self.bins_from(source, 39)
        kind = 3
        if self.bins_from(source, 38):
            if self.bins_from(source, 39):
                return 11 + self.bins_from(source, 39)
            kind += 4
        kind += 2 * self.bins_from(source, 39)
        kind += self.bins_from(source, 39)
        return kind

    def unary(self, contexts, value, limit, what):
        """Unary bins with the context of bin k at contexts(k)."""
        count = 0
        while self.decision(contexts(count), None if value is None else int(count < value)):
            count += 1
            if CHECK_RANGES and count > limit:
                raise TruncatedSlice(f"{what} prefix too long")
        return count

    def mb_qp_delta(self, previous, value):
        inc = int(previous.available and not previous.skip and not previous.pcm
                  and (previous.i16 or previous.cbp_luma or previous.cbp_chroma)
                  and previous.qp_delta != 0)
        mapped = None if value is None else (2 * value - 1 if value > 0 else -2 * value)
        mapped = self.unary(lambda k: 60 + inc if k == 0 else (62 if k == 1 else 63),
                            mapped, QP_DELTA_ONES, "mb_qp_delta")
        result = (mapped + 1) // 2 if mapped & 1 else -(mapped // 2)
        if CHECK_RANGES and not -26 <= result <= 25:
            raise TruncatedSlice("mb_qp_delta out of range")
        return result

    def ref_idx(self, current, left, top, list_index, x, y, value):
        a_info, a_pos = self.block_left(current, left, x, y)
        b_info, b_pos = self.block_top(current, top, x, y)
        cond_a = int(a_info.available and a_info.ref_gt0[list_index][a_pos])
        cond_b = int(b_info.available and b_info.ref_gt0[list_index][b_pos])
        inc = cond_a + 2 * cond_b
        result = self.unary(lambda k: 54 + (inc if k == 0 else (4 if k == 1 else 5)),
                            value, REF_IDX_ONES, "ref_idx")
        if CHECK_RANGES and result > self.params.num_ref_idx[list_index] - 1:
            raise TruncatedSlice("ref_idx above num_ref_idx_active_minus1")
        return result

    def mvd(self, current, left, top, list_index, x, y, component, value):
        a_info, a_pos = self.block_left(current, left, x, y)
        b_info, b_pos = self.block_top(current, top, x, y)
        total = 0
        if a_info.available:
            total += a_info.mvd_abs[list_index][a_pos][component]
        if b_info.available:
            total += b_info.mvd_abs[list_index][b_pos][component]
        inc = 0 if total < 3 else (1 if total <= 32 else 2)
        base = 40 if component == 0 else 47
        magnitude = None if value is None else abs(value)
        prefix = 0
        increments = (inc, 3, 4, 5, 6, 6, 6, 6, 6)
        while prefix < 9 and self.decision(base + increments[prefix],
                                           None if value is None else int(prefix < magnitude)):
            prefix += 1
        result = prefix
        if prefix == 9:
            result += self.exp_golomb(3, None if value is None else magnitude - 9, "mvd")
        if result and self.bypass(None if value is None else int(value < 0)):
            result = -result
        if CHECK_RANGES and not LEVEL_MIN <= result <= LEVEL_MAX:
            raise TruncatedSlice("mvd out of range")
        return result

    def exp_golomb(self, k, value, what):
        """UEGk suffix in bypass bins."""
        result = 0
        ones = 0
        while True:
            wanted = None if value is None else int(value - result >= (1 << k))
            if not self.bypass(wanted):
                break
            result += 1 << k
            k += 1
            ones += 1
            if CHECK_RANGES and ones > ESCAPE_ONES:
                raise TruncatedSlice(f"{what} escape too long")
        for shift in range(k - 1, -1, -1):
            result += self.bypass(None if value is None else ((value - result) >> shift) & 1) << shift
        return result

    def intra_chroma_pred_mode(self, left, top, value):
        def condition(info):
            return int(info.available and info.intra and not info.pcm and info.chroma_pred != 0)
        inc = condition(left) + condition(top)
        return self.unary_capped(lambda k: 64 + (inc if k == 0 else 3), value, 3)

    def unary_capped(self, contexts, value, maximum):
        count = 0
        while count < maximum and self.decision(contexts(count),
                                                None if value is None else int(count < value)):
            count += 1
        return count

    def intra_pred_mode(self, value):
        flag, remainder = (None, None) if value is None else value
        flag = self.decision(68, flag)
        if flag:
            return (1, None)
        mode = 0
        for bit in range(3):
            mode |= self.decision(69, None if remainder is None else (remainder >> bit) & 1) << bit
        return (0, mode)

    def transform_size_8x8_flag(self, left, top, value):
        inc = int(left.available and left.transform_8x8) + int(top.available and top.transform_8x8)
        return self.decision(399 + inc, value)

    def coded_block_pattern(self, left, top, value):
        def luma_bits(info):
            if not info.available:
                return 15
            if info.skip:
                return 0
            return info.cbp_luma

        def chroma_value(info):
            if not info.available or info.skip:
                return 0
            return info.cbp_chroma

        luma = 0
        left_bits, top_bits = luma_bits(left), luma_bits(top)
        for b8 in range(4):
            x, y = b8 % 2, b8 // 2
            bits_a = luma if x else left_bits
            bit_a = (bits_a >> (b8 - 1 if x else b8 + 1)) & 1
            bits_b = luma if y else top_bits
            bit_b = (bits_b >> (b8 - 2 if y else b8 + 2)) & 1
            inc = int(bit_a == 0) + 2 * int(bit_b == 0)
            luma |= self.decision(73 + inc, None if value is None else (value >> b8) & 1) << b8
        chroma_a, chroma_b = chroma_value(left), chroma_value(top)
        wanted = None if value is None else value >> 4
        inc = int(chroma_a != 0) + 2 * int(chroma_b != 0)
        chroma = self.decision(77 + inc, None if wanted is None else int(wanted != 0))
        if chroma:
            inc = int(chroma_a == 2) + 2 * int(chroma_b == 2)
            chroma += self.decision(81 + inc, None if wanted is None else int(wanted == 2))
        return luma | (chroma << 4)

    # ------------------------------------------------------------------------
    # macroblock_layer
    # ------------------------------------------------------------------------

    def macroblock_layer(self, addr, left, top, given):
        params = self.params
        slice_type = params.slice_type
        mb = Macroblock(addr)
        current = MbInfo()

        mb.mb_type = self.mb_type(left, top, given.mb_type if given else None)
        intra = mbtypes.intra_type(slice_type, mb.mb_type)
        current.intra = intra is not None

        # I_PCM
        if intra == I_PCM:
            mb.pcm = self.pcm_samples(given.pcm if given else None)
            self.info[addr] = pcm_info()
            return mb

        current.inxn = intra == I_NXN
        current.i16 = intra is not None and intra != I_NXN
        parts = None if current.intra else mbtypes.partitions(slice_type, mb.mb_type)
        small_parts = False

        # sub_mb_pred or mb_pred
        if not current.intra and parts is None:
            small_parts = self.sub_mb_pred(mb, current, left, top, given)
        else:
            if intra == I_NXN and params.transform_8x8_mode:
                mb.transform_8x8 = self.transform_size_8x8_flag(
                    left, top, given.transform_8x8 if given else None)
                current.transform_8x8 = mb.transform_8x8
            if current.intra:
                count = 4 if mb.transform_8x8 else 16
                if intra == I_NXN:
                    mb.intra_modes = [self.intra_pred_mode(given.intra_modes[i] if given else None)
                                      for i in range(count)]
                mb.chroma_pred = self.intra_chroma_pred_mode(
                    left, top, given.chroma_pred if given else None)
            else:
                self.mb_pred_inter(mb, current, left, top, parts, given)

        # coded_block_pattern and transform_size_8x8_flag
        if current.i16:
            _, chroma, luma = mbtypes.i16x16_fields(intra)
            mb.cbp = luma | (chroma << 4)
        else:
            mb.cbp = self.coded_block_pattern(left, top, given.cbp if given else None)
            direct16 = slice_type == B_SLICE and mb.mb_type == mbtypes.B_DIRECT_16X16
            if (mb.cbp & 15) and params.transform_8x8_mode and intra != I_NXN and not small_parts \
                    and (not direct16 or params.direct_8x8_inference):
                mb.transform_8x8 = self.transform_size_8x8_flag(
                    left, top, given.transform_8x8 if given else None)
        current.cbp_luma = mb.cbp & 15
        current.cbp_chroma = mb.cbp >> 4
        current.transform_8x8 = mb.transform_8x8

        # mb_qp_delta and residual
        if mb.cbp or current.i16:
            previous = self.info.get(addr - 1, UNAVAILABLE) if addr > params.first_mb else UNAVAILABLE
            mb.qp_delta = self.mb_qp_delta(previous, given.qp_delta if given else None)
            self.residual(mb, current, left, top, given)
        else:
            zero_residual(mb, current.i16)
        return mb

    def pcm_samples(self, samples):
        engine = self.engine
        if self.encoding:
            engine.writer.align_zero()
            for value in samples:
                engine.writer.write(value, 8)
            engine.start()
            return list(samples)
        reader = engine.reader
        try:
            reader.read((-reader.position) % 8)
            result = [reader.read(8) for _ in range(384)]
        except Exception:
            raise TruncatedSlice("data ends") from None
        engine.restart_pending = True
        return result

    def mb_pred_inter(self, mb, current, left, top, parts, given):
        params = self.params
        count = len(parts)
        mb.ref_idx = [[None] * count, [None] * count]
        mb.mvd = [[None] * count, [None] * count]
        if parts[0][4] == DIRECT:
            current.direct16 = True
            return
        for list_index in range(2):
            for index, (x, y, width, height, prediction) in enumerate(parts):
                if params.num_ref_idx[list_index] > 1 and uses_list(prediction, list_index):
                    value = self.ref_idx(current, left, top, list_index, x, y,
                                         given.ref_idx[list_index][index] if given else None)
                    mb.ref_idx[list_index][index] = value
                    fill_motion(current, list_index, x, y, width, height, value, None)
        for list_index in range(2):
            for index, (x, y, width, height, prediction) in enumerate(parts):
                if uses_list(prediction, list_index):
                    wanted = given.mvd[list_index][index][0] if given else (None, None)
                    vector = (self.mvd(current, left, top, list_index, x, y, 0, wanted[0]),
                              self.mvd(current, left, top, list_index, x, y, 1, wanted[1]))
                    mb.mvd[list_index][index] = [vector]
                    fill_motion(current, list_index, x, y, width, height, None, vector)

    def sub_mb_pred(self, mb, current, left, top, given):
        """Returns True when some sub-macroblock partition is below 8x8."""
        params = self.params
        slice_type = params.slice_type
        mb.sub_types = [self.sub_mb_type(given.sub_types[i] if given else None) for i in range(4)]
        mb.ref_idx = [[None] * 4, [None] * 4]
        mb.mvd = [[None] * 4, [None] * 4]
        small = False
        layouts = []
        for quadrant, sub_type in enumerate(mb.sub_types):
            sub_parts, prediction = mbtypes.sub_partitions(slice_type, sub_type)
            layouts.append((sub_parts, prediction))
            if prediction == DIRECT:
                small = small or not params.direct_8x8_inference
            elif len(sub_parts) > 1:
                small = True
        for list_index in range(2):
            for quadrant, (sub_parts, prediction) in enumerate(layouts):
                if prediction != DIRECT and params.num_ref_idx[list_index] > 1 \
                        and uses_list(prediction, list_index):
                    qx, qy = 2 * (quadrant % 2), 2 * (quadrant // 2)
                    value = self.ref_idx(current, left, top, list_index, qx, qy,
                                         given.ref_idx[list_index][quadrant] if given else None)
                    mb.ref_idx[list_index][quadrant] = value
                    fill_motion(current, list_index, qx, qy, 2, 2, value, None)
        for list_index in range(2):
            for quadrant, (sub_parts, prediction) in enumerate(layouts):
                if prediction == DIRECT or not uses_list(prediction, list_index):
                    continue
                qx, qy = 2 * (quadrant % 2), 2 * (quadrant // 2)
                vectors = []
                for part, (x, y, width, height) in enumerate(sub_parts):
                    wanted = given.mvd[list_index][quadrant][part] if given else (None, None)
                    vector = (self.mvd(current, left, top, list_index, qx + x, qy + y, 0, wanted[0]),
                              self.mvd(current, left, top, list_index, qx + x, qy + y, 1, wanted[1]))
                    vectors.append(vector)
                    fill_motion(current, list_index, qx + x, qy + y, width, height, None, vector)
                mb.mvd[list_index][quadrant] = vectors
        return small

    # ------------------------------------------------------------------------
    # Residual
    # ------------------------------------------------------------------------

    def residual(self, mb, current, left, top, given):
        cbp_luma = mb.cbp & 15
        cbp_chroma = mb.cbp >> 4
        intra = current.intra

        def outside(info, flag_of):
            if not info.available:
                return int(intra)
            if info.pcm:
                return 1
            return flag_of(info)

        # Luma
        if current.i16:
            inc = outside(left, lambda info: info.cbf_luma_dc if info.i16 else 0) \
                + 2 * outside(top, lambda info: info.cbf_luma_dc if info.i16 else 0)
            mb.luma_dc = self.block(0, inc, 16, given.luma_dc if given else None)
            current.cbf_luma_dc = int(nonzero(mb.luma_dc) > 0)
        if mb.transform_8x8:
            mb.luma8x8 = []
            for quadrant in range(4):
                if (cbp_luma >> quadrant) & 1:
                    block = self.block(5, 0, 64, given.luma8x8[quadrant] if given else None)
                else:
                    block = [0] * 64
                mb.luma8x8.append(block)
                for part in range(4):
                    current.cbf_luma[BLOCK_RASTER[4 * quadrant + part]] = (cbp_luma >> quadrant) & 1
        else:
            mb.luma = []
            size = 15 if current.i16 else 16
            category = 1 if current.i16 else 2
            for index in range(16):
                if (cbp_luma >> (index >> 2)) & 1:
                    x, y = BLOCK_X[index], BLOCK_Y[index]
                    a_info, a_pos = self.block_left(current, left, x, y)
                    b_info, b_pos = self.block_top(current, top, x, y)
                    cond_a = outside(a_info, lambda info: info.cbf_luma[a_pos]) \
                        if a_info is not current else current.cbf_luma[a_pos]
                    cond_b = outside(b_info, lambda info: info.cbf_luma[b_pos]) \
                        if b_info is not current else current.cbf_luma[b_pos]
                    block = self.block(category, cond_a + 2 * cond_b, size,
                                       given.luma[index] if given else None)
                    current.cbf_luma[BLOCK_RASTER[index]] = int(nonzero(block) > 0)
                else:
                    block = [0] * size
                mb.luma.append(block)

        # Chroma DC and AC
        mb.chroma_dc = [[0] * 4, [0] * 4]
        mb.chroma_ac = [[[0] * 15 for _ in range(4)] for _ in range(2)]
        if cbp_chroma:
            for component in range(2):
                inc = outside(left, lambda info: info.cbf_chroma_dc[component]) \
                    + 2 * outside(top, lambda info: info.cbf_chroma_dc[component])
                block = self.block(3, inc, 4, given.chroma_dc[component] if given else None)
                mb.chroma_dc[component] = block
                current.cbf_chroma_dc[component] = int(nonzero(block) > 0)
        if cbp_chroma == 2:
            for component in range(2):
                flags = current.cbf_chroma_ac[component]
                for index in range(4):
                    x, y = index % 2, index // 2
                    a_info, a_pos = self.block_left(current, left, x, y, 2)
                    b_info, b_pos = self.block_top(current, top, x, y, 2)
                    cond_a = flags[a_pos] if a_info is current else \
                        outside(a_info, lambda info: info.cbf_chroma_ac[component][a_pos])
                    cond_b = flags[b_pos] if b_info is current else \
                        outside(b_info, lambda info: info.cbf_chroma_ac[component][b_pos])
                    block = self.block(4, cond_a + 2 * cond_b, 15,
                                       given.chroma_ac[component][index] if given else None)
                    mb.chroma_ac[component][index] = block
                    flags[index] = int(nonzero(block) > 0)

    def block(self, category, cbf_inc, size, coefficients):
        """residual_block_cabac of one block; returns its coefficient list."""
        self.cause = BLOCK
        try:
            return self._block(category, cbf_inc, size, coefficients)
        finally:
            self.cause = HEADER

    def _block(self, category, cbf_inc, size, coefficients):
        field = self.params.field
        encoding = coefficients is not None
        if encoding:
            significant = [i for i, value in enumerate(coefficients) if value]
            if category == 5 and not significant:
                raise ValueError("8x8 block with a coded_block_pattern bit has no coefficient")
        if category != 5:
            coded = self.decision(CBF_BASE + CBF_CAT[category] + cbf_inc,
                                  int(bool(significant)) if encoding else None)
            if not coded:
                return [0] * size

        # Significance map
        if category == 5:
            def sig_ctx(i):
                return SIG_8X8_BASE[field] + SIG_8X8[field][i]

            def last_ctx(i):
                return LAST_8X8_BASE[field] + LAST_8X8[i]
        else:
            sig_base = SIG_BASE[field] + SIG_CAT[category]
            last_base = LAST_BASE[field] + SIG_CAT[category]
            if category == 3:
                def sig_ctx(i):
                    return sig_base + min(i, 2)

                def last_ctx(i):
                    return last_base + min(i, 2)
            else:
                def sig_ctx(i):
                    return sig_base + i

                def last_ctx(i):
                    return last_base + i
        last_index = significant[-1] if encoding else None
        positions = []
        count = size
        i = 0
        while i < count - 1:
            if self.decision(sig_ctx(i), int(coefficients[i] != 0) if encoding else None):
                positions.append(i)
                if self.decision(last_ctx(i), int(i == last_index) if encoding else None):
                    count = i + 1
                    break
            i += 1
        if i == count - 1 and (not positions or positions[-1] != count - 1):
            positions.append(count - 1)

        # Levels, highest scan position first
        if category == 5:
            abs_base = ABS_8X8_BASE
        else:
            abs_base = ABS_BASE + ABS_CAT[category]
        greater = 0
        equal = 0
        cap = 3 if category == 3 else 4
        result = [0] * size
        for position in reversed(positions):
            wanted = coefficients[position] if encoding else None
            magnitude = None if wanted is None else abs(wanted) - 1
            first = abs_base + (0 if greater else min(4, 1 + equal))
            rest = abs_base + 5 + min(cap, greater)
            prefix = 0
            while prefix < 14 and self.decision(first if prefix == 0 else rest,
                                                None if magnitude is None else int(prefix < magnitude)):
                prefix += 1
            level = prefix
            if prefix == 14:
                level += self.exp_golomb(0, None if magnitude is None else magnitude - 14,
                                         "coeff_abs_level_minus1")
            level += 1
            if self.bypass(None if wanted is None else int(wanted < 0)):
                level = -level
            if CHECK_RANGES and not LEVEL_MIN <= level <= LEVEL_MAX:
                raise TruncatedSlice("coefficient level out of range")
            result[position] = level
            if abs(level) == 1:
                equal += 1
            else:
                greater += 1
        return result


def zero_residual(mb, intra16):
    if intra16:
        mb.luma_dc = [0] * 16
    if mb.transform_8x8:
        mb.luma8x8 = [[0] * 64 for _ in range(4)]
    else:
        mb.luma = [[0] * (15 if intra16 else 16) for _ in range(16)]
    mb.chroma_dc = [[0] * 4, [0] * 4]
    mb.chroma_ac = [[[0] * 15 for _ in range(4)] for _ in range(2)]


# ----------------------------------------------------------------------------
# Bin strings of the B-slice types
# ----------------------------------------------------------------------------

def b_mb_type_bins(value):
    if value == 0:
        return [0]
    if value <= 2:
        return [1, 0, value - 1]
    if value <= 10:
        return [1, 1] + [(value - 3) >> shift & 1 for shift in (3, 2, 1, 0)]
    if value == 11:
        return [1, 1, 1, 1, 1, 0]
    if value == 22:
        return [1, 1, 1, 1, 1, 1]
    if value >= 23:
        return [1, 1, 1, 1, 0, 1]
    return [1, 1] + [(value + 4) >> shift & 1 for shift in (4, 3, 2, 1, 0)]


def b_sub_type_bins(value):
    if value == 0:
        return [0]
    if value <= 2:
        return [1, 0, value - 1]
    if value <= 6:
        return [1, 1, 0, (value - 3) >> 1, (value - 3) & 1]
    if value <= 10:
        return [1, 1, 1, 0, (value - 7) >> 1, (value - 7) & 1]
    return [1, 1, 1, 1, value - 11]
