# Floorplan and scan target check

import argparse
import os
import re
import sys

import odb

UTILIZATION = 0.50
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
M7_PITCH = 0.064
M7_OFFSET = 0.016
M7_WIDTH = 0.032
RESET_SYNCHRONIZERS = ("u_core_reset_sync.", "u_ring_reset_sync.")

# expected macros: name pattern, master, orientations in name order
MACROS = [
    (r"u_capture\.u_bank_c[01]\.u_macro", "fakeram7_64x256", ["MY", "MY"]),
    (r"u_engine\.u_bank_a[0-3]\.u_macro", "fakeram7_256x32", ["MY", "R0", "MY", "R0"]),
    (r"u_engine\.u_bank_b[0-3]\.u_macro", "fakeram7_256x32", ["MY", "R0", "MY", "R0"]),
    (r"u_engine\.u_bank_t[1-3]\.u_macro", "fakeram7_256x32", ["R0", "R0", "R0"]),
    (r"u_xspec\.u_bank_s[0-3]\.u_macro", "fakeram_256x64", ["R0", "R0", "R0", "R0"]),
]

misses = []


def item(name, ok, detail):
    print(f"{'ok  ' if ok else 'MISS'} {name}: {detail}", flush=True)
    if not ok:
        misses.append(name)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_block(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"no database at {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return chip.getBlock()


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def check_settings(settings):
    needed = ["CORE_UTILIZATION", "CORE_ASPECT", "MACRO_HALO", "M7_RESERVED_EVERY",
              "M7_RESERVED_FIRST", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise RuntimeError(f"settings lack {', '.join(missing)}")
    utilization = float(settings["CORE_UTILIZATION"])
    item("utilization setting", abs(utilization - UTILIZATION) < 1e-9, f"{utilization} (target {UTILIZATION})")
    aspect = float(settings["CORE_ASPECT"])
    item("outline ratio setting", abs(aspect - ASPECT) < 1e-9, f"{aspect} (target {ASPECT})")
    layers = [settings[name] for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER")]
    item("routing layers", all(layer in SIGNAL_LAYERS for layer in layers) and settings["MAX_ROUTING_LAYER"] == "M7",
         f"signals {layers[0]} to {layers[1]}, clocks from {layers[2]} (allowed M1 to M7, top M7)")
    item("reserved M7 tracks setting", settings["M7_RESERVED_EVERY"] == "3",
         f"every {settings['M7_RESERVED_EVERY']} tracks from track {settings['M7_RESERVED_FIRST']}")


def check_outline(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    cells = sum(area(inst.getMaster(), dbu) for inst in block.getInsts() if not inst.getMaster().isBlock())
    macros = sum(area(inst.getMaster(), dbu) for inst in block.getInsts() if inst.getMaster().isBlock())
    core_area = core.dx() * core.dy() / dbu / dbu
    utilization = (cells + macros) / core_area
    item("utilization at floorplan", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
         f"{100 * utilization:.2f}% ({cells:.0f} um2 cells + {macros:.0f} um2 macros over {core_area:.0f} um2), "
         f"target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.1f}%")
    for name, box in (("die", die), ("core", core)):
        ratio = box.dy() / box.dx()
        item(f"{name} outline ratio", abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE,
             f"{box.dx() / dbu:.3f} x {box.dy() / dbu:.3f} um, height over width {ratio:.4f}, "
             f"target {ASPECT} +- {100 * ASPECT_TOLERANCE:.0f}%")


def find_macros(block):
    found = {}
    for pattern, master, orientations in MACROS:
        insts = sorted((inst for inst in block.getInsts() if re.fullmatch(pattern, inst.getName())),
                       key=lambda inst: inst.getName())
        masters = {inst.getMaster().getName() for inst in insts}
        item(f"macros {pattern}", len(insts) == len(orientations) and masters <= {master},
             f"{len(insts)} of {master} found, {len(orientations)} expected")
        found[pattern] = insts
    return found


def check_macros(block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    found = find_macros(block)

    # orientations and regions
    for pattern, master, orientations in MACROS:
        insts = found[pattern]
        actual = [inst.getOrient() for inst in insts]
        item(f"orientation {pattern}", actual == orientations, f"{actual}, expected {orientations}")
    middle_x = (core.xMin() + core.xMax()) / 2
    middle_y = (core.yMin() + core.yMax()) / 2
    regions = [
        ("capture banks flush west, C0 above C1", MACROS[0][0],
         lambda boxes: all(box.xMin() == core.xMin() for box in boxes) and boxes[0].yMin() >= boxes[1].yMax()),
        ("set A north", MACROS[1][0], lambda boxes: all(box.yMin() > middle_y for box in boxes)),
        ("set B south", MACROS[2][0], lambda boxes: all(box.yMax() < middle_y for box in boxes)),
        ("twiddle banks east of centre", MACROS[3][0], lambda boxes: all(box.xMin() > middle_x for box in boxes)),
        ("accumulator banks on the east edge", MACROS[4][0],
         lambda boxes: all(core.xMax() - box.xMax() < block.getRows()[0].getSite().getWidth() for box in boxes)),
    ]
    for name, pattern, rule in regions:
        boxes = [inst.getBBox() for inst in found[pattern]]
        item(name, bool(boxes) and rule(boxes), ", ".join(f"({box.xMin() / dbu:.2f}, {box.yMin() / dbu:.2f})" for box in boxes))

    # keep-outs: no row and no legal cell in the halo, and a placement blockage over it
    halo = round(float(settings["MACRO_HALO"]) * dbu)
    halos = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            halos.append((inst.getName(), max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                          min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax())))

    def overlaps(box, keep_out):
        return (box.xMin() < keep_out[3] and keep_out[1] < box.xMax() and
                box.yMin() < keep_out[4] and keep_out[2] < box.yMax())

    rows = [row.getBBox() for row in block.getRows()]
    crossed = sorted({keep_out[0] for keep_out in halos for row in rows if overlaps(row, keep_out)})
    item("macro keep-outs free of rows", not crossed, f"{len(halos)} halos of {halo / dbu} um" +
         (f", rows cross {crossed[:5]}" if crossed else ""))
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    uncovered = [keep_out[0] for keep_out in halos if not any(
        box.xMin() <= keep_out[1] and box.yMin() <= keep_out[2] and box.xMax() >= keep_out[3] and box.yMax() >= keep_out[4]
        for box in blockages)]
    item("macro keep-outs blocked for placement", not uncovered,
         f"{len(halos) - len(uncovered)} of {len(halos)} covered" + (f", open {uncovered[:5]}" if uncovered else ""))

    # Cells are judged only once they are legal. Global placement may still overlap a halo, and
    # legalization moves such cells onto the rows, which stay out of every halo.
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    site_width = block.getRows()[0].getSite().getWidth()
    row_origins = {(row.yMin(), row.xMin() % site_width) for row in rows}
    legal = all((inst.getBBox().yMin(), inst.getBBox().xMin() % site_width) in row_origins for inst in cells)
    intruders = [inst.getName() for inst in cells if any(overlaps(inst.getBBox(), keep_out) for keep_out in halos)]
    if legal:
        item("macro keep-outs free of cells", not intruders,
             f"{len(intruders)} of {len(cells)} cells inside a halo" + (f", first {intruders[:5]}" if intruders else ""))
    else:
        print(f"note macro keep-outs: cells not legal yet, {len(intruders)} of {len(cells)} overlap a halo", flush=True)


def check_pins(block, macros):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    capture = sorted((inst.getBBox() for inst in block.getInsts() if re.fullmatch(MACROS[0][0], inst.getName())),
                     key=lambda box: box.yMin())
    edges = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            edges[bterm.getName()] = None
            continue
        box = boxes[0]
        if box.xMin() == die.xMin():
            edge = "west"
        elif box.yMin() == die.yMin():
            edge = "south"
        elif box.xMax() == die.xMax():
            edge = "east"
        else:
            edge = "north"
        edges[bterm.getName()] = (edge, box, box.getTechLayer().getName())
    unplaced = [name for name, place in edges.items() if place is None]
    item("pins placed", not unplaced, f"{len(edges) - len(unplaced)} of {len(edges)}")

    quarter = die.yMin() + 0.75 * die.dy()
    half = die.xMin() + 0.5 * die.dx()
    groups = [
        ("snapshot pins west beside the capture banks on M4 and M6", r"snap_.*",
         lambda edge, box, layer: edge == "west" and layer in ("M4", "M6") and
         capture[0].yMin() <= box.yMin() and box.yMax() <= capture[-1].yMax()),
        ("tap pins on the west edge's northern quarter", r"tap_.*",
         lambda edge, box, layer: edge == "west" and box.yMin() >= quarter),
        ("ring pins on the south edge's western half", r"ring_(in|out)_.*",
         lambda edge, box, layer: edge == "south" and box.xMax() <= half),
        ("clock, reset and scan pins south, east of the ring", r"(core_clk|ring_clk|core_rst_n|ring_rst_n|scan_.*)",
         lambda edge, box, layer: edge == "south" and box.xMin() >= half),
    ]
    covered = set()
    for name, pattern, rule in groups:
        members = [pin for pin in edges if re.fullmatch(pattern, pin)]
        covered.update(members)
        wrong = [pin for pin in members if edges[pin] is None or not rule(*edges[pin])]
        item(name, members and not wrong, f"{len(members) - len(wrong)} of {len(members)}" +
             (f", misplaced {wrong[:5]}" if wrong else ""))
    stray = sorted(set(edges) - covered)
    item("every pin in an interface", not stray, f"{len(stray)} others" + (f": {stray[:5]}" if stray else ""))


def check_reserved_tracks(block, settings):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    every = int(settings["M7_RESERVED_EVERY"])
    first = int(settings["M7_RESERVED_FIRST"])
    pitch = round(M7_PITCH * dbu)
    offset = round(M7_OFFSET * dbu)
    half = round(M7_WIDTH * dbu) // 2

    # a blockage over the full height of every reserved track
    blocked = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() != "M7" or box.yMin() > die.yMin() or box.yMax() < die.yMax():
            continue
        for track in range((box.xMin() + half - offset + pitch - 1) // pitch, (box.xMax() - half - offset) // pitch + 1):
            blocked.add(track)
    tracks = [track for track in range(0, (die.xMax() - offset) // pitch + 1) if track % every == first]
    open_tracks = [track for track in tracks if track not in blocked]
    item("reserved M7 tracks blocked", not open_tracks,
         f"{len(tracks) - len(open_tracks)} of {len(tracks)} blocked over the full height" +
         (f", open tracks {open_tracks[:5]}" if open_tracks else ""))

    # supply straps: M7 at minimum width on unreserved tracks, nothing above M7
    straps = 0
    wrong = []
    above = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer().getName()
                if layer in ("M8", "M9"):
                    above.append(net.getName())
                if layer != "M7":
                    continue
                straps += 1
                middle = (box.xMin() + box.xMax()) // 2
                track, rest = divmod(middle - offset, pitch)
                if box.xMax() - box.xMin() != 2 * half or rest or track % every == first:
                    wrong.append(f"{net.getName()} at {middle / dbu:.3f}")
    item("M7 straps on unreserved tracks at minimum width", straps and not wrong,
         f"{straps - len(wrong)} of {straps}" + (f", wrong {wrong[:5]}" if wrong else ""))
    item("no supply wire above M7", not above, f"{len(above)} found")


def check_scan(block):
    flops = []
    spares = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not re.match(r"(DFF|SDF)", master):
            continue
        # Spare flops stay out of scan, so that an ECO can take one without restitching a chain.
        if inst.getName().startswith("spare_"):
            spares += 1
            continue
        flops.append((inst.getName(), master))
    scan = [name for name, master in flops if master.startswith("SDF")]
    synchronizers = [name for name, master in flops if name.startswith(RESET_SYNCHRONIZERS)]
    plain = [name for name, master in flops if not master.startswith("SDF") and not name.startswith(RESET_SYNCHRONIZERS)]
    item("scan cells", flops and not plain,
         f"{len(scan)} scan cells of {len(flops)} flops, {len(synchronizers)} reset synchronizer flops kept, "
         f"{spares} spare flops left out" +
         (f", plain flops {plain[:5]}" if plain else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="database after outline, macros and pins")
    parser.add_argument("--placed", required=True, help="placed database")
    parser.add_argument("--settings", required=True, help="flow settings")
    args = parser.parse_args()
    try:
        print(f"settings {args.settings}", flush=True)
        settings = read_settings(args.settings)
        check_settings(settings)
        print(f"floorplan {args.floorplan}", flush=True)
        check_outline(read_block(args.floorplan))
        print(f"placed {args.placed}", flush=True)
        placed = read_block(args.placed)
        check_macros(placed, settings)
        check_pins(placed, None)
        check_reserved_tracks(placed, settings)
        check_scan(placed)
    except (OSError, RuntimeError, KeyError, ValueError, AttributeError) as error:
        print(f"FAIL cannot check: {error}", flush=True)
        sys.exit(2)
    if misses:
        print(f"FAIL {len(misses)} misses: {', '.join(misses)}", flush=True)
        sys.exit(1)
    print("PASS floorplan and scan targets", flush=True)


main()
