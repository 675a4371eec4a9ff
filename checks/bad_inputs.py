#!/usr/bin/env python3
"""Bad inputs for the sign-off scripts"""

import argparse
import json
import os
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def short_chain(out, source):
    """Plane chain definition with one flop of chain 3 left out, its stated length lowered to match."""
    lines = open(source).read().splitlines(keepends=True)
    result = []
    chain = None
    dropped = False
    for line in lines:
        if line.startswith("chain "):
            fields = line.split()
            chain = fields[1]
            if chain == "3":
                fields[4] = str(int(fields[4]) - 1)
                line = " ".join(fields) + "\n"
        elif chain == "3" and line.startswith("  ") and not dropped:
            dropped = True
            continue
        result.append(line)
    path = os.path.join(out, "scan_chains_short.txt")
    open(path, "w").writelines(result)
    print(f"wrote {path}: chain 3 of {source} without its first flop")
    print(f"  python3 checks/scan_shift.py ispp_plane --plane-chains {path} --work {out}/scan_shift")

    path = os.path.join(out, "scan_chains_garbled.txt")
    open(path, "w").writelines(lines[:40] + ["chain 1 scan_in[1] scan_out[1] two_hundred scan_lockup_1\n"] + lines[40:])
    print(f"wrote {path}: a chain header that cannot be read")
    print(f"  python3 checks/scan_shift.py ispp_plane --plane-chains {path} --work {out}/scan_shift")


def reset_removed(out, source):
    """RTL copy in which the pump arbiter's pump_sel register has no reset value."""
    target = os.path.join(out, "rtl")
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree("rtl", target)
    path = os.path.join(target, "ispp_pump_arbiter.sv")
    text = open(path).read()
    if text.count("      pump_sel   <= '0;\n") != 1:
        sys.exit("bad_inputs: the pump_sel reset line of rtl/ispp_pump_arbiter.sv has changed")
    open(path, "w").write(text.replace("      pump_sel   <= '0;\n", ""))
    print(f"wrote {target}: rtl/ with the reset of pump_sel removed")
    print(f"  RTL_DIR={target} WORK={out}/four_state checks/four_state.sh")


def truncated_spef(out, source):
    """Partition SPEF cut off in its net section."""
    source = "build/ispp_plane/final.spef"
    path = os.path.join(out, "ispp_plane_truncated.spef")
    with open(source) as handle, open(path, "w") as target:
        for number, line in enumerate(handle):
            if number > 200000:
                break
            target.write(line)
    print(f"wrote {path}: the first 200,000 lines of {source}")
    print(f"  python3 checks/flat_timing.py --plane-spef {path} --modes func --work {out}/flat_timing")


def high_drop(out, source):
    """Signoff reports whose IR drops add up to more than the specification's 1.6%."""
    for level, drop in (("ispp_plane", 0.75), ("stomp_ispp", 0.95)):
        path = os.path.join(out, f"{level}_report.json")
        json.dump({"verdict": "SIGNOFF OPEN", "figures": {"ir_drop_pct": drop}, "checks": {}}, open(path, "w"), indent=1)
        print(f"wrote {path}: ir_drop_pct {drop}")
    path = os.path.join(out, "no_ir_report.json")
    json.dump({"verdict": "SIGNOFF OPEN", "figures": {}, "checks": {}}, open(path, "w"), indent=1)
    print(f"wrote {path}: no ir_drop_pct")
    print(f"  python3 checks/targets.py --plane-report {out}/ispp_plane_report.json --top-report {out}/stomp_ispp_report.json")
    print(f"  python3 checks/targets.py --plane-report {out}/no_ir_report.json --top-report {out}/stomp_ispp_report.json")


def swapped_lanes(out, source):
    """Partition pin order with lanes 20 and 21 of sense, cache and mask swapped."""
    lines = open(source).read().splitlines(keepends=True)
    places = {}
    for number, line in enumerate(lines):
        fields = line.rstrip("\n").split("\t")
        for bus in ("pb_sense_data", "pb_cache_data", "pb_mask_data"):
            for lane in (20, 21):
                if fields[0] == f"{bus}[{lane}]":
                    places[(bus, lane)] = (number, fields)
    if len(places) != 6:
        sys.exit(f"bad_inputs: {source} does not list lanes 20 and 21 of the partition's page-buffer buses")
    for bus in ("pb_sense_data", "pb_cache_data", "pb_mask_data"):
        (west, west_fields), (east, east_fields) = places[(bus, 20)], places[(bus, 21)]
        lines[west] = "\t".join(west_fields[:3] + east_fields[3:]) + "\n"
        lines[east] = "\t".join(east_fields[:3] + west_fields[3:]) + "\n"
    path = os.path.join(out, "ispp_plane_pins_swapped.tsv")
    open(path, "w").writelines(lines)
    print(f"wrote {path}: {source} with lanes 20 and 21 in each other's place")
    print(f"  python3 checks/pin_order.py {path}")


def main():
    makers = {"short_chain": short_chain, "reset_removed": reset_removed, "truncated_spef": truncated_spef, "high_drop": high_drop,
              "swapped_lanes": swapped_lanes}
    parser = argparse.ArgumentParser(description="Write inputs that each sign-off script must fail on")
    parser.add_argument("kind", choices=sorted(makers) + ["all"])
    parser.add_argument("--out", default="build/checks/bad")
    parser.add_argument("--chains", default="build/ispp_plane/scan_chains.txt",
                        help="the partition's chain definition, which must match the netlist under test")
    parser.add_argument("--pins", default="build/handoff/ispp_plane_pins.tsv",
                        help="the partition's hand-off pin order")
    args = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(args.out, exist_ok=True)
    sources = {"swapped_lanes": args.pins}
    for name, maker in makers.items():
        if args.kind in (name, "all"):
            maker(args.out, sources.get(name, args.chains))


if __name__ == "__main__":
    main()
