#!/usr/bin/env python3
"""Corner order of hand-off timing views"""

import argparse
import re
import sys

CORNERS = ("slow", "typ", "fast")


def say(message):
    print(f"liberty_corners: {message}", flush=True)


def clock_to_output(path):
    """First cell_rise and cell_fall entry of every clock-to-output arc, by (pin, clock, edge, table)."""
    arcs = {}
    pin = related = kind = table = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if match := re.match(r'pin\("([^"]+)"\)', line):
                pin = match.group(1)
            elif match := re.match(r'related_pin\s*:\s*"([^"]+)"', line):
                related = match.group(1)
            elif match := re.match(r"timing_type\s*:\s*(\w+)", line):
                kind = match.group(1)
            elif match := re.match(r"(cell_rise|cell_fall)\b", line):
                table = match.group(1)
            elif line.startswith("values(") and table and kind in ("rising_edge", "falling_edge"):
                arcs[(pin, related, kind, table)] = float(line.split('"')[1].split(",")[0])
                table = None
            elif line.startswith("timing()"):
                related = kind = table = None
    return arcs


def main():
    parser = argparse.ArgumentParser(description="Check that every clock-to-output delay falls from the slow view to the fast one")
    parser.add_argument("design")
    parser.add_argument("directory")
    args = parser.parse_args()

    views = {}
    for corner in CORNERS:
        path = f"{args.directory}/{args.design}_{corner}.lib"
        try:
            views[corner] = clock_to_output(path)
        except OSError as error:
            sys.exit(f"liberty_corners: FAIL, {error}")
        say(f"{path}: {len(views[corner])} clock-to-output tables")

    common = set(views["slow"]) & set(views["typ"]) & set(views["fast"])
    if not common:
        sys.exit(f"liberty_corners: FAIL, the {args.design} views share no clock-to-output arc")
    faults = []
    for key in sorted(common):
        slow, typical, fast = (views[corner][key] for corner in CORNERS)
        if not slow > typical > fast:
            pin, clock, kind, table = key
            faults.append(f"{pin} from {clock} ({kind}, {table}): slow {slow}, typ {typical}, fast {fast}")
    for fault in faults[:10]:
        say(f"FAIL {fault}")
    if faults:
        sys.exit(f"liberty_corners: FAIL, {len(faults)} of {len(common)} arcs out of corner order in the {args.design} views")
    say(f"PASS, {len(common)} arcs of {args.design} slower at slow than typ than fast")


if __name__ == "__main__":
    main()
