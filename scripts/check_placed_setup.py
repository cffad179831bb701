#!/usr/bin/env python3
"""Timing set-up of the placed design, from check_setup in the placement
report (flow/placed_report.tcl): no unconstrained endpoint, and no unclocked
register other than the spare flip-flops, whose clock pins are tied by
design (specification, Spare cells). Exit status 1 on a miss or on a report
that cannot be read."""

import argparse
import re
import sys

from spare_names import is_spare

WARNING = re.compile(r"^Warning: There (?:is|are) (\d+) (.+?)\.?$")


def findings(lines):
    """Misses in the report's lines; raises ValueError on an unreadable one"""
    if not any(line.startswith("placed ") for line in lines):
        raise ValueError("no placement figures: not a placement report")
    misses = []
    index = 0
    while index < len(lines):
        match = WARNING.match(lines[index])
        index += 1
        if match is None:
            continue
        count, kind = int(match.group(1)), match.group(2)
        listed = []
        while index < len(lines) and lines[index].startswith("  "):
            listed.append(lines[index].strip())
            index += 1
        if len(listed) != count:
            raise ValueError(f"'{kind}': {count} announced, {len(listed)} listed")
        if kind.startswith("unclocked register/latch pin"):
            others = [pin for pin in listed
                      if not (is_spare(pin) and pin.endswith("_flop/CLK"))]
            if others:
                misses.append(f"{len(others)} unclocked register pins that are not spare flip-flops, "
                              f"first {others[0]}")
        elif kind.startswith("unconstrained endpoint"):
            misses.append(f"{count} unconstrained endpoints, first {listed[0]}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="placed_timing.rpt")
    options = parser.parse_args()
    try:
        with open(options.report) as handle:
            lines = handle.read().splitlines()
        misses = findings(lines)
    except (OSError, ValueError) as error:
        print(f"check_placed_setup: {error}")
        return 1
    for miss in misses:
        print(f"check_placed_setup: {miss}")
    print(f"check_placed_setup: {'FAIL' if misses else 'PASS'} {options.report}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
