# Pin table of the block abstract

import hashlib
import os
import re
import sys
from decimal import Decimal, InvalidOperation

EDGES = ("west", "south", "east", "north")
SUPPLY_USES = ("POWER", "GROUND")
COMMAND = "make pin-table"


class CannotTabulate(Exception):
    pass


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []

    def layers(self):
        return sorted({layer for layer, _ in self.shapes}, key=layer_order)

    def box(self):
        rects = [rect for _, rect in self.shapes]
        return (min(rect[0] for rect in rects), min(rect[1] for rect in rects),
                max(rect[2] for rect in rects), max(rect[3] for rect in rects))


def say(message):
    print(f"pin_table: {message}", file=sys.stderr, flush=True)


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def layer_order(name):
    match = re.fullmatch(r"([A-Za-z]+)(\d+)", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def number(text):
    try:
        return Decimal(text)
    except InvalidOperation:
        return None


def microns(value):
    """Microns with at least three decimals, more only where the value needs them."""
    rounded = value.quantize(Decimal("0.001"))
    return f"{rounded}" if rounded == value else f"{value.normalize():f}"


def shape(words):
    """Bounding box of a RECT or POLYGON statement, or None when it does not read."""
    if words[1:2] == ["MASK"]:
        words = words[:1] + words[3:]
    values = [number(word) for word in words[1:]]
    if any(value is None for value in values) or len(values) % 2:
        return None
    if (words[0] == "RECT" and len(values) != 4) or (words[0] == "POLYGON" and len(values) < 6):
        return None
    xs, ys = values[0::2], values[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def read_lef(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotTabulate(f"cannot read {path}: {error.strerror}")

    bus_chars = "[]"
    macros = []
    macro = pin = layer = None
    in_port = in_obstruction = False
    for line_number, raw in enumerate(lines, 1):
        text = raw.split("#", 1)[0].strip()
        words = text.replace(";", " ; ").split()
        if not words:
            continue
        where = f"{path}:{line_number}"

        # Read port geometry strictly. A skipped statement could move a pin along its edge
        # or leave it without shapes.
        if in_port:
            if words == ["END"]:
                in_port = False
            elif words[0] == "LAYER" and len(words) >= 3 and words[-1] == ";":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and words[-1] == ";" and words.count(";") == 1:
                rect = shape(words[:-1])
                if rect is None or layer is None:
                    raise CannotTabulate(f"{where}: cannot parse '{text}' in a PORT of pin {pin.name}")
                pin.shapes.append((layer, (rect[0] + macro["origin"][0], rect[1] + macro["origin"][1],
                                           rect[2] + macro["origin"][0], rect[3] + macro["origin"][1])))
            else:
                raise CannotTabulate(f"{where}: cannot parse '{text}' in a PORT of pin {pin.name}")
            continue

        # read the pin header
        if pin is not None:
            if words[0] == "PORT":
                in_port = True
                layer = None
            elif words[0] == "DIRECTION" and len(words) >= 2:
                pin.direction = words[1].lower()
            elif words[0] == "USE" and len(words) >= 2:
                pin.use = words[1].upper()
            elif words[0] in ("PIN", "MACRO"):
                raise CannotTabulate(f"{where}: '{text}' before the END of pin {pin.name}")
            elif words[0] == "END":
                if words[1:2] != [pin.name]:
                    raise CannotTabulate(f"{where}: '{text}' inside pin {pin.name}")
                macro["pins"].append(pin)
                pin = None
            continue

        # skip obstructions
        if in_obstruction:
            in_obstruction = words != ["END"]
            continue

        # read the macro body
        if macro is not None:
            if words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY" or number(words[1]) is None or number(words[3]) is None:
                    raise CannotTabulate(f"{where}: cannot parse '{text}'")
                macro["size"] = (number(words[1]), number(words[3]))
            elif words[0] == "ORIGIN":
                if len(words) < 3 or number(words[1]) is None or number(words[2]) is None:
                    raise CannotTabulate(f"{where}: cannot parse '{text}'")
                macro["origin"] = (number(words[1]), number(words[2]))
            elif words[0] == "PIN" and len(words) >= 2:
                pin = Pin(words[1], line_number)
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and words[1:2] == [macro["name"]]:
                macro = None
            continue

        # read library statements
        if words[0] == "BUSBITCHARS" and len(words) >= 2 and len(words[1].strip('"')) == 2:
            bus_chars = words[1].strip('"')
        elif words[0] == "MACRO" and len(words) >= 2:
            macro = {"name": words[1], "size": None, "origin": (Decimal(0), Decimal(0)), "pins": []}
            macros.append(macro)

    # require one whole macro
    if in_port or pin is not None or macro is not None:
        open_name = f"pin {pin.name}" if pin is not None else f"MACRO {macro['name']}"
        raise CannotTabulate(f"{path}: file ends inside {open_name}")
    if not macros:
        raise CannotTabulate(f"{path}: no MACRO")
    if len(macros) > 1:
        raise CannotTabulate(f"{path}: {len(macros)} MACROs ({', '.join(m['name'] for m in macros)}), "
                             "expected the block alone")
    macro = macros[0]
    if macro["size"] is None:
        raise CannotTabulate(f"{path}: MACRO {macro['name']} has no SIZE")
    for pin in macro["pins"]:
        if not pin.shapes:
            raise CannotTabulate(f"{path}:{pin.line}: pin {pin.name} has no shapes")
    macro["bus_chars"] = bus_chars
    return macro


def edge_of(pin, width, height):
    """The edge that the pin's shapes touch. A corner pin goes to the edge it reaches deepest into."""
    x1, y1, x2, y2 = pin.box()
    touched = [edge for edge, gap in zip(EDGES, (x1, y1, width - x2, height - y2)) if gap <= 0]
    if not touched:
        raise CannotTabulate(f"pin {pin.name} (line {pin.line}) touches no edge of the "
                             f"{microns(width)} x {microns(height)} um outline")
    depth = {"west": x2 - x1, "east": x2 - x1, "south": y2 - y1, "north": y2 - y1}
    return max(touched, key=lambda edge: depth[edge])


def position(pin, edge):
    x1, y1, x2, y2 = pin.box()
    return (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2


def rows_of(pins, bus_pattern):
    """Table rows of one edge. Bits of a bus share a row while they follow each other along the
    edge, in index order, on one layer and with one direction."""
    rows = []
    for pin, along in pins:
        match = bus_pattern.fullmatch(pin.name)
        layers = pin.layers()
        member = (match.group(1), int(match.group(2))) if match and len(layers) == 1 else None
        last = rows[-1] if rows else None
        if (member and last and last["base"] == member[0] and last["direction"] == pin.direction
                and last["layers"] == layers):
            step = member[1] - last["bits"][-1][0]
            if abs(step) == 1 and (len(last["bits"]) == 1 or step == last["bits"][-1][0] - last["bits"][-2][0]):
                last["bits"].append((member[1], along))
                continue
        rows.append({"name": pin.name, "base": member[0] if member else None, "direction": pin.direction,
                     "layers": layers, "bits": [(member[1] if member else None, along)]})
    return rows


def row_cells(row, open_char, close_char):
    if len(row["bits"]) == 1:
        return row["name"], microns(row["bits"][0][1])
    high = max(row["bits"])
    low = min(row["bits"])
    name = f"{row['base']}{open_char}{high[0]}:{low[0]}{close_char}"
    return name, f"{microns(high[1])} to {microns(low[1])}"


def write_table(path, source, digest, macro, edges, supply):
    width, height = macro["size"]
    open_char, close_char = macro["bus_chars"][:2]
    counts = {edge: len(pins) for edge, pins in edges.items()}
    used = [f"{counts[edge]} on the {edge} edge" for edge in EDGES if counts[edge]]
    unused = [edge for edge in EDGES if not counts[edge]]
    total = sum(counts.values())

    lines = [
        f".. Generated by scripts/pin_table.py ({COMMAND}) from {source}, sha256 {digest}.",
        f"   Regenerate it with {COMMAND} rather than editing it.",
        "",
    ]
    summary = f"The abstract ``{os.path.basename(source)}`` of ``{macro['name']}`` has {counted(total, 'signal pin')}, "
    summary += used[0] if len(used) == 1 else ", ".join(used[:-1]) + f" and {used[-1]}"
    if unused:
        summary += ", and none on the " + (unused[0] if len(unused) == 1 else
                                           ", ".join(unused[:-1]) + f" or {unused[-1]}") + " edge"
    summary += (f". Its outline is {microns(width)} x {microns(height)} um. A position is the centre of a pin in um "
                "from the block's south-west corner, measured along its edge (y on the west and east edges, "
                "x on the south and north edges). A bus whose bits follow each other along the edge on one layer "
                "takes one row, with the centres of its highest and of its lowest bit in that order.")
    lines += [summary, ""]
    if supply:
        listed = " and ".join(f"{counted(len(shapes), name + ' shape')} on {', '.join(layers)}"
                              for name, (layers, shapes) in supply.items())
        lines += [f"The supply pins are not listed. The abstract gives them {listed}.", ""]

    for edge in EDGES:
        if not counts[edge]:
            continue
        axis = "y" if edge in ("west", "east") else "x"
        lines += [
            f".. list-table:: Signal pins on the {edge} edge, {'south to north' if axis == 'y' else 'west to east'}",
            "   :header-rows: 1",
            "   :widths: 34 16 16 34",
            "",
            "   * - pin",
            "     - direction",
            "     - layer",
            f"     - {axis} (um)",
        ]
        for row in rows_of(edges[edge], macro["bus_pattern"]):
            name, where = row_cells(row, open_char, close_char)
            lines += [
                f"   * - ``{name}``",
                f"     - {row['direction']}",
                f"     - {', '.join(row['layers'])}",
                f"     - {where}",
            ]
        lines.append("")

    try:
        with open(path, "w") as handle:
            handle.write("\n".join(lines).rstrip("\n") + "\n")
    except OSError as error:
        raise CannotTabulate(f"cannot write {path}: {error.strerror}")


def main(arguments):
    if len(arguments) != 2:
        print("usage: python3 scripts/pin_table.py LEF RST", file=sys.stderr)
        return 2
    lef, output = arguments

    # read the abstract
    say(f"reading {lef}")
    macro = read_lef(lef)
    width, height = macro["size"]
    open_char, close_char = macro["bus_chars"][:2]
    macro["bus_pattern"] = re.compile(rf"(.+){re.escape(open_char)}(\d+){re.escape(close_char)}")
    signals = [pin for pin in macro["pins"] if pin.use not in SUPPLY_USES]
    supplies = [pin for pin in macro["pins"] if pin.use in SUPPLY_USES]
    say(f"MACRO {macro['name']}, SIZE {microns(width)} BY {microns(height)}, {len(macro['pins'])} pins: "
        f"{len(signals)} signal, {len(supplies)} supply")

    # sort signal pins onto edges
    edges = {edge: [] for edge in EDGES}
    for pin in signals:
        edge = edge_of(pin, width, height)
        edges[edge].append((pin, position(pin, edge)))
    for edge in EDGES:
        edges[edge].sort(key=lambda entry: (entry[1], entry[0].name))
        if edges[edge]:
            rows = rows_of(edges[edge], macro["bus_pattern"])
            layers = sorted({layer for pin, _ in edges[edge] for layer in pin.layers()}, key=layer_order)
            say(f"{edge} edge: {counted(len(edges[edge]), 'pin')} on {', '.join(layers)}, "
                f"{counted(len(rows), 'row')}")
    supply = {pin.name: (pin.layers(), pin.shapes) for pin in supplies}
    for name, (layers, shapes) in supply.items():
        say(f"supply pin {name}: {counted(len(shapes), 'shape')} on {', '.join(layers)}")

    # write the tables
    with open(lef, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:12]
    source = os.path.relpath(lef)
    if source.startswith(".."):
        source = lef
    write_table(output, source, digest, macro, edges, supply)
    say(f"wrote {output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except CannotTabulate as problem:
        say(f"ERROR {problem}")
        sys.exit(1)
