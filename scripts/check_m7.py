# Reserved M7 track check

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lefdef import CannotRead, DefReader, LefReader  # noqa: E402
from m7_rules import CannotCheck, Grid, check_supply_pins, item, misses, note, read_settings  # noqa: E402

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LAYER = "M7"
OFFENDERS_SHOWN = 5


def say(message):
    print(message, flush=True)


class Shapes:
    """M7 shapes of one file, tested against the reserved tracks as they come."""

    def __init__(self, where, grid=None):
        self.where = where
        self.grid = grid
        self.counts = {}
        self.offenders = []
        self.tracks_hit = set()

    def add(self, kind, rect, source, locate=None):
        self.counts[kind] = self.counts.get(kind, 0) + 1
        hits = self.grid.hits(rect[0], rect[2])
        if hits:
            self.tracks_hit.update(hits)
            if len(self.offenders) < OFFENDERS_SHOWN and locate:
                source = f"{source} (line {locate()})"
            self.offenders.append((kind, rect, hits, source))

    def report(self):
        um = self.grid.microns
        shown = [f"{kind} of {source} at x {um(rect[0])}..{um(rect[2])}, y {um(rect[1])}..{um(rect[3])} on track "
                 f"{hits[0]} (centre {um(self.grid.centre(hits[0]))})"
                 for kind, rect, hits, source in self.offenders[:OFFENDERS_SHOWN]]
        item(f"{self.where} reserved M7 tracks free", not self.offenders,
             f"{len(self.offenders)} of {sum(self.counts.values())} M7 shapes within {um(self.grid.clearance)} um "
             f"of the centre line of {len(self.tracks_hit)} of the {self.grid.reserved} reserved tracks" +
             (f", first: {'; '.join(shown)}" if shown else ""))
        note(f"{self.where} M7 shapes searched",
             ", ".join(f"{count} {kind}s" for kind, count in self.counts.items()) or "none")


def check_def(path, settings, tech, units):
    say(f"DEF {path}")
    shapes = Shapes("DEF")

    def begin(found, die):
        if found != units:
            raise CannotCheck(f"DEF has {found} units per um, the tech LEF {units}")
        shapes.grid = Grid(settings, units, die[0], die[2])

    design = DefReader(path, LAYER, *tech, begin, shapes.add, lambda text: say(f"DEF {text}"))
    design.read()
    if shapes.grid is None:
        raise CannotCheck(f"{path} has no sections")
    grid = shapes.grid
    found = design.tracks or (None, 0, None)
    item("DEF M7 track grid", found == (grid.left + grid.offset, grid.count, grid.pitch),
         f"{found[1]} tracks from x = {grid.microns(found[0] or 0)} at {grid.microns(found[2] or 0)} um, "
         f"expected {grid.count} from {grid.microns(grid.left + grid.offset)}; {grid.reserved} reserved")
    shapes.report()
    note("DEF reservation", f"{design.blockages} M7 routing blockages, which are not shapes of the block")
    return design.supply


def check_lef(path, settings, tech, units, reference):
    say(f"LEF {path}")
    found = []
    abstract = LefReader(path, LAYER, units)
    macro, size, origin, supply = abstract.abstract(tech[2], tech[1], lambda *shape: found.append(shape))
    grid = Grid(settings, units, 0, size[0])
    say(f"LEF macro {macro}: {grid.microns(size[0])} x {grid.microns(size[1])} um")

    def moved(rect):
        return rect[0] + origin[0], rect[1] + origin[1], rect[2] + origin[0], rect[3] + origin[1]

    shapes = Shapes("LEF", grid)
    for kind, rect, source in found:
        shapes.add(kind, moved(rect), source)
    shapes.report()

    # supply pins, and the same pins as the routed design
    power = [(name, [moved(rect) for rect in rects]) for name, (use, rects) in supply.items() if use == "POWER"]
    ground = [(name, [moved(rect) for rect in rects]) for name, (use, rects) in supply.items() if use == "GROUND"]
    if len(power) != 1 or len(ground) != 1:
        item("LEF supply pins", False, f"{len(power)} power and {len(ground)} ground pins, expected one each")
        return
    check_supply_pins("LEF", grid, power[0], ground[0], (0, 0, size[0], size[1]), None)
    if reference is not None:
        expected = {(name, rect) for name, (use, rects) in reference.items() for rect in rects}
        actual = {(name, rect) for name, rects in power + ground for rect in rects}
        item("LEF supply pins equal the DEF's", expected == actual,
             f"{len(expected & actual)} shared, {len(actual - expected)} only in the LEF, "
             f"{len(expected - actual)} only in the DEF")


def main():
    parser = argparse.ArgumentParser(description="Check that the block leaves every reserved M7 track free.")
    parser.add_argument("--def", dest="def_file", help="routed DEF")
    parser.add_argument("--lef", help="LEF abstract of the block")
    parser.add_argument("--tech-lef", default=os.path.join(PLATFORM, "lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--settings", required=True, help="flow settings")
    args = parser.parse_args()
    if not args.def_file and not args.lef:
        parser.error("give --def, --lef or both")
    started = time.time()
    try:
        settings = read_settings(args.settings)
        say(f"settings {args.settings}: every {settings['M7_RESERVED_EVERY']} M7 tracks reserved from track "
            f"{settings['M7_RESERVED_FIRST']}, straps every {settings['M7_STRAP_PITCH']} um")
        kit = LefReader(args.tech_lef, LAYER)
        tech = kit.tech()
        if LAYER not in tech[1]:
            raise CannotCheck(f"{args.tech_lef} gives no {LAYER} width")
        say(f"tech LEF {args.tech_lef}: {len(tech[2])} vias, {len([v for v in tech[2].values() if v[1]])} with "
            f"{LAYER} shapes")
        reference = check_def(args.def_file, settings, tech, kit.units) if args.def_file else None
        if args.lef:
            check_lef(args.lef, settings, tech, kit.units, reference)
    except (CannotCheck, CannotRead) as problem:
        say(f"FAIL cannot check: {problem}")
        return 2
    if misses:
        say(f"FAIL {len(misses)} misses: {', '.join(misses)} ({time.time() - started:.0f} s)")
        return 1
    say(f"PASS reserved M7 tracks and supply pins ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a crash must never read as a pass or a miss
        say(f"FAIL cannot check: {type(error).__name__}: {error}")
        sys.exit(2)
