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
parser.add_argument("--agree", help="file of conditions under which a register that may differ must agree")
parser.add_argument("--lemmas", help="file of states, written by lemmas.py, that a helper output excludes")
parser.add_argument("--assume-closed", action="store_true",
                    help="take the closed-gate check of the original copy, proved on its own, as an assumption")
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


# Add the helper output that excludes the states of the lemma file
# Each line is a state that an earlier proof found unreachable. The proof must
# show it again, so a stale line costs time but never soundness. A line that
# names a register no longer in the model is dropped.
def add_lemmas():
    if not args.lemmas:
        return 0, 0
    cubes = []
    dropped = 0
    for line in open(args.lemmas):
        if not line.split("#")[0].strip():
            continue
        literals = []
        for word in line.split("#")[0].split():
            negated = word.startswith("!")
            net, _, index = word.lstrip("!").partition("@")
            bits = netnames.get(net, {}).get("bits", [])
            if not index.isdigit() or int(index) >= len(bits) or not isinstance(bits[int(index)], int):
                literals = None
                break
            literals.append((bits[int(index)], negated))
        if not literals:
            dropped += literals is None
            continue
        inverted = []
        for bit, negated in literals:
            if negated:
                inverse = new_bit()
                add_cell(f"$lemma_{len(cubes)}_not_{len(inverted)}", "$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                         {"A": [bit]}, {"Y": [inverse]})
                bit = inverse
            inverted.append(bit)
        cube = new_bit()
        add_cell(f"$lemma_{len(cubes)}", "$reduce_and", {"A_SIGNED": 0, "A_WIDTH": len(inverted), "Y_WIDTH": 1},
                 {"A": inverted}, {"Y": [cube]})
        cubes.append(cube)
    if cubes:
        reached = new_bit()
        add_cell("$lemmas_reached", "$reduce_or", {"A_SIGNED": 0, "A_WIDTH": len(cubes), "Y_WIDTH": 1},
                 {"A": cubes}, {"Y": [reached]})
        add_output("helper_lemmas", reached)
    return len(cubes), dropped


# Flag a change of the original copy behind its closed gate
# The flag is 1 in a cycle where the gate is closed and a register outside the
# may-differ list would load a new value, or a macro of the copy is enabled.
def closed_change():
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
    any_change = new_bit()
    add_cell("$closed_any_change", "$reduce_or", {"A_SIGNED": 0, "A_WIDTH": len(changes), "Y_WIDTH": 1},
             {"A": changes}, {"Y": [any_change]})
    enable_low = new_bit()
    add_cell("$enable_low", "$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
             {"A": [original_enable]}, {"Y": [enable_low]})
    change = new_bit()
    add_cell("$change_closed", "$and", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
             {"A": [any_change], "B": [enable_low]}, {"Y": [change]})
    return change, len(changes)


# Check the original copy alone with its gate closed
if args.closed:
    change_closed, checked = closed_change()
    for name in [name for name, cell in cells.items() if cell["type"] in MACROS]:
        del cells[name]
    fail_unused()
    del module["ports"]["mismatch"]
    add_output("closed_change", change_closed)
    lemmas, dropped = add_lemmas()
    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(f"gate_miter: {checked} registers and macros checked with the gate closed, "
          f"{len(may_differ)} registers may change"
          + (f", {lemmas} lemmas ({dropped} dropped)" if args.lemmas else ""))
    sys.exit(0)

# Build the assumption before the macros are paired
if args.assume_closed:
    assumption_broken_now, _ = closed_change()

# Replace each macro of the original copy and its twin in the mutant copy by one pair
differ_bits = []
pair_reads = {}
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
    pair_reads[name[len(ORIGINAL):]] = (pins["original_rd"], pins["mutant_rd"])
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
register_bits = set()
differ_register_bits = set()
for name, cell in cells.items():
    if cell["type"] not in ("$dff", "$dffe"):
        continue
    for bit in cell["connections"]["Q"]:
        if bit not in aliases_of:
            continue
        register_bits.add(bit)
        register, index = aliases_of[bit][0]
        matches = may_differ_matches(bit)
        if matches:
            used.update(matches)
            if bit_of.get((MUTANT + register, index)) is not None:
                differ_register_bits.add(bit)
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


def add_or(name, bits):
    if len(bits) == 1:
        return bits[0]
    result = new_bit()
    add_cell(name, "$reduce_or", {"A_SIGNED": 0, "A_WIDTH": max(len(bits), 1), "Y_WIDTH": 1},
             {"A": bits or ["0"]}, {"Y": [result]})
    return result


def add_and(name, first, second):
    result = new_bit()
    add_cell(name, "$and", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
             {"A": [first], "B": [second]}, {"Y": [result]})
    return result


def add_differ(name, first, second):
    result = new_bit()
    add_cell(name, "$ne", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(first), "B_WIDTH": len(second),
                           "Y_WIDTH": 1},
             {"A": first, "B": second}, {"Y": [result]})
    return result


# Read one condition bit of the original copy ("read_enable_a@2" or a one-bit net)
def condition_bit(word):
    net, _, index = word.partition("@")
    if ORIGINAL + net not in netnames:
        fail(f"no net {net} in the original copy")
    bits = netnames[ORIGINAL + net]["bits"]
    if not index:
        if len(bits) != 1:
            fail(f"the condition {net} is {len(bits)} bits wide; name one bit as {net}@N")
        return bits[0]
    if not index.isdigit() or int(index) >= len(bits):
        fail(f"no bit {index} in {net}")
    return bits[int(index)]


# Check that each register that may differ agrees whenever it is read
# A line names a register of the may-differ list, or "read" and a macro, then
# "always" or "when" and the bits of the original copy under which the copies
# must agree. With them the comparison becomes inductive.
claims = [module["ports"]["mismatch"]["bits"][0], macro_mismatch, state_mismatch]
if args.agree:
    with open(args.agree) as handle:
        lines = [line.split("#")[0].strip() for line in handle]
    covered = set()
    terms = []
    pending = []
    substitutes = {}
    for number, line in enumerate(line for line in lines if line):
        words = line.split()
        keyword = "when" if "when" in words else "always"
        if keyword not in words:
            fail(f"the line '{line}' has neither 'when' nor 'always'")
        split = words.index(keyword)
        target, conditions = words[:split], words[split + 1:]
        if (keyword == "when") == (not conditions):
            fail(f"cannot read the conditions of '{line}'")
        if target and target[0] == "read":
            if len(target) != 2 or target[1] not in pair_reads:
                fail(f"no macro pair {' '.join(target[1:])}")
            original_read, mutant_read = pair_reads[target[1]]
            label = target[1]
        else:
            entry = " ".join(target)
            register, _ = parse_entry(entry)
            original_read = []
            mutant_read = []
            for bit in sorted(register_bits):
                names = aliases_of[bit]
                if not any(entry_matches(entry, alias, index) for alias, index in names):
                    continue
                if not may_differ_matches(bit):
                    fail(f"{entry} matches a register that must not differ")
                twin = bit_of.get((MUTANT + names[0][0], names[0][1]))
                if twin is not None:
                    original_read.append(bit)
                    mutant_read.append(twin)
            if not original_read:
                fail(f"no register matches {entry}")
            covered.update(original_read)
            label = register
        pending.append((number, label, original_read, mutant_read, conditions))

    # Let the mutant copy read the original copy's twin of each register that always agrees
    # The comparisons below still read both twins, so the proof shows that
    # they agree, and then the substitution changes nothing. It lets the
    # two copies of the logic behind those registers merge into one, which
    # spares the solver from proving two multipliers equal.
    for number, label, original_read, mutant_read, conditions in pending:
        if not conditions:
            substitutes.update(zip(mutant_read, original_read))
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                cell["connections"][port] = [substitutes.get(bit, bit) for bit in bits]

    for number, label, original_read, mutant_read, conditions in pending:
        term = add_differ(f"$disagrees_{number}", original_read, mutant_read)
        if conditions:
            term = add_and(f"$disagrees_read_{number}", term,
                           add_or(f"$read_{number}", [condition_bit(word) for word in conditions]))
        netnames[f"disagrees_{number}_{label}"] = {"hide_name": 0, "bits": [term], "attributes": {}}
        terms.append(term)
    loose = sorted({aliases_of[bit][0][0] for bit in differ_register_bits - covered})
    if loose:
        fail(f"no agreement condition for {', '.join(loose)}")
    agree_mismatch = add_or("$agree_mismatch", terms)
    netnames["agree_mismatch"] = {"hide_name": 0, "bits": [agree_mismatch], "attributes": {}}
    claims.append(agree_mismatch)

# Gate the outputs with the assumption
# Every cycle from the first one in which the assumption breaks is dropped.
# The closed-gate check of the original copy proves that it never breaks from
# reset, so the claims hold in every cycle. The register comparisons and the
# agreement conditions join in one helper output, which must be proved too.
if args.agree or args.assume_closed:
    outputs = {"mismatch": module["ports"]["mismatch"]["bits"][0], "macro_mismatch": macro_mismatch,
               "helper_agreement": add_or("$agreement", claims[2:])}
    for name in ("mismatch", "macro_mismatch", "state_mismatch"):
        del module["ports"][name]
    holds = "1"
    if args.assume_closed:
        broken = new_bit()
        broken_now = add_or("$assumption_broken_now", [broken, assumption_broken_now])
        add_cell("$assumption_broken", "$dff", {"CLK_POLARITY": 1, "WIDTH": 1},
                 {"CLK": [next(iter(clocks))], "D": [broken_now]}, {"Q": [broken]})
        netnames["assumption_broken"] = {"hide_name": 0, "bits": [broken], "attributes": {}}
        holds = new_bit()
        add_cell("$assumption_holds", "$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                 {"A": [broken_now]}, {"Y": [holds]})
    for name, bit in outputs.items():
        add_output(name, add_and(f"$held_{name}", bit, holds))
lemmas, dropped = add_lemmas()

with open(args.output, "w") as handle:
    json.dump(design, handle)
print(f"gate_miter: {len(gate_enable)} gates, {moved} flip-flops on enables, {pairs} macro pairs, "
      f"{len(original_bits)} register bits compared, {len(may_differ)} registers may differ"
      + (f", {len(terms)} agreement conditions, {len(substitutes)} bits read through the original copy"
         if args.agree else "")
      + (", closed-gate check assumed" if args.assume_closed else "")
      + (f", {lemmas} lemmas ({dropped} dropped)" if args.lemmas else ""))
