# ----------------------------------------------------------------------------
# nal.py
# Annex B start codes and emulation prevention
# ----------------------------------------------------------------------------


def split_annexb(stream):
    """NAL units of a byte stream, escaped, with trailing zero bytes removed."""
    units = []
    length = len(stream)
    position = stream.find(b"\x00\x00\x01")
    while position >= 0:
        start = position + 3
        following = stream.find(b"\x00\x00\x01", start)
        stop = length if following < 0 else following
        # A unit also ends at 00 00 00 (H.264 B.2); bytes up to the next start code are dropped
        zeros = stream.find(b"\x00\x00\x00", start, stop)
        if zeros >= 0:
            stop = zeros
        unit = stream[start:stop].rstrip(b"\x00")
        if unit:
            units.append(bytes(unit))
        position = following
    return units


def unescape(unit):
    out = bytearray()
    zeros = 0
    for byte in unit:
        if zeros >= 2 and byte == 3:
            zeros = 0
            continue
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(out)


def escape(rbsp):
    out = bytearray()
    zeros = 0
    for byte in rbsp:
        if zeros >= 2 and byte <= 3:
            out.append(3)
            zeros = 0
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    if out and out[-1] == 0:
        out.append(3)
    return bytes(out)


def annexb(units):
    """Byte stream as the packer writes it: one 32-bit aligned unit after another."""
    out = bytearray()
    for rbsp in units:
        out += b"\x00\x00\x00\x01" + escape(rbsp)
        out += bytes((-len(out)) % 4)
    return bytes(out)
