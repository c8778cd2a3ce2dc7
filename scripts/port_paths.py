# Port paths of two builds

import argparse
import os
import re
import statistics
import subprocess
import sys
import tempfile
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

BUILDS = ("old", "new")
FLAVOURS = ("R", "L", "SL")
# at most this many paths of each path group are searched for one that starts or ends at a register
PATH_LIMIT = 20
# the ECO of release 1.1 named its port buffers eco_port_buffer_N, so both names are counted
PORT_BUFFER = re.compile(r"(?:^|_)port_buffer_\d+$")
PIN_LINE = re.compile(r"\s*(-?\d+\.\d+)\s+(-?\d+\.\d+) [v^] (\S+) \((\S+)\)")
LABEL_LINE = re.compile(r"\s*-?\d+\.\d+\s+(-?\d+\.\d+)\s+(?:[v^] )?(clock .+|input external delay)")
HEADER_LINE = re.compile(r"(Startpoint|Endpoint|Path Group|Path Type): |\s+Delay\s+Time\s+Description|-+$|\s+\(|$")

SESSION = r"""
set corner [string toupper $::env(PATHS_CORNER)]
set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)

# read the corner's libraries, netlist, parasitics and constraints
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
}
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $views/rfe.v
link_design rfe
read_spef $views/rfe.spef
read_sdc $views/rfe_func_$::env(PATHS_CORNER).sdc
puts "port_paths: $corner linked, rfe_func_$::env(PATHS_CORNER).sdc read"

sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 4
sta::set_report_path_fields 1 0 0 0 0 0 0 0
sta::set_report_path_no_split 1

# report the worst path from each input to a register and from a register to each output
set count 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {core_clk ring_clk}} {
        continue
    }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay max -sort_by_slack \
                      -group_path_count $::env(PATHS_LIMIT) -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -to $port -path_delay max -sort_by_slack \
                      -group_path_count $::env(PATHS_LIMIT) -endpoint_path_count $::env(PATHS_LIMIT) \
                      -unique_paths_to_endpoint]
    }
    set chosen {}
    foreach end $ends {
        if {$direction eq "input"} {
            set pin [$end pin]
        } else {
            set pin [[[$end path] start_path] pin]
        }
        if {[string first / [get_full_name $pin]] >= 0} {
            set chosen $end
            break
        }
    }
    incr count
    if {$count % 100 == 0} {
        puts "port_paths: $count ports"
    }
    if {$chosen eq "" && [llength $ends] >= $::env(PATHS_LIMIT)} {
        error "$name: its $::env(PATHS_LIMIT) worst paths all run port to port"
    }
    if {$chosen eq ""} {
        puts "port $name $direction none"
        continue
    }
    if {$direction eq "input"} {
        set clock_path [$chosen target_clk_path]
        if {$clock_path eq "NULL"} {
            error "$name: the worst path to a register has no capture clock path"
        }
        puts [format "port %s input %s %.4f" $name [get_full_name [$clock_path pin]] [expr {[$clock_path arrival] * 1e12}]]
    } else {
        puts "port $name output [get_full_name $pin] -"
    }
    sta::report_path_end $chosen
    puts "end $name"
}
puts "port_paths: $count signal ports, done"
"""


def say(message):
    print(f"port_paths: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def run_session(build, views, corner, work, script, platform):
    log = work / f"sta_{build}_{corner}.log"
    say(f"{build.upper()}: timing {views} at {corner.upper()}, log in {log}")
    environment = dict(os.environ, PLATFORM_DIR=platform, VIEWS_DIR=str(views), PATHS_CORNER=corner,
                       PATHS_LIMIT=str(PATH_LIMIT))
    with open(log, "w") as handle:
        process = subprocess.Popen(["timeout", "3600", "sta", "-no_init", "-exit", str(script)], text=True,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, env=environment)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("port_paths: "):
                say(f"{build.upper()}: {line[12:].strip()}")
        status = process.wait()
    return status, log


# Split one reported path into the register's clock arrival and the data path
def split_path(name, direction, pin, clock, block):
    points = []
    edge = None
    for line in block:
        if line.strip().endswith("data arrival time"):
            break
        match = PIN_LINE.fullmatch(line)
        if match:
            points.append((float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)))
            continue
        match = LABEL_LINE.fullmatch(line)
        if match:
            if edge is None and match.group(2).startswith("clock") and "edge)" in match.group(2):
                edge = float(match.group(1))
            continue
        if not HEADER_LINE.match(line):
            raise ValueError(f"unparsed line: {line.strip()}")
    else:
        raise ValueError("no data arrival time")

    # find where the data path starts
    if direction == "input":
        starts = [index for index, point in enumerate(points) if point[2:] == (name, "in")]
        if not starts or instance(pin) != instance(points[-1][2]):
            raise ValueError(f"no port line, or the clock pin {pin} is not on the register at the end")
        first = starts[0]
        clock_arrival = float(clock)
    else:
        starts = [index for index, point in enumerate(points) if point[2] == pin]
        if not starts or starts[0] == 0 or instance(points[starts[0] - 1][2]) != instance(pin) or edge is None:
            raise ValueError(f"no clock pin line ahead of the start pin {pin}, or no launch edge")
        if points[-1][2:] != (name, "out"):
            raise ValueError("the path does not end at the port")
        first = starts[0] - 1
        clock_arrival = points[first][1] - edge
    data = points[first:]

    # list the cell arcs, each an input pin line followed by an output pin line of the same instance
    arcs = [(instance(data[index][2]), data[index][3], data[index][0]) for index in range(1, len(data))
            if instance(data[index][2]) and instance(data[index][2]) == instance(data[index - 1][2])]
    buffers = [arc for arc in arcs if PORT_BUFFER.search(arc[0])]
    flavours = [re.search(r"_ASAP7_75t_(R|L|SL)$", arc[1]) for arc in arcs]
    path = {"start": data[0][2], "end": data[-1][2], "clock": clock_arrival, "data": data[-1][1] - data[0][1],
            "buffer": sum(arc[2] for arc in buffers), "buffer_cell": ",".join(arc[0] for arc in buffers) or "-"}
    for flavour in FLAVOURS:
        path[flavour] = sum(1 for match in flavours if match and match.group(1) == flavour)
    return path


# Read every port record of one session log
def read_paths(build, log):
    lines = log.read_text().splitlines()
    paths = {}
    index = 0
    while index < len(lines):
        fields = lines[index].split()
        index += 1
        if not fields or fields[0] != "port":
            continue
        name, direction = fields[1], fields[2]
        if fields[3:] == ["none"]:
            paths[name] = (direction, None)
            continue
        if len(fields) != 5:
            fail(f"{build.upper()}: unparsed port line in {log}: {lines[index - 1]}")
        block = []
        while index < len(lines) and lines[index] != f"end {name}":
            block.append(lines[index])
            index += 1
        if index == len(lines):
            fail(f"{build.upper()} {name}: its path report has no end in {log}")
        try:
            paths[name] = (direction, split_path(name, direction, fields[3], fields[4], block))
        except ValueError as error:
            fail(f"{build.upper()} {name}: cannot split its path ({error}), log in {log}")
    return paths


def median(values):
    return statistics.median(values) if values else None


def number(value, style=".1f"):
    return "-" if value is None else format(round(value, 1) + 0.0, style)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old_views")
    parser.add_argument("new_views")
    parser.add_argument("--corner", required=True, choices=("ss", "tt", "ff"))
    parser.add_argument("--work")
    args = parser.parse_args()
    started = time.time()

    corner = args.corner
    views = {"old": Path(args.old_views), "new": Path(args.new_views)}
    for build in BUILDS:
        for file in ("rfe.v", "rfe.spef", f"rfe_func_{corner}.sdc"):
            if not (views[build] / file).is_file():
                fail(f"{build.upper()}: {views[build] / file} is missing")
    platform = os.environ.get("PLATFORM_DIR") or (os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7")
    if not Path(platform, "lib/NLDM").is_dir():
        fail(f"no Liberty folder in {platform}")
    work = Path(args.work) if args.work else Path(tempfile.mkdtemp(prefix="port_paths_"))
    work.mkdir(parents=True, exist_ok=True)
    script = work / "port_paths.tcl"
    script.write_text(SESSION)

    # time both builds, one sta session each
    with ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {build: pool.submit(run_session, build, views[build], corner, work, script, platform)
                for build in BUILDS}
        results = {build: job.result() for build, job in jobs.items()}
    for build, (status, log) in results.items():
        lines = log.read_text().splitlines()
        errors = [line for line in lines if line.startswith("Error")]
        if status != 0 or errors or not lines or not lines[-1].endswith("done"):
            fail(f"{build.upper()}: sta exited with {status} before the end{': ' + errors[0] if errors else ''}, "
                 f"log in {log}")
    paths = {build: read_paths(build, log) for build, (status, log) in results.items()}
    if set(paths["old"]) != set(paths["new"]):
        fail(f"the builds have different signal ports: {sorted(set(paths['old']) ^ set(paths['new']))[:5]}")
    for build in BUILDS:
        missing = sorted(name for name, (direction, path) in paths[build].items() if path is None)
        say(f"{build.upper()}: {len(paths[build]) - len(missing)} of {len(paths[build])} ports with a path"
            + (f", none for {' '.join(missing)}" if missing else ""))

    # write the port table
    table = work / f"port_paths_{corner}.tsv"
    columns = ("start", "end", "clock", "data", "buffer", "buffer_cell") + FLAVOURS
    with open(table, "w") as handle:
        handle.write("\t".join(["port", "direction"] + [f"{build}_{column}" for build in BUILDS for column in columns])
                     + "\n")
        for name in sorted(paths["old"]):
            fields = [name, paths["old"][name][0]]
            for build in BUILDS:
                path = paths[build][name][1]
                for column in columns:
                    value = "none" if path is None else path[column]
                    fields.append(f"{value:.4f}" if isinstance(value, float) else str(value))
            handle.write("\t".join(fields) + "\n")
    say(f"port table in {table}")

    # group the ports by bus
    groups = {}
    for name, (direction, _) in paths["old"].items():
        groups.setdefault((direction, re.sub(r"\[\d+\]$", "", name)), []).append(name)
    heading = (f"{'group':<14} {'dir':<6} {'ports':>5} {'paths':>5} {'clock old':>9} {'new':>7} {'change':>7} "
               f"{'data old':>9} {'new':>7} {'change':>7} {'buffer new':>10} {'RVT old':>7} {'new':>4}")
    say(f"{corner.upper()} medians in ps over the ports with a path in both builds (change per port, NEW less OLD)")
    print(heading, flush=True)
    for (direction, group), names in sorted(groups.items()):
        pairs = [(paths["old"][name][1], paths["new"][name][1]) for name in names]
        pairs = [pair for pair in pairs if pair[0] and pair[1]]
        values = [median([pair[side][key] for pair in pairs]) for key in ("clock", "data") for side in (0, 1)]
        changes = [median([new[key] - old[key] for old, new in pairs]) for key in ("clock", "data")]
        buffer = median([new["buffer"] for old, new in pairs])
        counts = [median([pair[side]["R"] for pair in pairs]) for side in (0, 1)]
        print(f"{group:<14} {direction:<6} {len(names):>5} {len(pairs):>5} {number(values[0]):>9} "
              f"{number(values[1]):>7} {number(changes[0]):>7} {number(values[2]):>9} {number(values[3]):>7} "
              f"{number(changes[1]):>7} {number(buffer):>10} {number(counts[0], 'g'):>7} {number(counts[1], 'g'):>4}",
              flush=True)

    # note the ports whose NEW path has no port buffer
    unbuffered = sorted(name for name, (direction, path) in paths["new"].items() if path and path["buffer_cell"] == "-")
    if unbuffered:
        say(f"NEW: {len(unbuffered)} ports with no port buffer on the path: {' '.join(unbuffered)}")
    say(f"done in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
