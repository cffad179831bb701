# ----------------------------------------------------------------------------
# test_records.py
# Header records as section 3.4 of the specification packs them
# ----------------------------------------------------------------------------

import pytest
from conftest import ROOT

from model import records as rec
from model.nal import split_annexb, unescape
from model.params import parse_slice_header, parse_slice_header_rest
from model.transcode import Transcoder

import make_cases

CASES = ROOT / "tests" / "cases"


def slice_records(data):
    """Transcoder and the record words of each CABAC slice of a stream that
    leaves, taken unit by unit, since level words can look like tags."""
    transcoder = Transcoder()
    found = []
    for unit in split_annexb(data):
        rbsp = unescape(unit)
        first = len(transcoder.words)
        transcoder.nal_unit(rbsp)
        words = transcoder.words[first:]
        if rbsp[0] & 31 in (1, 5) and transcoder.slices[-1] in ("transcoded", "truncated"):
            found.append((rbsp, words))
    return transcoder, found


def header_words(words):
    """BITS words between a slice's NAL_START and its SLICE_DATA word."""
    data = next(index for index, word in enumerate(words) if index and word >> 30 != 3)
    assert words[data] >> 28 == rec.SLICE_DATA
    return words[1:data]


def bit_string(words):
    bits = ""
    for word in words:
        count = (word >> 25) & 31
        bits += format(word & ((1 << count) - 1), f"0{count}b") if count else ""
    return bits


def test_longest_header_slice_holds_the_record_budget():
    """Review finding DR-16: the slice of one macroblock with the longest
    header (4,607 copied bits) and the longest record (301 words) holds 496
    record words from NAL_START to SLICE_END, as the RTL writes it and
    section 4.4 counts it. The header takes 192 BITS words, 191 of 24 bits
    and one of 23, packed across cabac_init_idc."""
    single = make_cases.without_sei(make_cases.split_nal_units((CASES / "frame_id2.264").read_bytes()))
    sets = make_cases.parameter_sets(single)
    longest = make_cases.lengthened_slice(sets, make_cases.longest_record_slice(sets, 2), 4607)

    before = Transcoder().run(b"".join(make_cases.START_CODE + unit for unit in sets + make_cases.slices(single)))
    transcoder = Transcoder()
    words = transcoder.run(b"".join(make_cases.START_CODE + unit
                                    for unit in sets + make_cases.slices(single) + [longest]))
    words = words[len(before):]
    assert transcoder.slices[-1] == "transcoded"
    assert words[0] == rec.tag(rec.NAL_START, longest[0])
    assert words[-2:] == [rec.tag(rec.SLICE_END), rec.tag(rec.NAL_END)]

    header = header_words(words)
    assert [(word >> 25) & 31 for word in header] == [24] * 191 + [23]
    assert len(words) - 1 == make_cases.RECORD_BUFFER_BUDGET == 496
    assert make_cases.uncommitted_records(sets, longest) == 496

    # The header bits are those of the slice without cabac_init_idc
    rbsp = unescape(longest)
    reference = (longest[0] >> 5) & 3
    parsed = parse_slice_header(rbsp, longest[0] & 31, reference, transcoder.sps_table, transcoder.pps_table)
    parse_slice_header_rest(parsed, longest[0] & 31, reference)
    start, stop = parsed.cabac_init_range
    bits = "".join(format(byte, "08b") for byte in rbsp)
    assert bit_string(header) == bits[8:start] + bits[stop:parsed.end]
    assert len(bit_string(header)) == 4607


@pytest.mark.parametrize("name", ["frame_ipb", "frame_slices", "frame_id2", "field_ipb"])
def test_header_bits_are_packed_across_cabac_init_idc(name):
    """Every BITS word of a slice header holds 24 bits but the last, which
    holds 1 to 24, whatever side of cabac_init_idc the bits come from."""
    data = (CASES / f"{name}.264").read_bytes()
    transcoder, found = slice_records(data)
    assert found
    split = 0
    for rbsp, words in found:
        header = header_words(words)
        counts = [(word >> 25) & 31 for word in header]
        assert counts and all(count == 24 for count in counts[:-1]) and 1 <= counts[-1] <= 24
        reference = (rbsp[0] >> 5) & 3
        parsed = parse_slice_header(rbsp, rbsp[0] & 31, reference, transcoder.sps_table, transcoder.pps_table)
        parse_slice_header_rest(parsed, rbsp[0] & 31, reference)
        bits = "".join(format(byte, "08b") for byte in rbsp)
        start, stop = parsed.cabac_init_range or (parsed.end, parsed.end)
        assert bit_string(header) == bits[8:start] + bits[stop:parsed.end]
        if parsed.cabac_init_range and (start - 8) % 24:
            split += 1
    # In some slice cabac_init_idc falls inside a BITS word, where the
    # earlier model broke the packing
    assert split
