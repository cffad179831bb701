#!/usr/bin/env python3
# =============================================================================
# check_rules.py
# Clock trunk layers and reserved Metal5 tracks on a routed layout
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

TRUNK_LAYERS = ("Metal4", "Metal5")
TRUNK_SHARE_PCT = 95.0
LEAF_PINS = {"CLK", "A_CLK", "B_CLK"}


def write_def(odb, scratch):
    path = os.path.join(scratch, "routed.def")
    script = os.path.join(scratch, "write_def.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_def {path}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True,
                            timeout=1800)
    if result.returncode != 0 or not os.path.exists(path):
        sys.exit(f"check_rules: OpenROAD could not write a DEF of {odb}\n{result.stdout[-2000:]}")
    return path


def statements(handle, section):
    # yields the ';'-terminated statements of one DEF section
    inside = False
    text = []
    for line in handle:
        words = line.split()
        if not inside:
            if words[:1] == [section]:
                inside = True
            continue
        if words[:2] == ["END", section]:
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def segments(statement):
    # (layer, width or None, points, vias) for every routed piece; '*' repeats a coordinate
    pieces = re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+", statement)[1:]
    for piece in pieces:
        words = piece.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        width = int(words[1]) if len(words) > 1 and re.fullmatch(r"\d+", words[1]) else None
        points, vias = [], []
        index = 1
        while index < len(words):
            if words[index] == "(":
                last = points[-1] if points else (0, 0)
                x, y = words[index + 1], words[index + 2]
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                index = words.index(")", index) + 1
            elif points and re.fullmatch(r"[A-Za-z_][\w$]*", words[index]):
                vias.append((words[index], points[-1]))
                index += 1
            else:
                index += 1
        yield layer, width, points, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--rules", required=True, help="figures of scripts/gen_rules.py")
    parser.add_argument("--report")
    options = parser.parse_args()

    for path in (options.odb, options.rules):
        if not os.path.exists(path):
            sys.exit(f"check_rules: missing {path}")
    with open(options.rules) as handle:
        rules = json.load(handle)

    with tempfile.TemporaryDirectory() as scratch:
        def_path = write_def(os.path.abspath(options.odb), scratch)
        with open(def_path) as handle:
            text = handle.read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    bands = [(bottom * scale, top * scale) for bottom, top in rules["band_rectangles_y_um"]]
    band_layer = rules["band_layer"]
    default_width = 0.21 * scale

    trunk = {}
    trunk_nets = 0
    clock_nets = 0
    band_hits = []
    lines = text.splitlines(keepends=True)

    def in_band(low, high):
        return any(low < top and bottom < high for bottom, top in bands)

    for section in ("NETS", "SPECIALNETS"):
        for statement in statements(iter(lines), section):
            name = statement.split()[1]
            routing = statement.split("+ ROUTED", 1)
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", routing[0])
            is_clock = "+ USE CLOCK" in statement
            is_trunk = is_clock and not any(pin in LEAF_PINS for inst, pin in connections if inst != "PIN")
            clock_nets += is_clock
            trunk_nets += is_trunk
            for layer, width, points, vias in segments(statement):
                half = (width if width is not None else default_width) / 2
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    length = abs(x2 - x1) + abs(y2 - y1)
                    if is_trunk and section == "NETS":
                        trunk[layer] = trunk.get(layer, 0) + length
                    if layer == band_layer and in_band(min(y1, y2) - half, max(y1, y2) + half):
                        band_hits.append(f"{section.lower()} {name} at y {y1 / scale:.2f}")
                for via, (x, y) in vias:
                    if re.search(r"(?i)via4|topvia1", via) and in_band(y - half, y + half):
                        band_hits.append(f"via {via} of {name} at y {y / scale:.2f}")

    for statement in statements(iter(lines), "PINS"):
        if f"LAYER {band_layer} " in statement:
            placed = re.search(r"PLACED\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
            if placed and in_band(int(placed.group(2)) - 1, int(placed.group(2)) + 1):
                band_hits.append(f"pin {statement.split()[1]}")

    total = sum(trunk.values())
    share = 100.0 * sum(trunk.get(layer, 0) for layer in TRUNK_LAYERS) / total if total else 0.0
    report = [
        f"{'PASS' if total and share >= TRUNK_SHARE_PCT else 'FAIL'}  clock trunk share   "
        f"{share:.1f}% of {total / scale:.0f} um on {'/'.join(TRUNK_LAYERS)} "
        f"({trunk_nets} trunk nets of {clock_nets} clock nets), target {TRUNK_SHARE_PCT:.0f}%",
        f"{'PASS' if not band_hits else 'FAIL'}  reserved tracks     "
        f"{len(band_hits)} block shapes on the reserved {band_layer} tracks"
        + (": " + "; ".join(band_hits[:5]) if band_hits else ""),
    ]
    for layer in sorted(trunk):
        report.append(f"      trunk on {layer:<9} {trunk[layer] / scale:10.0f} um")
    failed = sum(line.startswith("FAIL") for line in report)
    report.append(f"{2 - failed} passed, {failed} failed")
    text = "\n".join(report) + "\n"
    print(text, end="")
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
