#!/usr/bin/env python3
# Liberty models against the flat block
#
# For each corner, the flat netlist on its SPEF and the models (rfe_CORNER.lib for setup and
# rfe_CORNER_min.lib for hold) are timed in OpenSTA with one boundary: the clocks at their ports
# with the routed tree propagated, no input transition, 4 fF on every output and zero port delays
# against each port's clock. Every port's setup and hold slack must agree within the rounding.
# views_check.sh already reads each model, matches its pins with the abstract's and checks that
# every clock-to-output delay falls from SS to TT to FF; this check does not repeat that.

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("ss", "tt", "ff")
CLOCKS = {"core_clk": 1000.0, "ring_clk": 5000.0}
LOAD_FF = 4.0
# half a unit in the last of the five decimals that the models print, with room for float sums
ROUNDING_PS = 0.01


def say(message):
    print(f"liberty_check: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


# Read the port clocks from the resolved constraints
def port_clocks(sdc_path):
    clocks = {}
    pattern = re.compile(r"^set_(input|output)_delay \S+ -clock \[get_clocks \{(\w+)\}\].* \[get_ports \{([^}]+)\}\]$")
    text = sdc_path.read_text().replace("\\\n", " ")
    for line in text.splitlines():
        match = pattern.match(line.strip())
        if match:
            direction, clock, ports = match.groups()
            for port in ports.split():
                clocks[port] = (direction, clock)
    if not clocks:
        fail(f"no port delay found in {sdc_path}")
    return clocks


# Read the model's ports: scalar pins and buses with their bit ranges
def model_ports(lib_path):
    text = lib_path.read_text()
    ranges = {}
    for name, body in re.findall(r'type\s*\(\s*"(\w+)"\s*\)\s*\{([^}]*)\}', text):
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if not (start and end):
            fail(f"{lib_path.name}: bus type {name} without bit_from or bit_to")
        ranges[name] = (int(start.group(1)), int(end.group(1)))
    ports = {}
    for kind, name, direction in re.findall(
            r'(pin|bus)\("([\w\[\]]+)"\)\s*\{\s*(?:bus_type\s*:\s*\w+;\s*)?direction\s*:\s*(\w+);', text):
        if kind == "pin" and "[" in name:
            continue
        if name in ("VDD", "VSS"):
            continue
        if direction not in ("input", "output"):
            fail(f"{lib_path.name}: port {name} is {direction}")
        if kind == "bus":
            if name not in ranges:
                fail(f"{lib_path.name}: bus {name} has no type of its own")
            ports[name] = (direction, ranges[name])
        else:
            ports[name] = (direction, None)
    if not ports:
        fail(f"{lib_path.name} has no port")
    return ports


# Find each output delay table's point at the budgets' port load
# A top looks an output's delay up at its port load plus the model pin's own capacitance. The
# models are indexed at the pin capacitance plus a set of port loads that holds 4 fF, so the check
# reads table points and the tolerance is the rounding alone; between points the tables
# interpolate, which this check does not judge.
def table_points(lib_path):
    text = lib_path.read_text()
    tables = 0
    for pin, body in re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*output;(.*?)\n    \}', text, re.S):
        cap = re.search(r"^\s*capacitance\s*:\s*([0-9.]+);", body, re.M)
        if not cap:
            fail(f"{lib_path.name}: output {pin} has no pin capacitance")
        lookup = LOAD_FF + float(cap.group(1))
        for table, index_text in re.findall(r'(cell_(?:rise|fall))\(\w+\)\s*\{\s*index_1\("([^"]+)"\)', body):
            tables += 1
            if not any(abs(float(value) - lookup) < 1e-4 for value in index_text.split(",")):
                fail(f"{lib_path.name}: {pin} {table} has no point at {LOAD_FF} fF plus its pin capacitance "
                     f"({lookup:.4f} fF)")
    if not tables:
        fail(f"{lib_path.name} has no output delay table")
    return tables


# Write a netlist that holds the model cell alone
def write_wrapper(ports, path):
    declarations = []
    connections = []
    for name, (direction, bits) in sorted(ports.items()):
        width = f"[{bits[0]}:{bits[1]}] " if bits else ""
        declarations.append(f"    {direction} {width}{name};")
        connections.append(f"        .{name}({name})")
    lines = ["module rfe_model_top (" + ", ".join(sorted(ports)) + ");"] + declarations
    lines += ["    rfe u_rfe (", ",\n".join(connections), "    );", "endmodule", ""]
    path.write_text("\n".join(lines))


# Write the boundary conditions that both sides are timed with
# The ports get no driving cell, as the models were written without one.
def write_boundary(clocks, path):
    lines = []
    for clock, period in CLOCKS.items():
        lines.append(f"create_clock -name {clock} -period {period} [get_ports {clock}]")
    lines.append("set_propagated_clock [all_clocks]")
    lines.append("set_clock_groups -asynchronous -group core_clk -group ring_clk")
    lines.append("set_case_analysis 0 [get_ports scan_en]")
    lines.append("set_case_analysis 0 [get_ports scan_mode]")
    lines.append("set_input_transition 0 [all_inputs]")
    lines.append(f"set_load {LOAD_FF} [all_outputs]")
    for port, (direction, clock) in sorted(clocks.items()):
        lines.append(f"set_{direction}_delay 0 -clock {clock} [get_ports {{{port}}}]")
    path.write_text("\n".join(lines) + "\n")


def run_sta(side, corner, work, environment):
    log = work / f"{side}_{corner}.log"
    env = dict(os.environ, **environment, CHECK_SIDE=side, CHECK_CORNER=corner)
    with open(log, "w") as handle:
        status = subprocess.run(["timeout", "1200", "sta", "-no_init", "-exit", str(ROOT / "scripts/liberty_check.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
    text = log.read_text()
    if status != 0 or "done, slack of" not in text:
        fail(f"{side} {corner}: sta exited with {status} before the end, log in {log}")
    return log


def read_slack(path):
    slack = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3:
            fail(f"unparsed line in {path}: {line}")
        slack[fields[0]] = (fields[1], fields[2])
    return slack


def number(text):
    return None if text == "INF" or text == "-INF" else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default=str(ROOT / "build/views"))
    parser.add_argument("--work", default=str(ROOT / "build/checks/liberty"))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--model-corner", help="check every corner against this corner's model (a bad case)")
    parser.add_argument("--min-suffix", default="_min",
                        help="the earliest model's name after rfe_CORNER; empty reads the latest for hold (a bad case)")
    parser.add_argument("--tolerance", type=float, default=None)
    args = parser.parse_args()

    views = Path(args.views)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    platform = os.environ.get("PLATFORM_DIR") or (os.environ.get("FLOW_HOME", "") + "/platforms/asap7")
    if not Path(platform, "lib/NLDM").is_dir():
        fail(f"no asap7 Liberty under {platform}")
    for name in ("rfe.v", "rfe.spef"):
        if not (views / name).is_file():
            fail(f"{views / name} is missing")

    results = {}
    tolerance = {}
    jobs = []
    with ThreadPoolExecutor(max_workers=4) as pool:
        for corner in args.corners.split(","):
            model = views / f"rfe_{args.model_corner or corner}.lib"
            model_min = views / f"rfe_{args.model_corner or corner}{args.min_suffix}.lib"
            sdc = views / f"rfe_func_{corner}.sdc"
            for path in (model, model_min, sdc):
                if not path.is_file():
                    fail(f"{path} is missing")
            ports = model_ports(model)
            if model_ports(model_min) != ports:
                fail(f"{model_min.name} and {model.name} have different ports")
            tables = table_points(model) + table_points(model_min)
            tolerance[corner] = args.tolerance if args.tolerance is not None else ROUNDING_PS
            clocks = port_clocks(sdc)
            wrapper = work / f"wrapper_{corner}.v"
            write_wrapper(ports, wrapper)
            boundary = work / f"boundary_{corner}.sdc"
            write_boundary(clocks, boundary)
            say(f"{corner}: {len(clocks)} ports with budgets, {len(ports)} model ports, models {model.name} and {model_min.name}, "
                f"{tables} output delay tables with a point at {LOAD_FF} fF port load")
            environment = {"PLATFORM_DIR": platform, "VIEWS_DIR": str(views), "CHECK_SDC": str(boundary),
                           "CHECK_MODEL": str(model), "CHECK_MODEL_MIN": str(model_min), "CHECK_WRAPPER": str(wrapper)}
            for side in ("flat", "model"):
                environment_side = dict(environment, CHECK_OUT=str(work / f"{side}_{corner}.slack"))
                jobs.append((corner, side, pool.submit(run_sta, side, corner, work, environment_side)))
            results[corner] = clocks
        for corner, side, job in jobs:
            job.result()
            say(f"{corner}: {side} timed")

    failures = 0
    for corner, clocks in results.items():
        flat = read_slack(work / f"flat_{corner}.slack")
        model = read_slack(work / f"model_{corner}.slack")
        worst = (0.0, "")
        differ = []
        compared = 0
        for port in sorted(clocks):
            if port not in flat or port not in model:
                differ.append(f"{port} missing on the {'flat' if port not in flat else 'model'} side")
                continue
            for index, side in enumerate(("setup", "hold")):
                expected = number(flat[port][index])
                actual = number(model[port][index])
                if expected is None and actual is None:
                    continue
                compared += 1
                if expected is None or actual is None:
                    differ.append(f"{port} {side} flat {flat[port][index]} model {model[port][index]}")
                    continue
                difference = abs(actual - expected)
                if difference > worst[0]:
                    worst = (difference, f"{port} {side}")
                if difference > tolerance[corner]:
                    differ.append(f"{port} {side} flat {expected:.3f} model {actual:.3f} ps")
        verdict = "PASS" if compared and not differ else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {corner}: {compared} port arcs compared, worst difference {worst[0]:.2f} ps "
              f"({worst[1] or 'none'}), tolerance {tolerance[corner]:.3f} ps, {len(differ)} outside")
        for line in differ[:10]:
            print(f"FAIL   {line}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
