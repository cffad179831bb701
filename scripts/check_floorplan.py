#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py
# Placed design against the floorplan and scan targets
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

from spare_names import is_spare

NORTH = ["u_ibuf", "u_ctx0", "u_ctx1", "u_mbuf", "u_obuf"]
SOUTH = ["u_nbr0", "u_nbr1", "u_nbr2"]
MINIMUM_CHANNEL_UM = 40.0
KEEPOUT_UM = 10.0
STARTING_UTILIZATION_PCT = (49.0, 55.0)
PLACED_UTILIZATION_PCT = 70.0
CHAINS = 8
LINK_CHAIN = 7

# Facts are read in one OpenROAD session and handed over as JSON
DUMP_TCL = r"""
read_db @ODB@
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::scale}] }
proc box {b} { return "\[[um [$b xMin]], [um [$b yMin]], [um [$b xMax]], [um [$b yMax]]\]" }
proc str {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }
set out [open @JSON@ w]
puts $out "\{"
puts $out "\"die\": [box [$block getDieArea]], \"core\": [box [$block getCoreArea]],"

set items {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : ([$master isFiller] ? "fill" : "cell")}]
  set terms {}
  if {[$master findMTerm SCD] ne "NULL"} {
    foreach pin {SCD SCE Q CLK D} {
      set net [[$inst findITerm $pin] getNet]
      lappend terms "[str $pin]: [expr {$net eq "NULL" ? "null" : [str [$net getName]]}]"
    }
  }
  lappend items "\{\"name\": [str [$inst getName]], \"master\": [str [$master getName]], \"kind\": \"$kind\", \"box\": [box [$inst getBBox]], \"orient\": \"[$inst getOrient]\", \"status\": \"[$inst getPlacementStatus]\", \"pins\": \{[join $terms {, }]\}\}"
}
puts $out "\"instances\": \[[join $items ",\n"]\],"

set items {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach b [$bpin getBoxes] {
      lappend shapes "\{\"layer\": [str [[$b getTechLayer] getName]], \"box\": [box $b]\}"
    }
  }
  set net [$bterm getNet]
  lappend items "\{\"name\": [str [$bterm getName]], \"net\": [expr {$net eq "NULL" ? "null" : [str [$net getName]]}], \"shapes\": \[[join $shapes {, }]\]\}"
}
puts $out "\"ports\": \[[join $items ",\n"]\],"

# Drivers of every net, to follow scan chains through buffers
set items {}
foreach net [$block getNets] {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set input ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
          set input [[$candidate getNet] getName]
        }
      }
      lappend drivers "\{\"inst\": [str [$inst getName]], \"master\": [str [[$inst getMaster] getName]], \"pin\": [str [[$iterm getMTerm] getName]], \"input\": [str $input]\}"
    }
  }
  set ports {}
  foreach bterm [$net getBTerms] { lappend ports [str [$bterm getName]] }
  lappend items "[str [$net getName]]: \{\"drivers\": \[[join $drivers {, }]\], \"ports\": \[[join $ports {, }]\]\}"
}
puts $out "\"nets\": \{[join $items ",\n"]\},"

set items {}
foreach blockage [$block getBlockages] {
  lappend items "\{\"box\": [box [$blockage getBBox]], \"soft\": [expr {[$blockage isSoft] ? "true" : "false"}]\}"
}
puts $out "\"blockages\": \[[join $items ", "]\],"

set items {}
foreach obstruction [$block getObstructions] {
  set b [$obstruction getBBox]
  lappend items "\{\"layer\": [str [[$b getTechLayer] getName]], \"box\": [box $b]\}"
}
puts $out "\"obstructions\": \[[join $items ", "]\],"

set tech [ord::get_db_tech]
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set names {}
foreach level [list $min_layer $max_layer [$block getMinLayerForClock] [$block getMaxLayerForClock]] {
  set layer [$tech findRoutingLayer $level]
  lappend names [expr {$layer eq "NULL" ? "null" : [str [$layer getName]]}]
}
puts $out "\"routing_layers\": \[[join $names ", "]\],"

set grid {}
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net} message]
  lappend grid "[str $net]: [expr {$failed ? [str $message] : "null"}]"
}
puts $out "\"grid\": \{[join $grid ", "]\},"
set failed [catch {check_placement -verbose} message]
puts $out "\"placement\": [expr {$failed ? [str $message] : "null"}]"
puts $out "\}"
close $out
"""


class Checker:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def check(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")
        if not passed:
            self.failures += 1


def config_value(config, name):
    with open(config) as handle:
        for line in handle:
            found = re.match(rf"\s*export\s+{name}\s*=\s*(.*)", line)
            if found:
                return found.group(1).strip()
    return None


def component(name, wanted):
    return wanted in re.split(r"[./]", name.replace("\\", ""))


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def inside(inner, outer, slack=0.01):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def edge_of(box, die):
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distances = {"west": centre_x - die[0], "east": die[2] - centre_x,
                 "south": centre_y - die[1], "north": die[3] - centre_y}
    return min(distances, key=distances.get)


def dump(odb, scratch):
    json_path = os.path.join(scratch, "facts.json")
    tcl_path = os.path.join(scratch, "dump.tcl")
    with open(tcl_path, "w") as handle:
        handle.write(DUMP_TCL.replace("@ODB@", odb).replace("@JSON@", json_path))
    result = subprocess.run(["openroad", "-no_init", "-exit", tcl_path], capture_output=True,
                            text=True, timeout=1800)
    if result.returncode != 0 or not os.path.exists(json_path):
        sys.exit(f"check_floorplan: OpenROAD failed on {odb}\n{result.stdout[-3000:]}{result.stderr[-3000:]}")
    with open(json_path) as handle:
        return json.load(handle)


def check_macros(facts, checker):
    core = facts["core"]
    macros = [inst for inst in facts["instances"] if inst["kind"] == "macro"]
    checker.check("macro count", len(macros) == len(NORTH) + len(SOUTH), f"{len(macros)} macros")
    placed = {}
    for name in NORTH + SOUTH:
        found = [inst for inst in macros if component(inst["name"], name)]
        if len(found) != 1:
            checker.check(f"macro {name}", False, f"{len(found)} instances match")
            continue
        placed[name] = found[0]

    for row, orient, edge in ((NORTH, "R0", 3), (SOUTH, "MX", 1)):
        previous = None
        for name in row:
            if name not in placed:
                continue
            inst = placed[name]
            box = inst["box"]
            flush = abs(box[edge] - core[edge]) < 0.01
            checker.check(f"macro {name}", inst["orient"] == orient and flush
                          and inst["status"] in ("FIRM", "LOCKED", "COVER")
                          and inside(box, core),
                          f"{inst['orient']} {inst['status']} at {box[0]:.2f} {box[1]:.2f}, "
                          f"{'flush with' if flush else 'off'} the core edge")
            if previous is not None:
                channel = box[0] - previous["box"][2]
                checker.check(f"channel before {name}", channel >= MINIMUM_CHANNEL_UM, f"{channel:.1f} um")
            previous = inst

    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlaps(first["box"], second["box"]):
                checker.check("macro overlap", False, f"{first['name']} and {second['name']}")
    return placed


def check_keepouts(facts, placed, checker):
    blockages = [item["box"] for item in facts["blockages"] if not item["soft"]]
    cells = [inst for inst in facts["instances"] if inst["kind"] == "cell"]
    for name, inst in placed.items():
        box = inst["box"]
        ring = [max(box[0] - KEEPOUT_UM, facts["core"][0]), max(box[1] - KEEPOUT_UM, facts["core"][1]),
                min(box[2] + KEEPOUT_UM, facts["core"][2]), min(box[3] + KEEPOUT_UM, facts["core"][3])]
        covered = any(inside(ring, blockage) for blockage in blockages)
        intruders = [cell["name"] for cell in cells if overlaps(cell["box"], ring)]
        checker.check(f"keep-out {name}", covered and not intruders,
                      f"{'blocked' if covered else 'no blockage'}, {len(intruders)} cells inside {KEEPOUT_UM} um")


def check_pins(facts, placed, checker):
    die = facts["die"]
    ports = {port["name"]: port for port in facts["ports"]}
    south_channel = None
    if "u_nbr1" in placed and "u_nbr2" in placed:
        south_channel = (placed["u_nbr1"]["box"][2], placed["u_nbr2"]["box"][0])
    east_of_nbr2 = placed["u_nbr2"]["box"][2] if "u_nbr2" in placed else None

    groups = [
        ("input link", lambda name: name.startswith("in_"), "west", {"Metal3"}, None),
        ("output link", lambda name: name.startswith("out_"), "east", {"Metal3"}, None),
        ("clocks and resets", lambda name: name in ("core_clk", "link_clk", "core_rst_n", "link_rst_n"),
         "south", {"Metal2", "Metal4"}, south_channel),
        ("test pins", lambda name: name.startswith("scan_"), "south", {"Metal2", "Metal4"},
         (east_of_nbr2, die[2]) if east_of_nbr2 is not None else None),
    ]
    for label, member, edge, layers, span in groups:
        names = [name for name in ports if member(name)]
        wrong = []
        for name in names:
            shapes = ports[name]["shapes"]
            if not shapes:
                wrong.append(f"{name} unplaced")
                continue
            for shape in shapes:
                x = (shape["box"][0] + shape["box"][2]) / 2
                if edge_of(shape["box"], die) != edge or shape["layer"] not in layers:
                    wrong.append(f"{name} {shape['layer']} {edge_of(shape['box'], die)}")
                elif span is not None and not span[0] <= x <= span[1]:
                    wrong.append(f"{name} at x {x:.1f}")
        checker.check(f"pins {label}", names and not wrong,
                      f"{len(names)} pins" + (", " + ", ".join(wrong[:4]) if wrong else ""))
    unplaced = [name for name, port in ports.items() if not port["shapes"]]
    checker.check("pins placed", not unplaced, f"{len(ports)} ports, {len(unplaced)} unplaced")


def utilization(facts):
    cells = [inst for inst in facts["instances"] if inst["kind"] != "fill"]
    return 100.0 * sum(area(inst["box"]) for inst in cells) / area(facts["core"])


def check_utilization(start, facts, checker):
    first = utilization(start)
    checker.check("starting utilization", STARTING_UTILIZATION_PCT[0] <= first <= STARTING_UTILIZATION_PCT[1],
                  f"{first:.1f}% of the core (cells and macros) at the floorplan, target 52%")
    placed = utilization(facts)
    checker.check("placed utilization", placed <= PLACED_UTILIZATION_PCT,
                  f"{placed:.1f}% after placement and repair, at most {PLACED_UTILIZATION_PCT:.0f}%")


def check_rules(facts, rules, config, checker):
    expected = [tuple(band) for band in rules["band_rectangles_y_um"]]
    drawn = sorted((round(item["box"][1], 3), round(item["box"][3], 3))
                   for item in facts["obstructions"] if item["layer"] == rules["band_layer"])
    checker.check("reserved bands", drawn == sorted(expected) and rules["band_share_pct"] >= 25.0,
                  f"{len(drawn)} {rules['band_layer']} blockages, {rules['band_share_pct']}% of tracks")
    layers = facts["routing_layers"]
    signal = config_value(config, "MAX_ROUTING_LAYER")
    checker.check("routing layers", layers[1] == "Metal5" and signal == "Metal5"
                  and layers[2:] == ["Metal4", "Metal5"],
                  f"signals {layers[0]}-{layers[1]}, clocks {layers[2]}-{layers[3]}")

    padded = set(rules["padded_cells"])
    rows = {}
    for inst in facts["instances"]:
        if inst["kind"] == "cell":
            rows.setdefault(round(inst["box"][1], 3), []).append(inst)
    violations = 0
    site = 0.48
    for row in rows.values():
        row.sort(key=lambda inst: inst["box"][0])
        for left, right in zip(row, row[1:]):
            gap = right["box"][0] - left["box"][2]
            if (left["master"] in padded or right["master"] in padded) and gap < site - 0.001:
                violations += 1
    count = sum(1 for inst in facts["instances"] if inst["master"] in padded)
    checker.check("padding", violations == 0, f"{count} padded cells, {violations} without a free site")


def check_chains(facts, checker):
    nets = facts["nets"]
    # spare flip-flops join no chain
    flops = {inst["name"]: inst for inst in facts["instances"]
             if "SCD" in inst["pins"] and not is_spare(inst["name"])}
    by_q = {}
    for inst in flops.values():
        by_q.setdefault(inst["pins"]["Q"], []).append(inst)
    by_scd = {}
    for inst in flops.values():
        by_scd.setdefault(inst["pins"]["SCD"], []).append(inst)

    def through_buffers(net, forward):
        # follow plain buffers that the resizer put on a chain
        for _ in range(256):
            if net is None:
                return None
            if forward:
                return net
            drivers = nets.get(net, {}).get("drivers", [])
            if len(drivers) == 1 and re.match(r"sg13g2_(buf|dlygate)", drivers[0]["master"]):
                net = drivers[0]["input"]
            else:
                return net
        return net

    def clock_of(inst):
        net = inst["pins"]["CLK"]
        for _ in range(256):
            entry = nets.get(net, {})
            if entry.get("ports"):
                return entry["ports"][0]
            drivers = entry.get("drivers", [])
            if len(drivers) != 1:
                return None
            net = drivers[0]["input"]
        return None

    enable = [port for port in facts["ports"] if port["name"] == "scan_en"]
    enable_net = enable[0]["net"] if enable else None
    members = set()
    problems = []
    for chain in range(CHAINS):
        out = [port for port in facts["ports"] if port["name"] == f"scan_out[{chain}]"]
        if not out or out[0]["net"] is None:
            problems.append(f"chain {chain} has no output port")
            continue
        net = through_buffers(out[0]["net"], False)
        order = []
        while True:
            drivers = [inst for inst in by_q.get(net, [])]
            if len(drivers) != 1:
                break
            inst = drivers[0]
            if inst["name"] in members:
                problems.append(f"chain {chain} loops at {inst['name']}")
                break
            order.append(inst)
            members.add(inst["name"])
            net = through_buffers(inst["pins"]["SCD"], False)
        start = nets.get(net, {}).get("ports", [])
        if start != [f"scan_in[{chain}]"]:
            problems.append(f"chain {chain} starts at {start or net}")
        clocks = {clock_of(inst) for inst in order}
        wanted = {"link_clk"} if chain == LINK_CHAIN else {"core_clk"}
        if clocks != wanted:
            problems.append(f"chain {chain} is clocked by {sorted(str(c) for c in clocks)}")
        checker.check(f"chain {chain}", bool(order), f"{len(order)} registers")
    free = [name for name in flops if name not in members]
    loose = [inst["name"] for inst in flops.values()
             if through_buffers(inst["pins"]["SCE"], False) not in (enable_net, None)
             and not nets.get(through_buffers(inst["pins"]["SCE"], False), {}).get("ports")]
    checker.check("chains", not problems and not free,
                  f"{len(members)} of {len(flops)} scan registers in {CHAINS} chains"
                  + ("; " + "; ".join(problems[:4]) if problems else "")
                  + (f"; {len(free)} outside every chain" if free else ""))
    checker.check("scan enable", not loose, f"{len(loose)} scan registers off scan_en")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--floorplan", required=True, help="database of the floorplan, for the starting utilization")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--report")
    options = parser.parse_args()

    for path in (options.odb, options.floorplan, options.rules, options.config):
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: missing {path}")
    with open(options.rules) as handle:
        rules = json.load(handle)
    with tempfile.TemporaryDirectory() as scratch:
        facts = dump(os.path.abspath(options.odb), scratch)
        start = dump(os.path.abspath(options.floorplan), scratch)

    checker = Checker()
    placed = check_macros(facts, checker)
    check_keepouts(facts, placed, checker)
    check_pins(facts, placed, checker)
    check_utilization(start, facts, checker)
    check_rules(facts, rules, options.config, checker)
    check_chains(facts, checker)
    for net, message in facts["grid"].items():
        checker.check(f"supply {net}", message is None, message or "connected")
    checker.check("legal placement", facts["placement"] is None, facts["placement"] or "clean")

    text = "\n".join(checker.lines) + f"\n{len(checker.lines) - checker.failures} passed, {checker.failures} failed\n"
    print(text, end="")
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text)
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
