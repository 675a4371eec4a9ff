#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import math
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = os.path.join(ROOT, "checks")
SHIFT_PERIOD_NS = 50.0
CHAINS = 8
MARGIN_CYCLES = 64


class CheckError(Exception):
    pass


def say(message):
    print(f"scan_shift: {message}", flush=True)


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing input {path}")
    return path


def read_plane_chains(path):
    """Chains of the partition: header line per chain, then its flops from scan_in to scan_out."""
    chains = {}
    current = None
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            header = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) (\S+)", line.strip())
            if header:
                index, port_in, port_out, length, latch = header.groups()
                if not index == port_in == port_out:
                    raise CheckError(f"{path}:{number}: chain {index} runs from scan_in[{port_in}] to scan_out[{port_out}]")
                current = {"length": int(length), "flops": [], "latch": latch}
                chains[int(index)] = current
            elif line.startswith("  ") and current is not None and len(line.split()) == 1:
                current["flops"].append(line.strip())
            else:
                raise CheckError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")

    elements = {}
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{path}: chain {index} states {chain['length']} flops and lists {len(chain['flops'])}")
        elements[index] = [("flop", "rise", name) for name in chain["flops"]]
        elements[index].append(("latch", "low", chain["latch"]))
    return elements


def read_top_chains(path):
    """Top segments: flops and lockup latches by position, the partition input, then the retiming flop."""
    rows = {k: [] for k in range(CHAINS)}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "instance", "clock", "kind"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or not fields[0].isdigit() or int(fields[0]) not in rows:
                raise CheckError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            chain, position, instance, clock, kind = fields
            clock_match = re.fullmatch(r"(clk|hclk|tck)/(rise|fall)", clock)
            if not clock_match or kind not in ("flop", "lockup", "partition", "output"):
                raise CheckError(f"{path}:{number}: unknown clock or kind in '{line.rstrip()}'")
            rows[int(chain)].append((position, instance, clock_match.group(2), kind, number))

    heads = {}
    tails = {}
    for chain, chain_rows in rows.items():
        items = []
        tail = []
        next_position = 1
        ended = False
        joined = False
        for position, instance, edge, kind, number in chain_rows:
            if kind == "output":
                if not joined or position != "out" or edge != "rise" or tail:
                    raise CheckError(f"{path}:{number}: chain {chain} has its output flop out of order")
                tail.append(("flop", edge, instance))
            elif joined:
                raise CheckError(f"{path}:{number}: chain {chain} goes on after its partition input")
            elif kind == "flop":
                if ended or position != str(next_position):
                    raise CheckError(f"{path}:{number}: flop at position {position}, expected {next_position}")
                next_position += 1
                items.append(("flop", edge, instance))
            elif kind == "lockup":
                if ended or not (position == "end" or position == str(next_position - 1)):
                    raise CheckError(f"{path}:{number}: lockup latch at position {position} out of order")
                ended = position == "end"
                items.append(("latch", "low", instance))
            else:
                if not ended or position != "next" or instance != f"u_plane0/scan_in[{chain}]":
                    raise CheckError(f"{path}:{number}: chain {chain} does not end at u_plane0/scan_in[{chain}]")
                joined = True
        if not joined:
            raise CheckError(f"{path}: chain {chain} has no row for its partition input")
        if not tail:
            raise CheckError(f"{path}: chain {chain} has no output flop after the last partition")
        heads[chain] = items
        tails[chain] = tail
    return heads, tails


def shift_cycles(elements):
    """Rising edges from scan_in to scan_out, with rising edges at whole periods."""
    # Each element takes a bit at its first active edge after the bit arrives. A negative-level latch
    # passes it at once while open and otherwise at the falling edge, so it adds no cycle before a
    # rising-edge flop. The tester drives scan_in half a cycle ahead and strobes before each rising edge.
    time_point = -0.5
    for kind, edge, name in elements:
        if kind == "flop" and edge == "rise":
            time_point = math.floor(time_point) + 1.0
        elif kind == "flop" and edge == "fall":
            time_point = math.floor(time_point + 0.5) + 0.5
        elif kind == "latch" and edge == "low":
            if time_point - math.floor(time_point) < 0.5:
                time_point = math.floor(time_point) + 0.5
        else:
            raise CheckError(f"element {name} of unknown kind {kind}/{edge}")
    return math.floor(time_point) + 1


def module_ports(netlist, module):
    """Ports of a netlist module as (direction, width, name)."""
    ports = []
    inside = False
    with open(need(netlist)) as handle:
        for line in handle:
            if line.startswith(f"module {module} "):
                inside = True
            elif inside:
                match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
                if match:
                    direction, high, low, name = match.groups()
                    width = int(high) - int(low) + 1 if high else 1
                    ports.append((direction, width, name))
                elif re.match(r"\s*(wire|sg13g2|RM_|ispp_|assign|endmodule)", line):
                    break
    if not ports:
        raise CheckError(f"{netlist}: no ports found for module {module}")
    return ports


def write_bench(path, module, ports, cycles, pattern_file, watched):
    clocks = {"clk", "hclk", "tck"}
    held_high = {"rst_n", "hresetn", "trst_n", "test_mode", "scan_en"}
    names = {name for _, _, name in ports}
    missing = [name for name in watched + ["scan_in", "scan_out", "test_mode", "scan_en", "clk"] if name not in names]
    if missing:
        raise CheckError(f"{module} has no port {', '.join(missing)}")

    connections = []
    declarations = []
    for direction, width, name in ports:
        if name in clocks:
            connections.append(f".{name}(shift_clock)")
        elif name in held_high:
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            declarations.append(f"  wire [{width - 1}:0] {name};")
            connections.append(f".{name}({name})")

    with open(path, "w") as handle:
        handle.write(f"""// Scan shift bench for {module}
`timescale 1ns/1ps
module scan_shift_bench;
  reg shift_clock = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  reg [7:0] pattern [0:{cycles - 1}];
  reg watching = 1'b0;
  integer cycle;
  integer gating_faults = 0;
{chr(10).join(declarations)}

  {module} dut ({", ".join(connections)});

  // Check the test_mode gating at every change
  wire [{len(watched) - 1}:0] gated = {{{", ".join(watched)}}};
  always @(gated or watching)
    if (watching && gated !== 0) begin
      gating_faults = gating_faults + 1;
      if (gating_faults <= 10)
        $display("gating %0t %b", $time, gated);
    end

  initial
    #1 watching = 1'b1;

  // Shift the pattern, strobing scan_out ahead of each rising edge
  initial begin
    $readmemb("{pattern_file}", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #({SHIFT_PERIOD_NS / 4});
      $display("strobe %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
      #({SHIFT_PERIOD_NS / 4}) shift_clock = 1'b1;
      #({SHIFT_PERIOD_NS / 2}) shift_clock = 1'b0;
      if (cycle % 256 == 255)
        $display("progress %0d cycles", cycle + 1);
    end
    $display("gating faults %0d", gating_faults);
    $display("done");
    $finish;
  end
endmodule
""")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of one level's netlist")
    parser.add_argument("level", choices=["ispp_plane", "stomp_ispp"])
    parser.add_argument("--plane-netlist", default="build/ispp_plane/final.v")
    parser.add_argument("--top-netlist", default="build/stomp_ispp/final.v")
    parser.add_argument("--plane-chains", default="build/ispp_plane/scan_chains.txt")
    parser.add_argument("--top-chains", default="build/stomp_ispp/scan_chains.tsv")
    parser.add_argument("--work", default="build/checks/scan_shift")
    args = parser.parse_args()
    os.chdir(ROOT)
    started = time.time()

    try:
        work = os.path.join(args.work, args.level)
        os.makedirs(work, exist_ok=True)

        # Read the chain definitions and work out each chain's shift length
        plane_chains = read_plane_chains(args.plane_chains)
        with open(args.plane_chains) as handle:
            say(f"{args.plane_chains}: {handle.readline().lstrip('# ').strip()}")
        if args.level == "ispp_plane":
            chains = plane_chains
            netlists = [need(args.plane_netlist)]
            watched = ["pb_pulse", "pb_sense_req"]
        else:
            top_heads, top_tails = read_top_chains(args.top_chains)
            chains = {k: top_heads[k] + plane_chains[k] * 4 + top_tails[k] for k in range(CHAINS)}
            netlists = [need(args.top_netlist), need(args.plane_netlist)]
            watched = ["pump_req"] + [f"pb{p}_{name}" for p in range(4) for name in ("pulse", "sense_req")]
        lengths = {k: shift_cycles(chains[k]) for k in range(CHAINS)}
        for k in range(CHAINS):
            flops = sum(1 for kind, _, _ in chains[k] if kind == "flop")
            latches = len(chains[k]) - flops
            say(f"chain {k}: {flops} flops and {latches} lockup latches, {lengths[k]} shift cycles")

        # Write a different pseudo-random pattern on each chain, twice the longest chain
        cycles = 2 * max(lengths.values()) + MARGIN_CYCLES
        generator = random.Random(20)
        pattern = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
        pattern_file = os.path.join(work, "pattern.mem")
        with open(pattern_file, "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(pattern[k][cycle]) for k in reversed(range(CHAINS))) + "\n")

        # Build the cell models and the bench
        cells = os.path.join(work, "cells.v")
        subprocess.run([os.path.join(CHECKS, "cells.sh"), cells], check=True)
        module = args.level
        bench = os.path.join(work, "bench.v")
        write_bench(bench, module, module_ports(netlists[0], module), cycles, pattern_file, watched)
        kit_sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
        srams = [need(f"{kit_sram}/{name}.v") for name in ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
                                                          "RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal")]
        image = os.path.join(work, "bench.vvp")
        say(f"compiling {' '.join(netlists)}")
        compiled = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_bench", "-o", image,
                                   bench, cells, *srams, *netlists], capture_output=True, text=True)
        if compiled.returncode != 0:
            print(compiled.stdout + compiled.stderr)
            raise CheckError("iverilog failed")

        # Shift
        say(f"shifting {cycles} cycles at {SHIFT_PERIOD_NS:.0f} ns with test_mode and scan_en at 1")
        log_path = os.path.join(work, "shift.log")
        strobes = {}
        gating_faults = None
        finished = False
        with open(log_path, "w") as log, subprocess.Popen(["vvp", "-n", image], stdout=subprocess.PIPE, text=True) as run:
            for line in run.stdout:
                log.write(line)
                fields = line.split()
                if line.startswith("strobe ") and len(fields) == 3:
                    strobes[int(fields[1])] = fields[2]
                elif line.startswith("progress "):
                    say(line.strip())
                elif line.startswith("gating faults "):
                    gating_faults = int(fields[2])
                elif line.startswith("gating "):
                    say(f"gated output not 0 at {fields[1]} ps: {', '.join(watched)} = {fields[2]}")
                elif line.strip() == "done":
                    finished = True
        if run.returncode != 0 or not finished or gating_faults is None or len(strobes) != cycles:
            raise CheckError(f"simulation did not finish, see {log_path}")

        # Compare what emerged at scan_out with what went in
        failures = 0
        for k in range(CHAINS):
            emerged = [strobes[cycle][CHAINS - 1 - k] for cycle in range(cycles)]
            length = lengths[k]
            wrong = [cycle for cycle in range(length, cycles) if emerged[cycle] != str(pattern[k][cycle - length])]
            if not wrong:
                say(f"chain {k}: {cycles - length} bits emerged after exactly {length} cycles")
                continue
            failures += 1
            actual = [d for d in range(1, cycles - 32)
                      if all(emerged[c] == str(pattern[k][c - d]) for c in range(d, cycles))]
            found = f"the pattern emerges after {actual[0]} cycles" if actual else "the pattern never emerges"
            say(f"chain {k}: {len(wrong)} of {cycles - length} bits wrong after {length} cycles "
                f"(first at cycle {wrong[0]}: {emerged[wrong[0]]}), {found}")
        if gating_faults:
            say(f"{gating_faults} changes of {', '.join(watched)} away from 0 during shift")
            failures += 1
        else:
            say(f"{', '.join(watched)} stayed 0 throughout shift")
        elapsed = time.time() - started
        if failures:
            print(f"scan_shift {args.level}: FAIL ({failures} faults, {elapsed:.0f} s)")
            return 1
        print(f"scan_shift {args.level}: PASS (8 chains, {min(lengths.values())} to {max(lengths.values())} cycles, {elapsed:.0f} s)")
        return 0
    except (CheckError, subprocess.CalledProcessError) as error:
        print(f"scan_shift: {error}")
        print(f"scan_shift {args.level}: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
