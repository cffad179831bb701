# ----------------------------------------------------------------------------
# test_headers.py
# Header checks, picture starts and held status packets
# ----------------------------------------------------------------------------

import pytest

from model.cabac_writer import CodedSlice, read_stream
from model.cavlc_parser import parse_stream
from model.transcode import Transcoder

from make_cases import (CASES, CTRL, DELIMITER, SIGNATURE, START_CODE, STATUS_INTERVAL, BitReader,
                        config_packet, edit_fields, edit_pps, header_fields, list_modification_position,
                        make_nal, mbaff_access_units, mbaff_pictures, parameter_sets, pictures, rewrite_fields,
                        slices, split_nal_units, status_on, unescape, with_deblocking, with_list_modification,
                        without_sei)


def units_of(name):
    return without_sei(split_nal_units((CASES / f"{name}.264").read_bytes()))


def stream(units):
    return b"".join(START_CODE + unit for unit in units) + START_CODE


def run_model(units):
    transcoder = Transcoder()
    transcoder.run(stream(units))
    return transcoder, split_nal_units(transcoder.output())


def counters(unit):
    rbsp = unescape(unit[1:])
    return [int.from_bytes(rbsp[6 + 4 * i:10 + 4 * i], "big") for i in range(6)]


def is_status(unit):
    return unit[0] == 0x19 and unescape(unit[1:5]) == SIGNATURE


def outline(units):
    """Output units, with each status packet as its first five counters."""
    return [("status", *counters(unit)[:5]) if is_status(unit) else unit for unit in units]


def status(transcoded=0, forwarded=0, dropped=0, truncated=0, config=1):
    return ("status", transcoded, forwarded, dropped, truncated, config)


def bins(units):
    return [counters(unit)[5] for unit in units if is_status(unit)]


class Transcoded:
    """Matches a transcoded slice by its header byte and first_mb_in_slice."""

    def __init__(self, unit):
        self.header = unit[0]
        self.first_mb = header_fields(unit, 1)[0][0]

    def __eq__(self, other):
        return isinstance(other, bytes) and other[0] == self.header and header_fields(other, 1)[0][0] == self.first_mb

    def __repr__(self):
        return f"Transcoded(0x{self.header:02x}, first_mb {self.first_mb})"


def cleared(pps):
    """The PPS with entropy_coding_mode_flag cleared."""
    rbsp = bytearray(unescape(pps[1:]))
    reader = BitReader(rbsp)
    reader.ue()
    reader.ue()
    rbsp[reader.position // 8] &= ~(0x80 >> reader.position % 8) & 0xFF
    return make_nal(pps[0], bytes(rbsp))


def cabac_macroblocks(units):
    return [item.macroblocks for item in read_stream(stream(units)) if isinstance(item, CodedSlice)]


# ----------------------------------------------------------------------------
# Check order and header ranges
# ----------------------------------------------------------------------------

def test_cavlc_slice_of_any_type_is_forwarded():
    cavlc = units_of("frame_cavlc")
    sets = parameter_sets(cavlc)
    intra, predicted = slices(cavlc)[:2]
    retyped = [edit_fields(predicted, 2, {1: 1}), rewrite_fields(intra, 2, {1: 10}),
               rewrite_fields(predicted, 2, {1: 6}), rewrite_fields(intra, 2, {1: 12})]
    assert [header_fields(unit, 2)[0][1] for unit in retyped] == [1, 10, 6, 12]

    transcoder, output = run_model(sets + [status_on()] + retyped)
    expected = list(sets)
    for number, unit in enumerate(retyped, 1):
        expected += [unit, status(forwarded=number)]
    assert outline(output) == expected
    assert transcoder.counters["slices_forwarded"] == 4 and transcoder.counters["slices_dropped"] == 0


@pytest.mark.parametrize("field, value", [("qp", 26), ("qp", -27), ("l0", 32), ("l1", 34)])
def test_pps_out_of_range_is_forwarded_and_not_stored(field, value):
    ipb = units_of("frame_ipb")
    sets = parameter_sets(ipb)
    sps, pps = sets

    # A B slice without num_ref_idx_active_override_flag takes both default sizes
    target = pictures(ipb)[3][0]
    assert BitReader(unescape(target)).bits[list_modification_position(sets, target) - 1] == 0
    bad = edit_pps(pps, **{field: value})

    transcoder, output = run_model(sets + [status_on(), target, bad, target])
    assert outline(output) == [sps, cleared(pps), Transcoded(target), status(transcoded=1),
                               cleared(bad), Transcoded(target), status(transcoded=2)]

    # The CAVLC parser rejects the bad PPS, so it is left out
    kept = [unit for unit in output if unit != cleared(bad)]
    assert parse_stream(stream(kept)) == cabac_macroblocks(sets + [target]) * 2


@pytest.mark.parametrize("idc, outcome", [(1, "transcoded"), (2, "transcoded"), (3, "dropped"),
                                          (4, "dropped"), (7, "dropped"), (8, "dropped"), (100, "dropped")])
def test_deblocking_filter_idc_above_two_drops_slice(idc, outcome):
    base = units_of("frame_slices")
    sets = parameter_sets(base)
    first, second = pictures(base)[:2]
    edited = with_deblocking(sets, second[0], idc, 1, -1)

    transcoder, output = run_model(sets + [status_on()] + first + [edited] + second[1:])
    expected = [sets[0], cleared(sets[1])]
    for number, unit in enumerate(first, 1):
        expected += [Transcoded(unit), status(transcoded=number)]
    dropped = int(outcome == "dropped")
    if dropped:
        expected += [status(transcoded=4, dropped=1)]
    else:
        expected += [Transcoded(edited), status(transcoded=5)]
    for number, unit in enumerate(second[1:], 6 - dropped):
        expected += [Transcoded(unit), status(transcoded=number, dropped=dropped)]
    assert outline(output) == expected
    assert transcoder.slices[4] == outcome


@pytest.mark.parametrize("idc, outcome", [(2, "transcoded"), (4, "dropped"), (5, "dropped")])
def test_modification_of_pic_nums_idc_above_three_drops_slice(idc, outcome):
    ipb = units_of("frame_ipb")
    sets = parameter_sets(ipb)
    intra = pictures(ipb)[0]
    predicted = pictures(ipb)[4]
    edited = with_list_modification(sets, predicted[0], [(0, 0), (idc, 2), (1, 0)])

    transcoder, output = run_model(sets + [status_on()] + intra + [edited] + predicted[1:])
    expected = [sets[0], cleared(sets[1]), Transcoded(intra[0]), status(transcoded=1),
                Transcoded(intra[1]), status(transcoded=2)]
    if outcome == "dropped":
        expected += [status(transcoded=2, dropped=1), Transcoded(predicted[1]), status(transcoded=3, dropped=1)]
    else:
        expected += [Transcoded(edited), status(transcoded=3), Transcoded(predicted[1]), status(transcoded=4)]
    assert outline(output) == expected


# ----------------------------------------------------------------------------
# Picture start of a slice dropped early in its header
# ----------------------------------------------------------------------------

def test_unit_ending_in_pps_id_starts_picture():
    cavlc = units_of("frame_cavlc")
    sets = parameter_sets(cavlc)
    forwarded = slices(cavlc)[1]
    short = make_nal(0x45, b"\x88")

    transcoder, output = run_model(sets + [status_on(), forwarded, short])
    assert outline(output) == sets + [forwarded, status(forwarded=1), status(forwarded=1, dropped=1)]
    assert transcoder.slices == ["forwarded", "dropped"]


@pytest.mark.parametrize("slice_type", [10, 15, 100])
def test_cabac_slice_type_above_nine_starts_picture(slice_type):
    base = units_of("frame_slices")
    sets = parameter_sets(base)
    first, second = pictures(base)[:2]
    edited = edit_fields(second[0], 2, {1: slice_type})

    transcoder, output = run_model(sets + [status_on(), first[0], edited, second[1]])
    assert outline(output) == [sets[0], cleared(sets[1]), Transcoded(first[0]), status(transcoded=1),
                               status(transcoded=1, dropped=1), Transcoded(second[1]),
                               status(transcoded=2, dropped=1)]

    # No bin of the dropped slice is decoded
    counted = bins(output)
    assert counted[0] == counted[1] < counted[2]


# ----------------------------------------------------------------------------
# Held status packets
# ----------------------------------------------------------------------------

def held_outline(transcoded=0):
    units = [DELIMITER]
    for picture in range(1, 8):
        units += [status(transcoded=transcoded, dropped=2 * picture), DELIMITER]
    return units


def test_status_held_until_next_delimiter():
    mbaff = units_of("frame_mbaff")
    (sps, pps), _ = mbaff_pictures(mbaff, 0)

    # The packet of the eighth picture stays held
    transcoder, output = run_model(mbaff_access_units(mbaff))
    assert outline(output) == [DELIMITER, sps, cleared(pps)] + held_outline()
    assert transcoder.counters["slices_dropped"] == 16 and set(transcoder.slices) == {"dropped"}


def test_status_held_after_transcoded_picture():
    mbaff = units_of("frame_mbaff")
    frame = units_of("frame_id1")
    (sps, pps), _ = mbaff_pictures(mbaff, 0)
    frame_sps, frame_pps = parameter_sets(frame)
    idr = slices(frame)[0]

    transcoder, output = run_model(mbaff_access_units(mbaff, frame))
    assert outline(output) == [DELIMITER, sps, cleared(pps), frame_sps, cleared(frame_pps), Transcoded(idr),
                               status(transcoded=1)] + held_outline(transcoded=1)
    assert bins(output) == [transcoder.counters["bins_decoded"]] * 8


def test_held_status_leaves_after_next_slice():
    mbaff = units_of("frame_mbaff")
    sets, groups = mbaff_pictures(mbaff, 1)
    dropped = groups[0][0]
    cqm = units_of("frame_cqm")
    cqm_sets = parameter_sets(cqm)
    first, second, third = (picture[0] for picture in pictures(cqm)[:3])

    # With interval 2 the dropped slice is the second insertion point, and
    # the slice that releases its packet is the third
    units = sets + cqm_sets + [status_on(2), DELIMITER, first, DELIMITER, dropped, second, third]
    _, output = run_model(units)
    assert outline(output) == [sets[0], cleared(sets[1]), cqm_sets[0], cleared(cqm_sets[1]), DELIMITER,
                               Transcoded(first), DELIMITER, Transcoded(second),
                               status(transcoded=2, dropped=1), Transcoded(third),
                               status(transcoded=3, dropped=1)]


def test_ctrl_write_discards_held_status():
    mbaff = units_of("frame_mbaff")
    sets, groups = mbaff_pictures(mbaff, 1)
    dropped = groups[0][0]
    cqm = units_of("frame_cqm")
    cqm_sets = parameter_sets(cqm)
    first = pictures(cqm)[0][0]

    units = sets + cqm_sets + [status_on(), DELIMITER, dropped, DELIMITER, dropped,
                               config_packet([(CTRL, 1), (STATUS_INTERVAL, 1)]), DELIMITER, first]
    _, output = run_model(units)
    assert outline(output) == [sets[0], cleared(sets[1]), cqm_sets[0], cleared(cqm_sets[1]), DELIMITER,
                               status(dropped=1), DELIMITER, DELIMITER, Transcoded(first),
                               status(transcoded=1, dropped=2, config=2)]
