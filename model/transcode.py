# ----------------------------------------------------------------------------
# transcode.py
# Stream transcoder: NAL handling, records and status
# ----------------------------------------------------------------------------

import argparse
import json
import sys

from . import records as rec
from .bits import BitReader, EndOfData
from .cabac import Decoder, TruncatedSlice, init_contexts
from .nal import annexb, split_annexb, unescape
from .params import (I_SLICE, SI_SLICE, SP_SLICE, ParseError, clear_bit, clear_reached_flag, parse_pps,
                     parse_slice_header, parse_slice_header_rest, parse_sps)
from .syntax import BLOCK, HEADER, CabacSyntax, SliceParams

SIGNATURE         = b"HETR"
STATUS_HEADER     = 0x19
MAX_WIDTH_MBS     = 120
MAX_FRAME_MBS     = 8192
MAX_CONFIG_LENGTH = 512

# Access unit delimiter, end of sequence and end of stream, which release a held status packet
AU_BOUNDARY_TYPES = (9, 10, 11)

# Cycle estimate of the bin decoder and sequencer, per event
CYCLES_REGISTER_LOAD = 80
CYCLES_CONTEXT_FILL  = 230
CYCLES_ENGINE_INIT   = 2
CYCLES_BLOCK_SETUP   = 1
CYCLES_MACROBLOCK    = 2
CYCLES_PCM           = 3072 // 16
CYCLES_SLICE_HEADER  = 12
CYCLES_NAL           = 4
CORE_MHZ             = 120

COUNTER_NAMES = ("slices_transcoded", "slices_forwarded", "slices_dropped", "slices_truncated",
                 "config_packets", "bins_decoded")


class Transcoder:
    def __init__(self):
        self.sps_table = {}
        self.pps_table = {}
        self.status_enable = 0
        self.status_interval = 1
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.status_count = 0
        self.status_held = False
        self.picture_output = False
        self.slice_last = False
        self.words = []
        self.slices = []
        self.macroblocks = 0
        self.context_key = None
        self.cycles = dict.fromkeys(("block_bins", "header_bins", "block_setup", "macroblock",
                                     "register_load", "context_fill", "engine_init", "pcm",
                                     "record_stall", "sequencer"), 0)
        self.keep_macroblocks = False
        self.decoded = []
        self.bins_total = 0
        self.slice_endings = dict.fromkeys(("chroma_ac", "chroma_dc", "luma", "skip", "pcm", "empty"), 0)

    # ------------------------------------------------------------------------
    # Stream
    # ------------------------------------------------------------------------

    def run(self, stream):
        for unit in split_annexb(stream):
            self.nal_unit(unescape(unit))
        return self.words

    def output(self):
        return annexb(rec.RecordEncoder().run(self.words))

    def nal_unit(self, rbsp):
        nal_type = rbsp[0] & 31
        if nal_type in (1, 5):
            self.slice(rbsp)
        elif nal_type == 7:
            self.sps(rbsp)
        elif nal_type == 8:
            self.pps(rbsp)
        elif nal_type == 24 and rbsp[1:5] == SIGNATURE:
            self.config(rbsp)
        else:
            self.forward(rbsp)

    def forward(self, rbsp):
        if self.status_held and rbsp[0] & 31 in AU_BOUNDARY_TYPES:
            self.emit_status()
        self.emit(rbsp)
        self.slice_last = False

    def emit(self, rbsp):
        self.words.append(rec.tag(rec.NAL_START, rbsp[0]))
        self.words += rec.byte_words(rbsp[1:])
        self.words.append(rec.tag(rec.NAL_END))
        self.cycles["sequencer"] += CYCLES_NAL + len(rbsp) // 3

    # ------------------------------------------------------------------------
    # Parameter sets
    # ------------------------------------------------------------------------

    def sps(self, rbsp):
        try:
            sps = parse_sps(rbsp)
            self.sps_table[sps.id] = sps
        except ParseError:
            pass
        self.forward(rbsp)

    def pps(self, rbsp):
        try:
            pps, flag_position = parse_pps(rbsp)
        except ParseError:
            self.forward(clear_reached_flag(rbsp))
            return
        self.pps_table[pps.id] = pps
        if pps.entropy_coding_mode:
            rbsp = clear_bit(rbsp, flag_position)
        self.forward(rbsp)

    # ------------------------------------------------------------------------
    # Configuration and status
    # ------------------------------------------------------------------------

    def config(self, rbsp):
        if len(rbsp) < 7:
            self.forward(rbsp)
            return
        length = (rbsp[5] << 8) | rbsp[6]
        if length % 4 or length > MAX_CONFIG_LENGTH or 7 + length > len(rbsp):
            self.forward(rbsp)
            return
        for at in range(7, 7 + length, 4):
            address = rbsp[at]
            value = (rbsp[at + 2] << 8) | rbsp[at + 3]
            if address == 0x00:
                self.status_enable = value & 1
                self.status_count = 0
                self.status_held = False
                if value & 2:
                    self.counters = dict.fromkeys(COUNTER_NAMES, 0)
            elif address == 0x01:
                self.status_interval = value
        self.counters["config_packets"] = (self.counters["config_packets"] + 1) & 0xFFFFFFFF
        self.cycles["sequencer"] += CYCLES_NAL + length // 4

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    def after_slice(self, output):
        """Status insertion after a slice that left or was dropped.

        A dropped slice counts only while no slice of its picture has left.
        Its packet takes its place when a slice, or status after one, is the
        last unit on the output. Otherwise the packet is held until the next
        slice or access unit boundary leaves, so that status never precedes
        a picture's first slice.
        """
        if output:
            self.picture_output = True
            self.slice_last = True
        elif self.picture_output:
            return
        due = False
        if self.status_enable:
            self.status_count += 1
            if self.status_count >= max(self.status_interval, 1):
                self.status_count = 0
                due = True
        if output or self.slice_last:
            if due or self.status_held:
                self.emit_status()
        elif due:
            self.status_held = True

    def emit_status(self):
        self.status_held = False
        payload = SIGNATURE + (24).to_bytes(2, "big")
        for name in COUNTER_NAMES:
            payload += self.counters[name].to_bytes(4, "big")
        self.emit(bytes([STATUS_HEADER]) + payload + b"\x80")

    # ------------------------------------------------------------------------
    # Slices
    # ------------------------------------------------------------------------

    def slice(self, rbsp):
        nal_type = rbsp[0] & 31
        nal_ref_idc = (rbsp[0] >> 5) & 3
        if picture_start(rbsp):
            self.picture_output = False
        try:
            header = parse_slice_header(rbsp, nal_type, nal_ref_idc, self.sps_table, self.pps_table)
        except ParseError:
            self.drop()
            return
        pps, sps = header.pps, header.sps
        if pps is None or sps is None:
            self.drop()
            return
        if not pps.entropy_coding_mode:
            self.forward(rbsp)
            self.count("slices_forwarded")
            self.slices.append("forwarded")
            self.after_slice(True)
            return
        if header.slice_type in (None, SP_SLICE, SI_SLICE) or pps.num_slice_groups > 1 or unsupported_sps(sps):
            self.drop()
            return
        try:
            parse_slice_header_rest(header, nal_type, nal_ref_idc)
        except ParseError:
            self.drop()
            return
        if sps.mbaff and not header.field_pic:
            self.drop()
            return
        outcome = self.transcode(rbsp, header)
        if outcome == "dropped":
            self.drop()
            return
        self.count("slices_" + outcome)
        self.slices.append(outcome)
        self.after_slice(True)

    def drop(self):
        self.count("slices_dropped")
        self.slices.append("dropped")
        self.cycles["sequencer"] += CYCLES_NAL
        self.after_slice(False)

    def transcode(self, rbsp, header):
        """Appends the records of one CABAC slice and returns its outcome.

        The outcome is "transcoded", "truncated" when the slice was closed
        after a complete macroblock, or "dropped" when it was closed before
        its first one. A dropped slice leaves no record.
        """
        sps, pps = header.sps, header.pps
        slice_type = header.slice_type
        first_word = len(self.words)

        # Slice header without cabac_init_idc. The bits on either side of it
        # are packed as one run of BITS words (specification, section 3.4):
        # every word holds 24 bits but the last.
        reader = BitReader(rbsp)
        self.words.append(rec.tag(rec.NAL_START, rbsp[0]))
        ranges = [(8, header.end)]
        if header.cabac_init_range:
            start, stop = header.cabac_init_range
            ranges = [(8, start), (stop, header.end)]
        copied = 0
        length = 0
        for start, stop in ranges:
            copied = (copied << (stop - start)) | reader.slice_bits(start, stop)
            length += stop - start
        header_words = rec.bits_words(copied, length)
        self.words += header_words
        self.words.append(rec.slice_data_word(slice_type, header.num_ref_idx))
        self.cycles["sequencer"] += CYCLES_SLICE_HEADER + len(header_words)

        # Context store
        key = (slice_type == I_SLICE, header.cabac_init_idc, header.slice_qp)
        if key != self.context_key:
            self.cycles["context_fill"] += CYCLES_CONTEXT_FILL
        self.context_key = key
        self.cycles["register_load"] += CYCLES_REGISTER_LOAD
        self.cycles["engine_init"] += CYCLES_ENGINE_INIT

        params = SliceParams(slice_type, header.field_pic, sps.width_mbs, header.first_mb,
                             header.pic_size_mbs, header.num_ref_idx, pps.transform_8x8_mode,
                             sps.direct_8x8_inference)
        data = BitReader(rbsp, header.end + (-header.end) % 8)
        truncated = False
        decoder = None
        last = None
        complete = 0
        try:
            decoder = Decoder(data, init_contexts(slice_type == I_SLICE, header.cabac_init_idc,
                                                  header.slice_qp))
            syntax = CabacSyntax(decoder, params, encoding=False)
            counted = {HEADER: 0, BLOCK: 0}
            for mb in syntax.slice_data():
                left, top = syntax.neighbours(mb.addr)
                words = rec.macroblock_records(mb, syntax.info[mb.addr], left, top, params)
                self.words += words
                self.macroblocks += 1
                if self.keep_macroblocks:
                    self.decoded.append(mb)
                self.cycle_macroblock(mb, words, syntax.counts, counted)
                last = mb
                complete += 1
        except TruncatedSlice:
            truncated = True
        if decoder is not None:
            self.count("bins_decoded", decoder.bins)
            self.bins_total += decoder.bins
        self.slice_endings[ending(last)] += 1
        if not complete:
            del self.words[first_word:]
            return "dropped"
        self.words.append(rec.tag(rec.SLICE_END))
        self.words.append(rec.tag(rec.NAL_END))
        return "truncated" if truncated else "transcoded"

    def cycle_macroblock(self, mb, words, counts, counted):
        header_bins = counts[HEADER] - counted[HEADER]
        block_bins = counts[BLOCK] - counted[BLOCK]
        counted[HEADER] = counts[HEADER]
        counted[BLOCK] = counts[BLOCK]
        blocks = sum(1 for word in words if word >> 30 != 3 and (word >> 28) in (rec.BLOCK, rec.BLOCK8))
        spent = header_bins + block_bins + CYCLES_BLOCK_SETUP * blocks + CYCLES_MACROBLOCK
        self.cycles["header_bins"] += header_bins
        self.cycles["block_bins"] += block_bins
        self.cycles["block_setup"] += CYCLES_BLOCK_SETUP * blocks
        self.cycles["macroblock"] += CYCLES_MACROBLOCK
        if mb.pcm is not None:
            self.cycles["pcm"] += CYCLES_PCM + CYCLES_ENGINE_INIT
            spent += CYCLES_PCM
        self.cycles["record_stall"] += max(0, len(words) - spent)

    # ------------------------------------------------------------------------
    # Statistics
    # ------------------------------------------------------------------------

    def stats(self):
        bins = self.bins_total
        total = sum(self.cycles.values())
        outcomes = {name: self.slices.count(name)
                    for name in ("transcoded", "truncated", "forwarded", "dropped")}
        return {
            "bins": bins,
            "macroblocks": self.macroblocks,
            "slices": outcomes,
            "cycles": dict(self.cycles),
            "cycles_total": total,
            "cycles_per_bin": {name: round(value / bins, 4) if bins else None
                               for name, value in self.cycles.items()},
            "bins_per_cycle": round(bins / total, 4) if total else None,
            "mbin_per_s": round(bins / total * CORE_MHZ, 2) if total else None,
            "slice_endings": dict(self.slice_endings),
            "counters": dict(self.counters),
        }


def picture_start(rbsp):
    """True when first_mb_in_slice reads as 0, whatever follows it."""
    try:
        return BitReader(rbsp, 8).ue() == 0
    except (EndOfData, ParseError):
        return False


def unsupported_sps(sps):
    return sps.chroma_format_idc != 1 or sps.bit_depth_luma != 8 or sps.bit_depth_chroma != 8 \
        or sps.width_mbs > MAX_WIDTH_MBS or sps.width_mbs * sps.frame_height_mbs > MAX_FRAME_MBS


def ending(mb):
    """Kind of the last residual block of a slice's last macroblock."""
    if mb is None:
        return "empty"
    if mb.skip:
        return "skip"
    if mb.pcm is not None:
        return "pcm"
    chroma = mb.cbp >> 4
    return {2: "chroma_ac", 1: "chroma_dc"}.get(chroma, "luma")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.transcode",
                                     description="Transcode an H.264 byte stream from CABAC to CAVLC.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--records", help="write the record words, one hex word a line")
    parser.add_argument("--stats", help="write bin, slice and cycle figures as JSON")
    args = parser.parse_args(argv)

    with open(args.input, "rb") as source:
        stream = source.read()
    transcoder = Transcoder()
    transcoder.run(stream)
    with open(args.output, "wb") as out:
        out.write(transcoder.output())
    if args.records:
        rec.write_hex(args.records, transcoder.words)
    if args.stats:
        with open(args.stats, "w") as out:
            json.dump(transcoder.stats(), out, indent=2)
            out.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
