#!/usr/bin/env python3
"""Page-buffer pin order"""

import argparse
import collections
import re
import sys

COLUMNS = ["pin", "direction", "edge", "order", "layer", "x_um", "y_um", "width_um", "height_um"]
EDGES = ("south", "north", "west", "east")
LANE_BUSES = ("sense_data", "cache_data", "mask_data")
LANE_PIN = re.compile(r"(pb[0-3]?)_(sense_data|cache_data|mask_data)\[(\d+)\]")


class CheckError(Exception):
    pass


def say(message):
    print(f"pin_order: {message}", flush=True)


def read_pins(path):
    pins = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise CheckError(f"{path}: header {header}, expected {COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or fields[2] not in EDGES:
                raise CheckError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            row = dict(zip(COLUMNS, fields))
            try:
                row["order"] = int(row["order"])
                for key in ("x_um", "y_um", "width_um", "height_um"):
                    row[key] = float(row[key])
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            if row["pin"] in pins:
                raise CheckError(f"{path}:{number}: {row['pin']} is listed twice")
            pins[row["pin"]] = row
    return pins


def check_edges(pins):
    """Orders along each edge run 1 to n and follow the pins' positions."""
    faults = []
    for edge in EDGES:
        rows = sorted((row for row in pins.values() if row["edge"] == edge), key=lambda row: row["order"])
        if [row["order"] for row in rows] != list(range(1, len(rows) + 1)):
            faults.append(f"the {edge} edge's orders do not run 1 to {len(rows)}")
            continue
        along = "x_um" if edge in ("south", "north") else "y_um"
        for before, after in zip(rows, rows[1:]):
            if after[along] <= before[along]:
                faults.append(f"{after['pin']} (order {after['order']}) is not beyond {before['pin']} on the {edge} edge")
        say(f"{edge} edge: {len(rows)} pins in order")
    return faults


def read_ports(netlist, design):
    """Port bits of the design's module in a netlist."""
    ports = set()
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith(f"module {design} "):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
                if match:
                    high, low, name = match.group(2), match.group(3), match.group(4)
                    if high is None:
                        ports.add(name)
                    else:
                        step = 1 if int(high) >= int(low) else -1
                        ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
    if not ports:
        raise CheckError(f"{netlist}: no ports found for module {design}")
    return ports


def check_lanes(pins):
    """Bit k of sense, cache and mask sit together, and the lanes ascend west to east, plane 0 at the west."""
    faults = []
    groups = collections.defaultdict(lambda: collections.defaultdict(dict))
    for name, row in pins.items():
        match = LANE_PIN.fullmatch(name)
        if match:
            prefix, bus, bit = match.groups()
            groups[prefix][int(bit)][bus] = row
    if not groups:
        return ["no page-buffer lane pins found"]

    spans = []
    for prefix in sorted(groups):
        lanes = groups[prefix]
        width = max(lanes) + 1
        previous = None
        for bit in range(width):
            lane = lanes.get(bit, {})
            missing = [bus for bus in LANE_BUSES if bus not in lane]
            if missing:
                faults.append(f"{prefix} lane {bit} has no {', '.join(missing)} pin")
                continue
            names = ", ".join(f"{prefix}_{bus}[{bit}]" for bus in LANE_BUSES)
            edges = {row["edge"] for row in lane.values()}
            if edges != {"south"}:
                faults.append(f"{prefix} lane {bit} ({names}) is on the {'/'.join(sorted(edges))} edge, not south")
                continue
            orders = sorted(row["order"] for row in lane.values())
            if orders[-1] - orders[0] != len(LANE_BUSES) - 1:
                faults.append(f"{prefix} lane {bit} is split: {names} sit at orders {orders}")
            if previous is not None and orders[0] < previous[1]:
                faults.append(f"{prefix} lane {bit} (orders {orders[0]} to {orders[-1]}) is west of lane {bit - 1} "
                              f"(orders {previous[0]} to {previous[1]})")
            previous = (orders[0], orders[-1])
        every = [row["order"] for lane in lanes.values() for row in lane.values() if row["edge"] == "south"]
        if every:
            spans.append((prefix, min(every), max(every)))
        say(f"{prefix}: {width} lanes of {', '.join(LANE_BUSES)}")

    for (west, _, west_last), (east, east_first, _) in zip(spans, spans[1:]):
        if east_first < west_last:
            faults.append(f"{east}'s lanes start west of the end of {west}'s")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check a hand-off pin-order file against the page buffers' column order")
    parser.add_argument("pins", help="NAME_pins.tsv from make handoff")
    parser.add_argument("--netlist", help="also check that the file lists every port of the design in this netlist")
    parser.add_argument("--design", help="module name for --netlist")
    args = parser.parse_args()

    try:
        pins = read_pins(args.pins)
        say(f"read {len(pins)} pins from {args.pins}")
        faults = check_edges(pins)
        faults += check_lanes(pins)
        if args.netlist:
            ports = read_ports(args.netlist, args.design)
            for name in sorted(ports - set(pins)):
                faults.append(f"port {name} of {args.netlist} has no pin")
            for name in sorted(set(pins) - ports):
                faults.append(f"pin {name} is no port of {args.design} in {args.netlist}")
            say(f"{len(ports)} ports in {args.netlist}")
    except (CheckError, OSError) as error:
        sys.exit(f"pin_order: FAIL, {error}")

    for fault in faults[:20]:
        say(f"FAIL {fault}")
    if faults:
        sys.exit(f"pin_order: FAIL, {len(faults)} {'fault' if len(faults) == 1 else 'faults'} in {args.pins}")
    say("PASS")


if __name__ == "__main__":
    main()
