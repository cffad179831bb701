# ----------------------------------------------------------------------------
# bits.py
# Bit reader, bit writer and Exp-Golomb codes
# ----------------------------------------------------------------------------


class EndOfData(Exception):
    pass


class BitReader:
    def __init__(self, data, position=0, end=None):
        self.data = bytes(data)
        self.position = position
        self.end = len(self.data) * 8 if end is None else end

    def bits_left(self):
        return self.end - self.position

    def byte_aligned(self):
        return self.position % 8 == 0

    def bit(self):
        if self.position >= self.end:
            raise EndOfData()
        value = (self.data[self.position >> 3] >> (7 - (self.position & 7))) & 1
        self.position += 1
        return value

    def read(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | self.bit()
        return value

    def peek(self, count):
        saved = self.position
        try:
            return self.read(count)
        finally:
            self.position = saved

    def ue(self):
        zeros = 0
        while self.bit() == 0:
            zeros += 1
            if zeros > 31:
                raise EndOfData()
        return (1 << zeros) - 1 + self.read(zeros)

    def se(self):
        code = self.ue()
        return (code + 1) // 2 if code & 1 else -(code // 2)

    def te(self, maximum):
        if maximum > 1:
            return self.ue()
        return 1 - self.bit()

    def more_rbsp_data(self):
        # RBSP data remains when a one bit other than the stop bit follows
        last_one = None
        for position in range(self.end - 1, self.position - 1, -1):
            if (self.data[position >> 3] >> (7 - (position & 7))) & 1:
                last_one = position
                break
        return last_one is not None and last_one > self.position

    def slice_bits(self, start, stop):
        value = 0
        for position in range(start, stop):
            value = (value << 1) | ((self.data[position >> 3] >> (7 - (position & 7))) & 1)
        return value


class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def write(self, value, count):
        if count:
            self.value = (self.value << count) | (value & ((1 << count) - 1))
            self.length += count

    def bit(self, value):
        self.write(value, 1)

    def ue(self, value):
        code = value + 1
        size = code.bit_length()
        self.write(0, size - 1)
        self.write(code, size)

    def se(self, value):
        self.ue(2 * value - 1 if value > 0 else -2 * value)

    def te(self, value, maximum):
        if maximum > 1:
            self.ue(value)
        else:
            self.bit(1 - value)

    def align_zero(self):
        self.write(0, (-self.length) % 8)

    def trailing_bits(self):
        self.bit(1)
        self.align_zero()

    def byte_aligned(self):
        return self.length % 8 == 0

    def to_bytes(self):
        if self.length % 8:
            raise ValueError("writer not byte aligned")
        return self.value.to_bytes(self.length // 8, "big") if self.length else b""

    def bits(self):
        return self.value, self.length


def ue_length(value):
    return 2 * (value + 1).bit_length() - 1


def se_code(value):
    return 2 * value - 1 if value > 0 else -2 * value
