#!/usr/bin/env python3
# Liberty models against the flat block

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


# Find the worst error of linear interpolation at the output load in the delay tables
# Between the two index points around the load, the error is at most (x1 - x0)^2 / 8 times the
# second derivative, which is estimated from the three points that start at x0.
def interpolation_bound(lib_path):
    worst = 0.0
    tables = re.findall(r'cell_(?:rise|fall)\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)',
                        lib_path.read_text())
    for index_text, values_text in tables:
        index = [float(value) for value in index_text.split(",")]
        values = [float(value) for value in values_text.split(",")]
        position = next((i for i in range(len(index) - 1) if index[i] <= LOAD_FF <= index[i + 1]), None)
        if position is None or position + 2 >= len(index):
            fail(f"{lib_path.name}: {LOAD_FF} fF is outside a delay table or too near its end")
        x0, x1, x2 = index[position:position + 3]
        y0, y1, y2 = values[position:position + 3]
        second = 2 * ((y2 - y1) / (x2 - x1) - (y1 - y0) / (x1 - x0)) / (x2 - x0)
        worst = max(worst, (x1 - x0) ** 2 / 8 * abs(second))
    if not tables:
        fail(f"{lib_path.name} has no delay table")
    return worst, len(tables)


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
            sdc = views / f"rfe_func_{corner}.sdc"
            for path in (model, sdc):
                if not path.is_file():
                    fail(f"{path} is missing")
            ports = model_ports(model)
            bound, tables = interpolation_bound(model)
            tolerance[corner] = args.tolerance if args.tolerance is not None else ROUNDING_PS + bound
            clocks = port_clocks(sdc)
            wrapper = work / f"wrapper_{corner}.v"
            write_wrapper(ports, wrapper)
            boundary = work / f"boundary_{corner}.sdc"
            write_boundary(clocks, boundary)
            say(f"{corner}: {len(clocks)} ports with budgets, {len(ports)} model ports, model {model.name}, "
                f"interpolation at {LOAD_FF} fF within {bound:.3f} ps over {tables} delay tables")
            environment = {"PLATFORM_DIR": platform, "VIEWS_DIR": str(views), "CHECK_SDC": str(boundary),
                           "CHECK_MODEL": str(model), "CHECK_WRAPPER": str(wrapper)}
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
                    differ.append(f"{port} {side} flat {expected:.2f} model {actual:.2f} ps")
        verdict = "PASS" if compared and not differ else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {corner}: {compared} port arcs compared, worst difference {worst[0]:.2f} ps "
              f"({worst[1] or 'none'}), tolerance {tolerance[corner]:.3f} ps, {len(differ)} outside")
        for line in differ[:10]:
            print(f"FAIL   {line}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
