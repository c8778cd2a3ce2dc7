# Final layout target check

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from m7_rules import CannotCheck, Grid, check_supply_pins, item, misses, note, read_settings  # noqa: E402

# placed cells planned in the specification, section Sizes and margins, with "about" read as 25% either way
SIZE_TARGET = 84000
SIZE_TOLERANCE = 0.25
SLVT_LIMIT = 0.28
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
VT_SUFFIXES = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT"}
# master types left out of the cell count, and what the output calls them
LEFT_OUT = {"CORE_SPACER": "fill and decap", "CORE_WELLTAP": "taps", "BLOCK": "macros"}
# Spare cells and their ties are counted apart, because the size and SLVT share plan covers logic only.
SPARE_PREFIX = "spare_"


def read_block(path):
    if not os.path.isfile(path):
        raise CannotCheck(f"no database at {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise CannotCheck(f"{path} holds no design")
    return db, chip.getBlock()


def vt_of(master):
    for suffix, vt in VT_SUFFIXES.items():
        if master.getName().endswith(suffix):
            return vt
    return "other"


def area(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


def counted(inst):
    kind = inst.getMaster().getType()
    return inst.isPlaced() and kind not in LEFT_OUT and not kind.startswith(("ENDCAP", "PAD", "COVER"))


def is_spare(inst):
    return inst.getName().startswith(SPARE_PREFIX)


def logic(inst):
    return counted(inst) and not is_spare(inst)


def supply_pins(block):
    """M7 pin rectangles and pins on other layers of the block's power and ground terminals."""
    nets = {}
    others = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        shapes = []
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layer = box.getTechLayer().getName()
                    if layer == "M7":
                        shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    else:
                        others.append(f"{net.getName()} on {layer}")
        nets.setdefault(net.getSigType(), []).append((net.getName(), shapes))
    return nets, others


def apply_case(db, block, path):
    """Edits that the case file names, made to the database in memory only."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotCheck(f"cannot read case: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] == "drop-cells" and len(fields) == 2:
            # remove a share of the logic cells in name order, like a netlist that lost part of its logic
            cells = sorted((inst for inst in block.getInsts() if logic(inst)), key=lambda inst: inst.getName())
            dropped = round(float(fields[1]) * len(cells))
            for inst in cells[:dropped]:
                odb.dbInst_destroy(inst)
            print(f"case {path}:{number}: removed {dropped} of {len(cells)} cells", flush=True)
        elif fields[0] == "slvt" and len(fields) == 2:
            # swap logic cells to their SLVT twin, in name order, up to the share given
            cells = sorted((inst for inst in block.getInsts() if logic(inst)), key=lambda inst: inst.getName())
            slvt = len([inst for inst in cells if vt_of(inst.getMaster()) == "SLVT"])
            wanted = round(float(fields[1]) * len(cells)) - slvt
            swapped = 0
            for inst in cells:
                if swapped >= wanted:
                    break
                name = inst.getMaster().getName()
                for suffix in ("_ASAP7_75t_L", "_ASAP7_75t_R"):
                    twin = db.findMaster(name[:-len(suffix)] + "_ASAP7_75t_SL") if name.endswith(suffix) else None
                    if twin is not None and inst.swapMaster(twin):
                        swapped += 1
            print(f"case {path}:{number}: swapped {swapped} cells to SLVT", flush=True)
        elif fields[0] == "drop-pin" and len(fields) == 3:
            # remove one M7 supply pin, counted from the west
            net = block.findNet(fields[1])
            boxes = sorted((box for bterm in (net.getBTerms() if net else []) for bpin in bterm.getBPins()
                            for box in bpin.getBoxes() if box.getTechLayer().getName() == "M7"),
                           key=lambda box: box.xMin())
            index = int(fields[2])
            if not 1 <= index <= len(boxes):
                raise CannotCheck(f"{path}:{number}: {fields[1]} has {len(boxes)} M7 pins, no pin {index}")
            x = boxes[index - 1].xMin() / block.getDbUnitsPerMicron()
            odb.dbBox_destroy(boxes[index - 1])
            print(f"case {path}:{number}: dropped {fields[1]} pin {index} at x = {x:.3f}", flush=True)
        else:
            raise CannotCheck(f"{path}:{number}: unknown edit {line.strip()}")


def check_cells(block):
    counts = {}
    left_out = {}
    vts = {}
    spares = {"spares": 0, "ties": 0}
    spare_lvt = 0
    unplaced = 0
    for inst in block.getInsts():
        kind = inst.getMaster().getType()
        if not inst.isPlaced():
            unplaced += 1
        elif logic(inst):
            counts[kind] = counts.get(kind, 0) + 1
            vt = vt_of(inst.getMaster())
            vts[vt] = vts.get(vt, 0) + 1
        elif counted(inst):
            spares["ties" if kind.startswith("CORE_TIE") else "spares"] += 1
            spare_lvt += vt_of(inst.getMaster()) == "LVT"
        else:
            name = LEFT_OUT.get(kind, kind.lower())
            left_out[name] = left_out.get(name, 0) + 1
    cells = sum(counts.values())
    if not cells:
        raise CannotCheck(f"no placed cell ({unplaced} unplaced), so the database is not a placed one")
    note("cells counted", f"{cells} placed logic cells (" +
         ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) + "), left out " +
         ", ".join(f"{count} {name}" for name, count in sorted(left_out.items())) +
         f", {sum(spares.values())} {SPARE_PREFIX}* cells, {unplaced} unplaced")
    note("spare cells", f"{spares['spares']} spares and {spares['ties']} ties named {SPARE_PREFIX}*, "
         f"{spare_lvt} of them LVT, left out of the size and SLVT share")
    ratio = cells / SIZE_TARGET
    low, high = round(SIZE_TARGET * (1 - SIZE_TOLERANCE)), round(SIZE_TARGET * (1 + SIZE_TOLERANCE))
    item("size", abs(ratio - 1) <= SIZE_TOLERANCE,
         f"{cells} cells, {ratio:.3f} of the {SIZE_TARGET} planned (about means {low} to {high})")
    note("threshold voltage mix", ", ".join(f"{vt} {vts.get(vt, 0)} ({vts.get(vt, 0) / cells:.1%})"
                                            for vt in ("LVT", "RVT", "SLVT", "other")))
    share = vts.get("SLVT", 0) / cells
    item("SLVT share", share <= SLVT_LIMIT, f"{share:.1%} of {cells} cells, at most {SLVT_LIMIT:.0%}")


def check_outline(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    rectangle = block.getDieAreaPolygon().isRect()
    ratio = die.dy() / die.dx()
    item("outline", rectangle and abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE and die.dy() > die.dx(),
         f"{'rectangle' if rectangle else 'polygon'} {die.dx() / dbu:.3f} x "
         f"{die.dy() / dbu:.3f} um, height over width {ratio:.4f} (target {ASPECT} +- {ASPECT_TOLERANCE:.0%}), "
         f"long edges {'west and east' if die.dy() > die.dx() else 'north and south'}")

    # utilization as a figure, since 50% is only the floorplan's starting value
    core = block.getCoreArea()
    sums = {"cells": 0.0, "spares": 0.0, "taps": 0.0, "macros": 0.0}
    for inst in block.getInsts():
        kind = inst.getMaster().getType()
        if kind == "BLOCK":
            sums["macros"] += area(inst, dbu)
        elif kind == "CORE_WELLTAP":
            sums["taps"] += area(inst, dbu)
        elif logic(inst):
            sums["cells"] += area(inst, dbu)
        elif counted(inst):
            sums["spares"] += area(inst, dbu)
    core_area = core.dx() * core.dy() / dbu / dbu
    note("final utilization", f"{100 * sum(sums.values()) / core_area:.1f}% (" +
         " + ".join(f"{value:.0f} um2 {name}" for name, value in sums.items()) +
         f" over {core_area:.0f} um2 of core), 50% at the floorplan")
    note("final utilization without spares", f"{100 * (sum(sums.values()) - sums['spares']) / core_area:.1f}%, "
         f"spares and their ties {100 * sums['spares'] / core_area:.2f}% of the core")


def check_supply(block, settings):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    nets, others = supply_pins(block)
    power, ground = nets.get("POWER", []), nets.get("GROUND", [])
    if len(power) != 1 or len(ground) != 1:
        item("supply nets", False, f"{len(power)} power and {len(ground)} ground nets, expected one each")
        return
    item("supply pins only on M7", not others, f"{len(others)} on other layers" + (f": {others[:5]}" if others else ""))
    grid = Grid(settings, dbu, die.xMin(), die.xMax())
    check_supply_pins("database", grid, power[0], ground[0], (die.xMin(), die.yMin(), die.xMax(), die.yMax()),
                      (core.xMin(), core.yMin(), core.xMax(), core.yMax()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--settings", required=True, help="flow settings")
    parser.add_argument("--case", help="case file of edits made in memory before the check")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        print(f"database {args.odb}", flush=True)
        db, block = read_block(args.odb)
        if args.case:
            apply_case(db, block, args.case)
        check_cells(block)
        check_outline(block)
        check_supply(block, settings)
    except CannotCheck as error:
        print(f"FAIL cannot check: {error}", flush=True)
        sys.exit(2)
    except Exception as error:  # a crash must never read as a pass or a miss
        print(f"FAIL cannot check: {type(error).__name__}: {error}", flush=True)
        sys.exit(2)
    if misses:
        print(f"FAIL {len(misses)} misses: {', '.join(misses)}", flush=True)
        sys.exit(1)
    print("PASS layout targets", flush=True)


main()
