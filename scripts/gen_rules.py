#!/usr/bin/env python3
# =============================================================================
# gen_rules.py
# Manufacturability rules generated from the installed kit
# =============================================================================

import argparse
import json
import math
import os
import re
import sys


def read_layers(tech_lef):
    layers = {}
    name = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and not line[0].isspace():
                name = words[1]
                layers[name] = {}
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] in ("TYPE", "DIRECTION", "PITCH", "WIDTH", "OFFSET") and len(words) > 1:
                layers[name].setdefault(words[0].lower(), words[1].rstrip(";"))
    return layers


def read_cells(cell_lef):
    cells = {}
    name = None
    pin = None
    with open(cell_lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                cells[name]["pins"][pin] = "SIGNAL"
            elif words[0] == "USE" and pin is not None:
                cells[name]["pins"][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return cells


def padded_cells(cells, minimum_pins):
    found = {}
    for name, cell in sorted(cells.items()):
        if not cell["class"].startswith("CORE"):
            continue
        signals = [pin for pin, use in cell["pins"].items() if use in ("SIGNAL", "CLOCK")]
        if len(signals) >= minimum_pins:
            found[name] = len(signals)
    return found


def reserved_bands(die, pitch, offset, width, bands, share):
    low, high = die[1], die[3]
    first = math.ceil((low - offset) / pitch - 1e-9)
    last = math.floor((high - offset) / pitch + 1e-9)
    tracks = last - first + 1
    reserved = math.ceil(tracks * share)
    per_band = math.ceil(reserved / bands)
    period = tracks / bands

    result = []
    for index in range(bands):
        centre = first + (index + 0.5) * period
        start = int(round(centre - per_band / 2))
        result.append((start, start + per_band - 1))

    rectangles = []
    for start, stop in result:
        bottom = offset + start * pitch - width / 2
        top = offset + stop * pitch + width / 2
        rectangles.append((round(bottom, 3), round(top, 3)))
    return tracks, per_band * bands, result, rectangles


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--die", required=True, help="x0 y0 x1 y1 in um")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--band-layer", default="Metal5")
    parser.add_argument("--bands", type=int, default=8)
    parser.add_argument("--share", type=float, default=0.25)
    parser.add_argument("--minimum-pins", type=int, default=6)
    parser.add_argument("--padding-sites", type=int, default=1)
    parser.add_argument("--clock-layers", default="Metal4-Metal5")
    parser.add_argument("--signal-layers", default="Metal2-Metal5")
    options = parser.parse_args()

    die = [float(value) for value in options.die.split()]
    if len(die) != 4 or die[2] <= die[0] or die[3] <= die[1]:
        sys.exit(f"gen_rules: bad die box '{options.die}'")

    layers = read_layers(options.tech_lef)
    band_layer = layers.get(options.band_layer)
    if not band_layer or band_layer.get("type") != "ROUTING":
        sys.exit(f"gen_rules: {options.band_layer} is not a routing layer of {options.tech_lef}")
    if band_layer.get("direction") != "HORIZONTAL":
        sys.exit(f"gen_rules: {options.band_layer} is not horizontal, so horizontal bands would not reserve tracks")
    pitch = float(band_layer["pitch"].split()[0])
    offset = float(band_layer.get("offset", "0").split()[0])
    width = float(band_layer["width"])
    for name in re.split("-", options.clock_layers) + re.split("-", options.signal_layers):
        if layers.get(name, {}).get("type") != "ROUTING":
            sys.exit(f"gen_rules: {name} is not a routing layer")

    cells = read_cells(options.cell_lef)
    padded = padded_cells(cells, options.minimum_pins)
    if not padded:
        sys.exit(f"gen_rules: no cell of {options.cell_lef} has {options.minimum_pins} signal pins")
    if not any(name.startswith("sg13g2_sdf") for name in padded):
        sys.exit("gen_rules: no scan flip-flop among the padded cells")

    tracks, reserved, track_ranges, rectangles = reserved_bands(
        die, pitch, offset, width, options.bands, options.share)

    # Tcl for the flow
    lines = [
        "# " + "=" * 77,
        f"# {os.path.basename(options.tcl)}",
        "# Generated by scripts/gen_rules.py from the kit, do not edit",
        "# " + "=" * 77,
        "",
        "# Padded cells",
        f"set ::etr_padding_sites {options.padding_sites}",
        f"set ::etr_padded_masters {tcl_list(sorted(padded))}",
        "",
        "# Reserved tracks",
        f"set ::etr_band_layer  {options.band_layer}",
        f"set ::etr_band_x      {{{die[0]:.3f} {die[2]:.3f}}}",
        "set ::etr_bands       {",
    ]
    for bottom, top in rectangles:
        lines.append(f"  {{{bottom:.3f} {top:.3f}}}")
    lines += [
        "}",
        "",
        "# Routing layers",
        f"set ::etr_signal_layers {options.signal_layers}",
        f"set ::etr_clock_layers  {options.clock_layers}",
        "",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(options.tcl)), exist_ok=True)
    with open(options.tcl, "w") as handle:
        handle.write("\n".join(lines))

    figures = {
        "die_um": die,
        "padded_masters": len(padded),
        "padded_cells": padded,
        "padding_sites": options.padding_sites,
        "band_layer": options.band_layer,
        "band_pitch_um": pitch,
        "band_tracks_total": tracks,
        "band_tracks_reserved": reserved,
        "band_share_pct": round(100.0 * reserved / tracks, 2),
        "band_count": options.bands,
        "band_tracks_each": reserved // options.bands,
        "band_track_ranges": track_ranges,
        "band_rectangles_y_um": rectangles,
        "band_height_um": round(rectangles[0][1] - rectangles[0][0], 3),
        "clock_layers": options.clock_layers,
        "signal_layers": options.signal_layers,
    }
    with open(options.figures, "w") as handle:
        json.dump(figures, handle, indent=2)
        handle.write("\n")

    print(f"gen_rules: {len(padded)} padded masters, {options.bands} bands of "
          f"{reserved // options.bands} {options.band_layer} tracks, {reserved} of {tracks} "
          f"({figures['band_share_pct']}%) reserved")


if __name__ == "__main__":
    main()
