#!/usr/bin/env python3
# Metal-only patch from a new netlist
"""Find the smallest spare-cell patch that turns a base netlist into a new one.

Usage: eco_patch.py --base BASE.v --new NEW.v --liberty LIB... --out PATCH.txt

Registers, macros and ports are matched by name. Both netlists are simulated on
the same random register states and inputs, and every register D pin, clock
gate enable, macro input and output port whose value differs is a changed point.
The patch replaces one signal of the base, at the loads that lead to changed
points, by a two-input function of that signal and a register that the new
netlist reads there and the base does not. It is built from the spares of the
cluster nearest to the cells that it joins. The script stops with an error when
a register was added or removed, or when no such patch makes every point agree.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SEED = 1
ROUNDS = 8
BRANCHES = 3
SEARCHES = 40
DEBUG_NET = __import__('os').environ.get('ECO_DEBUG_NET')
SEQUENTIAL = ("SDFH", "DFFHQN", "DFFASRHQN")
SCAN_PORTS = ("scan_in", "scan_out")


def say(message):
    print(f"eco_patch: {message}", flush=True)


def fail(message):
    print(f"eco_patch: ERROR {message}", flush=True)
    sys.exit(1)


def base_cell(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def net_name(text):
    return text.replace("\\", "").replace(" ", "").strip()


# Liberty functions as Python expressions over bit vectors
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = base_cell(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = compile_function(match.group(1))
    return functions


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M^{primary()})"
        if token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(M^{value})"
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value}&{primary()})"
        return value

    def xor():
        value = product()
        while peek() == "^":
            take()
            value = f"({value}^{product()})"
        return value

    def expression():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value = f"({value}|{xor()})"
        return value

    code = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return eval(f"lambda v, M: {code}")


# Flat gate-level netlist: ports, instances and assigns
def read_netlist(path):
    say(f"reading {path}")
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    inputs = []
    outputs = []
    for kind, bus, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = net_name(name)
            if bus:
                high, low = map(int, bus[1:-1].split(":"))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if kind == "input" else outputs).extend(bits)
    instances = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", body):
            connection = connection.strip()
            if connection.startswith("{"):
                pins[pin] = [net_name(part) for part in connection[1:-1].split(",")]
            elif connection:
                pins[pin] = net_name(connection)
        instances[net_name(name)] = (master, pins)
    assigns = [(net_name(left), net_name(right))
               for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M)]
    say(f"{len(instances)} instances, {len(inputs)} input and {len(outputs)} output bits, {len(assigns)} assigns")
    return {"inputs": inputs, "outputs": outputs, "instances": instances, "assigns": assigns}


def constant(net):
    match = re.fullmatch(r"1'[bh]([01])", net)
    return None if not match else int(match.group(1))


# Gates in evaluation order, with registers, macros and ports as sources
class Circuit:
    def __init__(self, netlist, functions):
        self.gates = []
        self.registers = {}
        self.gate_enables = {}
        self.macro_inputs = {}
        self.sources = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for port in netlist["inputs"]:
            self.sources[port] = ("port", port)
        self.spares = {}
        self.clocks = {}
        for name, (master, pins) in netlist["instances"].items():
            cell = base_cell(master)
            if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            if name.startswith("spare_"):
                self.spares[name] = (cell, pins)
                continue
            if cell.startswith(SEQUENTIAL):
                self.registers[name] = pins.get("D")
                self.clocks[name] = pins.get("CLK")
                for pin in ("QN", "Q"):
                    if pin in pins:
                        self.sources[pins[pin]] = ("register", name, pin)
                continue
            if cell.startswith("ICG"):
                self.gate_enables[name] = pins.get("ENA")
                continue
            if cell.startswith("fakeram"):
                for pin, nets in pins.items():
                    bits = nets if isinstance(nets, list) else [nets]
                    if pin.endswith("_out"):
                        for index, net in enumerate(bits):
                            self.sources[net] = ("macro", f"{name}/{pin}[{index}]")
                    elif pin != "clk":
                        for index, net in enumerate(bits):
                            self.macro_inputs[f"{name}/{pin}[{index}]"] = net
                continue
            if cell not in functions:
                fail(f"no Liberty function for {master} ({name})")
            outputs = {pin: net for pin, net in pins.items() if pin in functions[cell]}
            inputs = {pin: net for pin, net in pins.items() if pin not in functions[cell]}
            for pin, net in outputs.items():
                self.gates.append((name, cell, pin, net, inputs, functions[cell][pin]))
                self.driver[net] = len(self.gates) - 1
            for pin, net in inputs.items():
                self.loads[net].append((name, pin))
        for name, (master, pins) in netlist["instances"].items():
            cell = base_cell(master)
            if name.startswith("spare_") or not cell.startswith(SEQUENTIAL + ("ICG",)):
                continue
            for pin in ("D", "ENA"):
                if pin in pins:
                    self.loads[pins[pin]].append((name, pin))
        for left, right in netlist["assigns"]:
            self.gates.append((f"assign {left}", "BUF", "Y", left, {"A": right}, lambda v, M: v["A"]))
            self.driver[left] = len(self.gates) - 1
            self.loads[right].append((f"assign {left}", "A"))
        self.outputs = [port for port in netlist["outputs"] if not port.startswith(SCAN_PORTS)]
        self.order = self.sort()

    def rename_registers(self, pairs):
        self.registers = {pairs.get(name, name): net for name, net in self.registers.items()}
        self.clocks = {pairs.get(name, name): net for name, net in self.clocks.items()}
        for net, source in self.sources.items():
            if source[0] == "register" and source[1] in pairs:
                self.sources[net] = ("register", pairs[source[1]], source[2])

    def sort(self):
        state = {}
        order = []
        for start in range(len(self.gates)):
            if start in state:
                continue
            stack = [(start, iter(self.gates[start][4].values()))]
            state[start] = 1
            while stack:
                index, pending = stack[-1]
                for net in pending:
                    source = self.driver.get(net)
                    if source is None or state.get(source) == 2:
                        continue
                    if state.get(source) == 1:
                        fail(f"combinational loop through {self.gates[source][0]}")
                    state[source] = 1
                    stack.append((source, iter(self.gates[source][4].values())))
                    break
                else:
                    stack.pop()
                    state[index] = 2
                    order.append(index)
        return order

    def simulate(self, values, override=None):
        values = dict(values)
        for index in self.order:
            name, cell, pin, net, inputs, function = self.gates[index]
            values[net] = self.evaluate(index, values, override)
        return values

    def evaluate(self, index, values, override=None):
        name, cell, pin, net, inputs, function = self.gates[index]
        pins = {}
        for input_pin, input_net in inputs.items():
            if override and (name, input_pin) in override:
                pins[input_pin] = override[(name, input_pin)](values)
            else:
                pins[input_pin] = value_of(values, input_net)
        return function(pins, MASK)

    def point_net(self, point):
        kind, name = point.split(" ", 1)
        if kind == "D":
            return self.registers[name]
        if kind == "ENA":
            return self.gate_enables[name]
        if kind == "macro":
            return self.macro_inputs[name]
        return name

    def register_output(self, name):
        for net, source in self.sources.items():
            if source[0] == "register" and source[1] == name and source[2] == "QN":
                return net
        return None

    def points(self, values, override=None):
        result = {}
        for name, net in self.registers.items():
            if override and (name, "D") in override:
                result[f"D {name}"] = override[(name, "D")](values)
            elif net is not None:
                result[f"D {name}"] = value_of(values, net)
        for name, net in self.gate_enables.items():
            if override and (name, "ENA") in override:
                result[f"ENA {name}"] = override[(name, "ENA")](values)
            else:
                result[f"ENA {name}"] = value_of(values, net)
        for name, net in self.macro_inputs.items():
            result[f"macro {name}"] = value_of(values, net)
        for port in self.outputs:
            result[f"port {port}"] = value_of(values, port)
        return result


def value_of(values, net):
    level = constant(net)
    if level is not None:
        return MASK if level else 0
    return values.get(net, 0)


# Random bits whose density changes across the states. A quarter of the states are uniform, and the
# others set a bit with a chance of 1/8, 7/8, 1/64 or 63/64 and so on, so that states in which whole
# groups of bits are 0 or 1 (no lane owed, an idle phase) come up often enough.
def random_bits(generator):
    quarter = WIDTH // 8
    value = 0
    for slot in range(8):
        depth = (0, 3, 3, 6, 6, 10, 10, 0)[slot]
        bits = generator.getrandbits(quarter)
        for _ in range(depth - 1):
            if slot % 2:
                bits &= generator.getrandbits(quarter)
            else:
                bits |= generator.getrandbits(quarter)
        value |= bits << (slot * quarter)
    return value


# Random register states, macro outputs and inputs, with scan off
def stimulus(circuit, names, generator):
    values = {}
    for net, source in circuit.sources.items():
        if source[0] == "port":
            if source[1] in ("scan_en", "scan_mode"):
                values[net] = 0
            else:
                values[net] = names.setdefault(source[1], random_bits(generator))
        elif source[0] == "register":
            state = names.setdefault(source[1], random_bits(generator))
            values[net] = state if source[2] == "Q" else MASK ^ state
        else:
            values[net] = names.setdefault(source[1], random_bits(generator))
    return values


# Fan-in cone of a net, stopping at sources
def cone(circuit, net):
    seen = set()
    stack = [net]
    gates = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        index = circuit.driver.get(current)
        if index is not None:
            gates.add(index)
            stack.extend(circuit.gates[index][4].values())
    return seen, gates


def support(circuit, net):
    nets, _ = cone(circuit, net)
    return {circuit.sources[item][1] for item in nets if item in circuit.sources}


def merge_overrides(first, second):
    merged = dict(first)
    merged.update(second)
    return merged


# Functions of the patched signal n and the register's state s. The register drives only QN, so
# each is built from spares on QN: the two-input cells and an inverter where one is needed.
FUNCTIONS = {
    "n&s": (lambda n, s: n & s, [("INVx2", {"A": "n"}, "t"), ("NOR2x1", {"A": "t", "B": "q"}, "y")]),
    "n&!s": (lambda n, s: n & (MASK ^ s), [("AND2x2", {"A": "n", "B": "q"}, "y")]),
    "n|s": (lambda n, s: n | s, [("INVx2", {"A": "n"}, "t"), ("NAND2x1", {"A": "t", "B": "q"}, "y")]),
    "n|!s": (lambda n, s: n | (MASK ^ s), [("NOR2x1", {"A": "n", "B": "q"}, "t"), ("INVx2", {"A": "t"}, "y")]),
}


# Points that each net reaches, as bit sets over the points still wrong
def reach_of(circuit, wrong):
    index_of = {point: position for position, point in enumerate(wrong)}
    reach = defaultdict(int)
    load_reach = {}
    for point, position in index_of.items():
        kind, name = point.split(" ", 1)
        if kind in ("D", "ENA"):
            load_reach[(name, kind)] = 1 << position
        reach[circuit.point_net(point)] |= 1 << position
    for index in reversed(circuit.order):
        name, cell, pin, net, inputs, function = circuit.gates[index]
        bits = reach.get(net, 0)
        if bits:
            for input_pin, input_net in inputs.items():
                reach[input_net] |= bits
                load_reach[(name, input_pin)] = load_reach.get((name, input_pin), 0) | bits
    return reach, load_reach


def fanout_gates(circuit, loads, gate_of):
    seen = set()
    stack = [gate_of[load[0]] for load in loads if load[0] in gate_of]
    while stack:
        index = stack.pop()
        if index in seen:
            continue
        seen.add(index)
        for load in circuit.loads.get(circuit.gates[index][3], []):
            if load[0] in gate_of:
                stack.append(gate_of[load[0]])
    return sorted(seen, key=circuit.position.__getitem__)


def search(circuit, values, points, targets, wrong, literals, overrides):
    if not hasattr(circuit, "position"):
        circuit.position = {index: place for place, index in enumerate(circuit.order)}
        circuit.gate_of = {}
        for index, gate in enumerate(circuit.gates):
            circuit.gate_of.setdefault(gate[0], index)
        circuit.point_of_load = {}
        for point in targets:
            kind, name = point.split(" ", 1)
            if kind in ("D", "ENA"):
                circuit.point_of_load[(name, kind)] = point
    reach, load_reach = reach_of(circuit, wrong)
    right = [point for point in targets if points[point] == targets[point]]
    _, right_reach = reach_of(circuit, right)

    # group the nets that reach a wrong point by their value
    classes = defaultdict(list)
    for net, bits in reach.items():
        if bits and constant(net) is None and net in values and not net.startswith("spare_"):
            classes[values[net]].append(net)
    say(f"{len(classes)} signal classes reach the points to mend")

    # A class takes in the nets of the complement too, whose loads get the patch through an inverter.
    best = []
    done = set()
    for value, members in sorted(classes.items(), key=lambda item: sorted(item[1])[0]):
        if value in done:
            continue
        done.update((value, MASK ^ value))
        members = sorted(members)
        inverted = sorted(classes.get(MASK ^ value, []))
        # Try the loads that lead to wrong points alone first, then every load that leads to one.
        choices = []
        for pure in (True, False):
            loads = []
            inverted_loads = []
            for net in members + inverted:
                for load in circuit.loads.get(net, []):
                    if load_reach.get(load, 0) and load not in overrides and not (pure and right_reach.get(load, 0)):
                        (loads if net in members else inverted_loads).append(load)
            if (loads or inverted_loads) and (loads, inverted_loads) not in choices:
                choices.append((loads, inverted_loads))
        for loads, inverted_loads in choices:
            best = try_class(circuit, values, points, targets, literals, overrides, members, inverted,
                             value, loads, inverted_loads, best)

    # the best few, one for each signal class
    ranked = []
    seen = set()
    for candidate in sorted(best, key=lambda candidate: candidate["score"], reverse=True):
        key = candidate["class"][0]
        if key not in seen:
            seen.add(key)
            ranked.append(candidate)
    return ranked[:BRANCHES]


def try_class(circuit, values, points, targets, literals, overrides, members, inverted, value, loads,
              inverted_loads, best):
        gates = fanout_gates(circuit, loads + inverted_loads, circuit.gate_of)
        for register, literal in literals.items():
            state = MASK ^ values[literal]
            for name, (function, cells) in FUNCTIONS.items():
                patched = function(value, state)
                if patched == value:
                    continue
                trial = merge_overrides(overrides, {load: (lambda v, patched=patched: patched) for load in loads})
                trial.update({load: (lambda v, patched=patched: MASK ^ patched) for load in inverted_loads})
                changed_values = dict(values)
                for index in gates:
                    changed_values[circuit.gates[index][3]] = circuit.evaluate(index, changed_values, trial)
                mended = 0
                broken = 0
                touched = set()
                for index in gates:
                    net = circuit.gates[index][3]
                    touched.update(circuit.loads.get(net, []))
                touched.update(loads + inverted_loads)
                for load in touched:
                    point = circuit.point_of_load.get(load)
                    if point is None:
                        continue
                    kind, inst = point.split(" ", 1)
                    after = trial[load](changed_values) if load in trial else value_of(changed_values, circuit.point_net(point))
                    before_right = points[point] == targets[point]
                    after_right = after == targets[point]
                    if before_right and not after_right:
                        broken += 1
                    elif after_right and not before_right:
                        mended += 1
                for port in circuit.outputs:
                    if changed_values.get(port, 0) != values.get(port, 0) and changed_values.get(port) != targets[f"port {port}"]:
                        broken += 1
                if DEBUG_NET and DEBUG_NET in members + inverted:
                    say(f"debug {name} on class of {DEBUG_NET}: mended {mended} broken {broken} loads {len(loads)}+{len(inverted_loads)}")
                if broken or not mended:
                    continue
                cell_count = len(cells) + (1 if inverted_loads else 0)
                score = (mended, -cell_count, -len(loads) - len(inverted_loads))
                if True:
                    source = members[0] if members else inverted[0]
                    flip = 0 if members else MASK
                    patch_value = (lambda v, source=source, flip=flip, literal=literal, function=function:
                                   function(v[source] ^ flip, MASK ^ v[literal]))
                    override = {load: patch_value for load in loads}
                    override.update({load: (lambda v, patch_value=patch_value: MASK ^ patch_value(v))
                                     for load in inverted_loads})
                    best.append({"score": score, "mended": mended, "broken": broken, "class": members or inverted,
                            "members": members, "inverted": inverted,
                            "source_inverted": not members, "loads": loads, "inverted_loads": inverted_loads,
                            "register": register, "literal": literal, "function": name, "cells": cells,
                            "override": override})
        return best


# Move whole buffer subtrees at their input. A subtree of the class whose every outside load is
# to be patched is fed from the patch at the input of its first repeater, so the spare drives a
# few repeaters and the existing tree keeps its drive.
def cut_loads(circuit, patch):
    members = set(patch["members"])
    inverted = set(patch["inverted"])
    wanted = set(patch["loads"]) | set(patch["inverted_loads"])
    nets = members | inverted
    children = defaultdict(list)
    internal = {}
    roots = []
    for net in sorted(nets):
        index = circuit.driver.get(net)
        gate = circuit.gates[index] if index is not None else None
        if gate and gate[1].startswith(("BUF", "HB", "INV")) and gate[4].get("A") in nets:
            children[gate[4]["A"]].append(net)
            internal[(gate[0], "A")] = net
        else:
            roots.append(net)

    covered = {}

    def is_covered(net):
        if net not in covered:
            result = True
            for load in circuit.loads.get(net, []):
                if load in internal:
                    result = is_covered(internal[load]) and result
                elif load not in wanted:
                    result = False
            covered[net] = result
        return covered[net]

    def expand(net):
        result = []
        for load in circuit.loads.get(net, []):
            if load in internal:
                child = internal[load]
                result.extend([(load, net)] if is_covered(child) else expand(child))
            elif load in wanted:
                result.append((load, net))
        return result

    moved = []
    for root in roots:
        moved.extend(expand(root))
    if {load for load, _ in moved} & set() or not moved:
        fail(f"patch on {patch['class'][0]} moves no load")

    # the patch reads the member root that gives up the most loads
    counts = defaultdict(int)
    root_of = {}
    for root in roots:
        stack = [root]
        while stack:
            net = stack.pop()
            root_of[net] = root
            stack.extend(children.get(net, []))
    for load, net in moved:
        counts[root_of[net]] += 1
    sources = sorted((root for root in counts if root in members), key=lambda root: (-counts[root], root))
    if not sources:
        fail(f"patch on {patch['class'][0]} has loads on complement nets alone")
    loads = sorted(load for load, net in moved if net in members)
    inverted_loads = sorted(load for load, net in moved if net in inverted)
    return sources[0], loads, inverted_loads


def write_patch(path, patches, circuit):
    with open(path, "w") as out:
        out.write("# Metal-only patch, generated by scripts/eco_patch.py\n")
        for number, patch in enumerate(patches):
            out.write(f"patch {number} function {patch['function']} register {patch['register']}\n")
            out.write(f"signal {number} {patch['source']}\n")
            out.write(f"literal {number} {patch['literal']}\n")
            names = {"n": patch["source"], "q": patch["literal"], "t": f"metal_eco_{number}_t",
                     "y": f"metal_eco_{number}_y", "z": f"metal_eco_{number}_z"}
            # The complement of y is t where y is an inverter of t, and needs one more inverter otherwise.
            cells = list(patch["cells"])
            if patch["inverted_loads"] and cells[-1] == ("INVx2", {"A": "t"}, "y"):
                names["z"] = names["t"]
            elif patch["inverted_loads"]:
                cells.append(("INVx2", {"A": "y"}, "z"))
            for position, (cell, pins, output) in enumerate(cells):
                connections = " ".join(f"{pin}={names[net]}" for pin, net in pins.items())
                out.write(f"cell {number} {position} {cell} {connections} Y={names[output]}\n")
            for instance, pin in patch["loads"]:
                out.write(f"load {number} {names['y']} {instance} {pin}\n")
            for instance, pin in patch["inverted_loads"]:
                out.write(f"load {number} {names['z']} {instance} {pin}\n")


def clock_root(net):
    return re.sub(r"^clknet_(leaf_)?\d+_", "", net or "")


def rename_anonymous(base, new):
    def anonymous(circuit):
        groups = defaultdict(list)
        for name in circuit.registers:
            if re.fullmatch(r"_\d+_", name):
                groups[clock_root(circuit.clocks[name])].append(name)
        return groups

    base_groups = anonymous(base)
    new_groups = anonymous(new)
    pairs = {}
    for clock in sorted(set(base_groups) | set(new_groups)):
        base_names = sorted(base_groups.get(clock, []), key=lambda name: int(name[1:-1]))
        new_names = sorted(new_groups.get(clock, []), key=lambda name: int(name[1:-1]))
        if len(base_names) != len(new_names):
            fail(f"{len(base_names)} unnamed registers on {clock} in the base and {len(new_names)} in the new netlist")
        pairs.update(zip(new_names, base_names))
    new.rename_registers(pairs)
    say(f"{len(pairs)} unnamed registers paired by clock and order")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    say(f"{len(functions)} cell functions from {len(arguments.liberty)} Liberty files")
    base = Circuit(read_netlist(arguments.base), functions)
    new = Circuit(read_netlist(arguments.new), functions)

    # Match registers by name. Yosys numbers the few registers that lost their names, in the same
    # order at every run, so those are paired by clock and order and the simulation checks the pairs.
    rename_anonymous(base, new)
    added = sorted(set(new.registers) - set(base.registers))
    removed = sorted(set(base.registers) - set(new.registers))
    say(f"{len(base.registers)} registers in the base, {len(new.registers)} in the new netlist")
    if added or removed:
        for name in added[:20]:
            say(f"added register {name}")
        for name in removed[:20]:
            say(f"removed register {name}")
        fail(f"{len(added)} registers added and {len(removed)} removed: the change needs new cells")

    # simulate both on the same values
    generator = random.Random(SEED)
    names = {}
    base_values = base.simulate(stimulus(base, names, generator))
    new_values = new.simulate(stimulus(new, names, generator))
    base_points = base.points(base_values)
    new_points = new.points(new_values)
    missing = sorted(set(new_points) - set(base_points))
    if missing:
        fail(f"{len(missing)} points of the new netlist have no match in the base, first {missing[0]}")
    changed = sorted(point for point in new_points if base_points[point] != new_points[point])
    say(f"{len(changed)} of {len(new_points)} points differ on {WIDTH} random states")
    for point in changed[:10]:
        say(f"changed {point}")
    if not changed:
        fail("the netlists agree at every point: nothing to patch")

    # registers that the new netlist reads at the changed points and the base does not
    base_support = set()
    new_support = set()
    for point in changed:
        base_support |= support(base, base.point_net(point))
        new_support |= support(new, new.point_net(point))
    extra = sorted(new_support - base_support)
    say(f"the changed points read {len(extra)} sources that the base does not read there: {' '.join(extra[:8])}")
    if not extra:
        fail("the change reads nothing new, and a patch of one signal and one register cannot make it")
    literals = {}
    for name in extra:
        net = base.register_output(name)
        if net is None:
            fail(f"{name} has no register output in the base")
        literals[name] = net

    # Rectify in rounds: each patches the signal class that mends the most points and breaks none. A
    # round that leaves points no class can mend goes back and tries the next best classes.
    targets = {point: new_points[point] for point in new_points}
    searches = 0

    def rectify(overrides, depth):
        nonlocal searches
        values = base.simulate(stimulus(base, dict(names), random.Random(SEED)), overrides)
        points = base.points(values, overrides)
        wrong = sorted(point for point in targets if points[point] != targets[point])
        if not wrong:
            return []
        if depth == ROUNDS or searches == SEARCHES:
            return None
        searches += 1
        say(f"round {depth + 1}: {len(wrong)} points to mend, first {' '.join(wrong[:12])}")
        for best in search(base, values, points, targets, wrong, literals, overrides):
            say(f"round {depth + 1}: {best['function']} on {best['class'][0]} ({len(best['class'])} nets, "
                f"{len(best['loads'])} loads and {len(best['inverted_loads'])} of the complement) "
                f"mends {best['mended']} points")
            rest = rectify(merge_overrides(overrides, best["override"]), depth + 1)
            if rest is not None:
                return [best] + rest
            say(f"round {depth + 1}: going back from {best['class'][0]}")
        return None

    patches = rectify({}, 0)
    if patches is None:
        fail(f"no set of at most {ROUNDS} patches mends every point within {SEARCHES} searches")
    # Cut each patch at its buffer subtrees, then check the cut patch on the first states and on
    # states of a second seed, which the search has not seen.
    overrides = {}
    for number, patch in enumerate(patches):
        source, loads, inverted_loads = cut_loads(base, patch)
        function = FUNCTIONS[patch["function"]][0]
        patch_value = (lambda v, source=source, literal=patch["literal"], function=function:
                       function(v[source], MASK ^ v[literal]))
        patch.update(source=source, loads=loads, inverted_loads=inverted_loads)
        overrides.update({load: patch_value for load in loads})
        overrides.update({load: (lambda v, patch_value=patch_value: MASK ^ patch_value(v)) for load in inverted_loads})
        say(f"patch {number}: {patch['function']} of {source} and {patch['register']} at "
            f"{len(loads)} loads and {len(inverted_loads)} inverted loads after the cut")
    for seed in (SEED, SEED + 1):
        generator = random.Random(seed)
        seed_names = {}
        new_points = new.points(new.simulate(stimulus(new, seed_names, generator)))
        values = base.simulate(stimulus(base, seed_names, generator), overrides)
        points = base.points(values, overrides)
        wrong = sorted(point for point in new_points if points[point] != new_points[point])
        if wrong:
            fail(f"{len(wrong)} points still differ with seed {seed} after {len(patches)} patches, first {wrong[0]}")
        say(f"seed {seed}: all {len(new_points)} points agree with the patched base on {WIDTH} random states")
    write_patch(arguments.out, patches, base)
    say(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
