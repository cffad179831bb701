#!/usr/bin/env python3
# =============================================================================
# eco_met.py
# Whether an ECO round's closing figures meet timing and the electrical limits
# =============================================================================
#
# Reads the "end" lines that eco_figures.tcl appends to an ECO report: one
# line per corner (setup WNS, setup TNS, hold WNS in ns, each with sign-off's
# extraction of the round's result and the flow's constraints, whose hold
# uncertainty holds the 50 ps) and one electrical line (slew and capacitance
# misses). Exit status 0: every setup and hold WNS at 0 or above and no
# electrical miss; 1: a miss, listed; 2: the report cannot be read, has no
# such lines, or has a line that does not parse.

import sys


def main():
    if len(sys.argv) != 2:
        print("usage: eco_met.py ECO_REPORT", file=sys.stderr)
        return 2
    try:
        with open(sys.argv[1]) as handle:
            lines = [line.split() for line in handle if line.startswith("end ")]
    except OSError as error:
        print(f"eco_met: {error}", file=sys.stderr)
        return 2
    corners = {}
    electrical = None
    for fields in lines:
        try:
            if len(fields) == 4 and fields[1] == "electrical":
                electrical = (int(fields[2]), int(fields[3]))
            elif len(fields) == 5:
                # A slack printed as -0.000 is short by up to half a picosecond
                corners[fields[1]] = tuple(-1e-6 if value.startswith("-") and float(value) == 0 else float(value)
                                           for value in fields[2:])
            else:
                raise ValueError
        except ValueError:
            print(f"eco_met: unparsed line: {' '.join(fields)}", file=sys.stderr)
            return 2
    if not corners or electrical is None:
        print(f"eco_met: no closing figures in {sys.argv[1]}", file=sys.stderr)
        return 2
    misses = []
    for corner, (setup, _, hold) in sorted(corners.items()):
        if setup < 0:
            misses.append(f"setup {setup:.3f} ns at {corner}")
        if hold < 0:
            misses.append(f"hold {hold:.3f} ns at {corner}")
    if electrical != (0, 0):
        misses.append(f"{electrical[0]} slew and {electrical[1]} capacitance misses")
    if misses:
        print("eco_met: missed: " + "; ".join(misses))
        return 1
    print(f"eco_met: met at {len(corners)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
