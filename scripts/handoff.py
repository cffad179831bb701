#!/usr/bin/env python3
# =============================================================================
# handoff.py
# Hand-off views of the final database and their read-back
# =============================================================================

import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import sys
import time
import tomllib

from measure_targets import CAPTURE_PORTS, LAUNCH_PORTS
from spare_names import is_spare, spare_group
from tool_run import Failure, run

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
TOP_NETLIST = os.path.join(ROOT, "tests", "cases", "handoff_top.v")
DESIGN = "hibbing_etr"

# A model slack more than this above the block's own is a read-back failure,
# since the chip would then pass a path that the block fails
OPTIMISM_NS = 0.020
# The timing model turns the reset bound into a setup arc on the clock, and the
# block-wide worst paths are internal, so neither compares with a port check
NOT_COMPARED = {"resets": "bounded by set_max_delay in the block, a setup arc in the model",
                "all": "worst internal path of the block"}
# Sign-off and the read-back of netlist, SPEF and SDC must agree this closely
SIGNOFF_NS = 0.005


# -----------------------------------------------------------------------------
# Configuration and corners
# -----------------------------------------------------------------------------
def read_config(path):
    modes, macros, routing = [], [], {}
    pending = [path]
    while pending:
        name = pending.pop(0)
        with open(os.path.join(ROOT, name), "rb") as handle:
            config = tomllib.load(handle)
        include = config.get("include", [])
        pending += [include] if isinstance(include, str) else include
        modes += [(mode["name"], mode["sdc"]) for mode in config.get("mode", [])]
        macros += [macro["name"] for macro in config.get("macro", [])]
        routing.update(config.get("routing", {}))
    if not modes or "top_supply_layer" not in routing:
        raise Failure(f"no [[mode]] or no routing.top_supply_layer in {path} and its includes")
    return modes, macros, routing["top_supply_layer"]


def read_corners(parasitics):
    report = os.path.join(parasitics, "report.json")
    if not os.path.exists(report):
        raise Failure(f"no sign-off report in {parasitics}")
    with open(report) as handle:
        check = json.load(handle)["checks"].get("parasitics")
    if check is None or check["status"] != "pass":
        raise Failure(f"the parasitics check in {report} did not pass")
    corners = [item["name"] for item in check["items"]]
    for corner in corners:
        if not os.path.exists(os.path.join(parasitics, "parasitics", f"{corner}.spef")):
            raise Failure(f"no SPEF for corner {corner} in {parasitics}")
    return corners


def corner_libraries(corner, macros, options):
    libraries = [os.path.join(options.cell_lib, f"sg13g2_stdcell_{corner}.lib")]
    supply = "_".join(corner.split("_")[:2])
    for macro in macros:
        found = glob.glob(os.path.join(options.sram_kit, "lib", f"{macro}_{supply}_*.lib"))
        if len(found) != 1:
            raise Failure(f"{len(found)} Liberty files of {macro} for corner {corner}")
        libraries += found
    for path in libraries:
        if not os.path.exists(path):
            raise Failure(f"missing {path}")
    return libraries


# -----------------------------------------------------------------------------
# Tool sessions
# -----------------------------------------------------------------------------
class Session:
    def __init__(self, work, threads, timeout):
        self.work = work
        self.threads = str(threads)
        self.timeout = timeout
        self.lines = []

    def run(self, tool, script, name, env):
        environment = dict(os.environ, **env)
        if tool == "openroad":
            command = ["openroad", "-no_init", "-exit", "-threads", self.threads, script]
        elif tool == "sta":
            command = ["sta", "-no_init", "-no_splash", "-threads", self.threads, "-exit", script]
        else:
            command = tool + [script]
        log = os.path.join(self.work, f"{name}.log")
        output, seconds = run(command, log, self.timeout, environment, error_lines=True)
        warnings = [line for line in output.splitlines() if re.search(r"not found|unknown|ignored", line, re.I)]
        if warnings:
            raise Failure(f"{name}: {warnings[0].strip()} (see {log})")
        self.lines.append(f"{name:32s} {seconds:7.1f} s")
        return output


def read_table(path):
    if not os.path.exists(path):
        raise Failure(f"missing {path}")
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def slack(value):
    return None if value == "none" else float(value)


# -----------------------------------------------------------------------------
# Constraints as the chip reads them
# -----------------------------------------------------------------------------
def resolved_sdc(path, mode, sources):
    with open(path) as handle:
        text = handle.read()
    if "source " in text or "env(" in text:
        raise Failure(f"{path} still sources a file or reads the environment")
    banner = "# " + "=" * 77
    header = [banner, f"# {os.path.basename(path)}",
              f"# Mode {mode} resolved on the final database, generated", banner, "",
              f"# Written by write_sdc from {', '.join(sources)} by scripts/handoff.py,",
              "# with every corner loaded. The reasons for each exception and case",
              "# analysis are given there.", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(header) + "\n" + text)
    clocks = dict(re.findall(r"create_clock -name (\S+) -period [\d.]+ \[get_ports \{(\S+)\}\]", text))
    periods = dict(re.findall(r"create_clock -name (\S+) -period ([\d.]+)", text))
    references = {}
    for clock, pin in re.findall(r"-clock \[get_clocks \{(\S+)\}\].*?-reference_pin \[get_pins \{([^}]+)\}\]", text):
        references.setdefault(clock, set()).add(pin)
    for clock, pins in references.items():
        if len(pins) != 1:
            raise Failure(f"{path}: budgets of {clock} count from {len(pins)} registers")
    cases = re.findall(r"set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", text)
    bounded = set()
    for body in re.findall(r"set_max_delay -ignore_clock_latency\\\s+-from (\[list.*?\]\]|\[get_ports[^\]]*\])", text, re.S):
        bounded.update(re.findall(r"get_ports \{(\S+)\}", body))
    return {"clocks": clocks, "periods": periods, "cases": cases, "bounded": bounded,
            "references": {clock: pins.pop() for clock, pins in references.items()}}


def derived_sdc(sources, out, drop):
    dropped = 0
    with open(out, "w") as handle:
        for source in sources:
            with open(os.path.join(ROOT, source)) as text:
                for line in text:
                    if line.startswith(drop):
                        dropped += 1
                        continue
                    handle.write(line)
    if dropped == 0:
        raise Failure(f"no {drop} in {', '.join(sources)}")
    return out


# -----------------------------------------------------------------------------
# Timing model with the block's variation
# -----------------------------------------------------------------------------
def driver_probe(sdc, raw, netlist, constraints):
    """Writes a netlist in which each driven input of the model drives only
    an output port loaded with the model pin's capacitance."""
    with open(sdc) as handle:
        drivers = re.findall(r"^set_driving_cell (.+) \[get_ports \{([^}]+)\}\]$", handle.read(), re.M)
    with open(raw) as handle:
        capacitances = dict(re.findall(r'pin\("([^"]+)"\) \{\s*direction : input;\s*(?:clock : true;\s*)?'
                                       r"capacitance : ([\d.]+);", handle.read()))
    ports = []
    lines = ["create_clock -name probe -period 100", "set_input_delay 0 -clock probe [all_inputs]",
             "set_output_delay 0 -clock probe [all_outputs]"]
    for options, names in drivers:
        for name in names.split():
            if name not in capacitances:
                raise Failure(f"{raw} has no input pin {name} with a capacitance")
            index = len(ports)
            ports.append(name)
            lines.append(f"set_driving_cell {options} [get_ports input_{index}]")
            lines.append(f"set_load {capacitances[name]} [get_ports output_{index}]")
    if not ports:
        raise Failure(f"no set_driving_cell in {sdc}")
    names = [f"input_{index}" for index in range(len(ports))] + [f"output_{index}" for index in range(len(ports))]
    verilog = [f"module handoff_drivers ({', '.join(names)});"]
    verilog += [f"  input input_{index};" for index in range(len(ports))]
    verilog += [f"  output output_{index};" for index in range(len(ports))]
    verilog += [f"  assign output_{index} = input_{index};" for index in range(len(ports))]
    verilog.append("endmodule")
    with open(netlist, "w") as handle:
        handle.write("\n".join(verilog) + "\n")
    with open(constraints, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return ports


def adjust_model(raw, out, pads, drivers):
    """Takes the delay of each driver into its pin off the model's arcs,
    since the chip times that driver itself, and adds each input's setup and
    hold pad, since write_timing_model writes nominal arcs whatever the
    derates."""
    with open(raw) as handle:
        text = handle.read()
    adjusted = set()

    def pin_block(match):
        name = match.group(1)
        own_rise, own_fall = drivers.get(name, (0.0, 0.0))
        pad = pads.get(name, {"setup": 0.0, "hold": 0.0})

        def arc(found):
            kind = re.search(r"timing_type : (\w+);", found.group(0)).group(1)
            related = re.search(r'related_pin : "([^"]+)";', found.group(0))
            clock = drivers.get(related.group(1), (0.0, 0.0))[0] if related else 0.0
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                offsets = {"cell_rise": -own_rise, "cell_fall": -own_fall}
            elif kind == "setup_rising":
                offsets = {"rise_constraint": pad["setup"] + clock - own_rise,
                           "fall_constraint": pad["setup"] + clock - own_fall}
            elif kind == "hold_rising":
                offsets = {"rise_constraint": pad["hold"] - clock + own_rise,
                           "fall_constraint": pad["hold"] - clock + own_fall}
            elif kind == "rising_edge":
                offsets = {"cell_rise": -clock, "cell_fall": -clock}
            else:
                raise Failure(f"{raw}: {name} has a {kind} arc, which the adjustment does not cover")
            adjusted.add(name)

            def table(group):
                offset = offsets.get(group.group(1), 0.0)
                if offset == 0.0:
                    return group.group(0)
                values = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + offset:.5f}",
                                group.group(3))
                return f"{group.group(1)}{group.group(2)}values({values})"

            return re.sub(r"(\w+)(\(\w+\) \{[^{}]*?)values\(([^)]*)\)", table, found.group(0))

        body = re.sub(r"timing\(\) \{.*?\n      \}", arc, match.group(2), flags=re.S)
        return f'pin("{name}") {{{body}'

    text = re.sub(r'pin\("([^"]+)"\) \{(.*?\n    \})', pin_block, text, flags=re.S)
    with open(out, "w") as handle:
        handle.write(text)
    return adjusted


# -----------------------------------------------------------------------------
# Scan description
# -----------------------------------------------------------------------------
def netlist_instances(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if master != "module":
            instances[name.lstrip("\\")] = master
    if not re.search(r"^module " + DESIGN + r"\s*\(", text, re.M):
        raise Failure(f"no module {DESIGN} in {path}")
    ports = []
    for high, low, name in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        if high:
            ports += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        else:
            ports.append(name)
    return instances, ports, text


def scan_description(order_path, chains_path, shift, resets, out, instances, netlist_text):
    chains = {}
    registers = {}
    scan_flops = None
    for fields in read_table(chains_path):
        line = fields[0]
        if line.startswith("scan_flops"):
            scan_flops = int(line.split()[1])
            continue
        if line.startswith("spare_flops"):
            continue
        found = re.fullmatch(r"chain (\d+) length (\d+) inverted ([01]) first (\S+) last (\S+)", line)
        if not found:
            raise Failure(f"chain list: {line}")
        chains[int(found.group(1))] = {"length": int(found.group(2)), "inverted": int(found.group(3))}
    with open(order_path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["chain"]:
                if fields[2] != "clock" or len(fields) != 6:
                    raise Failure(f"scan order: {line.strip()}")
                chains[int(fields[1])].update(clock=fields[3], clock_inverted=int(fields[5]))
            elif fields[:1] == ["register"]:
                chain, position = int(fields[1]), int(fields[2])
                registers.setdefault(chain, []).append((position, fields[3].replace("\\", ""), fields[4],
                                                        int(fields[5])))
            else:
                raise Failure(f"scan order: {line.strip()}")
    if scan_flops is None or not chains:
        raise Failure("no chains in the database")

    # Read back against the netlist: every register once, each a scan flop
    seen = set()
    for chain, rows in registers.items():
        if [row[0] for row in rows] != list(range(1, chains[chain]["length"] + 1)):
            raise Failure(f"chain {chain}: positions do not run 1 to {chains[chain]['length']}")
        for _, name, _, _ in rows:
            if name in seen:
                raise Failure(f"{name} is on two chains")
            seen.add(name)
            if name not in instances:
                raise Failure(f"{name} of chain {chain} is not in the netlist")
    if len(seen) != scan_flops:
        raise Failure(f"{len(seen)} of {scan_flops} scan registers are on the chains")
    scan_masters = set(re.findall(r"^\s*(\w+)\s+\S+\s*\([^;]*?\.SCD\(", netlist_text, re.M | re.S))
    for name in seen:
        if instances[name] not in scan_masters:
            raise Failure(f"{name} ({instances[name]}) has no scan input")

    banner = "# " + "=" * 77
    lines = [banner, f"# {os.path.basename(out)}", "# Scan chains of the final database, generated", banner, "",
             "# Written by scripts/handoff.py from the database through scripts/scan_chains.tcl.",
             "# Register 1 of a chain is next to its scan_in pin. 'inverted' is 1 where",
             "# the register holds the complement of the bit shifted in at scan_in.", "",
             f"chains     {len(chains)}", f"registers  {scan_flops}"]
    for clock, period in sorted(shift["periods"].items()):
        lines.append(f"clock      {clock} {float(period):g} ns in mode {shift['mode']}")
    for value, port in shift["cases"]:
        lines.append(f"hold       {port} {value} in mode {shift['mode']}")
    for port, level in resets:
        lines.append(f"hold       {port} {level} while shifting, released")
    lines += ["", "chain  scan_in      scan_out      clock     length  inverted"]
    for chain in sorted(chains):
        row = chains[chain]
        lines.append(f"{chain:<6} {f'scan_in[{chain}]':12} {f'scan_out[{chain}]':13} {row['clock']:9} "
                     f"{row['length']:<7} {row['inverted']}")
    for chain in sorted(registers):
        lines += ["", f"chain {chain}", "position  pin  inverted  register"]
        total = chains[chain]["inverted"]
        for position, name, pin, downstream in registers[chain]:
            lines.append(f"{position:<9} {pin:4} {total ^ downstream:<9} {name}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return chains


# -----------------------------------------------------------------------------
# Checks of the read-back
# -----------------------------------------------------------------------------
def check_abstract(pins_path, obstructions_path, placed_path, ports, rules, failures):
    rows = read_table(pins_path)
    width, height = float(rows[0][1]), float(rows[0][2])
    pins = {}
    for row in rows[1:]:
        pins.setdefault(row[1], []).append((row[2], row[3], row[4], [float(value) for value in row[5:9]]))
    signal = [name for name in pins if pins[name][0][1] not in ("POWER", "GROUND")]
    supply = [name for name in pins if pins[name][0][1] in ("POWER", "GROUND")]
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    if missing or extra:
        failures.append(f"abstract pins differ from the netlist ports: missing {missing[:4]}, extra {extra[:4]}")

    edges = {}
    for name in signal:
        if len(pins[name]) != 1:
            failures.append(f"pin {name} has {len(pins[name])} shapes")
        _, _, layer, (x0, y0, x1, y1) = pins[name][0]
        edge = "west" if x0 <= 0 else "east" if x1 >= width else "south" if y0 <= 0 else \
            "north" if y1 >= height else "inside"
        want = "west" if name.startswith("in_") else "east" if name.startswith("out_") else "south"
        if edge != want:
            failures.append(f"pin {name} is on the {edge} edge, not the {want}")
        edges.setdefault((edge, layer), []).append(name)
    layers = {shape[2] for name in supply for shape in pins[name]}
    if len(supply) != 2 or layers != {rules["top_supply_layer"]}:
        failures.append(f"supply pins {supply} on {sorted(layers)}")

    obstructions = {}
    for layer, *box in read_table(obstructions_path):
        obstructions.setdefault(layer, []).append(tuple(round(float(value), 3) for value in box))
    band_layer = rules["band_layer"]
    expected = []
    bottom = 0.0
    for low, high in sorted(rules["band_rectangles_y_um"]):
        expected.append((0.0, round(bottom, 3), width, round(low, 3)))
        bottom = high
    expected.append((0.0, round(bottom, 3), width, height))
    if sorted(obstructions.get(band_layer, [])) != sorted(expected):
        failures.append(f"{band_layer} obstruction is not the outline without the reserved bands")
    for layer, boxes in obstructions.items():
        if layer != band_layer and boxes != [(0.0, 0.0, width, height)]:
            failures.append(f"{layer} obstruction is not the outline")
    placed = dict((row[0], row[1:]) for row in read_table(placed_path))
    if placed["unconnected"] != ["0"]:
        failures.append(f"{placed['unconnected'][0]} block pins unconnected in the stand-in top")
    return width, height, edges, sorted(obstructions), supply


def check_gds(path, width, height, supply_layer, failures):
    figures = dict((row[0], row[1] if len(row) > 1 else "") for row in read_table(path))
    if figures["top_cells"] != DESIGN:
        failures.append(f"GDS top cells: {figures['top_cells']}")
    box = [float(value) for value in figures["bbox_um"].split()]
    if abs(box[0]) > 0.001 or abs(box[1]) > 0.001 or abs(box[2] - width) > 0.001 or abs(box[3] - height) > 0.001:
        failures.append(f"GDS extent {figures['bbox_um']} is not the abstract's {width} x {height}")
    if figures["empty_cells"] != "-":
        failures.append(f"GDS cells without shapes: {figures['empty_cells']}")
    if float(figures["band_layer_in_bands_um2"]) > 0:
        failures.append(f"GDS has {figures['band_layer_in_bands_um2']} um2 inside the reserved bands")
    if float(figures.get(f"{supply_layer}_outside_pins_um2", "1")) > 0:
        failures.append(f"GDS has {supply_layer} outside the supply pins")
    for key, value in figures.items():
        if key.startswith("TopMetal") and key != f"{supply_layer}_um2" and not key.endswith("outside_pins_um2") \
                and float(value) > 0:
            failures.append(f"GDS has {value} um2 on {key[:-4]}")
    return figures


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/hibbing_etr.toml")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--parasitics", required=True, help="output folder of sign-off's parasitics check")
    parser.add_argument("--rules", required=True, help="generated rules, .tcl beside .json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff-report", default="", help="report.json of a sign-off run on this database")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/ihp-sg13g2")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--mode", action="append", default=[], help="only this mode, while working")
    parser.add_argument("--corner", action="append", default=[], help="only this corner, while working")
    options = parser.parse_args()
    options.cell_lib = os.path.join(options.platform, "lib")
    options.sram_kit = os.path.join(options.pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram")

    started = time.time()
    out = options.out
    work = os.path.join(out, "work")
    readback = os.path.join(out, "readback")
    for folder in (out, work, readback):
        os.makedirs(folder, exist_ok=True)
    session = Session(work, options.threads, options.timeout)
    failures = []
    summary = []
    left_out = []
    try:
        # Inputs of the final database, all named at once
        missing = [path for path in (options.odb, options.gds, options.rules, options.rules.replace(".tcl", ".json"),
                                     TOP_NETLIST) if not os.path.exists(path)]
        if missing:
            raise Failure(f"no database or input: {' '.join(missing)}")
        modes, macros, supply_layer = read_config(options.config)
        corners = read_corners(options.parasitics)
        left_out = [mode for mode, _ in modes if options.mode and mode not in options.mode]
        left_out += [corner for corner in corners if options.corner and corner not in options.corner]
        modes = [(mode, sources) for mode, sources in modes if mode not in left_out]
        corners = [corner for corner in corners if corner not in left_out]
        if not modes or not corners:
            raise Failure("no mode or corner left to run")
        libraries = {corner: corner_libraries(corner, macros, options) for corner in corners}
        with open(options.rules.replace(".tcl", ".json")) as handle:
            rules = json.load(handle)
        rules["top_supply_layer"] = supply_layer
        view = lambda name: os.path.join(out, name)

        # GDS, abstract and netlists
        shutil.copyfile(options.gds, view(f"{DESIGN}.gds"))
        session.run("openroad", os.path.join(SCRIPTS, "handoff_abstract.tcl"), "abstract", {
            "ETR_ODB": options.odb, "ETR_RULES": options.rules, "ETR_LEF": view(f"{DESIGN}.lef"),
            "ETR_NETLIST": view(f"{DESIGN}.v"), "ETR_NETLIST_PG": view(f"{DESIGN}.pg.v"), "ETR_WORK": work})

        # Parasitics of each sign-off corner
        for corner in corners:
            shutil.copyfile(os.path.join(options.parasitics, "parasitics", f"{corner}.spef"),
                            view(f"{DESIGN}_{corner}.spef"))

        # Constraints of each mode, with every corner loaded
        resolved = {}
        for mode, sources in modes:
            env = {"SIGNOFF_MODE": mode, "ETR_CORNERS": " ".join(corners), "ETR_ODB": options.odb,
                   "ETR_SDC": " ".join(os.path.join(ROOT, source) for source in sources),
                   "ETR_SDC_OUT": view(f"{DESIGN}_{mode}.sdc")}
            for corner in corners:
                env[f"ETR_LIBS_{corner}"] = " ".join(libraries[corner])
                env[f"ETR_SPEF_{corner}"] = view(f"{DESIGN}_{corner}.spef")
            session.run("openroad", os.path.join(SCRIPTS, "handoff_sdc.tcl"), f"sdc_{mode}", env)
            resolved[mode] = resolved_sdc(view(f"{DESIGN}_{mode}.sdc"), mode, sources)
            resolved[mode]["mode"] = mode

        # Clocks at the link port registers, in the first mode
        port_clocks = []
        for corner in corners:
            tag = f"{modes[0][0]}_{corner}"
            path = os.path.join(readback, f"port_clocks_{tag}.txt")
            session.run("openroad", os.path.join(SCRIPTS, "measure_clocks.tcl"), f"port_clocks_{tag}", {
                "ETR_ODB": options.odb, "ETR_SDC": view(f"{DESIGN}_{modes[0][0]}.sdc"),
                "ETR_LIBS": " ".join(libraries[corner]), "ETR_SETRC": os.path.join(options.platform, "setRC.tcl"),
                "ETR_PARASITICS": "spef", "ETR_SPEF": view(f"{DESIGN}_{corner}.spef"), "ETR_RCX_RULES": "",
                "ETR_CAPTURE_PORTS": CAPTURE_PORTS, "ETR_LAUNCH_PORTS": LAUNCH_PORTS, "ETR_CLOCKS_OUT": path})
            rows = [row[0].split() for row in read_table(path)]
            late = [float(row[1]) for row in rows]
            early = [float(row[2]) for row in rows]
            if not rows:
                raise Failure(f"no port registers at {corner}")
            port_clocks.append((corner, len(rows), min(early), max(early), min(late), max(late)))

        # Timing: the block from its netlist, SPEF and constraints, the model
        # written beside it, and the model in the stand-in top
        comparison = []
        signoff_rows = []
        for mode, sources in modes:
            facts = resolved[mode]
            port_clock = {port: clock for clock, port in facts["clocks"].items()}
            references = " ".join(f"{clock} {pin}" for clock, pin in sorted(facts["references"].items()))
            for corner in corners:
                tag = f"{mode}_{corner}"
                nominal_sdc = derived_sdc([os.path.relpath(view(f"{DESIGN}_{mode}.sdc"), ROOT)],
                                          os.path.join(work, f"{tag}_nominal.sdc"), "set_timing_derate")
                block = {}
                for kind, sdc in (("block", view(f"{DESIGN}_{mode}.sdc")), ("nominal", nominal_sdc)):
                    session.run("sta", os.path.join(SCRIPTS, "handoff_timing.tcl"), f"{kind}_{tag}", {
                        "ETR_LIBS": " ".join(libraries[corner]), "ETR_VERILOG": view(f"{DESIGN}.v"),
                        "ETR_TOP": DESIGN, "ETR_SPEF": view(f"{DESIGN}_{corner}.spef"), "ETR_SDC": sdc,
                        "ETR_SLACKS": os.path.join(readback, f"{kind}_{tag}.tsv"),
                        "ETR_INPUTS": os.path.join(work, f"{kind}_{tag}_inputs.tsv"),
                        "ETR_ARRIVALS": os.path.join(readback, f"{kind}_{tag}_arrivals.tsv"),
                        "ETR_REFERENCES": references})
                    block[kind] = {
                        "slacks": read_table(os.path.join(readback, f"{kind}_{tag}.tsv")),
                        "inputs": {row[0]: row[1:] for row in read_table(os.path.join(work, f"{kind}_{tag}_inputs.tsv"))},
                        "arrivals": {row[0]: [float(value) for value in row[1:4]]
                                     for row in read_table(os.path.join(readback, f"{kind}_{tag}_arrivals.tsv"))}}

                # Model from the committed constraints, drivers included, so that
                # the clock tree and each input path are timed as in the block
                raw = os.path.join(work, f"{tag}_nominal.lib")
                session.run("openroad", os.path.join(SCRIPTS, "handoff_model.tcl"), f"model_{tag}", {
                    "SIGNOFF_MODE": mode, "ETR_LIBS": " ".join(libraries[corner]), "ETR_ODB": options.odb,
                    "ETR_SPEF": view(f"{DESIGN}_{corner}.spef"),
                    "ETR_SDC": " ".join(os.path.join(ROOT, source) for source in sources),
                    "ETR_LIBRARY": f"{DESIGN}_{tag}", "ETR_LIBERTY": raw})

                # Each driver into the lumped capacitance of its model pin, as
                # the chip will time it
                probe_ports = driver_probe(view(f"{DESIGN}_{mode}.sdc"), raw, os.path.join(work, f"{tag}_drivers.v"),
                                           os.path.join(work, f"{tag}_drivers.sdc"))
                session.run("sta", os.path.join(SCRIPTS, "handoff_drivers.tcl"), f"drivers_{tag}", {
                    "ETR_LIBS": libraries[corner][0], "ETR_VERILOG": os.path.join(work, f"{tag}_drivers.v"),
                    "ETR_SDC": os.path.join(work, f"{tag}_drivers.sdc"),
                    "ETR_DRIVERS": os.path.join(work, f"{tag}_drivers.tsv")})
                drivers = {}
                for row in read_table(os.path.join(work, f"{tag}_drivers.tsv")):
                    drivers[probe_ports[int(row[0].split("_")[1])]] = (float(row[1]), float(row[2]))
                if len(drivers) != len(probe_ports):
                    raise Failure(f"drivers_{tag}: {len(drivers)} of {len(probe_ports)} driver delays")
                with open(os.path.join(readback, f"drivers_{tag}.tsv"), "w") as handle:
                    for name, (rise, fall) in sorted(drivers.items()):
                        handle.write(f"{name}\t{rise:.5f}\t{fall:.5f}\n")

                # Pads: what the derates take from each input's slack, less what
                # they move the budgets' reference register
                pads = {}
                for name, derated in block["block"]["inputs"].items():
                    if name in facts["bounded"]:
                        continue
                    nominal = block["nominal"]["inputs"][name]
                    related = None
                    with open(raw) as handle:
                        found = re.search(r'pin\("' + re.escape(name) + r'"\) \{.*?related_pin : "(\S+)"',
                                          handle.read(), re.S)
                    if found:
                        related = port_clock.get(found.group(1))
                    if related is None or related not in block["block"]["arrivals"]:
                        continue
                    _, early, late = block["block"]["arrivals"][related]
                    centre = block["nominal"]["arrivals"][related][2]
                    pad = {}
                    for kind, index, shift in (("setup", 0, late - centre), ("hold", 1, centre - early)):
                        low, high = slack(nominal[index]), slack(derated[index])
                        pad[kind] = 0.0 if low is None or high is None else low - high - shift
                    pads[name] = pad
                with open(os.path.join(readback, f"pads_{tag}.tsv"), "w") as handle:
                    for name, pad in sorted(pads.items()):
                        handle.write(f"{name}\t{pad['setup']:.4f}\t{pad['hold']:.4f}\n")
                adjusted = adjust_model(raw, view(f"{DESIGN}_{tag}.lib"), pads, drivers)
                for port in facts["clocks"].values():
                    if port not in adjusted:
                        raise Failure(f"{tag}: the model has no clock tree arc at {port}")

                # The model in the stand-in top
                env = {"ETR_LIBS": f"{libraries[corner][0]} {view(f'{DESIGN}_{tag}.lib')}",
                       "ETR_VERILOG": TOP_NETLIST, "ETR_TOP": "handoff_top", "ETR_SPEF": "",
                       "ETR_SDC": os.path.join(ROOT, "tests", "cases", f"handoff_top_{mode}.sdc"),
                       "ETR_SLACKS": os.path.join(readback, f"top_{tag}.tsv"), "ETR_ARRIVALS": ""}
                for clock, (_, early, late) in block["block"]["arrivals"].items():
                    env[f"ETR_ARRIVAL_{clock}_early"] = f"{early:.4f}"
                    env[f"ETR_ARRIVAL_{clock}_late"] = f"{late:.4f}"
                session.run("sta", os.path.join(SCRIPTS, "handoff_timing.tcl"), f"top_{tag}", env)
                top = {(row[0], row[1]): row for row in read_table(os.path.join(readback, f"top_{tag}.tsv"))}

                for row in block["block"]["slacks"]:
                    group, check = row[0], row[1]
                    ours, theirs = slack(row[2]), slack(top[(group, check)][2])
                    difference = None if ours is None or theirs is None else theirs - ours
                    comparison.append((mode, corner, group, check, ours, theirs, difference))
                    if group in NOT_COMPARED:
                        continue
                    if ours is not None and theirs is None:
                        failures.append(f"{tag} {group} {check}: the model has no arc")
                    elif difference is not None and difference > OPTIMISM_NS:
                        failures.append(f"{tag} {group} {check}: the model is {difference * 1000:.0f} ps optimistic")
                worst = {row[1]: slack(row[2]) for row in block["block"]["slacks"] if row[0] == "all"}
                signoff_rows.append((mode, corner, worst["setup"], worst["hold"]))

        # Sign-off's own figures on this database, where a run exists
        if options.signoff_report and os.path.exists(options.signoff_report):
            with open(options.signoff_report) as handle:
                report = json.load(handle)
            with open(options.odb, "rb") as handle:
                digest = hashlib.sha256(handle.read()).hexdigest()
            if digest not in report["inputs"].values():
                summary.append(f"sign-off comparison: {options.signoff_report} judged another database")
            else:
                for mode, corner, setup, hold in signoff_rows:
                    for check, ours in (("setup", setup), ("hold", hold)):
                        theirs = report["figures"].get(f"{check}_slack_{mode}_{corner}_ns")
                        if theirs is None:
                            failures.append(f"sign-off report has no {check} slack for {mode} at {corner}")
                        elif abs(theirs - ours) > SIGNOFF_NS:
                            failures.append(f"{mode} {corner} {check}: views give {ours:.4f} ns, sign-off {theirs:.4f}")
                summary.append(f"sign-off comparison: worst setup and hold of the views within "
                               f"{SIGNOFF_NS * 1000:.0f} ps of {options.signoff_report}")
        else:
            summary.append("sign-off comparison: not made, no sign-off report of this database was given")

        # Abstract and model in OpenROAD
        first = corners[0]
        session.run("openroad", os.path.join(SCRIPTS, "handoff_lef_check.tcl"), "lef_check", {
            "ETR_TECH_LEF": os.path.join(options.platform, "lef", "sg13g2_tech.lef"),
            "ETR_CELL_LEF": os.path.join(options.platform, "lef", "sg13g2_stdcell.lef"),
            "ETR_LEF": view(f"{DESIGN}.lef"),
            "ETR_LIBS": f"{libraries[first][0]} {view(f'{DESIGN}_{modes[0][0]}_{first}.lib')}",
            "ETR_TOP_NETLIST": TOP_NETLIST, "ETR_SITE": "CoreSite",
            "ETR_PINS": os.path.join(readback, "pins.tsv"),
            "ETR_OBSTRUCTIONS": os.path.join(readback, "obstructions.tsv"),
            "ETR_PLACED": os.path.join(readback, "placed.tsv")})
        instances, ports, netlist_text = netlist_instances(view(f"{DESIGN}.v"))
        width, height, edges, obstructed, supply = check_abstract(
            os.path.join(readback, "pins.tsv"), os.path.join(readback, "obstructions.tsv"),
            os.path.join(readback, "placed.tsv"), ports, rules, failures)

        # GDS against the abstract
        session.run(["klayout", "-b", "-rd", f"gds={view(f'{DESIGN}.gds')}",
                     "-rd", f"map={os.path.join(options.pdk_root, 'ihp-sg13g2', 'libs.tech', 'klayout', 'tech', 'sg13g2.map')}",
                     "-rd", f"lef={view(f'{DESIGN}.lef')}", "-rd", f"rules={options.rules.replace('.tcl', '.json')}",
                     "-rd", f"out={os.path.join(readback, 'gds.tsv')}", "-r"],
                    os.path.join(SCRIPTS, "handoff_gds_check.py"), "gds_check", {})
        gds = check_gds(os.path.join(readback, "gds.tsv"), width, height, rules["top_supply_layer"], failures)

        # Netlist with supplies against the kit's abstracts
        rows = read_table(os.path.join(readback, "pins.tsv"))
        supply_names = {row[3]: row[1] for row in rows[1:] if row[3] in ("POWER", "GROUND")}
        session.run("openroad", os.path.join(SCRIPTS, "handoff_netlist_check.tcl"), "netlist_check", {
            "ETR_TECH_LEF": os.path.join(options.platform, "lef", "sg13g2_tech.lef"),
            "ETR_LEFS": " ".join([os.path.join(options.platform, "lef", "sg13g2_stdcell.lef")] +
                                 [os.path.join(options.sram_kit, "lef", f"{macro}.lef") for macro in macros]),
            "ETR_NETLIST_PG": view(f"{DESIGN}.pg.v"), "ETR_POWER": supply_names.get("POWER", ""),
            "ETR_GROUND": supply_names.get("GROUND", ""), "ETR_REPORT": os.path.join(readback, "netlist_pg.tsv")})
        powered = dict((row[0], int(row[1])) for row in read_table(os.path.join(readback, "netlist_pg.tsv")))
        if powered["unpowered_pins"] != 0:
            failures.append(f"{powered['unpowered_pins']} supply pins of the netlist with supplies are not on "
                            f"{supply_names}")
        if powered["instances"] < len(instances):
            failures.append(f"the netlist with supplies has {powered['instances']} instances, "
                            f"the plain one {len(instances)}")

        # Scan chains
        shift = next((resolved[mode] for mode, _ in modes if ("1", "scan_en") in resolved[mode]["cases"]), None)
        if shift is None and left_out:
            raise Failure("scan description not written: the mode that holds scan_en at 1 was left out")
        if shift is None:
            raise Failure("no mode holds scan_en at 1")
        session.run("openroad", os.path.join(SCRIPTS, "scan_chains.tcl"), "scan_chains", {
            "ETR_ODB": options.odb, "ETR_NETLIST": os.path.join(work, "scan_netlist.v"),
            "ETR_CHAINS": os.path.join(work, "chains.txt"), "ETR_ORDER": os.path.join(work, "order.txt")})
        with open(os.path.join(ROOT, "design.json")) as handle:
            design = json.load(handle)
        resets = [(reset["port"], 1 if reset["active"] == "low" else 0)
                  for reset in [design["reset"]] + (design.get("more_resets") or [])]
        chains = scan_description(os.path.join(work, "order.txt"), os.path.join(work, "chains.txt"), shift,
                                  resets, view(f"{DESIGN}_scan.txt"), instances, netlist_text)

        # Spare cells, read back against the netlist view
        session.run("openroad", os.path.join(SCRIPTS, "handoff_spares.tcl"), "spares", {
            "ETR_ODB": options.odb, "ETR_SPARES": view(f"{DESIGN}_spares.txt")})
        spares = [row for row in read_table(view(f"{DESIGN}_spares.txt")) if not row[0].startswith("#")]
        netlist_spares = {name for name in instances if is_spare(name)}
        if not spares:
            failures.append("the spare list is empty")
        for row in spares:
            if len(row) != 6:
                raise Failure(f"spare list: {row}")
            if instances.get(row[0]) != row[1]:
                failures.append(f"spare {row[0]} ({row[1]}) is not so in the netlist view")
            if "open" in row[5]:
                failures.append(f"spare {row[0]} has an open input ({row[5]})")
        if netlist_spares != {row[0] for row in spares}:
            failures.append(f"the netlist view has {len(netlist_spares)} spares, the list {len(spares)}")

        # Views present
        expected = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}.pg.v", f"{DESIGN}_scan.txt",
                    f"{DESIGN}_spares.txt"]
        expected += [f"{DESIGN}_{corner}.spef" for corner in corners]
        expected += [f"{DESIGN}_{mode}.sdc" for mode, _ in modes]
        expected += [f"{DESIGN}_{mode}_{corner}.lib" for mode, _ in modes for corner in corners]
        for name in expected:
            if not os.path.exists(view(name)) or os.path.getsize(view(name)) == 0:
                failures.append(f"view {name} is missing")
        with open(view("SHA256SUMS"), "w") as handle:
            for name in expected:
                if os.path.exists(view(name)):
                    with open(view(name), "rb") as data:
                        handle.write(f"{hashlib.sha256(data.read()).hexdigest()}  {name}\n")

        # Summary
        summary += ["", "mode   corner            group      check   block_ns   model_ns   model-block_ps"]
        for mode, corner, group, check, ours, theirs, difference in comparison:
            show = lambda value: "none" if value is None else f"{value:.4f}"
            note = "" if difference is None else f"{difference * 1000:+.0f}"
            if group in NOT_COMPARED:
                note = f"{note} (not compared: {NOT_COMPARED[group]})".strip()
            summary.append(f"{mode:6} {corner:17} {group:10} {check:7} {show(ours):>9}  {show(theirs):>9}  {note}")
        summary += ["", "clock arrival at the budgets' reference register (ns): mode corner clock mean early late"]
        for mode, _ in modes:
            for corner in corners:
                for row in read_table(os.path.join(readback, f"block_{mode}_{corner}_arrivals.tsv")):
                    summary.append(f"  {mode:6} {corner:17} {row[0]:9} {row[1]:>8} {row[2]:>8} {row[3]:>8}  {row[4]}")
        summary += ["", "clock arrival at the link port registers (ns): corner registers early late skew_late"]
        for corner, count, early_min, early_max, late_min, late_max in port_clocks:
            summary.append(f"  {corner:17} {count:4} {early_min:.4f}-{early_max:.4f}  {late_min:.4f}-{late_max:.4f}"
                           f"  {(late_max - late_min) * 1000:.0f} ps")
        summary += ["", "pins by edge and layer:"]
        for (edge, layer), names in sorted(edges.items()):
            summary.append(f"  {edge:6} {layer:10} {len(names):3} pins")
        summary.append(f"supply pins {' '.join(supply)} on {rules['top_supply_layer']}; obstructed layers "
                       f"{' '.join(obstructed)}")
        summary.append(f"GDS: {gds['top_cells']} {gds['bbox_um']} um, "
                       f"{gds['band_layer_in_bands_um2']} um2 of {gds['band_layer']} in the bands")
        summary.append(f"netlists: {len(instances)} instances without fill, {powered['instances']} with supplies")
        summary.append(f"spares: {len(spares)} cells in {len({spare_group(row[0]) for row in spares})} groups")
        summary.append("scan: " + ", ".join(f"chain {chain} {row['length']} on {row['clock']}"
                                             for chain, row in sorted(chains.items())))
    except Failure as error:
        failures.append(str(error))

    summary = session.lines + summary
    verdict = "PASS" if not failures else f"FAIL {len(failures)}"
    if options.mode or options.corner:
        verdict = f"PARTIAL ({verdict}, only {' '.join(options.mode + options.corner)})"
    summary += [""] + [f"FAIL  {line}" for line in failures]
    summary.append(f"{verdict} handoff: read-back of every view ({time.time() - started:.0f} s)")
    with open(os.path.join(readback, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    sys.exit(0 if not failures else 1)


if __name__ == "__main__":
    main()
