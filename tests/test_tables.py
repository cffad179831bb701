# ----------------------------------------------------------------------------
# test_tables.py
# Entropy tables: libraries, generated files and RTL package
# ----------------------------------------------------------------------------

import re
import shutil
import subprocess

import gen_tables
import pytest
from conftest import ROOT

from model import tables

PACKAGE = ROOT / "rtl" / "etr_tables_pkg.sv"


@pytest.fixture(scope="module")
def library_tables():
    return gen_tables.load()


def test_generated_files_match_libraries(library_tables):
    assert (ROOT / "model" / "tables.py").read_text() == gen_tables.python_text(library_tables)
    assert PACKAGE.read_text() == gen_tables.sv_text(library_tables)


def test_standard_values():
    # Values typed in from ITU-T H.264 tables 9-12, 9-13, 9-44, 9-5, 9-7 and 9-10
    assert tables.RANGE_TAB_LPS[0] == [128, 176, 208, 240]
    assert tables.RANGE_TAB_LPS[12] == [77, 94, 111, 128]
    assert tables.RANGE_TAB_LPS[63] == [2, 2, 2, 2]
    assert tables.TRANS_IDX_LPS[:8] == [0, 0, 1, 2, 2, 4, 4, 5]
    assert tables.TRANS_IDX_LPS[62:] == [38, 63]
    assert tables.TRANS_IDX_MPS[61:] == [62, 62, 63]
    assert tables.CTX_INIT[0][0] == (20, -15)
    assert tables.CTX_INIT[0][399] == (31, 21)
    assert tables.CTX_INIT[1][11] == (23, 33)
    assert tables.CTX_INIT[3][11] == (29, 16)
    assert tables.COEFF_TOKEN[0][1][1] == (0b01, 2)
    assert tables.COEFF_TOKEN[0][16][0] == (0b0000000000000100, 16)
    assert tables.COEFF_TOKEN[3][0][0] == (0b000011, 6)
    assert tables.COEFF_TOKEN[4][4][3] == (0b0000000, 7)
    assert tables.TOTAL_ZEROS[1][15] == (0b000000001, 9)
    assert tables.TOTAL_ZEROS_DC[1][3] == (0b000, 3)
    assert tables.RUN_BEFORE[7][14] == (0b00000000001, 11)
    assert tables.ME_CBP[0][0] == 47 and tables.ME_CBP[1][0] == 0


def patched_copy(source, destination, pattern, replacement):
    data = bytearray(open(source, "rb").read())
    at = data.find(bytes(pattern))
    assert at >= 0
    data[at:at + len(replacement)] = bytes(replacement)
    destination.write_bytes(data)
    return destination


def test_disagreement_between_libraries_fails(work):
    # ctxIdx 12 of cabac_init_idc 1 changed in a copy of libx264
    bad = patched_copy(gen_tables.X264, work / "x264_changed.so",
                       [22, 25, 34, 0, 16, 0], [22, 25, 35])
    with pytest.raises(gen_tables.TableError, match="disagree"):
        gen_tables.load(x264_path=bad)


def test_missing_pattern_fails(work):
    bad = patched_copy(gen_tables.AVCODEC, work / "avcodec_changed.so",
                       [128] * 6 + [123, 123, 116, 116], [127])
    with pytest.raises(gen_tables.TableError, match="rangeTabLPS"):
        gen_tables.load(avcodec_path=bad)


def package_entries(text, function):
    """Case items of one ROM function in the package, as {index: value}."""
    start = text.index(f"] {function} (")
    stop = text.index("endfunction", start)
    entries = {}
    for match in re.finditer(r"\d+'d(\d+)\s*: \w+ = \d+'h([0-9a-f]+);", text[start:stop]):
        entries[int(match.group(1))] = int(match.group(2), 16)
    return entries


def test_package_matches_python_tables():
    text = PACKAGE.read_text()
    checks = {
        "range_tab_lps": (8, lambda k: tables.range_tab_lps(k >> 2, k & 3)),
        "trans_idx_lps": (6, tables.trans_idx_lps),
        "trans_idx_mps": (6, tables.trans_idx_mps),
        "ctx_init_mn": (11, lambda k: tables.ctx_init_mn(k & 511, k >> 9)),
        "coeff_token_vlc": (10, lambda k: tables.coeff_token_vlc(k >> 7, (k >> 2) & 31, k & 3)),
        "total_zeros_vlc": (9, lambda k: tables.total_zeros_vlc((k >> 4) & 15, k & 15, k >> 8)),
        "run_before_vlc": (7, lambda k: tables.run_before_vlc(k >> 4, k & 15)
                           if k >> 4 else 0),
        "me_cbp_code": (7, lambda k: tables.me_cbp_code(k & 63, k >> 6) if k & 63 < 48 else 0),
        "sig_ctx_8x8": (7, lambda k: tables.sig_ctx_8x8(k & 63, k >> 6)),
        "last_ctx_8x8": (6, tables.last_ctx_8x8),
    }
    for function, (width, expected) in checks.items():
        entries = package_entries(text, function)
        assert entries, function
        for key in range(1 << width):
            assert entries.get(key, 0) == expected(key), (function, key)


def test_package_parses_in_verilator_and_yosys(work):
    lint = work / "lint"
    lint.mkdir(exist_ok=True)
    user = lint / "table_user.sv"
    user.write_text("""module table_user import etr_tables_pkg::*; (
  input  logic [10:0] index,
  output logic [7:0]  range_lps,
  output logic [15:0] init,
  output logic [20:0] token,
  output logic [13:0] zeros,
  output logic [14:0] run,
  output logic [5:0]  code,
  output logic [5:0]  lps_next,
  output logic [5:0]  mps_next,
  output logic [3:0]  significance,
  output logic [3:0]  last
);
  assign range_lps    = range_tab_lps(index[7:2], index[1:0]);
  assign init         = ctx_init_mn(index[8:0], index[10:9]);
  assign token        = coeff_token_vlc(index[9:7], index[6:2], index[1:0]);
  assign zeros        = total_zeros_vlc(index[7:4], index[3:0], index[8]);
  assign run          = run_before_vlc(index[6:4], index[3:0]);
  assign code         = me_cbp_code(index[5:0], index[6]);
  assign lps_next     = trans_idx_lps(index[5:0]);
  assign mps_next     = trans_idx_mps(index[5:0]);
  assign significance = sig_ctx_8x8(index[5:0], index[6]);
  assign last         = last_ctx_8x8(index[5:0]);
endmodule
""")
    verilator = subprocess.run(["verilator", "--lint-only", "-Wall", "--top-module", "table_user",
                                str(PACKAGE), str(user)], capture_output=True, cwd=lint)
    assert verilator.returncode == 0, verilator.stderr.decode()
    yosys = subprocess.run(["yosys", "-q", "-p", f"read_slang {PACKAGE} {user}; hierarchy -top table_user"],
                           capture_output=True, cwd=lint)
    assert yosys.returncode == 0, yosys.stdout.decode() + yosys.stderr.decode()
    assert shutil.which("verilator") and shutil.which("yosys")
