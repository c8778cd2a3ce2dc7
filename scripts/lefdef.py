# LEF and DEF shape readers

import bisect
import gzip
import re
import time

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
DEF_SKIPPED = {"COMPONENTS", "BLOCKAGES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "SLOTS",
               "PINPROPERTIES", "COMPONENTMASKSHIFT", "STYLES"}
DEF_HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY",
              "HISTORY", "NAMESCASESENSITIVE"}


class CannotRead(Exception):
    def __init__(self, path, line, message):
        super().__init__(f"{path}:{line}: {message}")


def place(rect, orient, dx, dy):
    def turn(x, y):
        return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
                "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]
    x1, y1 = turn(rect[0], rect[1])
    x2, y2 = turn(rect[2], rect[3])
    return min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy


def bbox(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


# LEF

class LefReader:
    """Reads the kit's layers and vias, or the pins and obstructions of one macro, on one layer."""

    def __init__(self, path, layer, units=None):
        self.path = path
        self.layer = layer
        self.units = units
        self.position = 0
        self.tokens = []
        try:
            text = open(path).read()
        except OSError as error:
            raise CannotRead(path, 0, f"cannot read: {error}")
        line = 1
        last = 0
        for match in re.finditer(r'"[^"]*"|#[^\n]*|;|[^\s;]+', text):
            line += text.count("\n", last, match.start())
            last = match.start()
            if not match.group(0).startswith("#"):
                self.tokens.append((match.group(0), line))

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise CannotRead(self.path, line, message)

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][0] if index < len(self.tokens) else None

    def take(self):
        if self.position >= len(self.tokens):
            self.fail("file ends early")
        self.position += 1
        return self.tokens[self.position - 1][0]

    def statement(self):
        words = []
        while (token := self.take()) != ";":
            words.append(token)
        return words

    def at_end(self, name):
        return self.peek() == "END" and self.peek(1) == name

    def skip_block(self, name):
        while not self.at_end(name):
            self.take()
        self.position += 2

    def number(self, text):
        try:
            return round(float(text) * self.units)
        except ValueError:
            self.fail(f"number expected, found {text}")

    def geometry(self, vias, widths, sink):
        """PORT or OBS body up to its END."""
        layer = None
        width = 0
        while (keyword := self.take()) != "END":
            words = self.statement()
            if words[:1] == ["MASK"]:
                words = words[2:]
            if keyword == "LAYER":
                layer = words[0]
                width = widths.get(layer, 0)
            elif keyword == "WIDTH":
                width = self.number(words[0])
            elif keyword == "VIA":
                x, y = self.number(words[0]), self.number(words[1])
                if words[2] not in vias:
                    self.fail(f"via {words[2]} is not defined")
                for rect in vias[words[2]][1]:
                    sink((rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), "via")
            elif keyword in ("RECT", "POLYGON", "PATH"):
                if "ITERATE" in words:
                    self.fail(f"{keyword} ITERATE is not supported")
                values = [self.number(word) for word in words]
                if layer is None or len(values) % 2 or len(values) < (2 if keyword == "PATH" else 4):
                    self.fail(f"{keyword} with {len(values)} coordinates on layer {layer}")
                if layer == self.layer:
                    rect = bbox(list(zip(values[0::2], values[1::2])))
                    if keyword == "PATH":
                        half = width // 2
                        rect = (rect[0] - half, rect[1] - half, rect[2] + half, rect[3] + half)
                    sink(rect, keyword.lower())
            elif keyword != "CLASS":
                self.fail(f"unknown geometry statement {keyword}")

    def tech(self):
        """Layer types and widths, and the rectangles of each fixed via on the layer."""
        types = {}
        widths = {}
        vias = {}
        while self.position < len(self.tokens):
            keyword = self.take()
            if keyword == "UNITS":
                while not self.at_end("UNITS"):
                    words = self.statement()
                    if words[:2] == ["DATABASE", "MICRONS"]:
                        self.units = int(words[2])
                self.position += 2
            elif keyword == "LAYER":
                name = self.take()
                while not self.at_end(name):
                    words = self.statement()
                    if words[:1] == ["TYPE"]:
                        types[name] = words[1]
                    elif words[:1] == ["WIDTH"] and len(words) == 2:
                        widths[name] = self.number(words[1])
                self.position += 2
            elif keyword == "VIA":
                name = self.take()
                if self.peek() in ("DEFAULT", "Default", "GENERATED"):
                    self.take()
                metals = set()
                rects = []
                current = None
                while not self.at_end(name):
                    words = self.statement()
                    if words[:1] == ["LAYER"]:
                        current = words[1]
                        if types.get(current) == "ROUTING":
                            metals.add(current)
                    elif words[:1] in (["RECT"], ["POLYGON"]):
                        words = words[3:] if words[1:2] == ["MASK"] else words[1:]
                        if current == self.layer:
                            values = [self.number(word) for word in words]
                            rects.append(bbox(list(zip(values[0::2], values[1::2]))))
                    elif words[:1] not in (["RESISTANCE"], ["PROPERTY"], ["FOREIGN"], ["TOPOFSTACKONLY"]):
                        self.fail(f"via {name}: unknown statement {' '.join(words[:3])}")
                self.position += 2
                vias[name] = (metals, rects)
            elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE", "MACRO"):
                self.skip_block(self.take())
            elif keyword in ("SPACING", "PROPERTYDEFINITIONS"):
                self.skip_block(keyword)
            elif keyword == "BEGINEXT":
                while self.take() != "ENDEXT":
                    pass
            elif keyword == "END" and self.peek() == "LIBRARY":
                break
            else:
                self.statement()
        if self.units is None:
            self.fail("no DATABASE MICRONS")
        return types, widths, vias

    def abstract(self, vias, widths, sink):
        """Size, origin and supply pins of the single macro; sink(kind, rect, source) for its shapes."""
        macro = size = None
        origin = (0, 0)
        supply = {}
        while self.position < len(self.tokens):
            keyword = self.take()
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
                self.statement()
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                self.skip_block(keyword)
            elif keyword == "SITE":
                self.skip_block(self.take())
            elif keyword == "MACRO" and macro is None:
                macro = self.take()
                while not self.at_end(macro):
                    word = self.take()
                    if word == "PIN":
                        pin = self.take()
                        use = None
                        shapes = []
                        while not self.at_end(pin):
                            word = self.take()
                            if word == "PORT":
                                self.geometry(vias, widths, lambda rect, what: shapes.append((rect, what)))
                            elif word == "USE":
                                use = self.statement()[0]
                            elif word in ("DIRECTION", "SHAPE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                                          "MUSTJOIN", "TAPERRULE", "PROPERTY") or word.startswith("ANTENNA"):
                                self.statement()
                            else:
                                self.fail(f"pin {pin}: unknown statement {word}")
                        self.position += 2
                        for rect, what in shapes:
                            sink(f"pin {what}", rect, f"pin {pin}")
                        if use in ("POWER", "GROUND"):
                            supply[pin] = (use, [rect for rect, what in shapes])
                    elif word == "OBS":
                        self.geometry(vias, widths, lambda rect, what: sink(f"OBS {what}", rect, "obstruction"))
                    elif word == "DENSITY":
                        while self.take() != "END":
                            pass
                    elif word == "SIZE":
                        words = self.statement()
                        size = (self.number(words[0]), self.number(words[2]))
                    elif word == "ORIGIN":
                        words = self.statement()
                        origin = (self.number(words[0]), self.number(words[1]))
                    elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY",
                                  "FIXEDMASK"):
                        self.statement()
                    else:
                        self.fail(f"macro {macro}: unknown statement {word}")
                self.position += 2
            elif keyword == "END" and self.peek() == "LIBRARY":
                break
            else:
                self.fail(f"unknown statement {keyword}" + (f" after macro {macro}" if macro else ""))
        if size is None:
            self.fail("no macro with a SIZE")
        return macro, size, origin, supply


# DEF

def def_statements(path):
    """Yields the first line, the tokens and the (token index, line) marks of each statement.

    An END line of a section comes as a statement of its own."""
    opener = gzip.open if path.endswith(".gz") else open
    try:
        handle = opener(path, "rt")
    except OSError as error:
        raise CannotRead(path, 0, f"cannot read: {error}")
    words = []
    marks = []
    start = 0
    with handle:
        for number, line in enumerate(handle, 1):
            if '"' in line or ";" in line.replace(" ;", ""):
                tokens = re.findall(r'"[^"]*"|;|[^\s;]+', line)
            else:
                tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if not words:
                start = number
                if tokens[0] == "END":
                    yield number, tokens, [(0, number)]
                    continue
            marks.append((len(words), number))
            for token in tokens:
                if token == ";":
                    yield start, words, marks
                    words = []
                    marks = [(0, number)]
                    start = number
                else:
                    words.append(token)
    if words:
        raise CannotRead(path, start, "statement not ended")


class DefReader:
    """Reads the shapes on one layer from the pins, special nets, nets and fills of a DEF.

    begin(units, die) comes before the first section, and sink(kind, rect, source, locate) takes each
    shape, locate() giving its line."""

    def __init__(self, path, layer, types, widths, vias, begin, sink, progress):
        self.path = path
        self.begin = begin
        self.layer = layer
        self.types = types
        self.widths = widths
        self.vias = dict(vias)
        self.sink = sink
        self.progress = progress
        self.rules = {}
        self.units = self.die = self.tracks = None
        self.blockages = 0
        self.supply = {}
        self.line = 0
        self.marks = []

    def fail(self, message):
        raise CannotRead(self.path, self.line, message)

    def add(self, kind, rect, source, index):
        marks = self.marks
        self.sink(kind, rect, source, lambda: marks[bisect.bisect_right(marks, (index, 1 << 62)) - 1][1])

    def value(self, text):
        try:
            number = float(text)
        except ValueError:
            self.fail(f"number expected, found {text}")
        if number != int(number):
            self.fail(f"coordinate {text} is not whole")
        return int(number)

    def points(self, words, i):
        points = []
        while i < len(words) and words[i] == "(":
            points.append((self.value(words[i + 1]), self.value(words[i + 2])))
            if words[i + 3] != ")":
                self.fail(f"point with {words[i + 3]}")
            i += 4
        return points, i

    def via(self, name):
        if name not in self.vias:
            self.fail(f"via {name} is not defined")
        return self.vias[name]

    def read(self):
        handlers = {"VIAS": self.via_definition, "NONDEFAULTRULES": self.rule, "PINS": self.pin,
                    "SPECIALNETS": lambda words: self.net(words, True), "NETS": lambda words: self.net(words, False),
                    "FILLS": self.fill}
        section = None
        started = time.time()
        count = 0
        try:
            for self.line, words, self.marks in def_statements(self.path):
                keyword = words[0]
                if section is None:
                    if keyword == "UNITS":
                        self.units = self.value(words[3])
                    elif keyword == "DIEAREA":
                        self.die = bbox(self.points(words, 1)[0])
                    elif keyword == "TRACKS" and words[1] == "X" and self.layer in words[6:]:
                        self.tracks = (self.value(words[2]), self.value(words[4]), self.value(words[6]))
                    elif keyword in handlers or keyword in DEF_SKIPPED:
                        if self.units is None or self.die is None:
                            self.fail(f"{keyword} before UNITS and DIEAREA")
                        if self.begin:
                            self.begin(self.units, self.die)
                            self.begin = None
                        section = keyword
                        count = 0
                    elif keyword == "END" and words[1:] == ["DESIGN"]:
                        return
                    elif keyword not in DEF_HEADER:
                        self.fail(f"unknown statement {keyword}")
                elif keyword == "END":
                    if words[1:] != [section]:
                        self.fail(f"END {' '.join(words[1:])} inside {section}")
                    if section in handlers:
                        self.progress(f"{section}: {count} statements, {time.time() - started:.0f} s")
                    section = None
                elif section in handlers:
                    if keyword != "-":
                        self.fail(f"statement {keyword} inside {section}")
                    count += 1
                    handlers[section](words)
                elif section == "BLOCKAGES" and words[1:3] == ["LAYER", self.layer]:
                    self.blockages += 1
        except (IndexError, KeyError, ValueError) as error:
            self.fail(f"cannot read the statement ({type(error).__name__} {error})")
        self.fail("no END DESIGN")

    def via_definition(self, words):
        metals = set()
        rects = []
        options = {}
        i = 2
        while i < len(words):
            if words[i] != "+":
                self.fail(f"expected + at {words[i]}")
            j = i + 2
            while j < len(words) and not (words[j] == "+" and words[j + 1] != "MASK"):
                j += 1
            if words[i + 1] in ("RECT", "POLYGON"):
                values = words[i + 2:j]
                if values[1:2] == ["+"]:
                    values = values[:1] + values[4:]
                if self.types.get(values[0]) == "ROUTING":
                    metals.add(values[0])
                if values[0] == self.layer:
                    rects.append(bbox(self.points(values, 1)[0]))
            elif words[i + 1] in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN",
                                  "OFFSET", "PATTERN"):
                options[words[i + 1]] = words[i + 2:j]
            else:
                self.fail(f"via {words[1]}: unknown option {words[i + 1]}")
            i = j
        if "VIARULE" in options:
            cut = [self.value(v) for v in options["CUTSIZE"]]
            spacing = [self.value(v) for v in options["CUTSPACING"]]
            enclosure = [self.value(v) for v in options["ENCLOSURE"]]
            rows, columns = [self.value(v) for v in options.get("ROWCOL", ["1", "1"])]
            origin = [self.value(v) for v in options.get("ORIGIN", ["0", "0"])]
            offset = [self.value(v) for v in options.get("OFFSET", ["0", "0", "0", "0"])]
            # Half an odd cut array is rounded outwards, which can only make the check stricter.
            half_width = (columns * cut[0] + (columns - 1) * spacing[0] + 1) // 2
            half_height = (rows * cut[1] + (rows - 1) * spacing[1] + 1) // 2
            bottom, _, top = options["LAYERS"]
            metals = {bottom, top}
            for layer, first in ((bottom, 0), (top, 2)):
                if layer == self.layer:
                    x = origin[0] + offset[first]
                    y = origin[1] + offset[first + 1]
                    rects.append((x - half_width - enclosure[first], y - half_height - enclosure[first + 1],
                                  x + half_width + enclosure[first], y + half_height + enclosure[first + 1]))
        self.vias[words[1]] = (metals, rects)

    def rule(self, words):
        layers = {}
        i = 2
        while i < len(words):
            if words[i] != "+":
                self.fail(f"rule {words[1]}: expected + at {words[i]}")
            j = i + 2
            while j < len(words) and words[j] != "+":
                j += 1
            group = words[i + 1:j]
            if group[0] == "LAYER":
                fields = dict(zip(group[2::2], group[3::2]))
                layers[group[1]] = (self.value(fields["WIDTH"]),
                                    self.value(fields["WIREEXT"]) if "WIREEXT" in fields else None)
            elif group[0] not in ("HARDSPACING", "VIA", "VIARULE", "MINCUTS", "PROPERTY"):
                self.fail(f"rule {words[1]}: unknown option {group[0]}")
            i = j
        self.rules[words[1]] = layers

    def pin(self, words):
        name = words[1]
        use = None
        ports = [[[], None]]
        i = 2
        while i < len(words):
            if words[i] != "+":
                self.fail(f"pin {name}: expected + at {words[i]}")
            keyword = words[i + 1]
            i += 2
            if keyword == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
            elif keyword in ("NET", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE"):
                use = words[i] if keyword == "USE" else use
                i += 1
            elif keyword in ("LAYER", "POLYGON"):
                layer = words[i]
                i += 1
                while words[i] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    i += 2
                points, i = self.points(words, i)
                if len(points) < 2 or (keyword == "LAYER" and len(points) != 2):
                    self.fail(f"pin {name}: {keyword} with {len(points)} points")
                if layer == self.layer:
                    ports[-1][0].append((bbox(points), "rect" if keyword == "LAYER" else "polygon"))
            elif keyword == "VIA":
                via = words[i]
                points, i = self.points(words, i + (3 if words[i + 1] == "MASK" else 1))
                x, y = points[0]
                for rect in self.via(via)[1]:
                    ports[-1][0].append(((rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), "via"))
            elif keyword in ("FIXED", "PLACED", "COVER"):
                points, i = self.points(words, i)
                if words[i] not in ORIENTATIONS:
                    self.fail(f"pin {name}: orientation {words[i]}")
                ports[-1][1] = (points[0], words[i])
                i += 1
            elif keyword.startswith("ANTENNA"):
                while i < len(words) and words[i] != "+":
                    i += 1
            elif keyword != "SPECIAL":
                self.fail(f"pin {name}: unknown option {keyword}")
        # An unplaced port has no shapes in the layout.
        for shapes, placement in ports:
            for rect, what in shapes if placement else []:
                rect = place(rect, placement[1], *placement[0])
                self.add(f"pin {what}", rect, f"pin {name}", 0)
                if use in ("POWER", "GROUND"):
                    self.supply.setdefault(name, (use, []))[1].append(rect)

    def fill(self, words):
        i = 3
        while i < len(words) and words[i] == "+":
            i += 3 if words[i + 1] == "MASK" else 2
        if words[1] == "LAYER":
            while i < len(words):
                if words[i] not in ("RECT", "POLYGON"):
                    self.fail(f"fill: unknown shape {words[i]}")
                points, i = self.points(words, i + 1)
                if words[2] == self.layer:
                    self.add("fill", bbox(points), "FILLS", i)
        elif words[1] == "VIA":
            points, i = self.points(words, i)
            for x, y in points:
                for rect in self.via(words[2])[1]:
                    self.add("fill via", (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), "FILLS", i)
        else:
            self.fail(f"fill: unknown kind {words[1]}")

    def net(self, words, special):
        name = words[1]
        source = f"{'special net' if special else 'net'} {name}"
        # connections, some with + SYNTHESIZED inside
        i = 2
        while i < len(words) and words[i] == "(":
            i = words.index(")", i) + 1
        rule = None
        if not special and "NONDEFAULTRULE" in words:
            rule = words[words.index("NONDEFAULTRULE") + 1]
            if rule not in self.rules:
                self.fail(f"net {name}: rule {rule} not defined")
        while i < len(words):
            if words[i] != "+":
                self.fail(f"net {name}: expected + at {words[i]}")
            keyword = words[i + 1]
            i += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or (keyword == "SHIELD" and special):
                i = self.wiring(words, i + (keyword == "SHIELD"), special, rule, source)
            elif keyword in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "FREQUENCY", "XTALK", "ORIGINAL",
                             "SHIELDNET", "NONDEFAULTRULE", "VOLTAGE"):
                i += 1
            elif keyword in ("PROPERTY", "SPACING", "WIDTH") or keyword.startswith("ANTENNA"):
                while i < len(words) and words[i] != "+":
                    i += 1
            elif keyword in ("RECT", "POLYGON", "VIA") and special:
                shape = words[i]
                i += 1
                if words[i] == "+" and words[i + 1] == "MASK":
                    i += 3
                orient = "N"
                if keyword == "VIA" and words[i] in ORIENTATIONS:
                    orient = words[i]
                    i += 1
                points, i = self.points(words, i)
                if keyword != "VIA":
                    if shape == self.layer:
                        self.add(keyword.lower(), bbox(points), source, i)
                    continue
                for x, y in points:
                    for rect in self.via(shape)[1]:
                        self.add("via", place(rect, orient, x, y), source, i)
            elif keyword != "FIXEDBUMP":
                self.fail(f"net {name}: option {keyword} not supported")

    def wiring(self, words, i, special, rule, source):
        """Paths of one wiring group; returns the index of the next option."""
        while True:
            layer = words[i]
            i += 1
            taper = False
            width = None
            if special:
                width = self.value(words[i])
                i += 1
                while i + 1 < len(words) and words[i] == "+" and words[i + 1] in ("SHAPE", "STYLE", "MASK"):
                    if words[i + 1] == "STYLE":
                        self.fail("special wiring with a STYLE is not supported")
                    i += 3
            elif words[i] in ("TAPER", "TAPERRULE", "STYLE"):
                if words[i] != "TAPER":
                    self.fail(f"wiring with {words[i]} is not supported")
                taper = True
                i += 1
            previous = None
            while i < len(words) and words[i] not in ("NEW", "+"):
                token = words[i]
                if token == "(":
                    end = words.index(")", i)
                    fields = words[i + 1:end]
                    if len(fields) not in (2, 3) or (previous is None and "*" in fields[:2]):
                        self.fail(f"point ( {' '.join(fields)} )")
                    point = (previous[0] if fields[0] == "*" else self.value(fields[0]),
                             previous[1] if fields[1] == "*" else self.value(fields[1]),
                             self.value(fields[2]) if len(fields) == 3 else None)
                    if previous is not None and layer == self.layer:
                        self.segment(previous, point, width, special, rule if not taper else None, source, i)
                    previous = point
                    i = end + 1
                elif token == "MASK":
                    i += 2
                elif token == "RECT":
                    if words[i + 1] != "(" or words[i + 6] != ")" or previous is None:
                        self.fail("RECT of a path")
                    if layer == self.layer:
                        values = [self.value(v) for v in words[i + 2:i + 6]]
                        self.add("patch", (previous[0] + values[0], previous[1] + values[1],
                                           previous[0] + values[2], previous[1] + values[3]), source, i)
                    i += 7
                elif token == "VIRTUAL":
                    points, i = self.points(words, i + 1)
                    previous = points[0] + (None,)
                else:
                    metals, rects = self.via(token)
                    i += 1
                    orient = "N"
                    if i < len(words) and words[i] in ORIENTATIONS:
                        orient = words[i]
                        i += 1
                    columns = rows = 1
                    step = (0, 0)
                    if i < len(words) and words[i] == "DO":
                        columns, rows = self.value(words[i + 1]), self.value(words[i + 3])
                        step = (self.value(words[i + 5]), self.value(words[i + 6]))
                        i += 7
                    if previous is None:
                        self.fail(f"via {token} before any point")
                    for column in range(columns):
                        for row in range(rows):
                            for rect in rects:
                                self.add("via", place(rect, orient, previous[0] + column * step[0],
                                                      previous[1] + row * step[1]), source, i)
                    # the path goes on in the via's other metal
                    others = metals - {layer}
                    if len(others) == 1:
                        layer = others.pop()
            if i < len(words) and words[i] == "NEW":
                i += 1
                continue
            return i

    def segment(self, start, end, width, special, rule, source, index):
        # Special wires end flush unless a point says otherwise, regular ones half a width out.
        extension = 0
        if not special:
            width, extension = self.widths[self.layer], None
            if rule is not None and self.layer in self.rules[rule]:
                width, extension = self.rules[rule][self.layer]
            if extension is None:
                extension = width // 2
        if start[0] != end[0] and start[1] != end[1]:
            self.fail(f"diagonal segment from {start[:2]} to {end[:2]}")
        axis = 0 if start[1] == end[1] and start[0] != end[0] else 1
        first, last = (start, end) if start[axis] <= end[axis] else (end, start)
        along = (first[axis] - (extension if first[2] is None else first[2]),
                 last[axis] + (extension if last[2] is None else last[2]))
        # An odd width is rounded outwards, which can only make the check stricter.
        across = ((2 * start[1 - axis] - width) // 2, (2 * start[1 - axis] + width + 1) // 2)
        if axis == 0:
            self.add("wire", (along[0], across[0], along[1], across[1]), source, index)
        else:
            self.add("wire", (across[0], along[0], across[1], along[1]), source, index)
