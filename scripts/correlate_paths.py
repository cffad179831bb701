#!/usr/bin/env python3
# =============================================================================
# correlate_paths.py
# Worst sign-off paths under the flow's parasitic estimates
# =============================================================================

import argparse
import json
import os
import sys
import tomllib

from fit_parasitics import flow_corner, flow_settings, signoff_corners
from tool_run import Failure, run

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PATH_DELAYS = os.path.join(ROOT, "scripts", "path_delays.tcl")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_DIR = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2")

# Column, parasitics source, database option, parasitics file option
ESTIMATES = (("placement, platform", "placement", "odb", "platform"),
             ("placement, project", "placement", "odb", "project"),
             ("global route, platform", "global_route", "grt_odb", "platform"),
             ("global route, project", "global_route", "grt_odb", "project"))


def main_mode(config):
    with open(config, "rb") as handle:
        modes = tomllib.load(handle).get("mode", [])
    if not modes or len(modes[0].get("sdc", [])) != 1:
        raise Failure(f"{config} gives no main mode with one SDC")
    return modes[0]["name"], os.path.join(ROOT, modes[0]["sdc"][0])


def read_results(path):
    design, paths = None, []
    with open(path) as handle:
        for line in handle:
            kind, value = line.rstrip("\n").split("\t", 1)
            if kind == "design":
                design = [float(word) for word in value.split("\t")]
            elif kind == "path":
                paths.append(json.loads(value))
    if design is None or not paths:
        raise Failure(f"{path} holds no design figures or no paths")
    return design, paths


def data_delay(check):
    """Arrival at the endpoint less the launch clock's arrival at the register (ns)."""
    clock = check.get("source_clock_path") or []
    start = clock[-1]["arrival"] if clock else check["source_path"][0]["arrival"]
    return 1e9 * (check["source_path"][-1]["arrival"] - start)


def through_pins(check):
    """The data pins of a path, from the launching pin to the endpoint."""
    return [point["pin"] for point in check["source_path"]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "hibbing_etr.toml"))
    parser.add_argument("--flow-config", default=os.path.join(ROOT, "flow", "config.mk"))
    parser.add_argument("--odb", required=True, help="routed database that sign-off extracted")
    parser.add_argument("--grt-odb", required=True, help="database of the same netlist with its global routes")
    parser.add_argument("--spef-dir", required=True, help="sign-off's parasitics folder, one SPEF a corner")
    parser.add_argument("--corner", default="slow", help="the flow's corner that is timed")
    parser.add_argument("--platform", default=os.path.join(PLATFORM_DIR, "setRC.tcl"))
    parser.add_argument("--project", default=os.path.join(ROOT, "flow", "parasitics.tcl"))
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--out", required=True, help="folder for logs, path reports and estimate SPEFs")
    parser.add_argument("--table", help="reStructuredText file for the tables")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--only-platform", action="store_true",
                        help="time the platform's estimates only, as needed ahead of a first fit")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    mode, sdc = main_mode(options.config)
    corners, libs = flow_settings(options.flow_config, PLATFORM_DIR, os.environ.get("PDK_ROOT", "/opt/pdk"))
    if options.corner not in corners:
        raise Failure(f"{options.corner} is not one of the flow's corners {corners}")
    names = [name for name in signoff_corners(options.config, options.spef_dir)
             if flow_corner(name, corners) == options.corner]
    if len(names) != 1:
        raise Failure(f"no single sign-off corner for the flow's corner {options.corner}: {names}")
    spef = os.path.join(options.spef_dir, f"{names[0]}.spef")
    if not os.path.exists(spef):
        raise Failure(f"missing {spef}")

    base = dict(os.environ, ETR_SDC=sdc, ETR_CORNERS=" ".join(corners), ETR_CORNER=options.corner,
                SIGNOFF_MODE=mode, SIGNOFF_CORNER=names[0], ETR_COUNT=str(options.count))
    base.update({f"ETR_LIBS_{corner}": " ".join(libs[corner]) for corner in corners})
    files = {"platform": options.platform, "project": options.project}

    def session(label, source, odb, rc=None, paths=None):
        out = os.path.join(options.out, f"{label}.tsv")
        if os.path.exists(out):
            os.remove(out)
        env = dict(base, ETR_ODB=odb, ETR_SOURCE=source, ETR_OUT=out)
        if source == "extracted":
            env["ETR_SPEF"] = spef
        else:
            env["ETR_RC_TCL"] = rc
            env["ETR_ESTIMATE_SPEF"] = os.path.join(options.out, f"{label}.spef")
        if paths:
            env["ETR_PATHS"] = paths
        run(["openroad", "-no_splash", "-no_init", "-threads", str(options.threads), "-exit", PATH_DELAYS],
            os.path.join(options.out, f"{label}.log"), options.timeout, env, error_lines=True)
        return read_results(out)

    # Sign-off's paths
    design, checks = session("extracted", "extracted", options.odb)
    listed = os.path.join(options.out, "paths.tsv")
    with open(listed, "w") as handle:
        for rank, check in enumerate(checks, 1):
            handle.write("\t".join([str(rank)] + through_pins(check)) + "\n")
    results = {"sign-off extraction": (design, checks)}

    # Estimates
    for column, source, database, rc in ESTIMATES:
        if options.only_platform and rc == "project":
            continue
        label = column.replace(", ", "_").replace(" ", "_")
        results[column] = session(label, source, getattr(options, database), files[rc], listed)
        if len(results[column][1]) != len(checks):
            raise Failure(f"{column}: {len(results[column][1])} paths for {len(checks)}")

    # Tables
    columns = [column for column in results if column != "sign-off extraction"]
    lines = [f"Mode {mode}, corner {names[0]}, on {options.odb} (global route {options.grt_odb}).", ""]
    header = ["Path", "Endpoint", "Sign-off (ns)"] + [f"{column} (ns, %)" for column in columns]
    rows = []
    errors = {column: [] for column in columns}
    for rank, check in enumerate(checks, 1):
        reference = data_delay(check)
        row = [str(rank), check["endpoint"], f"{reference:.3f}"]
        for column in columns:
            other = results[column][1][rank - 1]
            if other["endpoint"] != check["endpoint"] or through_pins(other) != through_pins(check):
                raise Failure(f"{column}: path {rank} went another way")
            delay = data_delay(other)
            error = 100.0 * (delay - reference) / reference
            errors[column].append(error)
            row.append(f"{delay:.3f} ({error:+.1f})")
        rows.append(row)
    rows.append(["", "mean error (%)", ""] + [f"{sum(errors[c]) / len(errors[c]):+.1f}" for c in columns])
    rows.append(["", "largest error (%)", ""] + [f"{max(errors[c], key=abs):+.1f}" for c in columns])
    lines += rst_table(header, rows) + [""]
    lines += rst_table(["Source", "WNS (ns)", "TNS (ns)", "Failing endpoints"],
                       [[source, f"{figures[0]:.3f}", f"{figures[1]:.1f}", f"{figures[2]:.0f}"]
                        for source, (figures, _) in results.items()])
    text = "\n".join(lines) + "\n"
    print(text)
    if options.table:
        with open(options.table, "w") as handle:
            handle.write(text)


def rst_table(header, rows):
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"correlate_paths: {failure}", file=sys.stderr)
        sys.exit(1)
