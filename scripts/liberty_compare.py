#!/usr/bin/env python3
"""Port arcs of two Liberty models"""

import re
import sys

LOAD_FF = 4.0


def numbers(text):
    # read only what stands between the quotes, so that the 1 of index_1 is not taken for a value
    quoted = "".join(re.findall(r'"([^"]*)"', text))
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", quoted)]


def arcs(path):
    """Map (pin, related pin, timing type, table) to the table's value at a 4 fF port load, or its largest value"""
    found = {}
    pin = None
    capacitance = 0.0
    timing = {}
    table = None
    index = []
    with open(path) as model:
        for line in model:
            line = line.strip()
            match = re.match(r'pin\("?([^")]+)"?\)', line)
            if match:
                pin = match.group(1)
                capacitance = 0.0
                continue
            match = re.match(r"capacitance\s*:\s*([-0-9.eE]+)", line)
            if match and pin:
                capacitance = float(match.group(1))
                continue
            if line.startswith("timing()"):
                timing = {}
                continue
            match = re.match(r'(related_pin|timing_type)\s*:\s*"?([^";]+)"?', line)
            if match:
                timing[match.group(1)] = match.group(2).strip()
                continue
            match = re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(", line)
            if match:
                table = match.group(1)
                index = []
                continue
            if table and line.startswith("index_1"):
                index = numbers(line)
                continue
            if table and line.startswith("values"):
                values = numbers(line)
                if not values:
                    sys.exit(f"liberty_compare: unparsed values in {path}: {line}")
                if table.startswith("cell_") and len(values) > 1:
                    if len(index) != len(values):
                        sys.exit(f"liberty_compare: {pin} {table}: {len(index)} loads and {len(values)} values in {path}")
                    target = capacitance + LOAD_FF
                    value = min(zip(index, values), key=lambda pair: abs(pair[0] - target))[1]
                else:
                    value = max(values)
                key = (pin, timing.get("related_pin", "?"), timing.get("timing_type", "?"), table)
                found[key] = value
                table = None
    if not found:
        sys.exit(f"liberty_compare: no timing arcs read from {path}")
    return found


def kind(key):
    """The arc's kind: clock to output, or the setup or hold constraint of an input"""
    timing_type = key[2]
    if timing_type.startswith("setup") or timing_type.startswith("recovery"):
        return "setup"
    if timing_type.startswith("hold") or timing_type.startswith("removal"):
        return "hold"
    return "clock to output"


def summary(old, new):
    """Median and range of the change by port group (the name without its index) and arc kind"""
    groups = {}
    for key in set(old) & set(new):
        group = re.sub(r"\[\d+\]$", "", key[0])
        groups.setdefault((group, kind(key)), []).append(new[key] - old[key])
    print(f"{'ports':24s} {'arc':16s} {'arcs':>5s} {'median':>8s} {'least':>8s} {'most':>8s}")
    for (group, arc), changes in sorted(groups.items()):
        changes.sort()
        middle = len(changes) // 2
        median = changes[middle] if len(changes) % 2 else (changes[middle - 1] + changes[middle]) / 2
        print(f"{group:24s} {arc:16s} {len(changes):5d} {median:+8.1f} {changes[0]:+8.1f} {changes[-1]:+8.1f}")


def main():
    if len(sys.argv) == 4 and sys.argv[3] == "--summary":
        summary(arcs(sys.argv[1]), arcs(sys.argv[2]))
        return
    if len(sys.argv) != 4:
        sys.exit("usage: liberty_compare.py OLD.lib NEW.lib THRESHOLD_PS | --summary")
    old = arcs(sys.argv[1])
    new = arcs(sys.argv[2])
    threshold = float(sys.argv[3])

    # report arcs that moved, appeared or went
    moved = 0
    for key in sorted(set(old) | set(new)):
        if key not in old or key not in new:
            print("only in", "new" if key in new else "old", *key)
            moved += 1
            continue
        change = new[key] - old[key]
        if abs(change) > threshold:
            print(f"{key[0]} {key[1]} {key[2]} {key[3]} {old[key]:.1f} -> {new[key]:.1f} ({change:+.1f} ps)")
            moved += 1
    print(f"liberty_compare: {len(old)} arcs in the old model, {len(new)} in the new, {moved} moved by more than {threshold} ps or not in both")


if __name__ == "__main__":
    main()
