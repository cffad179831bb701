# ----------------------------------------------------------------------------
# test_errors.py
# Truncated, corrupt and unsupported input; configuration and status
# ----------------------------------------------------------------------------

import copy
import subprocess

import pytest
from conftest import decode_hash, x264

from model import cabac_writer
from model.bits import BitReader, BitWriter, ue_length
from model.cavlc_parser import parse_stream
from model.nal import annexb, split_annexb, unescape
from model.params import parse_pps, parse_slice_header, parse_slice_header_rest, parse_sps
from model.transcode import COUNTER_NAMES, SIGNATURE, Transcoder, unsupported_sps


def transcode(units_or_data):
    data = units_or_data if isinstance(units_or_data, bytes) else annexb(units_or_data)
    transcoder = Transcoder()
    transcoder.keep_macroblocks = True
    transcoder.run(data)
    return transcoder, transcoder.output()


def rbsp_units(path):
    return [unescape(unit) for unit in split_annexb(path.read_bytes())]


def slice_indices(units):
    return [i for i, unit in enumerate(units) if unit[0] & 31 in (1, 5)]


def output_slices(output):
    return [unescape(u) for u in split_annexb(output) if u[0] & 31 in (1, 5)]


# ----------------------------------------------------------------------------
# Truncated and corrupt slices
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def clean(streams):
    units = rbsp_units(streams["ipb"])
    transcoder, output = transcode(units)
    per_slice = parse_stream(output)
    return units, transcoder, per_slice


@pytest.mark.parametrize("keep", [200, 0.5, -1])
def test_truncated_slice_ends_after_last_complete_macroblock(clean, keep):
    units, _, per_slice = clean
    units = list(units)
    first = slice_indices(units)[0]
    unit = units[first]
    if isinstance(keep, float):
        keep = int(len(unit) * keep)
    units[first] = unit[:keep]
    transcoder, output = transcode(units)
    assert transcoder.slices[0] == "truncated"
    assert transcoder.counters["slices_truncated"] == 1
    parsed = parse_stream(output)
    complete = len(parsed[0])
    assert complete < len(per_slice[0])
    assert 0 < complete < len(per_slice[0])
    assert parsed[0] == per_slice[0][:complete]
    assert parsed[1:] == per_slice[1:]


@pytest.mark.parametrize("keep", [12, 40])
def test_slice_closed_before_first_macroblock_is_dropped(clean, keep):
    units, _, per_slice = clean
    units = list(units)
    first = slice_indices(units)[0]
    units[first] = units[first][:keep]
    transcoder, output = transcode(units)
    assert transcoder.slices[0] == "dropped"
    assert transcoder.counters["slices_dropped"] == 1
    assert transcoder.counters["slices_truncated"] == 0
    assert transcoder.counters["bins_decoded"] > 0
    output_units = [unescape(u) for u in split_annexb(output)]
    assert len(output_units) == len(units) - 1
    assert parse_stream(output) == per_slice[1:]


def test_slice_cut_inside_its_header_is_dropped(clean):
    units, _, per_slice = clean
    units = list(units)
    first = slice_indices(units)[0]
    units[first] = units[first][:3]
    transcoder, output = transcode(units)
    assert transcoder.slices[0] == "dropped"
    assert parse_stream(output) == per_slice[1:]


@pytest.mark.parametrize("seed", range(6))
def test_corrupt_slice_leaves_following_units_intact(clean, seed):
    units, _, per_slice = clean
    units = list(units)
    target = slice_indices(units)[1 + seed % 3]
    data = bytearray(units[target])
    for k in range(3):
        position = 8 * 12 + (seed * 7919 + k * 104729) % (8 * (len(data) - 12))
        data[position >> 3] ^= 0x80 >> (position & 7)
    units[target] = bytes(data)
    transcoder, output = transcode(units)
    parsed = parse_stream(output)
    index = slice_indices(units).index(target)
    assert transcoder.slices[index] in ("transcoded", "truncated")
    before = sum(len(macroblocks) for macroblocks in parsed[:index])
    assert parsed[index] == transcoder.decoded[before:before + len(parsed[index])]
    assert parsed[index + 1:] == per_slice[index + 1:]
    assert parsed[:index] == per_slice[:index]


def coded_slices(path):
    return [item for item in cabac_writer.read_stream(path.read_bytes())
            if isinstance(item, cabac_writer.CodedSlice)]


def replace_slice(path, index, rbsp):
    units = rbsp_units(path)
    units[slice_indices(units)[index]] = rbsp
    return units


def test_overlong_slice_is_closed_at_picture_end(streams):
    coded = coded_slices(streams["ipb"])[0]
    units = replace_slice(streams["ipb"], 0, cabac_writer.encode_slice(coded, overlong=True))
    transcoder, output = transcode(units)
    assert transcoder.slices[0] == "truncated"
    assert parse_stream(output)[0] == coded.macroblocks


def first_mb(coded, condition, start=0):
    return next(i for i, mb in enumerate(coded.macroblocks) if i >= start and not mb.skip and condition(mb))


def set_qp_delta(value):
    def change(mb):
        mb.qp_delta = value
    return (lambda mb: mb.qp_delta is not None), change


def set_level(value):
    def change(mb):
        block = next(b for b in (mb.luma8x8 or mb.luma) if any(b))
        block[max(i for i, v in enumerate(block) if v)] = value
    return (lambda mb: any(any(b) for b in (mb.luma8x8 or mb.luma or []))), change


def set_mvd(value):
    def change(mb):
        parts = mb.mvd[0] if mb.mvd[0] and any(mb.mvd[0]) else mb.mvd[1]
        part = next(p for p in parts if p)
        part[0] = (value, 0)
    return (lambda mb: mb.mvd and any(p for lst in mb.mvd if lst for p in lst)), change


def set_ref_idx(value):
    def change(mb):
        mb.ref_idx[0] = [value if r is not None else None for r in mb.ref_idx[0]]
    return (lambda mb: mb.ref_idx and mb.ref_idx[0] and any(r is not None for r in mb.ref_idx[0])), change


LIMIT_CASES = {
    "qp_delta_26": ("slices", set_qp_delta(26)),
    "qp_delta_prefix": ("slices", set_qp_delta(-27)),
    "level_range": ("slices", set_level(40000)),
    "level_escape": ("slices", set_level(70000)),
    "mvd_range": ("slices", set_mvd(40000)),
    "mvd_escape": ("slices", set_mvd(600000)),
    "ref_idx_range": ("slices", set_ref_idx(5)),
}


@pytest.mark.parametrize("case", sorted(LIMIT_CASES))
def test_value_beyond_limit_closes_slice(streams, case):
    name, (condition, change) = LIMIT_CASES[case]
    slices = coded_slices(streams[name])
    for slice_number, coded in enumerate(slices):
        try:
            index = first_mb(coded, condition, start=1)
            break
        except StopIteration:
            continue
    macroblocks = copy.deepcopy(coded.macroblocks)
    change(macroblocks[index])
    with cabac_writer.limits_lifted():
        rbsp = cabac_writer.encode_slice(coded, macroblocks)
    transcoder, output = transcode(replace_slice(streams[name], slice_number, rbsp))
    assert transcoder.slices[slice_number] == "truncated"
    assert parse_stream(output)[slice_number] == coded.macroblocks[:index]


@pytest.mark.parametrize("case", sorted(LIMIT_CASES))
def test_value_beyond_limit_in_first_macroblock_drops_slice(streams, case):
    name, (condition, change) = LIMIT_CASES[case]
    slices = coded_slices(streams[name])
    slice_number = next(number for number, coded in enumerate(slices)
                        if not coded.macroblocks[0].skip and condition(coded.macroblocks[0]))
    coded = slices[slice_number]
    macroblocks = copy.deepcopy(coded.macroblocks)
    change(macroblocks[0])
    with cabac_writer.limits_lifted():
        rbsp = cabac_writer.encode_slice(coded, macroblocks)
    clean_parsed = parse_stream(transcode(rbsp_units(streams[name]))[1])
    transcoder, output = transcode(replace_slice(streams[name], slice_number, rbsp))
    assert transcoder.slices[slice_number] == "dropped"
    assert transcoder.counters["slices_truncated"] == 0
    parsed = parse_stream(output)
    assert parsed == clean_parsed[:slice_number] + clean_parsed[slice_number + 1:]


# ----------------------------------------------------------------------------
# Dropped and forwarded units
# ----------------------------------------------------------------------------

def test_cavlc_slices_are_forwarded(work, source_yuv):
    path = x264(work, source_yuv, "cavlc", ["--no-cabac", "--bframes", "1", "--crf", "26"])
    transcoder, output = transcode(path.read_bytes())
    assert set(transcoder.slices) == {"forwarded"}
    assert [unescape(u) for u in split_annexb(output)] == rbsp_units(path)
    assert decode_hash(output) == decode_hash(path.read_bytes())


@pytest.mark.parametrize("name, options, size", [
    ("chroma422", ["--profile", "high422", "--input-csp", "i420", "--output-csp", "i422"], "176x144"),
    ("mbaff", ["--profile", "high", "--interlaced", "--bframes", "0"], "176x144"),
    ("wide", ["--profile", "high", "--bframes", "0"], "1936x32"),
])
def test_unsupported_streams_are_dropped(work, name, options, size):
    width, height = map(int, size.split("x"))
    frame = width * height * 3 // 2
    source = work / f"source_{size}.yuv"
    if not source.exists():
        source.write_bytes(bytes((7 * i) & 0xFF for i in range(2 * frame)))
    path = work / f"{name}.264"
    if not path.exists():
        subprocess.run(["x264", "--quiet", "--threads", "1", "--input-res", size, "--fps", "25",
                        "--frames", "2", *options, "-o", str(path), str(source)],
                       check=True, capture_output=True)
    transcoder, output = transcode(path.read_bytes())
    assert transcoder.slices and set(transcoder.slices) == {"dropped"}
    assert transcoder.counters["slices_dropped"] == len(transcoder.slices)
    kinds = [unit[0] & 31 for unit in split_annexb(output)]
    assert 1 not in kinds and 5 not in kinds and 7 in kinds and 8 in kinds


# ----------------------------------------------------------------------------
# Size limits
# ----------------------------------------------------------------------------

def ue_of_length(length):
    return (1 << (length // 2)) - 1


def marking_operations(bits):
    """memory_management_control_operation entries, as lists of ue values,
    whose codes take exactly BITS bits."""
    operations = []
    while bits > 101:
        operations.append([3, ue_of_length(31), ue_of_length(31)])
        bits -= 67
    single = {}
    for length in range(1, 32, 2):
        single[3 + length] = [1, ue_of_length(length)]
    for first in range(1, 32, 2):
        for second in range(1, 32, 2):
            single.setdefault(5 + first + second, [3, ue_of_length(first), ue_of_length(second)])
    if bits in single:
        return operations + [single[bits]]
    pair = next(length for length in single if bits - length in single)
    return operations + [single[pair], single[bits - pair]]


def lengthened_slice(rbsp, header, bits):
    """The slice with adaptive_ref_pic_marking_mode_flag set and marking
    operations that add BITS bits to its header."""
    reader = BitReader(rbsp)
    writer = BitWriter()
    writer.write(reader.slice_bits(0, header.marking_start), header.marking_start)
    writer.bit(1)
    for operation in marking_operations(bits - 1):
        for value in operation:
            writer.ue(value)
    writer.ue(0)
    rest = header.marking_start + 1
    writer.write(reader.slice_bits(rest, header.end), header.end - rest)
    while not writer.byte_aligned():
        writer.bit(1)
    return writer.to_bytes() + rbsp[(header.end + 7) // 8:]


@pytest.mark.parametrize("copied, outcome", [(4607, "transcoded"), (4608, "dropped")])
def test_slice_header_length_limit(clean, copied, outcome):
    units, reference, per_slice = clean
    units = list(units)
    numbers = slice_indices(units)
    for number, index in enumerate(numbers):
        unit = units[index]
        if unit[0] & 31 != 1 or not unit[0] >> 5:
            continue
        header = parse_slice_header(unit, 1, unit[0] >> 5, reference.sps_table, reference.pps_table)
        parse_slice_header_rest(header, 1, unit[0] >> 5)
        if not BitReader(unit, header.marking_start).bit():
            break
    original = header.end - 8
    if header.cabac_init_range:
        original -= header.cabac_init_range[1] - header.cabac_init_range[0]
    added = copied - original
    assert 1 + sum(ue_length(value) for entry in marking_operations(added - 1) for value in entry) == added
    units[index] = lengthened_slice(unit, header, added)
    transcoder, output = transcode(units)
    assert transcoder.slices[number] == outcome
    dropped = int(outcome == "dropped")
    assert transcoder.counters["slices_dropped"] == reference.counters["slices_dropped"] + dropped
    assert transcoder.counters["slices_transcoded"] == reference.counters["slices_transcoded"] - dropped
    expected = per_slice[:number] + per_slice[number + 1:] if dropped else per_slice
    assert parse_stream(output) == expected


def frame_sps(width_mbs, height_map_units, frame_mbs_only):
    writer = BitWriter()
    for value, count in ((0x67, 8), (100, 8), (0, 8), (40, 8)):
        writer.write(value, count)
    for value in (0, 1, 0, 0):
        writer.ue(value)
    writer.bit(0)
    writer.bit(0)
    writer.ue(4)
    writer.ue(2)
    writer.ue(1)
    writer.bit(0)
    writer.ue(width_mbs - 1)
    writer.ue(height_map_units - 1)
    writer.bit(frame_mbs_only)
    if not frame_mbs_only:
        writer.bit(0)
    writer.bit(1)
    writer.bit(0)
    writer.bit(0)
    writer.trailing_bits()
    return writer.to_bytes()


@pytest.mark.parametrize("width, height, frame_mbs_only, supported", [
    (117, 70, 1, True),
    (120, 68, 1, True),
    (64, 128, 1, True),
    (1, 8192, 1, True),
    (1, 8193, 1, False),
    (120, 69, 1, False),
    (117, 35, 0, True),
    (64, 64, 0, True),
    (1, 4097, 0, False),
    (120, 4370, 0, False),
])
def test_frame_size_limit(width, height, frame_mbs_only, supported):
    sps = parse_sps(frame_sps(width, height, frame_mbs_only))
    assert sps.width_mbs == width and sps.frame_height_mbs == height * (2 - frame_mbs_only)
    assert (not unsupported_sps(sps)) == supported


def test_frame_size_limit_drops_slices(streams):
    units = rbsp_units(streams["ipb"])
    sps_index = next(i for i, unit in enumerate(units) if unit[0] & 31 == 7)
    units[sps_index] = frame_sps(120, 69, 1)
    transcoder, output = transcode(units)
    assert transcoder.slices and set(transcoder.slices) == {"dropped"}
    assert 7 in [unit[0] & 31 for unit in split_annexb(output)]


@pytest.fixture(scope="module")
def single_macroblock(work):
    """A stream of 16x16 pictures, so that each slice holds one macroblock
    without neighbours and decodes alike at any picture size."""
    source = work / "source_16x16.yuv"
    if not source.exists():
        source.write_bytes(bytes((13 * i + i // 16) & 0xFF for i in range(3 * 384)))
    path = x264(work, source, "single_macroblock", ["--bframes", "0", "--qp", "20", "--frames", "3"],
                size="16x16")
    return rbsp_units(path)


@pytest.mark.parametrize("width, height, first_mb, overlong", [
    (64, 128, 0, False),
    (64, 128, 8191, False),
    (64, 128, 8191, True),
    (1, 8192, 8191, True),
    (120, 68, 8159, False),
    (120, 68, 8159, True),
])
def test_largest_frames_are_transcoded(single_macroblock, width, height, first_mb, overlong):
    sps = next(unit for unit in single_macroblock if unit[0] & 31 == 7)
    sps = cabac_writer.resized_sps(sps, height, width_mbs=width)
    sets = [sps if unit[0] & 31 == 7 else unit for unit in single_macroblock if unit[0] & 31 in (7, 8)]
    coded = [item for item in cabac_writer.read_stream(annexb(sets + [unit for unit in single_macroblock
                                                                      if unit[0] & 31 in (1, 5)]))
             if isinstance(item, cabac_writer.CodedSlice)]
    assert all(item.header.pic_size_mbs == width * height and len(item.macroblocks) == 1 for item in coded)
    moved = [cabac_writer.encode_slice(item, copy.deepcopy(item.macroblocks), first_mb, overlong=overlong)
             for item in coded]
    transcoder, output = transcode(sets + moved)

    # A slice at the last address whose end_of_slice_flag is 0 is closed at PicSizeInMbs
    outcome = "truncated" if overlong else "transcoded"
    assert transcoder.slices == [outcome] * len(coded)
    assert transcoder.counters["slices_" + outcome] == len(coded)
    assert [mb.addr for mb in transcoder.decoded] == [first_mb] * len(coded)
    assert [len(macroblocks) for macroblocks in parse_stream(output)] == [1] * len(coded)


def config_entries(count):
    payload = b"".join(bytes([0x01, 0, 0, 3]) for _ in range(count))
    return bytes([0x18]) + SIGNATURE + len(payload).to_bytes(2, "big") + payload + b"\x80"


@pytest.mark.parametrize("count, consumed", [(128, True), (129, False)])
def test_configuration_length_limit(streams, count, consumed):
    units = rbsp_units(streams["ipb"])
    packet = config_entries(count)
    transcoder, output = transcode([packet] + units)
    assert transcoder.counters["config_packets"] == int(consumed)
    assert transcoder.status_interval == (3 if consumed else 1)
    forwarded = [unescape(u) for u in split_annexb(output) if u[0] & 31 == 24]
    assert forwarded == ([] if consumed else [packet])


def slice_with_header(rbsp, slice_type=None, pps_id=None):
    reader = BitReader(rbsp, 8)
    fields = [reader.ue(), reader.ue(), reader.ue()]
    if slice_type is not None:
        fields[1] = slice_type
    if pps_id is not None:
        fields[2] = pps_id
    writer = BitWriter()
    writer.write(rbsp[0], 8)
    for value in fields:
        writer.ue(value)
    rest = len(rbsp) * 8 - reader.position
    writer.write(reader.read(rest), rest)
    writer.align_zero()
    return writer.to_bytes()


def test_missing_pps_sp_slice_and_slice_groups_are_dropped(streams):
    units = rbsp_units(streams["ipb"])
    slices = slice_indices(units)

    # PPS 7 with two slice groups, slice 1 naming it, slice 2 made SP, slice 3 naming PPS 9
    groups = BitWriter()
    groups.write(0x68, 8)
    for value in (7, 0):
        groups.ue(value)
    groups.write(0b10, 2)
    groups.ue(1)
    groups.ue(0)
    groups.trailing_bits()
    units.insert(slices[0], groups.to_bytes())
    slices = slice_indices(units)
    units[slices[1]] = slice_with_header(units[slices[1]], pps_id=7)
    units[slices[2]] = slice_with_header(units[slices[2]], slice_type=3)
    units[slices[3]] = slice_with_header(units[slices[3]], pps_id=9)
    transcoder, output = transcode(units)
    assert transcoder.slices[:4] == ["transcoded", "dropped", "dropped", "dropped"]
    assert len(output_slices(output)) == len(slices) - 3


def test_data_partitions_and_foreign_units_are_forwarded(streams):
    units = rbsp_units(streams["ipb"])
    foreign = [bytes([0x02, 0x12, 0x00, 0x00, 0x00, 0x34]), bytes([0x18, 0x01, 0x02]),
               bytes([0x18]) + b"HETS" + bytes([0, 4, 0, 0, 0, 1, 0x80]),
               bytes([0x19]) + b"HETR" + bytes([0, 4, 0, 0, 0, 1, 0x80]),
               bytes([0x18]) + b"HETR" + bytes([0, 3, 0, 0, 1, 0x80]),
               bytes([0x18]) + b"HETR" + bytes([0, 8, 0, 0, 0, 1, 0x80])]
    transcoder, output = transcode(units[:2] + foreign + units[2:])
    out_units = [unescape(u) for u in split_annexb(output)]
    for unit in foreign:
        assert unit in out_units
    assert transcoder.counters["config_packets"] == 0 and transcoder.status_enable == 0


# ----------------------------------------------------------------------------
# Configuration and status
# ----------------------------------------------------------------------------

def config_packet(entries):
    payload = b"".join(bytes([address, 0, value >> 8, value & 0xFF]) for address, value in entries)
    return bytes([0x18]) + b"HETR" + len(payload).to_bytes(2, "big") + payload + b"\x80"


def status_counters(unit):
    assert unit[1:5] == b"HETR" and unit[5:7] == bytes([0, 24]) and unit[-1] == 0x80
    values = [int.from_bytes(unit[7 + 4 * i:11 + 4 * i], "big") for i in range(6)]
    return dict(zip(COUNTER_NAMES, values))


def test_status_packets_follow_every_second_slice(streams):
    units = rbsp_units(streams["ipb"])
    units = [config_packet([(0x01, 2), (0x00, 1)])] + units
    transcoder, output = transcode(units)
    out_units = [unescape(u) for u in split_annexb(output)]
    assert not any(u[0] & 31 == 24 for u in out_units)
    positions = [i for i, u in enumerate(out_units) if u[0] == 0x19]
    assert len(positions) == len(slice_indices(units)) // 2
    bins = 0
    for count, position in enumerate(positions, 1):
        assert out_units[position - 1][0] & 31 in (1, 5)
        counters = status_counters(out_units[position])
        assert counters["slices_transcoded"] == 2 * count
        assert counters["config_packets"] == 1
        assert counters["bins_decoded"] > bins
        bins = counters["bins_decoded"]
    assert bins == transcoder.bins_total


def test_counter_clear_and_dropped_slice_status(streams):
    units = rbsp_units(streams["ipb"])
    slices = slice_indices(units)
    units[slices[2]] = slice_with_header(units[slices[2]], pps_id=9)
    units.insert(slices[1], config_packet([(0x00, 3)]))
    units.insert(0, config_packet([(0x00, 1)]))
    transcoder, output = transcode(units)
    out_units = [unescape(u) for u in split_annexb(output)]
    statuses = [status_counters(u) for u in out_units if u[0] == 0x19]

    # One status after each slice, the dropped one included (its picture has no slice out)
    assert len(statuses) == len(slices)
    assert statuses[0]["slices_transcoded"] == 1 and statuses[0]["config_packets"] == 1
    assert statuses[1]["slices_transcoded"] == 1 and statuses[1]["config_packets"] == 1
    assert statuses[2]["slices_dropped"] == 1 and statuses[2]["slices_transcoded"] == 1


DELIMITER = bytes([0x09, 0xF0])


def status_follows_slice(out_units):
    """Every status packet stands after a slice, with only status packets
    between the two."""
    previous = None
    for unit in out_units:
        if unit[0] == 0x19 and unit[1:5] == SIGNATURE:
            if previous not in (1, 5):
                return False
        else:
            previous = unit[0] & 31
    return True


def with_delimiters(units):
    out = []
    for unit in units:
        if unit[0] & 31 in (1, 5) and BitReader(unit, 8).ue() == 0:
            out.append(DELIMITER)
        out.append(unit)
    return out


def cut_inside_first_macroblock(units, index):
    """The slice at INDEX, ending two bytes after its header."""
    sps_table, pps_table = {}, {}
    for unit in units[:index]:
        if unit[0] & 31 == 7:
            sps = parse_sps(unit)
            sps_table[sps.id] = sps
        elif unit[0] & 31 == 8:
            pps, _ = parse_pps(unit)
            pps_table[pps.id] = pps
    unit = units[index]
    header = parse_slice_header(unit, unit[0] & 31, unit[0] >> 5, sps_table, pps_table)
    parse_slice_header_rest(header, unit[0] & 31, unit[0] >> 5)
    return unit[:(header.end + 7) // 8 + 2]


def test_dropped_first_slice_after_delimiter_gets_no_status(streams):
    units = with_delimiters(rbsp_units(streams["slices"]))
    slices = slice_indices(units)
    first_slices = [index for index in slices if BitReader(units[index], 8).ue() == 0]
    target = first_slices[2]
    units[target] = cut_inside_first_macroblock(units, target)
    transcoder, output = transcode([config_packet([(0x00, 1)])] + units)
    number = slices.index(target)
    assert transcoder.slices[number] == "dropped"
    assert transcoder.slices.count("dropped") == 1
    out_units = [unescape(u) for u in split_annexb(output)]
    assert status_follows_slice(out_units)

    # The delimiter is followed by the second slice, then its status packet
    statuses = [i for i, u in enumerate(out_units) if u[0] == 0x19]
    assert len(statuses) == len(slices) - 1
    at = [i for i, u in enumerate(out_units) if u[0] & 31 == 9][2]
    assert out_units[at + 1][0] & 31 in (1, 5) and BitReader(out_units[at + 1], 8).ue() > 0
    assert out_units[at + 2][0] == 0x19


def test_dropped_first_slice_after_a_slice_is_an_insertion_point(streams):
    units = rbsp_units(streams["slices"])
    slices = slice_indices(units)
    first_slices = [index for index in slices if BitReader(units[index], 8).ue() == 0]
    target = first_slices[2]
    units[target] = cut_inside_first_macroblock(units, target)
    transcoder, output = transcode([config_packet([(0x00, 1)])] + units)
    out_units = [unescape(u) for u in split_annexb(output)]
    assert status_follows_slice(out_units)

    # Two status packets follow the last slice of the picture before
    number = slices.index(target)
    at = [i for i, u in enumerate(out_units) if u[0] & 31 in (1, 5)][number - 1]
    assert [u[0] for u in out_units[at + 1:at + 4]] == [0x19, 0x19, units[target + 1][0]]
    assert status_counters(out_units[at + 2])["slices_dropped"] == 1
    assert len([u for u in out_units if u[0] == 0x19]) == len(slices)


def test_no_status_while_every_slice_since_reset_is_dropped(streams):
    units = rbsp_units(streams["ipb"])
    slices = slice_indices(units)
    sets = [unit for unit in units if unit[0] & 31 in (7, 8)]
    stream = [config_packet([(0x00, 1)])] + [units[index] for index in slices[:3]] + sets + \
        [units[index] for index in slices[3:]]
    transcoder, output = transcode(stream)
    assert transcoder.slices[:3] == ["dropped"] * 3
    out_units = [unescape(u) for u in split_annexb(output)]
    assert status_follows_slice(out_units)
    statuses = [status_counters(u) for u in out_units if u[0] == 0x19]
    assert len(statuses) == len(slices) - 3
    assert statuses[0]["slices_dropped"] == 3 and statuses[0]["slices_transcoded"] == 1
