#!/usr/bin/env python3
"""Flat timing across the hierarchy"""

import argparse
import glob
import os
import re
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ["func", "shift", "capture", "mbist", "tap"]
CORNERS = ["slow", "fast"]


def say(message):
    print(f"flat_timing: {message}", flush=True)


def level_inputs(level, source):
    """Netlist and per-corner SPEF of one level, from signoff's whole run or from the flow."""
    if source == "signoff":
        out = f"build/signoff/{level}"
        netlist = f"{out}/layout/final.v"
        spefs = {}
        for corner in CORNERS:
            found = sorted(glob.glob(f"{out}/parasitics/*{corner}*.spef"))
            spefs[corner] = found[0] if len(found) == 1 else f"{out}/parasitics/{corner}.spef"
    else:
        netlist = f"build/{level}/final.v"
        spefs = {corner: f"build/{level}/final.spef" for corner in CORNERS}
    return netlist, spefs


def mode_sdc_files(mode):
    """The top's SDC files of one mode, in the order that its sign-off configuration reads them."""
    with open("signoff/stomp_ispp.toml", "rb") as handle:
        configuration = tomllib.load(handle)
    found = [entry.get("sdc") for entry in configuration.get("mode", []) if entry.get("name") == mode]
    if len(found) != 1 or not found[0]:
        raise ValueError(f"signoff/stomp_ispp.toml gives mode {mode} {len(found)} entries with SDC files")
    files = [found[0]] if isinstance(found[0], str) else list(found[0])
    for path in files:
        if not os.path.isfile(path) or " " in path:
            raise ValueError(f"mode {mode}: SDC file '{path}' is missing or has a space in its name")
    return files


def run_session(mode, corner, inputs, reports, threads, library):
    log_path = os.path.join(reports, f"{mode}_{corner}.log")
    environment = dict(os.environ, MODE=mode, CORNER=corner, THREADS=str(threads), REPORTS=reports, LIBRARY=library,
                       TOP_SDC_FILES=" ".join(mode_sdc_files(mode)),
                       PLANE_NETLIST=inputs["plane_netlist"], TOP_NETLIST=inputs["top_netlist"],
                       PLANE_SPEF=inputs["plane_spef"][corner], TOP_SPEF=inputs["top_spef"][corner])
    started = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(["sta", "-no_init", "-exit", "checks/flat_timing.tcl"], stdout=log,
                                stderr=subprocess.STDOUT, env=environment)
    lines = open(log_path).read().splitlines()
    return result.returncode, lines, log_path, time.time() - started


def main():
    parser = argparse.ArgumentParser(description="Time the top with the partition's netlist and parasitics in every copy")
    parser.add_argument("--source", choices=["flow", "signoff"], default="flow",
                        help="final netlists and SPEF from the flow's build folders or from signoff's whole runs")
    parser.add_argument("--top-netlist")
    parser.add_argument("--plane-netlist")
    parser.add_argument("--top-spef", help="one SPEF of the top for both corners")
    parser.add_argument("--plane-spef", help="one SPEF of the partition for both corners")
    parser.add_argument("--no-top-parasitics", action="store_true", help="time the top with ideal wires, which never passes")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--work", default="build/checks/flat_timing")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--library", choices=["signoff", "kit"], default="signoff",
                        help="Liberty of the signoff command (the flow platform's copies of the kit's views) or the kit's libs.ref, which the flow uses")
    args = parser.parse_args()
    os.chdir(ROOT)
    started = time.time()
    reports = os.path.abspath(args.work)
    os.makedirs(reports, exist_ok=True)

    # Gather each level's netlist and parasitics
    plane_netlist, plane_spef = level_inputs("ispp_plane", args.source)
    top_netlist, top_spef = level_inputs("stomp_ispp", args.source)
    inputs = {"plane_netlist": args.plane_netlist or plane_netlist, "top_netlist": args.top_netlist or top_netlist,
              "plane_spef": plane_spef, "top_spef": top_spef}
    if args.top_spef:
        inputs["top_spef"] = {corner: args.top_spef for corner in CORNERS}
    if args.plane_spef:
        inputs["plane_spef"] = {corner: args.plane_spef for corner in CORNERS}
    if args.no_top_parasitics:
        inputs["top_spef"] = {corner: "" for corner in CORNERS}
    needed = [inputs["plane_netlist"], inputs["top_netlist"]] + list(inputs["plane_spef"].values())
    needed += [path for path in inputs["top_spef"].values() if path]
    missing = sorted({path for path in needed if not os.path.isfile(path)})
    if missing:
        for path in missing:
            say(f"missing input {path}")
        print("flat_timing: FAIL")
        return 1
    for corner in CORNERS:
        say(f"{corner}: plane {inputs['plane_netlist']} with {inputs['plane_spef'][corner]}, "
            f"top {inputs['top_netlist']} with {inputs['top_spef'][corner] or 'ideal wires'}")
    if inputs["plane_spef"]["slow"] == inputs["plane_spef"]["fast"]:
        say("note: both corners read the same SPEF, as the flow extracts one RC model")

    # Time every mode at both corners, one session each
    modes = args.modes.split(",")
    try:
        for mode in modes:
            say(f"{mode}: top constraints {', '.join(mode_sdc_files(mode))}")
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        say(str(error))
        print("flat_timing: FAIL")
        return 1
    sessions = [(mode, corner) for mode in modes for corner in CORNERS]
    threads = max(1, 4 // args.jobs)
    say(f"{len(sessions)} sessions, {args.jobs} at a time with {threads} threads each, {args.library} Liberty")
    results = {}
    faults = []
    latency_lines = []
    detail_lines = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_session, mode, corner, inputs, reports, threads, args.library): (mode, corner)
                   for mode, corner in sessions}
        for future, (mode, corner) in futures.items():
            code, lines, log_path, seconds = future.result()
            found = [re.fullmatch(r"flat_timing: result (\S+) (\S+) setup (\S+) hold (\S+)", line) for line in lines]
            found = [match for match in found if match]
            finished = "flat_timing: session done" in lines
            if code != 0 or len(found) != 1 or not finished:
                errors = [line for line in lines if line.startswith("Error")]
                faults.append(f"{mode} {corner}: session failed ({'; '.join(errors[-2:]) or 'no result'}), see {log_path}")
                say(faults[-1])
                continue
            try:
                setup, hold = float(found[0].group(3)), float(found[0].group(4))
            except ValueError:
                faults.append(f"{mode} {corner}: cannot read slack '{found[0].group(0)}'")
                say(faults[-1])
                continue
            results[(mode, corner)] = (setup, hold)
            annotation = [line.split() for line in lines if line.startswith("flat_timing: unannotated ")]
            if len(annotation) != 1:
                faults.append(f"{mode} {corner}: no parasitic annotation count")
            elif inputs["top_spef"][corner] and (annotation[0][2] != "0" or annotation[0][4] != "0"):
                faults.append(f"{mode} {corner}: {annotation[0][2]} drivers without parasitics and {annotation[0][4]} partly without")
            details = [re.fullmatch(r"flat_timing: detail (\S+) (\S+) (setup|hold) tns (\S+) failing (\d+) from (\S+) to (\S+)", line)
                       for line in lines]
            details = {match.group(3): match.groups()[3:] for match in details if match}
            if sorted(details) != ["hold", "setup"]:
                faults.append(f"{mode} {corner}: no total negative slack or worst path reported, see {log_path}")
            else:
                detail_lines += [f"detail\t{mode}\t{corner}\t{check}\t" + "\t".join(details[check]) for check in ("setup", "hold")]
            latency_lines += [line for line in lines if re.match(r"flat_timing: (latency|registers) ", line)]
            say(f"{mode:8s} {corner}: setup {setup:+.3f} ns, hold {hold:+.3f} ns ({seconds:.0f} s)")

    # Summarize and judge
    summary_path = os.path.join(reports, "summary.txt")
    with open(summary_path, "w") as summary:
        summary.write("mode\tcorner\tsetup_ns\thold_ns\n")
        for (mode, corner), (setup, hold) in sorted(results.items()):
            summary.write(f"{mode}\t{corner}\t{setup:.3f}\t{hold:.3f}\n")
            if setup < 0:
                faults.append(f"{mode} {corner}: setup slack {setup:+.3f} ns")
            if hold < 0:
                faults.append(f"{mode} {corner}: hold slack {hold:+.3f} ns")
        for line in detail_lines:
            summary.write(line + "\n")
        for line in latency_lines:
            summary.write(line.replace("flat_timing: ", "") + "\n")
    print()
    print(f"{'mode':8s} {'corner':6s} {'setup ns':>9s} {'hold ns':>9s}")
    for mode in modes:
        for corner in CORNERS:
            if (mode, corner) in results:
                setup, hold = results[(mode, corner)]
                print(f"{mode:8s} {corner:6s} {setup:+9.3f} {hold:+9.3f}")
            else:
                print(f"{mode:8s} {corner:6s} {'none':>9s} {'none':>9s}")
    print()
    if args.no_top_parasitics:
        faults.append("the top was timed with ideal wires")
    elapsed = time.time() - started
    if faults:
        for fault in faults:
            say(f"fault: {fault}")
        print(f"flat_timing: FAIL ({len(faults)} faults, {elapsed:.0f} s), summary in {summary_path}")
        return 1
    print(f"flat_timing: PASS ({len(results)} sessions, worst setup {min(s for s, _ in results.values()):+.3f} ns, "
          f"worst hold {min(h for _, h in results.values()):+.3f} ns, {elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
