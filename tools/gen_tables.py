#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_tables.py
# H.264 entropy tables taken from installed codec libraries
# ----------------------------------------------------------------------------

import argparse
import struct
import sys
from pathlib import Path

AVCODEC = "/usr/lib/x86_64-linux-gnu/libavcodec.so.61"
X264 = "/usr/lib/x86_64-linux-gnu/libx264.so.164"

ROOT = Path(__file__).resolve().parent.parent
PY_OUT = ROOT / "model" / "tables.py"
SV_OUT = ROOT / "rtl" / "etr_tables_pkg.sv"

CTX_COUNT = 460


class TableError(Exception):
    pass


# ----------------------------------------------------------------------------
# ELF read-only data
# ----------------------------------------------------------------------------

def read_rodata(path):
    data = Path(path).read_bytes()
    if data[:4] != b"\x7fELF" or data[4] != 2:
        raise TableError(f"{path}: not a 64-bit ELF file")
    shoff = struct.unpack_from("<Q", data, 0x28)[0]
    shentsize, shnum, shstrndx = struct.unpack_from("<HHH", data, 0x3A)
    headers = [struct.unpack_from("<IIQQQQ", data, shoff + i * shentsize) for i in range(shnum)]
    names = headers[shstrndx][4]
    for name, _, _, _, offset, size in headers:
        end = data.index(b"\0", names + name)
        if data[names + name:end] == b".rodata":
            return data[offset:offset + size]
    raise TableError(f"{path}: no .rodata section")


def find_all(blob, pattern):
    hits = []
    at = blob.find(pattern)
    while at >= 0:
        hits.append(at)
        at = blob.find(pattern, at + 1)
    return hits


def locate(lib, what, pattern, near=None):
    hits = find_all(lib.rodata, bytes(v & 0xFF for v in pattern))

    # Short tables can recur elsewhere; the compiler keeps a code table
    # next to its length table, so take the copy within 1 KiB of it.
    if near is not None:
        hits = [at for at in hits if abs(at - near) <= 1024]
    if len(hits) != 1:
        raise TableError(f"{lib.name}: {what}: pattern found {len(hits)} times, expected once")
    return hits[0]


def signed(value):
    return value - 256 if value > 127 else value


class Library:
    def __init__(self, name, path):
        self.name = name
        self.rodata = read_rodata(path)

    def u8(self, offset, count):
        return list(self.rodata[offset:offset + count])


# ----------------------------------------------------------------------------
# Standard index ranges
# ----------------------------------------------------------------------------

def coeff_token_valid(table, total, ones):
    limit = 4 if table == 4 else 16
    return total <= limit and ones <= min(total, 3)


def total_zeros_valid(total, zeros, chroma_dc):
    size = 4 if chroma_dc else 16
    return 1 <= total < size and zeros <= size - total


def run_before_valid(zeros_left, run):
    return run <= (zeros_left if zeros_left <= 6 else 14)


# ----------------------------------------------------------------------------
# libavcodec
# ----------------------------------------------------------------------------

def avcodec_tables(lib):
    tables = {}

    # LPS range, four rows of 2*64 with both MPS values per state
    lps = locate(lib, "rangeTabLPS", [128] * 6 + [123, 123, 116, 116, 111, 111, 105, 105])
    raw = lib.u8(lps, 512)
    for q in range(4):
        for state in range(64):
            if raw[q * 128 + 2 * state] != raw[q * 128 + 2 * state + 1]:
                raise TableError(f"{lib.name}: rangeTabLPS copies differ at state {state}")
    tables["range_lps"] = [[raw[q * 128 + 2 * state] for q in range(4)] for state in range(64)]

    # Combined transition table, LPS half reversed, indexed by 2*state+mps
    mlps = locate(lib, "transIdx", [127, 126, 77, 76, 77, 76, 75, 74])
    raw = lib.u8(mlps, 256)
    tables["trans_lps"] = [raw[127 - 2 * state] >> 1 for state in range(64)]
    tables["trans_mps"] = [raw[128 + 2 * state] >> 1 for state in range(64)]
    for state in range(64):
        flip = (raw[127 - 2 * state] & 1) != 0
        if flip != (state == 0):
            raise TableError(f"{lib.name}: MPS switch wrong at state {state}")

    tables["ctx_init"] = context_init(lib)

    # coeff_token, four nC tables of 17x4 then chroma DC of 5x4
    ct_len = locate(lib, "coeff_token length", [1, 0, 0, 0, 6, 2, 0, 0, 8, 6, 3, 0, 9, 8, 7, 5])
    ct_bits = locate(lib, "coeff_token code", [1, 0, 0, 0, 5, 1, 0, 0, 7, 4, 1, 0, 7, 6, 5, 3])
    dc_len = locate(lib, "chroma DC coeff_token length",
                    [2, 0, 0, 0, 6, 1, 0, 0, 6, 6, 3, 0, 6, 7, 7, 6, 6, 8, 8, 7])
    dc_bits = locate(lib, "chroma DC coeff_token code",
                     [1, 0, 0, 0, 7, 1, 0, 0, 4, 6, 1, 0, 3, 3, 2, 5, 2, 3, 2, 0])
    lengths = [lib.u8(ct_len + 68 * t, 68) for t in range(4)] + [lib.u8(dc_len, 20)]
    codes = [lib.u8(ct_bits + 68 * t, 68) for t in range(4)] + [lib.u8(dc_bits, 20)]
    tables["coeff_token"] = [[[(codes[t][4 * total + ones], lengths[t][4 * total + ones])
                               if coeff_token_valid(t, total, ones) else (0, 0)
                               for ones in range(4)] for total in range(17)] for t in range(5)]

    # total_zeros, rows by TotalCoeff from 1
    tz_len = locate(lib, "total_zeros length", [1, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7, 8, 8, 9, 9, 9])
    tz_bits = locate(lib, "total_zeros code", [1, 3, 2, 3, 2, 3, 2, 3, 2, 3, 2, 3, 2, 3, 2, 1])
    dc_len = locate(lib, "chroma DC total_zeros length", [1, 2, 3, 3, 1, 2, 2, 0, 1, 1, 0, 0])
    dc_bits = locate(lib, "chroma DC total_zeros code", [1, 1, 1, 0, 1, 1, 0, 0, 1, 0, 0, 0],
                     near=dc_len)
    tables["total_zeros"] = vlc_rows(lib, tz_bits, tz_len, 16, 16, 16,
                                     lambda row, col: total_zeros_valid(row, col, False))
    tables["total_zeros_dc"] = vlc_rows(lib, dc_bits, dc_len, 4, 4, 4,
                                        lambda row, col: total_zeros_valid(row, col, True))

    # run_before, rows by zeros_left from 1
    run_len = locate(lib, "run_before length", [1, 1] + [0] * 14 + [1, 2, 2] + [0] * 13)
    run_bits = locate(lib, "run_before code", [1, 0] + [0] * 14 + [1, 1, 0] + [0] * 13)
    tables["run_before"] = vlc_rows(lib, run_bits, run_len, 8, 15, 16, run_before_valid)

    # coded_block_pattern by codeNum, intra 4x4/8x8 and inter columns
    intra = locate(lib, "me intra", [47, 31, 15, 0, 23, 27, 29, 30, 7, 11, 13, 14])
    inter = locate(lib, "me inter", [0, 16, 1, 2, 4, 8, 32, 3, 5, 10, 12, 15])
    tables["me_cbp"] = [lib.u8(intra, 48), lib.u8(inter, 48)]

    tables.update(context_8x8(lib))
    return tables


def vlc_rows(lib, bits, lengths, rows, columns, stride, valid):
    result = []
    for row in range(rows):
        entries = []
        for column in range(columns):
            at = (row - 1) * stride + column
            if row >= 1 and valid(row, column):
                entries.append((lib.rodata[bits + at], lib.rodata[lengths + at]))
            else:
                entries.append((0, 0))
        result.append(entries)
    return result


# ----------------------------------------------------------------------------
# Context init, identical layout in both libraries
# ----------------------------------------------------------------------------

def context_init(lib):
    # ctxIdx 0 to 10 are shared by every table, so the four blocks of
    # 1024 pairs all start alike and are told apart by ctxIdx 11.
    head = [20, -15, 2, 54, 3, 74, 20, -15, 2, 54, 3, 74, -28, 127, -23, 104]
    blocks = find_all(lib.rodata, bytes(v & 0xFF for v in head))
    if len(blocks) != 4:
        raise TableError(f"{lib.name}: context init: {len(blocks)} blocks, expected 4")
    ctx11 = {(23, 33): 1, (22, 25): 2, (29, 16): 3, (0, 0): 0}
    found = [None] * 4
    for start in blocks:
        pairs = [(signed(lib.rodata[start + 2 * i]), signed(lib.rodata[start + 2 * i + 1]))
                 for i in range(CTX_COUNT)]
        index = ctx11.get(pairs[11])
        if index is None or found[index] is not None:
            raise TableError(f"{lib.name}: context init block at {start:#x} not recognized")
        if index == 0 and any(pairs[i] != (0, 0) for i in range(11, 60)):
            raise TableError(f"{lib.name}: I-slice context init holds inter contexts")
        found[index] = pairs
    return found


def context_8x8(lib):
    # ctxIdxInc of the 8x8 significance and last flags by scan position
    frame = locate(lib, "8x8 frame significance",
                   [0, 1, 2, 3, 4, 5, 5, 4, 4, 3, 3, 4, 4, 4, 5, 5, 4, 4, 4, 4, 3, 3, 6, 7])
    field = locate(lib, "8x8 field significance",
                   [0, 1, 1, 2, 2, 3, 3, 4, 5, 6, 7, 7, 7, 8, 4, 5, 6, 9, 10, 10, 8, 11, 12, 11])
    last = locate(lib, "8x8 last", [0] + [1] * 15 + [2] * 16 + [3] * 8)
    return {"sig_8x8": [lib.u8(frame, 63), lib.u8(field, 63)], "last_8x8": lib.u8(last, 63)}


# ----------------------------------------------------------------------------
# libx264
# ----------------------------------------------------------------------------

def x264_tables(lib):
    tables = {}

    # LPS range and transitions use x264's reversed state, 63 - pStateIdx
    lps = locate(lib, "rangeTabLPS", [2, 2, 2, 2, 6, 7, 8, 9, 6, 7, 9, 10, 6, 8, 9, 11])
    raw = lib.u8(lps, 256)
    tables["range_lps"] = [raw[4 * (63 - state):4 * (63 - state) + 4] for state in range(64)]

    trans = locate(lib, "transIdx", [0, 0, 1, 1, 2, 50, 51, 3, 2, 50, 51, 3])
    raw = lib.u8(trans, 256)
    lps_next = []
    mps_next = []
    for state in range(64):
        index = 2 * (63 - state)
        after_mps = raw[2 * index]
        after_lps = raw[2 * index + 1]
        mps_next.append(63 - (after_mps >> 1))
        lps_next.append(63 - (after_lps >> 1))
        if (after_lps & 1) != (state == 0) or after_mps & 1:
            raise TableError(f"{lib.name}: MPS switch wrong at state {state}")
    tables["trans_lps"] = lps_next
    tables["trans_mps"] = mps_next

    tables["ctx_init"] = context_init(lib)

    # coeff_token as {code, length} byte pairs, TotalCoeff 0 in its own table
    ct = locate(lib, "coeff_token", [5, 6, 1, 2, 0, 0, 0, 0, 7, 8, 4, 6, 1, 3, 0, 0])
    ct0 = locate(lib, "coeff_token zero", [1, 1, 3, 2, 15, 4, 3, 6, 1, 2, 1, 1])
    coeff_token = []
    for t in range(5):
        rows = [[(lib.rodata[ct0 + 2 * t], lib.rodata[ct0 + 2 * t + 1]), (0, 0), (0, 0), (0, 0)]]
        for total in range(1, 17):
            row = []
            for ones in range(4):
                at = ct + 2 * (64 * t + 4 * (total - 1) + ones)
                pair = (lib.rodata[at], lib.rodata[at + 1])
                row.append(pair if coeff_token_valid(t, total, ones) else (0, 0))
            rows.append(row)
        coeff_token.append(rows)
    tables["coeff_token"] = coeff_token

    tz = locate(lib, "total_zeros", [1, 1, 3, 3, 2, 3, 3, 4, 2, 4, 3, 5, 2, 5, 3, 6])
    dc = locate(lib, "chroma DC total_zeros",
                [1, 1, 1, 2, 1, 3, 0, 3, 1, 1, 1, 2, 0, 2, 0, 0, 1, 1, 0, 1, 0, 0, 0, 0])
    run = locate(lib, "run_before", [1, 1, 0, 1] + [0] * 28 + [1, 1, 1, 2, 0, 2])
    tables["total_zeros"] = pair_rows(lib, tz, 16, 16, 16,
                                      lambda row, col: total_zeros_valid(row, col, False))
    tables["total_zeros_dc"] = pair_rows(lib, dc, 4, 4, 4,
                                         lambda row, col: total_zeros_valid(row, col, True))
    tables["run_before"] = pair_rows(lib, run, 8, 15, 16, run_before_valid)

    # x264 keeps the inverse, cbp to codeNum, once per compilation unit
    me_cbp = []
    for what, head in (("me intra", [3, 29, 30, 17, 31, 18, 37, 8, 32, 38, 19, 9]),
                       ("me inter", [0, 2, 3, 7, 4, 8, 17, 13, 5, 18, 9, 14])):
        copies = {bytes(lib.u8(at, 48)) for at in find_all(lib.rodata, bytes(head))}
        if len(copies) != 1:
            raise TableError(f"{lib.name}: {what}: {len(copies)} different tables found")
        code_of = list(copies.pop())
        if sorted(code_of) != list(range(48)):
            raise TableError(f"{lib.name}: {what}: not a permutation")
        me_cbp.append([code_of.index(code) for code in range(48)])
    tables["me_cbp"] = me_cbp

    tables.update(context_8x8(lib))
    return tables


def pair_rows(lib, start, rows, columns, stride, valid):
    result = []
    for row in range(rows):
        entries = []
        for column in range(columns):
            at = start + 2 * ((row - 1) * stride + column)
            if row >= 1 and valid(row, column):
                entries.append((lib.rodata[at], lib.rodata[at + 1]))
            else:
                entries.append((0, 0))
        result.append(entries)
    return result


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_prefix_free(name, entries):
    words = [format(code, f"0{length}b") for code, length in entries if length]
    for word in words:
        if len(word) > 16:
            raise TableError(f"{name}: code {word} longer than 16 bits")
    for a in words:
        for b in words:
            if a is not b and b.startswith(a):
                raise TableError(f"{name}: {a} is a prefix of {b}")
    if len(set(words)) != len(words):
        raise TableError(f"{name}: repeated code")


def check_tables(tables):
    if any(tables["range_lps"][s][q] < tables["range_lps"][s + 1][q]
           for s in range(63) for q in range(4)):
        raise TableError("rangeTabLPS does not fall with the state")
    for t in range(5):
        entries = [tables["coeff_token"][t][total][ones]
                   for total in range(17) for ones in range(4)
                   if coeff_token_valid(t, total, ones)]
        if any(length == 0 for _, length in entries):
            raise TableError(f"coeff_token table {t} has an empty code")
        check_prefix_free(f"coeff_token table {t}", entries)
    for key, chroma_dc in (("total_zeros", False), ("total_zeros_dc", True)):
        for total, row in enumerate(tables[key]):
            entries = [row[z] for z in range(len(row)) if total_zeros_valid(total, z, chroma_dc)]
            if any(length == 0 for _, length in entries):
                raise TableError(f"{key} row {total} has an empty code")
            check_prefix_free(f"{key} row {total}", entries)
    for zeros_left in range(1, 8):
        row = tables["run_before"][zeros_left]
        entries = [row[r] for r in range(15) if run_before_valid(zeros_left, r)]
        if any(length == 0 for _, length in entries):
            raise TableError(f"run_before row {zeros_left} has an empty code")
        check_prefix_free(f"run_before row {zeros_left}", entries)
    for column in tables["me_cbp"]:
        if sorted(column) != list(range(48)):
            raise TableError("coded_block_pattern mapping is not a permutation")


def compare(first, second):
    for key in first:
        if first[key] != second[key]:
            raise TableError(f"{key}: libavcodec and libx264 disagree")


def load(avcodec_path=AVCODEC, x264_path=X264):
    avcodec = avcodec_tables(Library("libavcodec", avcodec_path))
    x264 = x264_tables(Library("libx264", x264_path))
    compare(avcodec, x264)
    check_tables(avcodec)
    return avcodec


# ----------------------------------------------------------------------------
# Python output
# ----------------------------------------------------------------------------

def rows_text(name, rows, per_line=8):
    lines = [f"{name} = ["]
    for row in rows:
        if isinstance(row, list):
            items = [str(v) for v in row]
            chunks = [", ".join(items[i:i + per_line]) for i in range(0, len(items), per_line)]
            if len(chunks) == 1:
                lines.append(f"    [{chunks[0]}],")
            else:
                lines.append("    [")
                lines.extend(f"        {chunk}," for chunk in chunks)
                lines.append("    ],")
        else:
            lines.append(f"    {row},")
    lines.append("]")
    return "\n".join(lines)


def flat_text(name, values, per_line=16):
    items = [str(v) for v in values]
    lines = [f"{name} = ["]
    lines.extend("    " + ", ".join(items[i:i + per_line]) + ","
                 for i in range(0, len(items), per_line))
    lines.append("]")
    return "\n".join(lines)


PY_FUNCTIONS = '''

# ----------------------------------------------------------------------------
# Packed values, as the RTL package returns them
# ----------------------------------------------------------------------------

def range_tab_lps(state, q):
    return RANGE_TAB_LPS[state][q]


def trans_idx_lps(state):
    return TRANS_IDX_LPS[state]


def trans_idx_mps(state):
    return TRANS_IDX_MPS[state]


def ctx_init_mn(ctx_idx, init_table):
    if ctx_idx >= len(CTX_INIT[0]):
        return 0
    m, n = CTX_INIT[init_table][ctx_idx]
    return ((m & 0xFF) << 8) | (n & 0xFF)


def coeff_token_vlc(vlc_table, total_coeff, trailing_ones):
    if vlc_table > 4 or total_coeff > 16:
        return 0
    code, length = COEFF_TOKEN[vlc_table][total_coeff][trailing_ones]
    return (length << 16) | code


def total_zeros_vlc(total_coeff, total_zeros, chroma_dc):
    rows = TOTAL_ZEROS_DC if chroma_dc else TOTAL_ZEROS
    if total_coeff >= len(rows) or total_zeros >= len(rows[0]):
        return 0
    code, length = rows[total_coeff][total_zeros]
    return (length << 9) | code


def me_cbp_code(cbp, inter):
    return ME_CBP[inter].index(cbp)


def sig_ctx_8x8(position, field):
    return SIG_8X8[field][position] if position < 63 else 0


def last_ctx_8x8(position):
    return LAST_8X8[position] if position < 63 else 0


def run_before_vlc(zeros_left, run_before):
    if run_before >= len(RUN_BEFORE[0]):
        return 0
    code, length = RUN_BEFORE[zeros_left][run_before]
    return (length << 11) | code
'''


def python_text(tables):
    parts = [
        "# " + "-" * 76,
        "# tables.py",
        "# H.264 entropy tables, generated by tools/gen_tables.py",
        "# " + "-" * 76,
        "",
        "# Indexed [pStateIdx][qCodIRangeIdx]",
        rows_text("RANGE_TAB_LPS", tables["range_lps"], 4),
        "",
        flat_text("TRANS_IDX_LPS", tables["trans_lps"]),
        "",
        flat_text("TRANS_IDX_MPS", tables["trans_mps"]),
        "",
        "# (m, n) by [table][ctxIdx], table 0 for I slices and 1 + cabac_init_idc otherwise",
        "CTX_INIT = [",
    ]
    for block in tables["ctx_init"]:
        parts.append("    [")
        for i in range(0, CTX_COUNT, 8):
            parts.append("        " + " ".join(f"({m}, {n})," for m, n in block[i:i + 8]))
        parts.append("    ],")
    parts.append("]")
    parts += [
        "",
        "# (code, length) by [table][TotalCoeff][TrailingOnes], table 4 for chroma DC",
        "COEFF_TOKEN = [",
    ]
    for block in tables["coeff_token"]:
        parts.append("    [")
        for row in block:
            parts.append("        [" + ", ".join(f"({c}, {l})" for c, l in row) + "],")
        parts.append("    ],")
    parts.append("]")
    for name, key, comment in (
            ("TOTAL_ZEROS", "total_zeros", "(code, length) by [TotalCoeff][total_zeros], 4x4 blocks"),
            ("TOTAL_ZEROS_DC", "total_zeros_dc", "(code, length) by [TotalCoeff][total_zeros], chroma DC"),
            ("RUN_BEFORE", "run_before", "(code, length) by [min(zerosLeft, 7)][run_before]")):
        parts += ["", f"# {comment}", f"{name} = ["]
        for row in tables[key]:
            parts.append("    [" + ", ".join(f"({c}, {l})" for c, l in row) + "],")
        parts.append("]")
    parts += [
        "",
        "# coded_block_pattern by [inter][codeNum]",
        rows_text("ME_CBP", tables["me_cbp"], 16),
        "",
        "# ctxIdxInc of 8x8 blocks by scan position, [field][position]",
        rows_text("SIG_8X8", tables["sig_8x8"], 16),
        "",
        flat_text("LAST_8X8", tables["last_8x8"]),
    ]
    return "\n".join(parts) + "\n" + PY_FUNCTIONS


# ----------------------------------------------------------------------------
# SystemVerilog output
# ----------------------------------------------------------------------------

SV_HEADER = """\
// ----------------------------------------------------------------------------
// etr_tables_pkg.sv
// H.264 entropy tables, generated by tools/gen_tables.py
// ----------------------------------------------------------------------------
//
// Return layouts
//   range_tab_lps    [7:0]   rangeTabLPS[state][q]
//   trans_idx_lps    [5:0]   transIdxLPS[state]
//   trans_idx_mps    [5:0]   transIdxMPS[state]
//   ctx_init_mn      [15:8]  m, [7:0] n, both two's complement; init_table 0 for
//                            I slices, 1 to 3 for cabac_init_idc 0 to 2; 0 above
//                            ctxIdx 459
//   coeff_token_vlc  [20:16] length, [15:0] code right-aligned; vlc_table as in
//                            the BLOCK record (4 = chroma DC)
//   total_zeros_vlc  [13:9]  length, [8:0] code right-aligned
//   run_before_vlc   [14:11] length, [10:0] code right-aligned; zeros_left 7
//                            stands for more than 6
//   me_cbp_code      [5:0]   codeNum of coded_block_pattern; inter 0 for
//                            Intra_4x4 and Intra_8x8, 1 for inter macroblocks
//   sig_ctx_8x8      [3:0]   ctxIdxInc of significant_coeff_flag in an 8x8
//                            block by scan position, field 1 for field coding
//   last_ctx_8x8     [3:0]   ctxIdxInc of last_significant_coeff_flag in an
//                            8x8 block by scan position
//
// Every index that H.264 leaves without a code returns 0, so its length is 0.
// ctxIdx 276 (end_of_slice_flag) has no initialization; its state is fixed at
// pStateIdx 63, valMPS 0.

package etr_tables_pkg;
"""


def sv_case(lines, width, select, entries, result, result_width):
    lines.append(f"    case ({select})")
    key_width = len(str((1 << width) - 1))
    for key, value in entries:
        if value:
            lines.append(f"      {width}'d{key:<{key_width}} : {result} = {result_width}'h{value:0{(result_width + 3) // 4}x};")
    lines.append(f"      default{' ' * (key_width + 1)}: {result} = '0;")
    lines.append("    endcase")


def sv_text(tables):
    lines = [SV_HEADER]

    lines.append("  // " + "-" * 73)
    lines.append("  // Arithmetic decoder")
    lines.append("  // " + "-" * 73)
    lines.append("")
    lines.append("  function automatic logic [7:0] range_tab_lps (input logic [5:0] state, input logic [1:0] q);")
    sv_case(lines, 8, "{state, q}",
            [((s << 2) | q, tables["range_lps"][s][q]) for s in range(64) for q in range(4)],
            "range_tab_lps", 8)
    lines.append("  endfunction")
    lines.append("")
    for name, key in (("trans_idx_lps", "trans_lps"), ("trans_idx_mps", "trans_mps")):
        lines.append(f"  function automatic logic [5:0] {name} (input logic [5:0] state);")
        sv_case(lines, 6, "state", list(enumerate(tables[key])), name, 6)
        lines.append("  endfunction")
        lines.append("")

    lines.append("  // " + "-" * 73)
    lines.append("  // Context initialization")
    lines.append("  // " + "-" * 73)
    lines.append("")
    lines.append("  function automatic logic [15:0] ctx_init_mn (input logic [8:0] ctx_idx, input logic [1:0] init_table);")
    entries = []
    for t, block in enumerate(tables["ctx_init"]):
        for i, (m, n) in enumerate(block):
            entries.append(((t << 9) | i, ((m & 0xFF) << 8) | (n & 0xFF)))
    sv_case(lines, 11, "{init_table, ctx_idx}", entries, "ctx_init_mn", 16)
    lines.append("  endfunction")
    lines.append("")

    lines.append("  // " + "-" * 73)
    lines.append("  // CAVLC codes")
    lines.append("  // " + "-" * 73)
    lines.append("")
    lines.append("  function automatic logic [20:0] coeff_token_vlc (input logic [2:0] vlc_table, input logic [4:0] total_coeff, input logic [1:0] trailing_ones);")
    entries = []
    for t, block in enumerate(tables["coeff_token"]):
        for total, row in enumerate(block):
            for ones, (code, length) in enumerate(row):
                entries.append(((t << 7) | (total << 2) | ones, (length << 16) | code))
    sv_case(lines, 10, "{vlc_table, total_coeff, trailing_ones}", entries, "coeff_token_vlc", 21)
    lines.append("  endfunction")
    lines.append("")
    lines.append("  function automatic logic [13:0] total_zeros_vlc (input logic [3:0] total_coeff, input logic [3:0] total_zeros, input logic chroma_dc);")
    entries = []
    for dc, key in ((0, "total_zeros"), (1, "total_zeros_dc")):
        for total, row in enumerate(tables[key]):
            for zeros, (code, length) in enumerate(row):
                if zeros < 16:
                    entries.append(((dc << 8) | (total << 4) | zeros, (length << 9) | code))
    sv_case(lines, 9, "{chroma_dc, total_coeff, total_zeros}", entries, "total_zeros_vlc", 14)
    lines.append("  endfunction")
    lines.append("")
    lines.append("  function automatic logic [14:0] run_before_vlc (input logic [2:0] zeros_left, input logic [3:0] run_before);")
    entries = []
    for zeros_left, row in enumerate(tables["run_before"]):
        for run, (code, length) in enumerate(row):
            entries.append(((zeros_left << 4) | run, (length << 11) | code))
    sv_case(lines, 7, "{zeros_left, run_before}", entries, "run_before_vlc", 15)
    lines.append("  endfunction")
    lines.append("")
    lines.append("  function automatic logic [5:0] me_cbp_code (input logic [5:0] cbp, input logic inter);")
    entries = []
    for inter, column in enumerate(tables["me_cbp"]):
        for code, cbp in enumerate(column):
            entries.append(((inter << 6) | cbp, code))
    sv_case(lines, 7, "{inter, cbp}", sorted(entries), "me_cbp_code", 6)
    lines.append("  endfunction")
    lines.append("")

    lines.append("  // " + "-" * 73)
    lines.append("  // 8x8 block contexts")
    lines.append("  // " + "-" * 73)
    lines.append("")
    lines.append("  function automatic logic [3:0] sig_ctx_8x8 (input logic [5:0] position, input logic field);")
    entries = []
    for field, column in enumerate(tables["sig_8x8"]):
        for position, inc in enumerate(column):
            entries.append(((field << 6) | position, inc))
    sv_case(lines, 7, "{field, position}", entries, "sig_ctx_8x8", 4)
    lines.append("  endfunction")
    lines.append("")
    lines.append("  function automatic logic [3:0] last_ctx_8x8 (input logic [5:0] position);")
    sv_case(lines, 6, "position", list(enumerate(tables["last_8x8"])), "last_ctx_8x8", 4)
    lines.append("  endfunction")
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Generate the H.264 entropy tables.")
    parser.add_argument("--avcodec", default=AVCODEC)
    parser.add_argument("--x264", default=X264)
    parser.add_argument("--python-out", default=str(PY_OUT))
    parser.add_argument("--sv-out", default=str(SV_OUT))
    parser.add_argument("--check", action="store_true",
                        help="compare the existing outputs instead of writing them")
    args = parser.parse_args()

    try:
        tables = load(args.avcodec, args.x264)
    except (TableError, OSError) as error:
        print(f"gen_tables: {error}", file=sys.stderr)
        return 1

    outputs = ((Path(args.python_out), python_text(tables)), (Path(args.sv_out), sv_text(tables)))
    if args.check:
        stale = [str(path) for path, text in outputs
                 if not path.exists() or path.read_text() != text]
        for path in stale:
            print(f"gen_tables: {path} differs from the libraries' tables", file=sys.stderr)
        return 1 if stale else 0
    for path, text in outputs:
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
