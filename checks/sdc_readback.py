#!/usr/bin/env python3
"""Hand-off SDC read-back"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

START = "readback: reading"
END = "readback: read"


def say(message):
    print(f"sdc_readback: {message}", flush=True)


def tcl_word(text):
    return "{" + text + "}"


def session(design, netlist, libraries, sdc):
    """Tcl for a bare OpenSTA session: the kit's views, the netlist and the SDC, nothing of the flow."""
    lines = [f"read_liberty {tcl_word(path)}" for path in libraries]
    lines += [
        f"read_verilog {tcl_word(netlist)}",
        f"link_design {design}",
        f'puts "{START}"',
        f"if {{[catch {{read_sdc {tcl_word(sdc)}}} message]}} {{",
        '  puts "Error: $message"',
        "}",
        f'puts "{END}"',
        'foreach clock [all_clocks] {',
        '  puts [format "readback: clock %s period %.3f" [get_name $clock] [get_property $clock period]]',
        "}",
    ]
    return "\n".join(lines) + "\n"


def check(design, netlist, libraries, sdc):
    # Refuse a file that sources other Tcl, which this machine has and an integrator's may not
    if re.search(r"^\s*source\b", open(sdc).read(), re.MULTILINE):
        return [f"{sdc} sources other Tcl"]

    with tempfile.TemporaryDirectory() as work:
        script = os.path.join(work, "readback.tcl")
        open(script, "w").write(session(design, netlist, libraries, sdc))
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    output = result.stdout.splitlines()
    if START not in output or END not in output:
        tail = "\n  ".join(output[-10:])
        return [f"the session stopped before the SDC was read (exit {result.returncode}):\n  {tail}"]

    # Take a warning that names the SDC wherever it lands, since stderr and stdout can interleave
    inside = range(output.index(START) + 1, output.index(END))
    name = os.path.basename(sdc)
    faults = [line for number, line in enumerate(output)
              if re.match(r"(Warning|Error)\b", line) and (number in inside or name in line)]
    clocks = [line.split(maxsplit=1)[1] for line in output if line.startswith("readback: clock ")]
    if not clocks:
        faults.append("no clock was defined")
    if not faults:
        say(f"{os.path.basename(sdc)}: read cleanly, {'; '.join(clocks)}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Read each hand-off SDC in a bare OpenSTA session on the final netlist")
    parser.add_argument("sdc", nargs="+")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    args = parser.parse_args()

    for path in [args.netlist] + args.liberty + args.sdc:
        if not os.path.isfile(path):
            sys.exit(f"sdc_readback: FAIL, missing input {path}")

    failed = 0
    for sdc in args.sdc:
        say(f"reading {sdc} on {args.netlist}")
        faults = check(args.design, args.netlist, args.liberty, sdc)
        for fault in faults:
            say(f"FAIL {os.path.basename(sdc)}: {fault}")
        failed += bool(faults)
    if failed:
        sys.exit(f"sdc_readback: FAIL, {failed} of {len(args.sdc)} SDC files")
    say(f"PASS, {len(args.sdc)} SDC files")


if __name__ == "__main__":
    main()
