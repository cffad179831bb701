#!/usr/bin/env python3
# =============================================================================
# fit_parasitics.py
# Layer RC fitted to sign-off's extraction of a routed design
# =============================================================================

import argparse
import glob
import math
import os
import re
import subprocess
import sys
import tomllib

from tool_run import Failure

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
CUT_LAYERS = ("Via1", "Via2", "Via3", "Via4")


# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
def signoff_corners(config, spef_dir):
    """Corner names from the sign-off configuration and its includes, or,
    where it lists none and sign-off takes the kit's, from the SPEF files
    that sign-off wrote for them."""
    names = []
    pending = [config]
    while pending:
        path = pending.pop(0)
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
        names += [corner["name"] for corner in data.get("corner", [])]
        include = data.get("include", [])
        for item in [include] if isinstance(include, str) else include:
            pending.append(os.path.join(ROOT, item))
    if not names:
        names = sorted(os.path.basename(path)[:-5] for path in glob.glob(os.path.join(spef_dir, "*.spef")))
    if not names:
        raise Failure(f"no corner in {config} and no SPEF in {spef_dir}")
    return list(dict.fromkeys(names))


def flow_settings(flow_config, platform_dir, pdk_root):
    """CORNERS and each corner's Liberty files, as make reads flow/config.mk."""
    printer = "show:\n\t@echo CORNERS $(CORNERS)\n\t@$(foreach c,$(CORNERS),echo LIBS $(c) $($(shell echo $(c) | tr a-z A-Z)_LIB_FILES);)\n"
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", flow_config, "-f", "-", "show",
                             f"PLATFORM_DIR={platform_dir}", f"PDK_ROOT={pdk_root}", f"DESIGN_CONFIG={flow_config}"],
                            input=printer, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"make could not read {flow_config}: {result.stderr.strip()}")
    corners, libs = [], {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words and words[0] == "CORNERS":
            corners = words[1:]
        elif words and words[0] == "LIBS":
            libs[words[1]] = words[2:]
    if not corners or any(not libs.get(corner) for corner in corners):
        raise Failure(f"{flow_config} gives no CORNERS or no Liberty files for one of them")
    return corners, libs


def flow_corner(signoff_corner, corners):
    """The flow's corner whose name starts sign-off's (slow for slow_1p08V_125C), if any."""
    matches = [corner for corner in corners if signoff_corner.split("_")[0] == corner]
    return matches[0] if matches else None


# -----------------------------------------------------------------------------
# Technology and routed wires
# -----------------------------------------------------------------------------
def lef_vias(lef):
    """Each technology via's cut layer and cut count, and each cut layer's
    resistance a cut."""
    vias = {}
    cut_ohms = {}
    name = cut = None
    cuts = 0
    cut_types = set()
    layer = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and name is None:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1].rstrip(";") == "CUT":
                cut_types.add(layer)
            elif words[0] == "RESISTANCE" and layer in cut_types and name is None:
                cut_ohms[layer] = float(words[1])
            elif words[0].upper() == "VIA" and len(words) >= 2:
                name, cut, cuts = words[1], None, 0
                metals = []
            elif name and words[0] == "LAYER":
                current = words[1].rstrip(";")
                if current in cut_types:
                    cut = current
                else:
                    metals.append(current)
            elif name and words[0] == "RECT" and cut and current == cut:
                cuts += 1
            elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                vias[name] = (cut, max(cuts, 1), metals)
                name = None
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    return vias, cut_ohms


def def_routes(path, vias):
    """Per net: routed length by layer (um), via cuts by cut layer weighted by
    one over the via's cut count, and whether the net is a clock."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Generated vias
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2:
                continue
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
            if layers:
                cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
                vias[words[1]] = (layers.group(2), cuts, [layers.group(1), layers.group(3)])
            else:
                cut_rects = [layer for layer in re.findall(r"\+ RECT (\S+)", entry) if layer.startswith("Via")]
                if cut_rects:
                    metals = sorted(set(re.findall(r"\+ RECT (Metal\d)", entry)))
                    vias[words[1]] = (cut_rects[0], len(cut_rects), metals)

    start = text.index("\nNETS ")
    stop = text.index("\nEND NETS", start)
    tokens = text[start:stop].split()
    nets = {}
    index = tokens.index(";") + 1
    count = len(tokens)
    while index < count:
        if tokens[index] != "-":
            index += 1
            continue
        name = tokens[index + 1].replace("\\", "")
        lengths = dict.fromkeys(ROUTING_LAYERS, 0.0)
        cuts = dict.fromkeys(CUT_LAYERS, 0.0)
        clock = False
        routing = False
        layer = None
        last = None
        index += 2
        while index < count and tokens[index] != ";":
            token = tokens[index]
            if token == "+":
                keyword = tokens[index + 1]
                routing = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
                if keyword == "USE" and tokens[index + 2] == "CLOCK":
                    clock = True
                if routing:
                    layer, last = tokens[index + 2], None
                    index += 3
                    continue
                index += 2
                continue
            if not routing:
                index += 1
                continue
            if token == "NEW":
                layer, last = tokens[index + 1], None
                index += 2
            elif token == "(":
                close = tokens.index(")", index)
                x, y = tokens[index + 1], tokens[index + 2]
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                if last is not None and layer in lengths:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
                index = close + 1
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token == "VIRTUAL":
                close = tokens.index(")", index)
                last = None
                index = close + 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token == "TAPER":
                index += 1
            elif token in vias:
                cut, number, metals = vias[token]
                if cut in cuts:
                    cuts[cut] += 1.0 / number
                if layer in metals and len(metals) == 2:
                    layer = metals[1] if metals[0] == layer else metals[0]
                index += 1
            else:
                raise Failure(f"{path}: unknown word {token} in the routes of {name}")
        nets[name] = (lengths, cuts, clock)
        index += 1
    if not nets:
        raise Failure(f"{path} holds no routed nets")
    return nets


# -----------------------------------------------------------------------------
# SPEF
# -----------------------------------------------------------------------------
UNIT_SCALE = {"OHM": 1.0, "KOHM": 1e3, "PF": 1.0, "FF": 1e-3, "NF": 1e3}


def spef_nets(path):
    """Per net: total resistance (ohm), total and coupling capacitance (pF),
    and the number of pins."""
    names = {}
    nets = {}
    c_scale = r_scale = None
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                c_scale = float(words[1]) * UNIT_SCALE[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                r_scale = float(words[1]) * UNIT_SCALE[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                key = words[1]
                name = names.get(key, key).replace("\\", "")
                nets[name] = [0.0, float(words[2]) * c_scale, 0.0, 0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*END"):
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*PORTS"):
                section = None
            elif section == "conn" and (line.startswith("*I ") or line.startswith("*P ")):
                nets[name][3] += 1
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    nets[name][0] += float(words[3]) * r_scale
            elif section == "cap":
                words = line.split()
                if len(words) == 4:
                    nets[name][2] += float(words[3]) * c_scale
    if c_scale is None or r_scale is None or not nets:
        raise Failure(f"{path} has no units or no nets")
    return nets


# -----------------------------------------------------------------------------
# Least squares
# -----------------------------------------------------------------------------
def least_squares(rows):
    """Solves min |A x - b| for rows of (a, b) by the normal equations."""
    size = len(rows[0][0])
    matrix = [[0.0] * size for _ in range(size)]
    vector = [0.0] * size
    for features, target in rows:
        for i in range(size):
            if features[i]:
                vector[i] += features[i] * target
                for j in range(size):
                    matrix[i][j] += features[i] * features[j]
    used = [i for i in range(size) if matrix[i][i] > 0]
    matrix = [[matrix[i][j] for j in used] for i in used]
    vector = [vector[i] for i in used]
    count = len(used)
    for pivot in range(count):
        best = max(range(pivot, count), key=lambda row: abs(matrix[row][pivot]))
        matrix[pivot], matrix[best] = matrix[best], matrix[pivot]
        vector[pivot], vector[best] = vector[best], vector[pivot]
        for row in range(count):
            if row != pivot and matrix[row][pivot]:
                factor = matrix[row][pivot] / matrix[pivot][pivot]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[pivot])]
                vector[row] -= factor * vector[pivot]
    solution = [None] * size
    for position, i in enumerate(used):
        solution[i] = vector[position] / matrix[position][position]
    return solution


def spread(rows, solution):
    """Relative error of the fitted net totals: total over all nets, and the
    rms over nets of at least 50 um."""
    fitted = sum(sum(a * x for a, x in zip(features, solution) if a) for features, _ in rows)
    measured = sum(target for _, target in rows)
    errors = []
    for features, target in rows:
        if target > 0 and sum(features[:len(ROUTING_LAYERS)]) >= 50.0:
            estimate = sum(a * x for a, x in zip(features, solution) if a)
            errors.append((estimate - target) / target)
    rms = math.sqrt(sum(e * e for e in errors) / len(errors)) if errors else float("nan")
    return (fitted - measured) / measured, rms, len(errors)


def through_origin(pairs):
    numerator = sum(x * y for x, y in pairs)
    denominator = sum(x * x for x, _ in pairs)
    if denominator <= 0:
        raise Failure("no estimated length to fit against")
    return numerator / denominator


# -----------------------------------------------------------------------------
# Tree lengths of the placement estimate
# -----------------------------------------------------------------------------
def wire_rc(tcl, corner):
    """set_wire_rc values (kohm/um, pF/um) of a parasitics file for one corner,
    the corner's own lines ahead of lines without -corner."""
    found = {}
    with open(tcl) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != "set_wire_rc":
                continue
            kind = "signal" if "-signal" in words else "clock" if "-clock" in words else None
            rest = [word for word in words[1:] if word not in ("-signal", "-clock")]
            options = dict(zip(rest[0::2], rest[1::2]))
            own = options.get("-corner")
            if own not in (None, corner) or kind is None:
                continue
            if own == corner or kind not in found:
                found[kind] = (float(options["-resistance"]), float(options["-capacitance"]))
    if set(found) != {"signal", "clock"}:
        raise Failure(f"{tcl} sets no signal and clock wire RC for {corner}")
    return found


def layer_rc(tcl):
    """set_layer_rc values (kohm/um, pF/um) of a parasitics file without -corner."""
    found = {}
    with open(tcl) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != "set_layer_rc" or "-corner" in words or "-layer" not in words:
                continue
            options = dict(zip(words[1::2], words[2::2]))
            found[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
    return found


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
def write_tcl(path, fits, command, sources):
    corners = sorted(fits)
    lines = ["# " + "=" * 77,
             "# parasitics.tcl",
             "# Wire and via RC fitted to sign-off extraction",
             "# " + "=" * 77,
             "",
             "# Generated by scripts/fit_parasitics.py, do not edit. Command:",
             f"#   {command}",
             "# Units are kohm and pF. Layer and via values are least-squares fits",
             "# of each net's extracted R and C to its routed length by layer and",
             "# its via cuts. The wire RC of the placement estimate fits the same",
             "# totals to the estimate's own tree length, so it also carries the",
             "# detour and the vias away from pins. Metal1 carries no routed wire",
             "# and keeps the platform's value. Signals never use TopVia1 and",
             "# TopVia2, which take the technology LEF's cut resistance.",
             "",
             "# A session without these corners would get no RC at all",
             "if {" + " && ".join(f'[sta::find_scene {corner}] eq "NULL"' for corner in corners) + "} {",
             f'  error "parasitics.tcl sets RC for the corners {" ".join(corners)}, and none is defined"',
             "}",
             ""]
    for flow in corners:
        fit = fits[flow]
        lines += ["# " + "-" * 77, f"# {flow} corner, from {fit['signoff']}.spef", "# " + "-" * 77]
        lines += [f"# {note}" for note in fit["notes"]]
        lines.append(f'if {{[sta::find_scene {flow}] ne "NULL"}} {{')
        lines.append("  # Layers")
        for layer in ROUTING_LAYERS:
            r, c = fit["layer_r"][layer], fit["layer_c"][layer]
            lines.append(f"  set_layer_rc -corner {flow} -layer {layer:<7} -resistance {r / 1e3:.5E} -capacitance {c:.5E}")
        lines.append("")
        lines.append("  # Vias")
        for cut in CUT_LAYERS:
            lines.append(f"  set_layer_rc -corner {flow} -via {cut:<7} -resistance {fit['via_r'][cut] / 1e3:.5E}")
        for cut, ohms in fit["top_vias"].items():
            lines.append(f"  set_layer_rc -corner {flow} -via {cut:<7} -resistance {ohms / 1e3:.5E}")
        lines.append("")
        lines.append("  # Placement estimate")
        for kind in ("signal", "clock"):
            r, c = fit["wire"][kind]
            lines.append(f"  set_wire_rc -corner {flow} -{kind:<6} -resistance {r:.5E} -capacitance {c:.5E}")
        lines += ["}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "hibbing_etr.toml"))
    parser.add_argument("--flow-config", default=os.path.join(ROOT, "flow", "config.mk"))
    parser.add_argument("--def", dest="routed_def", required=True, help="routed DEF that sign-off extracted")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef"))
    parser.add_argument("--spef-dir", required=True, help="sign-off's parasitics folder, one SPEF a corner")
    parser.add_argument("--placement-spef", required=True,
                        help="estimate_parasitics -placement SPEF of the same database, CORNER in place of the corner")
    parser.add_argument("--placement-rc", required=True, help="the parasitics file that made that estimate")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "ihp-sg13g2", "setRC.tcl"),
                        help="values kept for a layer that the routed design does not use")
    parser.add_argument("--output", default=os.path.join(ROOT, "flow", "parasitics.tcl"))
    parser.add_argument("--report", required=True, help="text file for the fit's figures")
    options = parser.parse_args()
    command = "scripts/fit_parasitics.py " + " ".join(sys.argv[1:])

    platform_dir = os.path.dirname(os.path.dirname(options.lef))
    corners, _ = flow_settings(options.flow_config, platform_dir, os.environ.get("PDK_ROOT", "/opt/pdk"))
    names = signoff_corners(options.config, options.spef_dir)
    platform = layer_rc(options.platform)
    vias, cut_ohms = lef_vias(options.lef)
    top_vias = {cut: ohms for cut, ohms in cut_ohms.items() if cut.startswith("TopVia")}
    routes = def_routes(options.routed_def, vias)
    report = open(options.report, "w")
    report.write(f"routed nets {len(routes)}  clock nets {sum(1 for r in routes.values() if r[2])}\n")
    totals = {layer: sum(r[0][layer] for r in routes.values()) for layer in ROUTING_LAYERS}
    report.write("routed length um  " + "  ".join(f"{k} {v:.0f}" for k, v in totals.items()) + "\n")
    cut_totals = {cut: sum(r[1][cut] for r in routes.values()) for cut in CUT_LAYERS}
    report.write("via cuts (1/n)    " + "  ".join(f"{k} {v:.0f}" for k, v in cut_totals.items()) + "\n")

    fits = {}
    for name in names:
        spef = os.path.join(options.spef_dir, f"{name}.spef")
        if not os.path.exists(spef):
            raise Failure(f"sign-off wrote no SPEF for corner {name} in {options.spef_dir}")
        extracted = spef_nets(spef)
        common = [net for net in routes if net in extracted and sum(routes[net][0].values()) > 0]
        if len(common) < 0.9 * len(routes):
            raise Failure(f"only {len(common)} of {len(routes)} routed nets are in {spef}")

        # Layers and vias
        c_rows = [([routes[n][0][layer] for layer in ROUTING_LAYERS], extracted[n][1]) for n in common]
        r_rows = [([routes[n][0][layer] for layer in ROUTING_LAYERS] + [routes[n][1][cut] for cut in CUT_LAYERS],
                   extracted[n][0]) for n in common]
        c_fit = least_squares(c_rows)
        r_fit = least_squares(r_rows)
        kept = []
        for i, layer in enumerate(ROUTING_LAYERS):
            if c_fit[i] is None and r_fit[i] is None and layer in platform:
                kept.append(layer)
                r_fit[i] = platform[layer][0] * 1e3
                c_fit[i] = platform[layer][1]
        if any(value is None or value <= 0 for value in c_fit + r_fit):
            raise Failure(f"{name}: a fitted value is missing or not positive (C {c_fit}, R {r_fit})")
        coupling = sum(extracted[n][2] for n in common) / sum(extracted[n][1] for n in common)
        c_total, c_rms, c_count = spread(c_rows, c_fit)
        r_total, r_rms, r_count = spread(r_rows, r_fit)
        report.write(f"\ncorner {name}: {len(common)} nets, coupling {100 * coupling:.1f}% of wire C\n")
        for i, layer in enumerate(ROUTING_LAYERS):
            origin = "  (no routed wire, platform's value)" if layer in kept else ""
            report.write(f"  {layer:<7} R {r_fit[i]:.4f} ohm/um  C {1e3 * c_fit[i]:.4f} fF/um{origin}\n")
        for i, cut in enumerate(CUT_LAYERS):
            report.write(f"  {cut:<7} R {r_fit[len(ROUTING_LAYERS) + i]:.3f} ohm a cut\n")
        report.write(f"  C fit: total {100 * c_total:+.2f}%, rms {100 * c_rms:.1f}% over {c_count} nets of 50 um or more\n")
        report.write(f"  R fit: total {100 * r_total:+.2f}%, rms {100 * r_rms:.1f}% over {r_count} nets of 50 um or more\n")

        # Wire RC of the placement estimate
        flow = flow_corner(name, corners)
        if flow is None:
            report.write(f"  no flow corner takes {name}, so it is reported only\n")
            continue
        estimate_path = options.placement_spef.replace("CORNER", flow)
        estimate = spef_nets(estimate_path)
        used = wire_rc(options.placement_rc, flow)
        # The estimate puts one via at every pin. With equal cut values it is
        # one cut, so that much of each extracted net is left to the pins.
        pin_ohms = sum(r_fit[len(ROUTING_LAYERS):]) / len(CUT_LAYERS)
        wire, wire_notes = {}, {}
        for kind in ("signal", "clock"):
            pairs_c, pairs_r = [], []
            for net in common:
                if routes[net][2] != (kind == "clock") or net not in estimate or estimate[net][1] <= 0:
                    continue
                length = estimate[net][1] / used[kind][1]
                pairs_c.append((length, extracted[net][1]))
                pairs_r.append((length, extracted[net][0] - pin_ohms * estimate[net][3]))
            wire[kind] = (through_origin(pairs_r) / 1e3, through_origin(pairs_c))
            tree = sum(length for length, _ in pairs_c)
            routed = sum(sum(routes[n][0].values()) for n in common
                         if routes[n][2] == (kind == "clock") and n in estimate and estimate[n][1] > 0)
            wire_notes[kind] = f"tree {tree / 1e6:.3f} m, routed {routed / 1e6:.3f} m"
            report.write(f"  {kind} wire: R {1e3 * wire[kind][0]:.4f} ohm/um  C {1e3 * wire[kind][1]:.4f} fF/um "
                         f"over {len(pairs_c)} nets, {pin_ohms:.2f} ohm a pin, tree {tree:.0f} um, "
                         f"routed {routed:.0f} um\n")
        notes = [f"Layers and vias over {len(common)} routed nets of {os.path.basename(options.routed_def)}:",
                 f"  C total {100 * c_total:+.1f}%, rms {100 * c_rms:.0f}% a net; R total {100 * r_total:+.1f}%, "
                 f"rms {100 * r_rms:.1f}% a net.",
                 f"Wire RC over the tree lengths of {os.path.basename(estimate_path)}:",
                 f"  signal {wire_notes['signal']}, clock {wire_notes['clock']}."]
        fits[flow] = {"signoff": name, "kept": kept, "notes": notes,
                      "layer_r": dict(zip(ROUTING_LAYERS, r_fit[:len(ROUTING_LAYERS)])),
                      "layer_c": dict(zip(ROUTING_LAYERS, c_fit)),
                      "via_r": dict(zip(CUT_LAYERS, r_fit[len(ROUTING_LAYERS):])),
                      "top_vias": top_vias,
                      "wire": wire}
    report.close()

    missing = [corner for corner in corners if corner not in fits]
    if missing:
        raise Failure(f"no sign-off corner for the flow's corners {missing}")
    write_tcl(options.output, fits, command, {})


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"fit_parasitics: {failure}", file=sys.stderr)
        sys.exit(1)
