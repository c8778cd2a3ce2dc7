#!/usr/bin/env python3
# Latest and earliest Liberty models of one corner from the flat block
#
# write_timing_model writes one delay table for each output arc: the latest path, with the other
# outputs unloaded. This script times each output arc of that model on the flat block and writes
# two models: rfe_CORNER.lib with the latest delays (setup) and rfe_CORNER_min.lib with the
# earliest (hold, read_liberty -min). Input checks, clock tree paths and transition tables stay as
# written by write_timing_model.
#
# A model's output pin carries the capacitance of the port net inside the block, and a top adds
# it to the load that it looks a delay up at. Each delay table is therefore indexed at that pin
# capacitance plus the port loads of PORT_LOADS_FF, and each port load is timed in a session of
# its own with every output at that load. 4 fF, the port load that the block's budgets assume, is
# one of the points.

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_check import CLOCKS, port_clocks, write_boundary  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
DELAY_TABLES = ("cell_rise", "cell_fall")
PORT_LOADS_FF = (0.0, 1.0, 2.0, 4.0, 8.0, 16.0, 32.0, 64.0, 128.0, 256.0)


def fail(message):
    print(f"liberty_tables: FAIL {message}", flush=True)
    sys.exit(1)


def numbers(text):
    return [float(value) for value in text.split(",")]


# Find every delay table of an output arc: (pin, related pin, timing type, table, index, line number)
def output_tables(lines):
    tables = []
    pin = related = kind = table = None
    direction = {}
    capacitance = {}
    for number, line in enumerate(lines):
        match = re.match(r'\s*(?:pin|bus)\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+);", line)
        if match and pin:
            direction[pin] = match.group(1)
            continue
        match = re.match(r"\s*capacitance\s*:\s*([0-9.]+);", line)
        if match and pin:
            capacitance[pin] = float(match.group(1))
            continue
        if re.match(r"\s*timing\(\)", line):
            related = kind = table = None
            continue
        match = re.search(r'related_pin\s*:\s*"([^"]+)"', line)
        if match:
            related = match.group(1)
            continue
        match = re.search(r"timing_type\s*:\s*(\w+);", line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"\s*(\w+)\(\w+\)\s*\{", line)
        if match:
            table = match.group(1)
            continue
        match = re.search(r'index_1\("([^"]+)"\)', line)
        if match and table in DELAY_TABLES and direction.get(pin) == "output":
            if kind not in ("rising_edge", "combinational"):
                fail(f"output {pin} has a {kind} arc, which this script does not measure")
            values = re.search(r'values\("([^"]+)"\)', lines[number + 1])
            if not values or len(numbers(values.group(1))) != len(numbers(match.group(1))):
                fail(f"line {number + 2}: no values line of the index's length after the index of {pin} {table}")
            tables.append((pin, related, kind, table, match.group(1), number + 1))
    outputs = {pin: capacitance.get(pin) for pin, kind in direction.items() if kind == "output"}
    missing = [pin for pin, value in outputs.items() if value is None]
    if missing:
        fail(f"output {missing[0]} has no pin capacitance")
    return tables, outputs


def run_session(name, loads, corner, views, work, boundary, arc_file, platform, fanout=False):
    """Time the flat block with these output loads; return the measured lines by arc."""
    load_sdc = work / f"boundary_{corner}_{name}.sdc"
    text = boundary.read_text() + "".join(f"set_load {load:.5f} [get_ports {{{port}}}]\n"
                                          for port, load in sorted(loads.items()))
    load_sdc.write_text(text)
    out = work / f"measured_{corner}_{name}.txt"
    log = work / f"measure_{corner}_{name}.log"
    environment = dict(os.environ, PLATFORM_DIR=platform, VIEWS_DIR=str(views), TABLES_CORNER=corner,
                       TABLES_BOUNDARY=str(load_sdc), TABLES_ARCS=str(arc_file), TABLES_OUT=str(out))
    if fanout:
        environment["TABLES_FANOUT"] = "1"
    with open(log, "w") as handle:
        status = subprocess.run(["timeout", "1800", "sta", "-no_init", "-exit", str(ROOT / "flow/views_tables.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    lines = log.read_text().splitlines()
    if status != 0 or not lines or not lines[-1].endswith("reset arcs, done"):
        fail(f"{corner} {name}: sta exited with {status} before the end, log in {log}")
    measured = {}
    for line in out.read_text().splitlines():
        fields = line.split()
        if fields[0] == "clock" and len(fields) == 6:
            key, values = (fields[1], None), fields[2:]
        elif fields[0] == "reset" and len(fields) == 7:
            key, values = (fields[1], fields[2]), fields[3:]
        elif fields[0] == "fanout" and len(fields) == 3:
            measured.setdefault("fanout", {}).setdefault(fields[2], []).append(fields[1])
            continue
        else:
            fail(f"unparsed line in {out}: {line}")
        measured[key] = dict(zip(("max_rise", "max_fall", "min_rise", "min_fall"), values))
    return measured


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--raw", required=True, help="the model from write_timing_model")
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out-max", required=True)
    parser.add_argument("--out-min", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    corner = args.corner
    views = Path(args.views)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    platform = os.environ.get("PLATFORM_DIR") or (os.environ.get("FLOW_HOME", "") + "/platforms/asap7")
    for path in (Path(args.raw), views / "rfe.v", views / "rfe.spef", views / f"rfe_func_{corner}.sdc"):
        if not path.is_file():
            fail(f"{path} is missing")

    lines = Path(args.raw).read_text().split("\n")
    if not re.match(rf"library \(rfe_{corner}\) \{{", lines[0]):
        fail(f"{args.raw} does not open with library (rfe_{corner})")
    if not re.match(r"\s*comment\s*:", lines[1]):
        fail(f"{args.raw}: the second line is not the library comment")
    tables, pin_caps = output_tables(lines)
    if not tables:
        fail(f"{args.raw} has no output delay table")

    # one line for each arc
    clocks = port_clocks(views / f"rfe_func_{corner}.sdc")
    arcs = {}
    for pin, related, kind, table, index, _ in tables:
        if kind == "rising_edge":
            if related not in CLOCKS:
                fail(f"{pin} is clocked by {related}, which is no clock of the block")
            if clocks.get(pin, ("", ""))[1] != related:
                fail(f"{pin}: the model's clock {related} is not the port budget's {clocks.get(pin)}")
            arcs[(pin, None)] = f"clock {pin} {CLOCKS[related]}"
        else:
            if pin not in clocks:
                fail(f"{pin} has a reset arc and no port budget")
            arcs[(pin, related)] = f"reset {pin} {related} {clocks[pin][1]}"
    arc_file = work / f"arcs_{corner}.txt"
    arc_file.write_text("\n".join(arcs.values()) + "\n")
    boundary = work / f"boundary_{corner}.sdc"
    write_boundary(clocks, boundary)

    # one session for each port load, every output at that load; the unloaded one also finds the
    # outputs behind another output's port net
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {load: pool.submit(run_session, f"{load:g}fF", {port: load for port in pin_caps}, corner, views, work,
                                  boundary, arc_file, platform, fanout=load == 0.0)
                for load in PORT_LOADS_FF}
        measured = {load: job.result() for load, job in jobs.items()}
    behind = measured[0.0].pop("fanout", {})
    for port in sorted(behind):
        print(f"liberty_tables: {corner}: {port} is behind the port net of {' '.join(behind[port])}; its tables "
              f"hold for equal port loads", flush=True)
    print(f"liberty_tables: {corner}: {len(arcs)} output arcs timed in {len(PORT_LOADS_FF)} sessions", flush=True)

    # write both models
    # The earliest arrival can come out later than the latest where a driver's delay falls as its
    # input slew rises (large loads): the two are then swapped, so that each model stays on its
    # safe side.
    outputs = {"max": list(lines), "min": list(lines)}
    swapped = []
    for pin, related, kind, table, index, values_line in tables:
        related_key = None if kind == "rising_edge" else related
        edge = table.split("_")[1]
        totals = ",".join(f"{pin_caps[pin] + load:.5f}" for load in PORT_LOADS_FF)
        rows = {"max": [], "min": []}
        for load in PORT_LOADS_FF:
            entry = measured[load].get((pin, related_key))
            pair = []
            for side in ("max", "min"):
                if entry is None or entry[f"{side}_{edge}"] == "none":
                    fail(f"{pin} from {related}: no {side} {edge} path at {load:g} fF")
                pair.append(float(entry[f"{side}_{edge}"]))
            if pair[1] > pair[0]:
                swapped.append(f"{pin} {table} at {load:g} fF ({pair[1]:.2f} > {pair[0]:.2f} ps)")
            rows["max"].append(max(pair))
            rows["min"].append(min(pair))
        for side, model in outputs.items():
            indent = re.match(r"\s*", model[values_line]).group(0)
            model[values_line - 1] = f'{indent}index_1("{totals}");'
            model[values_line] = indent + 'values("' + ",".join(f"{number:.5f}" for number in rows[side]) + '");'
    if swapped:
        print(f"liberty_tables: {corner}: {len(swapped)} points with the earliest arrival later than the latest, "
              f"swapped: {'; '.join(swapped)}", flush=True)
    note = (f'  comment : "rfe at {corner.upper()}: %s delays of the flat block on its SPEF, every output at the same '
            f'port load; written by scripts/liberty_tables.py from the write_timing_model view";')
    outputs["max"][1] = note % "latest"
    outputs["min"][0] = f"library (rfe_{corner}_min) {{"
    outputs["min"][1] = note % "earliest"
    Path(args.out_max).write_text("\n".join(outputs["max"]))
    Path(args.out_min).write_text("\n".join(outputs["min"]))
    print(f"liberty_tables: {corner}: {len(tables)} delay tables at port loads of "
          f"{', '.join(f'{load:g}' for load in PORT_LOADS_FF)} fF, wrote {Path(args.out_max).name} and "
          f"{Path(args.out_min).name}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
