#!/usr/bin/env python3
# Gated-clock miter

import argparse
import json
import sys

GATE_CELL = "ICGx1_ASAP7_75t_L"
MACROS = {
    "fakeram7_256x32": "pair_fakeram7_256x32",
    "fakeram_256x64": "pair_fakeram_256x64",
    "fakeram7_64x256": "pair_fakeram7_64x256",
}
ORIGINAL = "u_original."
MUTANT = "u_mutant."


def fail(message):
    print(f"gate_miter: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--may-differ", help="file of registers that may differ between the copies")
parser.add_argument("--closed", action="store_true",
                    help="check the original copy alone: with its gate closed, no register changes and no macro is accessed")
args = parser.parse_args()

with open(args.netlist) as handle:
    design = json.load(handle)
if args.top not in design["modules"]:
    fail(f"module {args.top} not found")
module = design["modules"][args.top]
cells = module["cells"]
netnames = module["netnames"]

# Number new nets above every net in use
last_bit = 1
for net in netnames.values():
    last_bit = max([last_bit] + [bit for bit in net["bits"] if isinstance(bit, int)])
for cell in cells.values():
    for bits in cell["connections"].values():
        last_bit = max([last_bit] + [bit for bit in bits if isinstance(bit, int)])


def new_bit():
    global last_bit
    last_bit += 1
    return last_bit


def one_bit(cell_name, port):
    bits = cells[cell_name]["connections"][port]
    if len(bits) != 1:
        fail(f"{cell_name} port {port} is {len(bits)} bits wide")
    return bits[0]


def add_cell(name, kind, parameters, inputs, outputs):
    cells[name] = {
        "hide_name": 1,
        "type": kind,
        "parameters": parameters,
        "attributes": {},
        "port_directions": {**{port: "input" for port in inputs}, **{port: "output" for port in outputs}},
        "connections": {**inputs, **outputs},
    }


def add_output(name, bit):
    module["ports"][name] = {"direction": "output", "bits": [bit]}
    netnames[name] = {"hide_name": 0, "bits": [bit], "attributes": {}}


# Form each clock gate's enable
# The cell latches ENA | SE while CLK is low and passes the next rising edge
# only if the latched value is 1. A flip-flop on its GCLK therefore loads at
# exactly the rising edges of CLK where ENA | SE is 1 just before the edge,
# which is a flip-flop on CLK with that enable. The enable must meet setup at
# the cell, which timing checks. The netlist must hold plain $dff cells only,
# so that one clock remains and the model checker steps it once a cycle.
gate_enable = {}
original_enable = None
for name in [name for name, cell in cells.items() if cell["type"] == GATE_CELL]:
    enable = new_bit()
    add_cell(name + "$enable", "$or", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
             {"A": [one_bit(name, "ENA")], "B": [one_bit(name, "SE")]}, {"Y": [enable]})
    gate_enable[one_bit(name, "GCLK")] = (one_bit(name, "CLK"), enable)
    if name.startswith("u_gate_original."):
        original_enable = enable
    del cells[name]
if any(clock in gate_enable for clock, _ in gate_enable.values()):
    fail("a clock gate is driven by another clock gate")

# Move every flip-flop behind a gate to the gate's clock with the gate's enable
clocks = set()
moved = 0
for name, cell in cells.items():
    kind = cell["type"]
    if kind in MACROS or not kind.startswith("$"):
        continue
    if "CLK" in cell["connections"] or "EN" in cell["connections"]:
        if kind != "$dff":
            fail(f"{name} is a {kind}; the netlist must hold plain $dff cells only")
        clock = one_bit(name, "CLK")
        if clock in gate_enable:
            clock, enable = gate_enable[clock]
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = 1
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["EN"] = [enable]
            cell["connections"]["CLK"] = [clock]
            moved += 1
        clocks.add(clock)

# Check that one clock remains and that no gated clock is read as data
for name, cell in cells.items():
    if cell["type"] in MACROS:
        clock = one_bit(name, "clk")
        clocks.add(gate_enable[clock][0] if clock in gate_enable else clock)
if len(clocks) > 1:
    fail(f"{len(clocks)} clocks remain after the transform")
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell["type"] in MACROS and port == "clk":
            continue
        if cell["port_directions"].get(port) == "input" and any(bit in gate_enable for bit in bits):
            fail(f"{name} port {port} reads a gated clock")
for name, port in module["ports"].items():
    if any(bit in gate_enable for bit in port["bits"]):
        fail(f"port {name} carries a gated clock")

# Name each register bit of the original copy after its public nets
aliases_of = {}
for net_name, net in sorted(netnames.items(), key=lambda item: (item[1]["hide_name"], item[0])):
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            if net_name.startswith(ORIGINAL):
                aliases_of.setdefault(bit, []).append((net_name[len(ORIGINAL):], index))
bit_of = {(net_name, index): bit for net_name, net in netnames.items() for index, bit in enumerate(net["bits"])}

# Read the registers that may differ
may_differ = []
if args.may_differ:
    with open(args.may_differ) as handle:
        may_differ = [line.split("#")[0].strip() for line in handle]
    may_differ = [entry for entry in may_differ if entry]


# An entry may end in a list of bit ranges of one register net ("multiply_tag[0] 0-9,14-23").
def parse_entry(entry):
    fields = entry.split()
    if len(fields) == 1:
        return fields[0], None
    if len(fields) != 2:
        fail(f"cannot read the entry '{entry}'")
    bits = set()
    for part in fields[1].split(","):
        low, _, high = part.partition("-")
        if not low.isdigit() or (high and not high.isdigit()):
            fail(f"cannot read the bit range '{part}' in '{entry}'")
        bits.update(range(int(low), int(high or low) + 1))
    return fields[0], bits


def entry_matches(entry, register, index):
    name, bits = parse_entry(entry)
    if bits is not None:
        return register == name and index in bits
    return register == name or register.startswith(name + ".") or register.startswith(name + "[")


def may_differ_matches(bit):
    return [entry for entry in may_differ for register, index in aliases_of.get(bit, [])
            if entry_matches(entry, register, index)]


used = set()


def fail_unused():
    unused = [entry for entry in may_differ if entry not in used]
    if unused:
        fail(f"no register matches {', '.join(unused)}")


# Check the original copy alone with its gate closed
if args.closed:
    if original_enable is None:
        fail("no clock gate named u_gate_original")
    changes = []
    for name, cell in list(cells.items()):
        if cell["type"] == "$dffe" and cell["connections"]["EN"] == [original_enable]:
            checked = []
            for offset, bit in enumerate(cell["connections"]["Q"]):
                matches = may_differ_matches(bit)
                used.update(matches)
                if not matches:
                    checked.append(offset)
            if checked:
                data = [cell["connections"]["D"][offset] for offset in checked]
                held = [cell["connections"]["Q"][offset] for offset in checked]
                change = new_bit()
                add_cell(name + "$change", "$ne", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(data),
                                                   "B_WIDTH": len(held), "Y_WIDTH": 1},
                         {"A": data, "B": held}, {"Y": [change]})
                changes.append(change)
                label = ORIGINAL + aliases_of[held[0]][0][0] if held[0] in aliases_of else name
                netnames["changes_" + label] = {"hide_name": 0, "bits": [change], "attributes": {}}
        elif cell["type"] in MACROS and name.startswith(ORIGINAL):
            clock = one_bit(name, "clk")
            if clock in gate_enable and gate_enable[clock][1] == original_enable:
                changes.append(one_bit(name, "ce_in"))
    for name in [name for name, cell in cells.items() if cell["type"] in MACROS]:
        del cells[name]
    fail_unused()
    closed_change = new_bit()
    add_cell("$closed_change", "$reduce_or", {"A_SIGNED": 0, "A_WIDTH": len(changes), "Y_WIDTH": 1},
             {"A": changes}, {"Y": [closed_change]})
    enable_low = new_bit()
    add_cell("$enable_low", "$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
             {"A": [original_enable]}, {"Y": [enable_low]})
    change_closed = new_bit()
    add_cell("$change_closed", "$and", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
             {"A": [closed_change], "B": [enable_low]}, {"Y": [change_closed]})
    del module["ports"]["mismatch"]
    add_output("closed_change", change_closed)
    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(f"gate_miter: {len(changes)} registers and macros checked with the gate closed, "
          f"{len(may_differ)} registers may change")
    sys.exit(0)

# Replace each macro of the original copy and its twin in the mutant copy by one pair
differ_bits = []
pairs = 0
for name in sorted(name for name, cell in cells.items() if cell["type"] in MACROS and name.startswith(ORIGINAL)):
    twin = MUTANT + name[len(ORIGINAL):]
    if twin not in cells or cells[twin]["type"] != cells[name]["type"]:
        fail(f"{name} has no twin {twin}")
    pins = {}
    for side, cell_name in (("original", name), ("mutant", twin)):
        connections = cells[cell_name]["connections"]
        clock = one_bit(cell_name, "clk")
        enable = "1"
        if clock in gate_enable:
            clock, enable = gate_enable[clock]
        pins[side + "_enable"] = [enable]
        for pin, port in (("ce", "ce_in"), ("we", "we_in"), ("addr", "addr_in"), ("wd", "wd_in"), ("rd", "rd_out")):
            pins[f"{side}_{pin}"] = connections[port]
    pins["clk"] = [clock]
    differ_bits.append(new_bit())
    pins["differ"] = [differ_bits[-1]]
    outputs = ("original_rd", "mutant_rd", "differ")
    cells[name + "$pair"] = {
        "hide_name": 0,
        "type": MACROS[cells[name]["type"]],
        "parameters": {},
        "attributes": {},
        "port_directions": {port: "output" if port in outputs else "input" for port in pins},
        "connections": pins,
    }
    del cells[name]
    del cells[twin]
    pairs += 1
left = [name for name, cell in cells.items() if cell["type"] in MACROS]
if left:
    fail(f"macros without a twin: {', '.join(left)}")

macro_mismatch = new_bit()
add_cell("$macro_mismatch", "$reduce_or", {"A_SIGNED": 0, "A_WIDTH": max(len(differ_bits), 1), "Y_WIDTH": 1},
         {"A": differ_bits or ["0"]}, {"Y": [macro_mismatch]})
add_output("macro_mismatch", macro_mismatch)

# Compare every register of the two copies except those that may differ
original_bits = []
mutant_bits = []
for name, cell in cells.items():
    if cell["type"] not in ("$dff", "$dffe"):
        continue
    for bit in cell["connections"]["Q"]:
        if bit not in aliases_of:
            continue
        register, index = aliases_of[bit][0]
        matches = may_differ_matches(bit)
        if matches:
            used.update(matches)
            continue
        twin = bit_of.get((MUTANT + register, index))
        if twin is not None:
            original_bits.append(bit)
            mutant_bits.append(twin)
fail_unused()

state_mismatch = new_bit()
add_cell("$state_mismatch", "$ne", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(original_bits),
                                    "B_WIDTH": len(mutant_bits), "Y_WIDTH": 1},
         {"A": original_bits, "B": mutant_bits}, {"Y": [state_mismatch]})
add_output("state_mismatch", state_mismatch)

with open(args.output, "w") as handle:
    json.dump(design, handle)
print(f"gate_miter: {len(gate_enable)} gates, {moved} flip-flops on enables, {pairs} macro pairs, "
      f"{len(original_bits)} register bits compared, {len(may_differ)} registers may differ")
