#!/usr/bin/env python3
"""Scan flush simulation"""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
CHAINS = 16
PERIOD_NS = 10
# Zeros with one walking one lead the 0011 pattern. The one enters each chain at its own cycle,
# so that swapped or shorted chains show.
LEAD = 64

ICG_MODEL = """module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
    reg enable;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule
"""


class CannotRun(Exception):
    pass


def say(message):
    print(f"scan_flush: {message}", flush=True)


def run(command, log):
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status:
        with open(log) as handle:
            tail = handle.readlines()[-20:]
        sys.stdout.write("".join(tail))
        raise CannotRun(f"{command[0]} failed (exit {status}), log in {log}")
    return time.time() - start


def need_file(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing file {path}")
    return path


def need_tool(name):
    if shutil.which(name) is None:
        raise CannotRun(f"missing tool {name}")


def plain(name):
    """Instance name without Verilog or odb escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


def read_chains(path):
    chains = {}
    for number, line in enumerate(open(need_file(path)), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            raise CannotRun(f"{path}:{number}: expected chain, position, instance, clock")
        chain, position, instance, clock = int(fields[0]), int(fields[1]), plain(fields[2]), fields[3]
        flops = chains.setdefault(chain, [])
        if position != len(flops):
            raise CannotRun(f"{path}:{number}: position {position} out of order in chain {chain}")
        flops.append((instance, clock))
    if sorted(chains) != list(range(CHAINS)):
        raise CannotRun(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def write_netlist(odb, netlist, work):
    need_tool("openroad")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    seconds = run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(work, "write_netlist.log"))
    say(f"wrote {netlist} from {odb} in {seconds:.0f} s")


def cut_link(netlist, case, work):
    """Tie the SI pin of the flop that the case file names to 0, in a copy of the netlist."""
    victim = None
    for line in open(need_file(case)):
        fields = line.split("#", 1)[0].split()
        if len(fields) == 2 and fields[0] == "cut":
            victim = plain(fields[1])
    if victim is None:
        raise CannotRun(f"{case} names no flop to cut")
    text = open(netlist).read()
    pattern = re.compile(r"(\n\s*SDFH\w+\s+(\S+)\s*\((?:[^;]*?))\.SI\(([^)]*)\)", re.S)
    edited = []

    def edit(match):
        if plain(match.group(2)) != victim:
            return match.group(0)
        edited.append(match.group(3).strip())
        return match.group(1) + ".SI(1'b0)"

    text = pattern.sub(edit, text)
    if len(edited) != 1:
        raise CannotRun(f"flop {victim} of {case} found {len(edited)} times in {netlist}")
    broken = os.path.join(work, "rfe_broken.v")
    with open(broken, "w") as handle:
        handle.write(text)
    say(f"cut {victim}/SI from net {edited[0]} and tied it to 0 in {broken}")
    return broken, victim


def cell_models(work):
    need_tool("yosys")
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*"))
            if not found:
                raise CannotRun(f"no {group} {vt} SS Liberty in {PLATFORM}/lib/NLDM")
            libraries.append(found[0])
    models = os.path.join(work, "cells.v")
    # The ICG's Liberty has no function, so yosys skips it and the model below stands in.
    commands = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    seconds = run(["yosys", "-q", "-p", commands + f"write_verilog -noattr {models}"], os.path.join(work, "cells.log"))
    with open(os.path.join(work, "icg.v"), "w") as handle:
        handle.write(ICG_MODEL)
    say(f"cell models from {len(libraries)} Liberty files in {seconds:.0f} s")

    # run-time copies of the macro models
    sources = [models, os.path.join(work, "icg.v"), need_file(os.path.join(ROOT, "rtl/fakeram7_64x256.sv"))]
    for name in ("fakeram7_256x32.v", "fakeram_256x64.v"):
        copy = os.path.join(work, name)
        shutil.copy(need_file(os.path.join(PLATFORM, "verilog", name)), copy)
        sources.append(copy)
    return sources


def logic_only(netlist, work):
    """Copy of the netlist without taps, fillers and other cells that have no pins."""
    text = open(netlist).read()
    text, count = re.subn(r"^\s*\w+\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)
    path = os.path.join(work, os.path.basename(netlist).replace(".v", "_logic.v"))
    with open(path, "w") as handle:
        handle.write(text)
    say(f"left out {count} cells without pins")
    return path


def netlist_ports(netlist):
    ports = {}
    text = open(netlist).read()
    header = text[:text.index(";", text.index("module rfe"))]
    body = text[len(header):text.index("endmodule")]
    for direction, width, name in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([\w\\\[\]]+)\s*;", body, re.M):
        ports[name] = (direction, width)
    # A spare flop stays off the chains, with SI on its cluster's tie net, until a fix takes it.
    flops = set()
    for name, pins in re.findall(r"^\s*SDFH\w+\s+(\S+)\s*\(([^;]*)\)\s*;", body, re.M):
        scan_input = re.search(r"\.SI\(([^)]*)\)", pins)
        if plain(name).startswith("spare_") and (scan_input is None or
                                                 re.fullmatch(r"spare_\d+_tie", scan_input.group(1).strip())):
            continue
        flops.add(plain(name))
    return ports, flops


def stimulus(cycles, chain):
    bits = []
    for cycle in range(cycles):
        if cycle < LEAD:
            bits.append(1 if cycle == 8 + 3 * chain else 0)
        else:
            bits.append(1 if (cycle - LEAD) % 4 >= 2 else 0)
    return bits


def testbench(work, ports, cycles):
    inputs = []
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input":
            continue
        if name in ("core_clk", "ring_clk", "scan_in"):
            continue
        # scan_en and scan_mode high, resets released, everything else low
        value = "'1" if name in ("scan_en", "scan_mode", "core_rst_n", "ring_rst_n") else "'0"
        inputs.append(f"    .{name}({value}),")
    for needed in ("core_clk", "ring_clk", "scan_in", "scan_out", "scan_en", "scan_mode"):
        if needed not in ports:
            raise CannotRun(f"netlist has no port {needed}")
    outputs = [f"    .{name}()," for name, (direction, _) in sorted(ports.items())
               if direction == "output" and name != "scan_out"]
    half = PERIOD_NS / 2
    text = f"""`timescale 1ns / 1ps
module scan_flush_tb;
  reg core_clk = 0;
  reg ring_clk = 0;
  reg [15:0] scan_in = 0;
  wire [15:0] scan_out;
  reg [15:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer trace;

  always #{half} core_clk = ~core_clk;
  always #{half} ring_clk = ~ring_clk;

  rfe dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .scan_in(scan_in),
    .scan_out(scan_out),
{chr(10).join(inputs + outputs)[:-1]}
  );

  // sample scan_out and drive the next scan_in bit at each falling edge
  initial begin
    $readmemb("{work}/stimulus.txt", pattern);
    trace = $fopen("{work}/scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge core_clk);
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    @(negedge core_clk);
    $fdisplay(trace, "%b", scan_out);
    $fclose(trace);
    $finish;
  end
endmodule
"""
    path = os.path.join(work, "scan_flush_tb.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def measured_length(observed, bits, longest):
    """Delay and inversion that explain the whole trace after the chain filled, or None."""
    for delay in range(1, longest + 1):
        for invert in (0, 1):
            if all(observed[t] == bits[t - delay] ^ invert for t in range(delay, len(observed))):
                return delay, invert
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--odb", default=os.path.join(ROOT, "build/flow/results/3_place.odb"))
    parser.add_argument("--netlist", help="Verilog netlist to use instead of writing one from --odb")
    parser.add_argument("--chains", default=os.path.join(ROOT, "build/flow/results/scan_chains.txt"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scan_flush"))
    parser.add_argument("--case", help="case file naming a flop whose SI link is cut")
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()
    start = time.time()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # netlist and chain list
    chains = read_chains(args.chains)
    say(f"chain list {args.chains}: " + " ".join(str(len(chains[c])) for c in range(CHAINS)))
    if args.netlist:
        netlist = need_file(args.netlist)
    else:
        netlist = os.path.join(work, "rfe.v")
        write_netlist(need_file(args.odb), netlist, work)
    victim = None
    if args.case:
        netlist, victim = cut_link(netlist, args.case, work)
    netlist = logic_only(netlist, work)
    ports, flops = netlist_ports(netlist)
    listed = {name for chain in chains.values() for name, _ in chain}
    missing = listed - flops
    if missing or len(listed) != len(flops):
        raise CannotRun(f"chain list has {len(listed)} flops, netlist {len(flops)} scan flops, "
                        f"{len(missing)} listed flops missing (first: {sorted(missing)[:3]})")
    say(f"netlist {netlist}: {len(flops)} scan flops, all in the chain list")

    # models, testbench, build
    need_tool("verilator")
    sources = cell_models(work)
    longest = max(len(chain) for chain in chains.values())
    cycles = longest + LEAD + 64
    bits = [stimulus(cycles, chain) for chain in range(CHAINS)]
    with open(os.path.join(work, "stimulus.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(bits[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    bench = testbench(work, ports, cycles)
    build = os.path.join(work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-O1", "--x-assign", "0", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_flush_tb",
               "--Mdir", build, "-j", str(args.threads), "--build-jobs", str(args.threads),
               "-CFLAGS", "-O1", bench, netlist] + sources
    say(f"building with Verilator on {args.threads} threads")
    seconds = run(command, os.path.join(work, "verilator.log"))
    say(f"built in {seconds:.0f} s")

    # shift
    trace_path = os.path.join(work, "scan_out.txt")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    say(f"shifting {cycles} cycles at {PERIOD_NS} ns with scan_en and scan_mode high")
    seconds = run([os.path.join(build, "Vscan_flush_tb"), "+verilator+rand+reset+2"], os.path.join(work, "simulation.log"))
    trace = [line.strip() for line in open(need_file(trace_path)) if line.strip()]
    if len(trace) != cycles + 1 or any(len(word) != CHAINS for word in trace):
        raise CannotRun(f"{trace_path} holds {len(trace)} samples, expected {cycles + 1} of {CHAINS} bits")
    say(f"simulated in {seconds:.0f} s")

    # Sample t is taken just before stimulus bit t is driven. Bit t then reaches scan_out by
    # sample t + L, inverted once per flop.
    failures = 0
    for chain in range(CHAINS):
        length = len(chains[chain])
        column = CHAINS - 1 - chain
        observed = [1 if word[column] == "1" else 0 if word[column] == "0" else None for word in trace]
        invert = length % 2
        errors = [t for t in range(length, len(observed)) if observed[t] != bits[chain][t - length] ^ invert]
        clock = chains[chain][0][1]
        if not errors:
            say(f"PASS chain {chain:2d} ({clock}): {length} flops, pattern {'inverted' if invert else 'true'} "
                f"after {length} shifts, {len(observed) - length} bits compared")
            continue
        failures += 1
        found = measured_length(observed, bits[chain], longest + 1)
        seen = f"trace fits {found[0]} flops{' inverted' if found[1] else ''}" if found else "trace fits no chain length"
        where = ""
        if victim is not None and victim in [name for name, _ in chains[chain]]:
            where = f", cut at position {[name for name, _ in chains[chain]].index(victim)}"
        say(f"FAIL chain {chain:2d} ({clock}): {length} flops listed, {len(errors)} of "
            f"{len(observed) - length} bits wrong from sample {errors[0]}, {seen}{where}")
    say(f"{CHAINS - failures} of {CHAINS} chains flush, {time.time() - start:.0f} s in all")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as problem:
        say(f"ERROR {problem}")
        sys.exit(2)
