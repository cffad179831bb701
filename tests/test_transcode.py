# ----------------------------------------------------------------------------
# test_transcode.py
# Transcoded streams decode to the same pictures
# ----------------------------------------------------------------------------

import json
import subprocess
import sys

import pytest
from conftest import ROOT, decode_hash

from model import cabac_writer
from model.cavlc_parser import parse_stream
from model.nal import split_annexb, unescape
from model.params import parse_pps
from model.transcode import Transcoder

FRAME_STREAMS = ["ipb", "slices", "lowqp", "intra"]


def transcode(data):
    transcoder = Transcoder()
    transcoder.keep_macroblocks = True
    transcoder.run(data)
    return transcoder, transcoder.output()


@pytest.mark.parametrize("name", FRAME_STREAMS)
def test_x264_stream_decodes_identically(streams, name):
    data = streams[name].read_bytes()
    transcoder, output = transcode(data)
    assert transcoder.slices and set(transcoder.slices) == {"transcoded"}
    assert decode_hash(output) == decode_hash(data)


@pytest.mark.parametrize("name", FRAME_STREAMS)
def test_cavlc_output_parses_to_same_elements(streams, name):
    transcoder, output = transcode(streams[name].read_bytes())
    parsed = [mb for macroblocks in parse_stream(output) for mb in macroblocks]
    assert len(parsed) == len(transcoder.decoded)
    for cabac_mb, cavlc_mb in zip(transcoder.decoded, parsed):
        assert cabac_mb == cavlc_mb


def test_output_units_are_word_aligned_cavlc(streams):
    _, output = transcode(streams["slices"].read_bytes())
    assert len(output) % 4 == 0
    position = 0
    starts = []
    while True:
        position = output.find(b"\x00\x00\x01", position)
        if position < 0:
            break
        starts.append(position - 1)
        position += 3
    assert starts and all(start % 4 == 0 and output[start] == 0 for start in starts)
    for unit in split_annexb(output):
        rbsp = unescape(unit)
        if rbsp[0] & 31 == 8:
            pps, _ = parse_pps(rbsp)
            assert pps.entropy_coding_mode == 0


def test_command_line_writes_records_and_stats(streams, work):
    output = work / "cli_out.264"
    records = work / "cli_records.hex"
    stats = work / "cli_stats.json"
    subprocess.run([sys.executable, "-m", "model.transcode", str(streams["ipb"]), str(output),
                    "--records", str(records), "--stats", str(stats)], check=True, cwd=ROOT)
    figures = json.loads(stats.read_text())
    words = [int(line, 16) for line in records.read_text().split()]
    assert figures["bins"] > 0 and figures["slices"]["transcoded"] == 8
    assert figures["counters"]["bins_decoded"] == figures["bins"]
    assert 0 < figures["mbin_per_s"] <= 120
    assert sum(figures["cycles"].values()) == figures["cycles_total"]
    assert words[0] >> 28 == 0 and output.read_bytes() == transcode(streams["ipb"].read_bytes())[1]


# ----------------------------------------------------------------------------
# Streams made by the model's own CABAC writer
# ----------------------------------------------------------------------------

def test_writer_reproduces_x264_slice_data(streams):
    data = streams["ipb"].read_bytes()
    original = [unescape(unit) for unit in split_annexb(data)]
    again = [unescape(unit) for unit in split_annexb(cabac_writer.reencode(data))]
    assert len(original) == len(again)
    for first, second in zip(original, again):
        if first[0] & 31 in (1, 5):
            # x264 writes more low-register bits in its final flush
            assert first[:-1] == second[:-1] and len(first) == len(second)
        else:
            assert first == second


WRITER_CASES = {
    "init_idc_1": lambda data: cabac_writer.reencode(data, cabac_init_idc=1),
    "init_idc_2": lambda data: cabac_writer.reencode(data, cabac_init_idc=2),
    "pcm": lambda data: cabac_writer.reencode(data, cabac_writer.edit_pcm(5)),
    "mvd": lambda data: cabac_writer.reencode(data, cabac_writer.edit_mvd(
        [8, 9, 10, 16, 17, -9, 8191, -8192, 32767, -32768])),
    "levels": lambda data: cabac_writer.reencode(data, cabac_writer.edit_levels(
        [15, 16, -15, 2063, -2064, 5000, 32767, -32768])),
    "ends_chroma_ac": lambda data: cabac_writer.reencode(data, cabac_writer.edit_split(2)),
    "ends_chroma_dc": lambda data: cabac_writer.reencode(data, cabac_writer.edit_split(1)),
}


@pytest.mark.parametrize("case", sorted(WRITER_CASES))
def test_writer_case_decodes_identically(streams, case):
    source = streams["slices"].read_bytes()
    data = WRITER_CASES[case](source)
    transcoder, output = transcode(data)
    assert set(transcoder.slices) == {"transcoded"}
    assert decode_hash(output) == decode_hash(data)
    parsed = [mb for macroblocks in parse_stream(output) for mb in macroblocks]
    assert parsed == transcoder.decoded
    decoded = transcoder.decoded
    if case == "pcm":
        assert any(mb.pcm is not None for mb in decoded)
    if case.startswith("init_idc"):
        assert data != cabac_writer.reencode(source)
    if case == "mvd":
        vectors = [vector for mb in decoded for parts in mb.mvd if parts
                   for part in parts if part for vector in part]
        assert (32767, 16383) in vectors and (-32768, -16384) in vectors
    if case == "levels":
        assert any(mb.luma and any(-32768 in block for block in mb.luma) for mb in decoded)
    if case.startswith("ends"):
        kind = "chroma_ac" if case.endswith("ac") else "chroma_dc"
        assert transcoder.slice_endings[kind] > 0


@pytest.mark.parametrize("init_idc", [0, 2])
def test_field_pictures_decode_identically(streams, init_idc):
    data = cabac_writer.to_fields(streams["fieldsource"].read_bytes(), init_idc)
    coded = [item for item in cabac_writer.read_stream(data)
             if isinstance(item, cabac_writer.CodedSlice)]
    assert all(item.header.field_pic for item in coded)
    assert {item.slice_type for item in coded} == {0, 1, 2}
    transcoder, output = transcode(data)
    assert set(transcoder.slices) == {"transcoded"}
    assert decode_hash(output) == decode_hash(data)
    parsed = [mb for macroblocks in parse_stream(output) for mb in macroblocks]
    assert parsed == transcoder.decoded
