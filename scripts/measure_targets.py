#!/usr/bin/env python3
# =============================================================================
# measure_targets.py
# Layout targets that the sign-off command does not measure
# =============================================================================

import argparse
import json
import os
import re
import sys
import time

from spare_names import is_spare, spare_group
from tool_run import Failure, run

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LAYOUT = os.path.join(ROOT, "scripts", "measure_layout.py")
CLOCKS = os.path.join(ROOT, "scripts", "measure_clocks.tcl")

STARTING_UTILIZATION_PCT = 52.0
UTILIZATION_BAND_PCT = (49.0, 55.0)
TRUNK_LAYERS = ("Metal4", "Metal5")
TRUNK_SHARE_PCT = 95.0
RESERVED_SHARE_PCT = 25.0
CORNERS = {"slow": ("slow_1p08V_125C", "stdcell_slow_1p08V_125C"),
           "fast": ("fast_1p32V_m55C", "stdcell_fast_1p32V_m40C")}
CLOCK_PORTS = "core_clk link_clk"
# Spare cell plan of the specification
SPARE_GROUPS = 75
SPARE_GROUP = {"sg13g2_inv_4": 1, "sg13g2_buf_4": 1, "sg13g2_nand2_2": 1, "sg13g2_nor2_2": 1,
               "sg13g2_a21o_2": 1, "sg13g2_o21ai_1": 1, "sg13g2_xor2_1": 1, "sg13g2_xnor2_1": 1,
               "sg13g2_mux2_2": 1, "sg13g2_sdfrbpq_2": 1, "sg13g2_slgcp_1": 1, "sg13g2_tielo": 4}
SPARE_TIE = "sg13g2_tielo"
SPARE_DISTANCE_UM = 350.0
FIXED_STATUS = ("FIRM", "LOCKED", "FIXED", "COVER")
CAPTURE_PORTS = "in_data[*] in_valid out_ready"
LAUNCH_PORTS = "in_ready out_data[*] out_valid"


def section(facts, *keys):
    value = facts
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            raise Failure(f"missing section {'.'.join(keys)}")
        value = value[key]
    return value


def layout_facts(odb, rules, out, part, options):
    path = os.path.join(out, f"layout_{part}.json")
    if os.path.exists(path):
        os.remove(path)
    env = dict(os.environ, ETR_ODB=os.path.abspath(odb), ETR_RULES=os.path.abspath(rules), ETR_FACTS=path,
               ETR_PART=part, ETR_CLOCK_PORTS=options.clock_ports)
    _, seconds = run(["openroad", "-python", "-no_init", "-exit", "-threads", "1", LAYOUT],
                     os.path.join(out, f"layout_{part}.log"), options.timeout, env, error_lines=True)
    if not os.path.exists(path):
        raise Failure(f"OpenROAD wrote no facts for {odb}")
    with open(path) as handle:
        return json.load(handle), seconds


def clock_arrivals(corner, parasitics, macros, out, options):
    kit = os.path.join(options.pdk_root, "ihp-sg13g2", "libs.ref")
    macro_suffix, cell_suffix = CORNERS[corner]
    libs = [os.path.join(kit, "sg13g2_stdcell", "lib", f"sg13g2_{cell_suffix}.lib")]
    libs += [os.path.join(kit, "sg13g2_sram", "lib", f"{macro}_{macro_suffix}.lib") for macro in macros]
    platform = options.platform
    needed = libs + [options.sdc, os.path.join(platform, "setRC.tcl"), os.path.join(platform, "rcx_patterns.rules"),
                     CLOCKS]
    for path in needed:
        if not os.path.exists(path):
            raise Failure(f"missing {path}")
    path = os.path.join(out, f"clocks_{corner}.txt")
    if os.path.exists(path):
        os.remove(path)
    env = dict(os.environ, ETR_ODB=os.path.abspath(options.odb), ETR_SDC=os.path.abspath(options.sdc),
               ETR_LIBS=" ".join(libs), ETR_SETRC=os.path.join(platform, "setRC.tcl"),
               ETR_RCX_RULES=os.path.join(platform, "rcx_patterns.rules"), ETR_PARASITICS=parasitics,
               ETR_CAPTURE_PORTS=options.capture_ports, ETR_LAUNCH_PORTS=options.launch_ports,
               ETR_CLOCKS_OUT=path)
    _, seconds = run(["openroad", "-no_init", "-exit", "-threads", "2", CLOCKS],
                     os.path.join(out, f"clocks_{corner}.log"), options.timeout, env, error_lines=True)
    if not os.path.exists(path):
        raise Failure(f"OpenROAD wrote no clock arrivals for the {corner} corner")
    registers = []
    with open(path) as handle:
        for line in handle:
            found = re.fullmatch(r"(capture|launch|both) (-?[\d.e+-]+) (-?[\d.e+-]+) (\S+)", line.strip())
            if not found:
                raise Failure(f"unparsed line in {path}: {line.strip()}")
            registers.append((found.group(1), float(found.group(2)), float(found.group(3)), found.group(4)))
    roles = set()
    for role, *_ in registers:
        roles |= {"capture", "launch"} if role == "both" else {role}
    if roles != {"capture", "launch"}:
        raise Failure(f"no {' or '.join(sorted({'capture', 'launch'} - roles))} registers at the {corner} corner")
    # Late arrivals at the slow corner, early ones at the fast corner
    arrivals = [late if corner == "slow" else early for _, late, early, _ in registers]
    return {"registers": len(registers), "insertion_min_ns": round(min(arrivals), 4),
            "insertion_mean_ns": round(sum(arrivals) / len(arrivals), 4),
            "insertion_max_ns": round(max(arrivals), 4), "skew_ns": round(max(arrivals) - min(arrivals), 4),
            "arrival": "late" if corner == "slow" else "early", "seconds": round(seconds, 1)}


def spare_findings(start, final):
    """Spares against the plan and against the floorplan: (passed, detail, figures)"""
    problems = []
    counts = {}
    for cell in final["cells"]:
        counts[cell["master"]] = counts.get(cell["master"], 0) + 1
    for master, each in SPARE_GROUP.items():
        if counts.get(master, 0) != each * SPARE_GROUPS:
            problems.append(f"{counts.get(master, 0)} {master} against {each * SPARE_GROUPS} planned")
    for master in sorted(set(counts) - set(SPARE_GROUP)):
        problems.append(f"{counts[master]} {master} outside the plan")
    if final["groups"] != SPARE_GROUPS:
        problems.append(f"{final['groups']} groups against {SPARE_GROUPS}")

    open_inputs = []
    driven = []
    for cell in final["cells"]:
        if cell["master"] == SPARE_TIE:
            continue
        group = spare_group(cell["name"])
        for pin, driver in cell["inputs"].items():
            if (driver is None or driver[1] != SPARE_TIE or not is_spare(driver[0])
                    or spare_group(driver[0]) != group):
                open_inputs.append(f"{cell['name']}/{pin}")
        if cell["output_loads"]:
            driven.append(cell["name"])
    if open_inputs:
        problems.append(f"{len(open_inputs)} inputs not tied in their group, first {open_inputs[0]}")
    if driven:
        problems.append(f"{len(driven)} spares drive a load, first {driven[0]}")

    placed = {cell["name"]: cell for cell in start["cells"]}
    changed = []
    for cell in final["cells"]:
        first = placed.pop(cell["name"], None)
        if first is None or any(first[key] != cell[key] for key in ("master", "location_um", "orient")):
            changed.append(cell["name"])
        elif cell["status"] not in FIXED_STATUS:
            changed.append(f"{cell['name']} ({cell['status']})")
    if placed:
        problems.append(f"{len(placed)} spares of the floorplan are gone, first {sorted(placed)[0]}")
    if changed:
        problems.append(f"{len(changed)} spares moved, resized or no longer fixed, first {changed[0]}")
    if final["farthest_um"] > SPARE_DISTANCE_UM:
        problems.append(f"a site at {final['farthest_site_um']} is {final['farthest_um']} um from its nearest group")

    figures = {"groups": final["groups"], "cells": len(final["cells"]), "by_master": counts,
               "farthest_um": final["farthest_um"], "farthest_site_um": final["farthest_site_um"]}
    detail = (f"{len(final['cells'])} cells in {final['groups']} groups, every input tied, none moved since "
              f"the floorplan, every site within {final['farthest_um']:.0f} um of a group "
              f"(plan {SPARE_GROUPS} groups, {SPARE_DISTANCE_UM:.0f} um)")
    if problems:
        detail = "; ".join(problems[:4])
    return not problems, detail, figures


class Report:
    def __init__(self):
        self.items = {}
        self.lines = []

    def item(self, name, passed, detail, figures=None):
        self.items[name] = {"pass": passed, "detail": detail, "figures": figures or {}}
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")

    def guard(self, name, function):
        try:
            function()
        except Failure as failure:
            self.item(name, False, str(failure))
        except (KeyError, TypeError, ValueError) as error:
            self.item(name, False, f"unreadable facts ({type(error).__name__}: {error})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed or routed database")
    parser.add_argument("--floorplan", help="floorplan database (default: 2_floorplan.odb beside --odb)")
    parser.add_argument("--rules", required=True, help="figures of scripts/gen_rules.py")
    parser.add_argument("--sdc", help="constraints of the database (default: the .sdc beside --odb)")
    parser.add_argument("--out", required=True, help="folder for the JSON and text report")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "ihp-sg13g2"))
    parser.add_argument("--clock-ports", default=CLOCK_PORTS)
    parser.add_argument("--capture-ports", default=CAPTURE_PORTS)
    parser.add_argument("--launch-ports", default=LAUNCH_PORTS)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool")
    options = parser.parse_args()

    started = time.time()
    directory = os.path.dirname(os.path.abspath(options.odb))
    options.floorplan = options.floorplan or os.path.join(directory, "2_floorplan.odb")
    options.sdc = options.sdc or re.sub(r"\.odb$", ".sdc", os.path.abspath(options.odb))
    os.makedirs(options.out, exist_ok=True)
    report = Report()
    results = {"odb": os.path.abspath(options.odb), "floorplan": os.path.abspath(options.floorplan)}

    try:
        for path in (options.odb, options.floorplan, options.rules, LAYOUT):
            if not os.path.exists(path):
                raise Failure(f"missing {path}")
        with open(options.rules) as handle:
            rules = json.load(handle)
        for key in ("padded_masters", "padded_cells", "band_share_pct", "band_count", "band_tracks_total",
                    "band_tracks_reserved", "band_layer", "band_rectangles_y_um"):
            section(rules, key)
        start, start_seconds = layout_facts(options.floorplan, options.rules, options.out, "start", options)
        facts, layout_seconds = layout_facts(options.odb, options.rules, options.out, "layout", options)
        results["layout_seconds"] = round(start_seconds + layout_seconds, 1)
    except (Failure, ValueError) as failure:
        text = f"FAIL measure_targets: {failure}\n"
        print(text, end="")
        with open(os.path.join(options.out, "measure_targets.txt"), "w") as handle:
            handle.write(text)
        sys.exit(1)

    routing = facts.get("routing", {})
    routed = routing.get("routed_nets", 0) > 0

    # Starting utilization
    def starting_utilization():
        value = section(start, "utilization", "utilization_pct")
        low, high = UTILIZATION_BAND_PCT
        report.item("starting_utilization", low <= value <= high,
                    f"{value:.1f}% of the core in cells and macros at the floorplan "
                    f"(target {STARTING_UTILIZATION_PCT:.0f}%, {low:.0f} to {high:.0f} accepted)",
                    {"utilization_pct": round(value, 2), **section(start, "utilization")})

    # Clock trunk layers
    def clock_trunk_share():
        trunk = section(facts, "trunk")
        lengths = section(trunk, "trunk_length_um")
        total = sum(lengths.values())
        upper = sum(lengths.get(layer, 0.0) for layer in TRUNK_LAYERS)
        figures = {"trunk_nets": trunk["trunk_nets"], "leaf_nets": trunk["leaf_nets"],
                   "trunk_length_um": {layer: round(value, 1) for layer, value in lengths.items()},
                   "trunk_low_layers": section(trunk, "trunk_low_layers")}
        if not routed:
            report.item("clock_trunk_share", False,
                        f"no routed database ({trunk['trunk_nets']} trunk nets, none routed)", figures)
            return
        if trunk["trunk_nets"] == 0 or total == 0:
            report.item("clock_trunk_share", False, "no clock trunk found above the leaf nets", figures)
            return
        if trunk["unrouted_trunk_nets"]:
            report.item("clock_trunk_share", False,
                        f"{len(trunk['unrouted_trunk_nets'])} trunk nets have no wire, "
                        f"first {trunk['unrouted_trunk_nets'][0]}", figures)
            return
        share = 100.0 * upper / total
        figures["share_pct"] = round(share, 2)
        report.item("clock_trunk_share", share >= TRUNK_SHARE_PCT,
                    f"{share:.1f}% of {total:.0f} um of trunk wire on {' and '.join(TRUNK_LAYERS)} "
                    f"over {trunk['trunk_nets']} trunk nets (at least {TRUNK_SHARE_PCT:.0f}%)", figures)

    # Padding
    def padding_violations():
        padding = section(facts, "padding")
        if padding["site_um"] is None:
            report.item("padding_violations", False, "the database has no rows")
            return
        if padding["unplaced_cells"]:
            report.item("padding_violations", False, f"{padding['unplaced_cells']} cells are not placed")
            return
        unruled = sorted(set(padding["padded_masters_in_design"]) - set(rules["padded_cells"]))
        figures = {"violations": padding["violations"], "padded_cells": padding["padded_cells"],
                   "examples": padding["examples"]}
        if unruled:
            report.item("padding_violations", False,
                        f"masters with six or more signal pins but no padding rule: {', '.join(unruled)}", figures)
            return
        report.item("padding_violations", padding["violations"] == 0,
                    f"{padding['violations']} neighbours closer than one site to {padding['padded_cells']} "
                    f"padded cells (target zero)", figures)

    # Reserved Metal5 tracks
    def reserved_track_shapes():
        reserved = section(facts, "reserved")
        shapes = section(reserved, "shapes")
        figures = {"shapes": shapes, "total": reserved["total"], "examined": reserved["examined"],
                   "examples": reserved["examples"]}
        kinds = ", ".join(f"{count} {kind}" for kind, count in shapes.items() if count) or "none"
        if not routed:
            report.item("reserved_track_shapes", False,
                        f"no routed database (grid, obstructions, macros and ports alone: {reserved['total']} "
                        f"shapes in the {reserved['bands']} bands)", figures)
            return
        report.item("reserved_track_shapes", reserved["total"] == 0,
                    f"{reserved['total']} shapes inside the {reserved['bands']} reserved "
                    f"{rules['band_layer']} bands ({kinds}; target zero)", figures)

    # Clock arrival at the port registers
    def port_clock_skew():
        trunk = section(facts, "trunk")
        if not routed and trunk["trunk_nets"] == 0:
            report.item("port_clock_skew", False, "no routed database and no clock tree")
            return
        macros = sorted(section(facts, "masters", "blocks"))
        parasitics = "extracted" if routed else "estimated"
        # The platform's extraction rules have one corner, so both corners use nominal RC
        figures = {"parasitics": parasitics, "rc": "nominal"}
        for corner in CORNERS:
            figures[corner] = clock_arrivals(corner, parasitics, macros, options.out, options)
        detail = "; ".join(f"{corner} {value['registers']} registers, insertion {value['insertion_min_ns']:.3f} "
                           f"to {value['insertion_max_ns']:.3f} ns (mean {value['insertion_mean_ns']:.3f}), "
                           f"skew {value['skew_ns'] * 1000:.0f} ps"
                           for corner, value in ((c, figures[c]) for c in CORNERS))
        if not routed:
            report.item("port_clock_skew", False, f"no routed database (estimate after the tree: {detail})", figures)
            return
        report.item("port_clock_skew", True, detail, figures)

    # Spare cells
    def spare_cells():
        passed, detail, figures = spare_findings(section(start, "spares"), section(facts, "spares"))
        report.item("spare_cells", passed, detail, figures)

    # Rule script figures
    def rule_figures():
        share = rules["band_share_pct"]
        figures = {key: rules[key] for key in ("padded_masters", "padded_cells", "band_share_pct", "band_count",
                                               "band_tracks_total", "band_tracks_reserved")}
        consistent = rules["padded_masters"] == len(rules["padded_cells"])
        report.item("rule_figures", share >= RESERVED_SHARE_PCT and consistent,
                    f"{rules['padded_masters']} padded masters, {rules['band_tracks_reserved']} of "
                    f"{rules['band_tracks_total']} {rules['band_layer']} tracks reserved ({share}%) "
                    f"in {rules['band_count']} bands", figures)

    for name, function in (("starting_utilization", starting_utilization), ("clock_trunk_share", clock_trunk_share),
                           ("padding_violations", padding_violations),
                           ("reserved_track_shapes", reserved_track_shapes), ("port_clock_skew", port_clock_skew),
                           ("spare_cells", spare_cells),
                           ("rule_figures", rule_figures)):
        report.guard(name, function)

    failed = [name for name, item in report.items.items() if not item["pass"]]
    results.update({"routed": routed, "routing": routing, "items": report.items,
                    "seconds": round(time.time() - started, 1)})
    with open(os.path.join(options.out, "measure_targets.json"), "w") as handle:
        json.dump(results, handle, indent=2)
        handle.write("\n")
    verdict = (f"PASS measure_targets: {len(report.items)} items" if not failed else
               f"FAIL measure_targets: {len(failed)} of {len(report.items)} items ({', '.join(failed)})")
    text = "\n".join([f"database {options.odb} ({'routed' if routed else 'not routed'})"] + report.lines +
                     [f"{verdict} ({time.time() - started:.0f} s)"]) + "\n"
    print(text, end="")
    with open(os.path.join(options.out, "measure_targets.txt"), "w") as handle:
        handle.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
