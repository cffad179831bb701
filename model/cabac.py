# ----------------------------------------------------------------------------
# cabac.py
# Arithmetic decoding and encoding engines
# ----------------------------------------------------------------------------

from .bits import EndOfData
from .tables import CTX_INIT, RANGE_TAB_LPS, TRANS_IDX_LPS, TRANS_IDX_MPS

CTX_COUNT = 460
END_OF_SLICE_CTX = 276


def init_contexts(slice_type_is_intra, cabac_init_idc, slice_qp):
    table = CTX_INIT[0 if slice_type_is_intra else 1 + cabac_init_idc]
    qp = min(max(slice_qp, 0), 51)
    states = []
    for m, n in table:
        pre = min(max(((m * qp) >> 4) + n, 1), 126)
        if pre <= 63:
            states.append([63 - pre, 0])
        else:
            states.append([pre - 64, 1])
    states[END_OF_SLICE_CTX] = [63, 0]
    return states


class TruncatedSlice(Exception):
    """The slice data cannot be decoded further; reason says why."""

    def __init__(self, reason):
        super().__init__(reason)
        self.reason = reason


class Decoder:
    def __init__(self, reader, states):
        self.reader = reader
        self.states = states
        self.bins = 0
        self.restart_pending = False
        self.start()

    def start(self):
        self.range = 510
        try:
            self.offset = self.reader.read(9)
        except EndOfData:
            raise TruncatedSlice("data ends") from None

    def _bit(self):
        try:
            return self.reader.bit()
        except EndOfData:
            raise TruncatedSlice("data ends") from None

    def decision(self, ctx):
        self.bins += 1
        state = self.states[ctx]
        lps = RANGE_TAB_LPS[state[0]][(self.range >> 6) & 3]
        self.range -= lps
        if self.offset >= self.range:
            value = 1 - state[1]
            self.offset -= self.range
            self.range = lps
            if state[0] == 0:
                state[1] = 1 - state[1]
            state[0] = TRANS_IDX_LPS[state[0]]
        else:
            value = state[1]
            state[0] = TRANS_IDX_MPS[state[0]]
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self._bit()
        return value

    def bypass(self):
        self.bins += 1
        self.offset = (self.offset << 1) | self._bit()
        if self.offset >= self.range:
            self.offset -= self.range
            return 1
        return 0

    def terminate(self):
        self.bins += 1
        self.range -= 2
        if self.offset >= self.range:
            return 1
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self._bit()
        return 0


class Encoder:
    def __init__(self, writer, states):
        self.writer = writer
        self.states = states
        self.bins = 0
        self.start()

    def start(self):
        self.low = 0
        self.range = 510
        self.first_bit = True
        self.outstanding = 0

    def _put(self, bit):
        if self.first_bit:
            self.first_bit = False
        else:
            self.writer.bit(bit)
        while self.outstanding:
            self.writer.bit(1 - bit)
            self.outstanding -= 1

    def _renorm(self):
        while self.range < 256:
            if self.low < 256:
                self._put(0)
            elif self.low >= 512:
                self.low -= 512
                self._put(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def decision(self, ctx, value):
        self.bins += 1
        state = self.states[ctx]
        lps = RANGE_TAB_LPS[state[0]][(self.range >> 6) & 3]
        self.range -= lps
        if value != state[1]:
            self.low += self.range
            self.range = lps
            if state[0] == 0:
                state[1] = 1 - state[1]
            state[0] = TRANS_IDX_LPS[state[0]]
        else:
            state[0] = TRANS_IDX_MPS[state[0]]
        self._renorm()
        return value

    def bypass(self, value):
        self.bins += 1
        self.low <<= 1
        if value:
            self.low += self.range
        if self.low >= 1024:
            self._put(1)
            self.low -= 1024
        elif self.low < 512:
            self._put(0)
        else:
            self.low -= 512
            self.outstanding += 1
        return value

    def terminate(self, value):
        self.bins += 1
        self.range -= 2
        if value:
            self.low += self.range
            self.flush()
        else:
            self._renorm()
        return value

    def flush(self):
        self.range = 2
        self._renorm()
        self._put((self.low >> 9) & 1)
        self.writer.write(((self.low >> 7) & 3) | 1, 2)
