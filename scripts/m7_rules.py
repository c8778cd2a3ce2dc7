# M7 track rules

import re

M7_PITCH = 0.064
M7_OFFSET = 0.016
M7_WIDTH = 0.032
# A shape edge may come to 0.048 um of a reserved track's centre line, where a minimum-width
# wire on the next track has its edge.
M7_CLEARANCE = 0.048

misses = []


class CannotCheck(Exception):
    pass


def item(name, ok, detail):
    print(f"{'ok  ' if ok else 'MISS'} {name}: {detail}", flush=True)
    if not ok:
        misses.append(name)


def note(name, detail):
    print(f"note {name}: {detail}", flush=True)


def read_settings(path):
    settings = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    except OSError as error:
        raise CannotCheck(f"cannot read settings: {error}")
    missing = [name for name in ("M7_RESERVED_EVERY", "M7_RESERVED_FIRST", "M7_STRAP_PITCH") if name not in settings]
    if missing:
        raise CannotCheck(f"{path} lacks {', '.join(missing)}")
    return settings


def exact(microns, units):
    value = microns * units
    if abs(value - round(value)) > 1e-6:
        raise CannotCheck(f"{microns} um is not a whole number of units at {units} per um")
    return round(value)


class Grid:
    """Reserved M7 tracks of a block whose die starts at left, in database units."""

    def __init__(self, settings, units, left, right):
        self.units = units
        self.left = left
        self.pitch = exact(M7_PITCH, units)
        self.offset = exact(M7_OFFSET, units)
        self.width = exact(M7_WIDTH, units)
        self.clearance = exact(M7_CLEARANCE, units)
        self.every = int(settings["M7_RESERVED_EVERY"])
        self.first = int(settings["M7_RESERVED_FIRST"])
        self.strap = exact(float(settings["M7_STRAP_PITCH"]), units)
        if self.strap % self.pitch or (self.strap // self.pitch) % self.every:
            raise CannotCheck(f"strap pitch {settings['M7_STRAP_PITCH']} um is not a whole number of track groups")
        self.count = (right - left - self.offset - self.width // 2) // self.pitch + 1
        self.reserved = len([track for track in range(self.count) if self.is_reserved(track)])

    def microns(self, value):
        return f"{value / self.units:.3f}"

    def centre(self, track):
        return self.left + self.offset + track * self.pitch

    def is_reserved(self, track):
        return track % self.every == self.first

    def track_of(self, x1, x2):
        """Track whose centre line is the middle of x1..x2, or None when off the grid."""
        track, rest = divmod(x1 + x2 - 2 * (self.left + self.offset), 2 * self.pitch)
        return None if rest else track

    def hits(self, x1, x2):
        """Reserved tracks whose centre line lies closer than the clearance to the span x1..x2."""
        low = (x1 - self.clearance - self.left - self.offset) // self.pitch + 1
        high = -((self.left + self.offset - x2 - self.clearance) // self.pitch) - 1
        return [track for track in range(max(low, 0), min(high, self.count - 1) + 1) if self.is_reserved(track)]


def check_supply_pins(where, grid, power, ground, outline, core):
    """Checks M7 supply pin rectangles (x1, y1, x2, y2) of the power and ground nets, given as (name, shapes).

    Without a core box the pairs are placed against the outline and the pins' extent is only stated."""
    um = grid.microns

    # width and track of every pin
    tracks = {}
    wrong = []
    total = 0
    for name, shapes in (power, ground):
        tracks[name] = []
        for x1, y1, x2, y2 in shapes:
            total += 1
            track = grid.track_of(x1, x2)
            if x2 - x1 != grid.width or track is None or grid.is_reserved(track):
                wrong.append(f"{name} {um(x1)}..{um(x2)}")
            if track is not None:
                tracks[name].append(track)
    item(f"{where} supply pins at minimum width on unreserved tracks", total and not wrong,
         f"{total - len(wrong)} of {total}" + (f", wrong {wrong[:5]}" if wrong else ""))

    # VDD on the first track after a reserved one, VSS on the next, pairs at the strap pitch
    edges, edges_name = (core, "core") if core else (outline, "outline")
    step = grid.strap // grid.pitch
    problems = []
    for name, others, side in ((power[0], ground[0], 1), (ground[0], power[0], -1)):
        alone = [um(grid.centre(track)) for track in sorted(set(tracks[name]) - {t - side for t in tracks[others]})]
        if alone:
            problems.append(f"{name} without its {others} at x {alone[:5]}")
        doubled = [um(grid.centre(track)) for track in sorted(set(tracks[name])) if tracks[name].count(track) > 1]
        if doubled:
            problems.append(f"{name} twice on a track at x {doubled[:5]}")
    first = sorted(set(tracks[power[0]]) & {track - 1 for track in tracks[ground[0]]})
    second = [track + 1 for track in first]
    if not first:
        problems.append("no pairs")
    else:
        late = [um(grid.centre(track)) for track in first if track % grid.every != (grid.first + 1) % grid.every]
        if late:
            problems.append(f"{power[0]} not right after a reserved track at x {late[:5]}")
        gaps = [f"{um(grid.centre(a))} to {um(grid.centre(b))}" for a, b in zip(first, first[1:]) if b - a != step]
        if gaps:
            problems.append(f"pitch broken between {gaps[:5]}")
        west = grid.centre(first[0]) - edges[0]
        east = edges[2] - grid.centre(second[-1])
        if west >= grid.strap or east >= grid.strap:
            problems.append(f"pair missing at an edge ({um(west)} um from the west edge, "
                            f"{um(east)} um from the east edge)")
    span = (f"{len(first)} pairs from x = {um(grid.centre(first[0]))} to {um(grid.centre(second[-1]))}, "
            f"{um(grid.centre(first[0]) - edges[0])} um inside the {edges_name}'s west edge and "
            f"{um(edges[2] - grid.centre(second[-1]))} um inside its east edge") if first and second else "none"
    item(f"{where} {power[0]} and {ground[0]} pairs every {um(grid.strap)} um", not problems,
         span + (f"; {'; '.join(problems)}" if problems else ""))

    # height
    shapes = power[1] + ground[1]
    if shapes:
        low = min(shape[1] for shape in shapes)
        high = max(shape[3] for shape in shapes)
        extent = f"pins span y {um(low)} to {um(high)}, outline {um(outline[1])} to {um(outline[3])}"
        if core:
            short = [f"{um(x1)} ({um(y1)}..{um(y2)})" for x1, y1, x2, y2 in shapes if y1 > core[1] or y2 < core[3]]
            item(f"{where} supply pins over the full core height", not short,
                 f"{extent}, core {um(core[1])} to {um(core[3])}" + (f", short {short[:5]}" if short else ""))
        else:
            note(f"{where} supply pin extent", extent)

    # counts
    item(f"{where} {power[0]} and {ground[0]} pin counts match", power[1] and len(power[1]) == len(ground[1]),
         f"{power[0]} {len(power[1])}, {ground[0]} {len(ground[1])}")
    note(f"{where} IR feed points", f"{power[0]} {len(power[1])}, {ground[0]} {len(ground[1])}")
