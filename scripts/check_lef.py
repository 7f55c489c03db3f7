#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_lef.py  Abstract LEF view against the layout's DEF
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
EDGE_NAMES = ("West", "East", "South", "North")
SHOWN = 10


class InputError(Exception):
    pass


def read_lines(path):
    try:
        with open(path, "rt") as handle:
            for line in handle:
                yield line.rstrip("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")


def unescape(name):
    return name.replace("\\", "")


def number(path, line, word):
    try:
        return float(word)
    except ValueError:
        raise InputError(f"{path}:{line}: '{word}' is not a number")


# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------

def read_settings(path, names):
    settings = {}
    for line_number, line in enumerate(read_lines(path), start=1):
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*(?:\?=|:=|=)\s*(.*?)\s*$", line)
        if match and match.group(1) in names:
            settings[match.group(1)] = number(path, line_number, match.group(2))
    missing = [name for name in names if name not in settings]
    if missing:
        raise InputError(f"{path}: no setting {', '.join(missing)}")
    return settings


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

class LefTokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        for line_number, line in enumerate(read_lines(path), start=1):
            for word in re.findall(r'"[^"]*"|#.*|[^\s;]+|;', line):
                if word.startswith("#"):
                    break
                self.items.append((word, line_number))
        self.position = 0

    def line(self):
        index = min(self.position, len(self.items) - 1)
        return self.items[index][1] if self.items else 0

    def next(self):
        if self.position >= len(self.items):
            raise InputError(f"{self.path}: ends inside a statement")
        word = self.items[self.position][0]
        self.position += 1
        return word

    def peek(self):
        return self.items[self.position][0] if self.position < len(self.items) else None

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        while True:
            word = self.next()
            if word == "END" and self.peek() == name:
                self.next()
                return

    def fail(self, text):
        raise InputError(f"{self.path}:{self.line()}: {text}")


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.obstructions = []


# Shapes of a PORT or OBS block, as (layer, x0, y0, x1, y1) in microns
def read_geometry(tokens):
    shapes = []
    layer = None
    while True:
        line = tokens.line()
        word = tokens.next()
        if word == "END":
            return shapes
        words = tokens.statement()
        if word == "LAYER":
            if not words:
                tokens.fail("LAYER without a name")
            layer = words[0]
        elif word in ("WIDTH", "CLASS"):
            continue
        elif word == "RECT":
            if layer is None:
                tokens.fail("RECT before any LAYER")
            if words and words[0] == "MASK":
                words = words[2:]
            values = [number(tokens.path, line, value) for value in words]
            if len(values) != 4:
                tokens.fail(f"unparsed RECT {' '.join(words)}")
            shapes.append((layer, min(values[0], values[2]), min(values[1], values[3]),
                           max(values[0], values[2]), max(values[1], values[3])))
        else:
            tokens.fail(f"unparsed statement {word} {' '.join(words)}")


def read_pin(tokens, name):
    pin = {"shapes": []}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                tokens.fail(f"pin {name} ends with another name")
            return pin
        if word == "PORT":
            pin["shapes"].extend(read_geometry(tokens))
            continue
        words = tokens.statement()
        if word in ("DIRECTION", "USE"):
            pin[word.lower()] = " ".join(words)
        elif word in ("SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                      "GROUNDSENSITIVITY", "PROPERTY") or word.startswith("ANTENNA"):
            continue
        else:
            tokens.fail(f"unparsed statement {word} {' '.join(words)} in pin {name}")


def read_macro(tokens, name):
    macro = Macro(name)
    while True:
        line = tokens.line()
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                tokens.fail(f"macro {name} ends with another name")
            return macro
        if word == "PIN":
            pin_name = tokens.next()
            if tokens.peek() == ";":
                tokens.next()
            macro.pins[unescape(pin_name)] = read_pin(tokens, pin_name)
            continue
        if word == "OBS":
            macro.obstructions.extend(read_geometry(tokens))
            continue
        if word == "DENSITY":
            skip_to_end(tokens)
            continue
        words = tokens.statement()
        if word == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                tokens.fail(f"unparsed SIZE {' '.join(words)}")
            macro.size = (number(tokens.path, line, words[0]), number(tokens.path, line, words[2]))
        elif word == "ORIGIN":
            if len(words) != 2:
                tokens.fail(f"unparsed ORIGIN {' '.join(words)}")
            macro.origin = (number(tokens.path, line, words[0]), number(tokens.path, line, words[1]))
        elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "POWER", "PROPERTY",
                      "FIXEDMASK"):
            continue
        else:
            tokens.fail(f"unparsed statement {word} {' '.join(words)} in macro {name}")


def skip_to_end(tokens):
    while tokens.next() != "END":
        pass


def read_lef(path):
    tokens = LefTokens(path)
    macros = {}
    while tokens.peek() is not None:
        word = tokens.next()
        if word == "MACRO":
            name = tokens.next()
            macros[name] = read_macro(tokens, name)
        elif word == "END" and tokens.peek() == "LIBRARY":
            break
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            tokens.skip_block(word)
        elif word in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"):
            tokens.skip_block(tokens.next())
        elif word == "BEGINEXT":
            while tokens.next() != "ENDEXT":
                pass
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                      "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"):
            tokens.statement()
        else:
            tokens.fail(f"unparsed statement {word}")
    if not macros:
        raise InputError(f"{path}: no MACRO")
    return macros


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

DEF_SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "COMPONENTMASKSHIFT",
                        "COMPONENTS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "FILLS", "SLOTS",
                        "PINPROPERTIES", "BEGINEXT")
DEF_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA",
                  "ROW", "TRACKS", "GCELLGRID")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.pins = {}
        self.boxes = []


def def_words(text):
    return re.findall(r'"[^"]*"|[()]|[^\s()]+', text)


def points(path, line, words):
    found = []
    index = 0
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise InputError(f"{path}:{line}: unparsed point in {' '.join(words)}")
        found.append((words[index + 1], words[index + 2]))
        index += 4
    return found, index


def integer_points(path, line, pairs):
    try:
        return [(int(x), int(y)) for x, y in pairs]
    except ValueError:
        raise InputError(f"{path}:{line}: unparsed point in {pairs}")


def transform(box, orient, at):
    x0, y0, x1, y1 = box
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        x, y = {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
                "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]
        corners.append((x + at[0], y + at[1]))
    return (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
            max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))


def read_def_pin(path, line, words):
    name = unescape(words[1])
    pin = {"shapes": [], "unplaced": False}
    port = {"shapes": [], "place": None}
    ports = [port]
    clauses = []
    for word in words[2:]:
        if word == "+":
            clauses.append([])
        elif clauses:
            clauses[-1].append(word)
        else:
            raise InputError(f"{path}:{line}: unparsed pin {name}: {' '.join(words[:8])}")
    for clause in clauses:
        if not clause:
            raise InputError(f"{path}:{line}: empty clause in pin {name}")
        keyword, rest = clause[0], clause[1:]
        if keyword == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
        elif keyword == "LAYER":
            if not rest:
                raise InputError(f"{path}:{line}: LAYER without a name in pin {name}")
            layer = rest[0]
            index = 1
            while index < len(rest) and rest[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            pairs, used = points(path, line, rest[index:])
            corners = integer_points(path, line, pairs)
            if index + used != len(rest) or len(corners) != 2:
                raise InputError(f"{path}:{line}: unparsed LAYER in pin {name}: {' '.join(rest)}")
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            port["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            pairs, used = points(path, line, rest)
            if len(pairs) != 1 or used + 1 != len(rest) or rest[used] not in ORIENTS:
                raise InputError(f"{path}:{line}: unparsed {keyword} in pin {name}: {' '.join(rest)}")
            port["place"] = (integer_points(path, line, pairs)[0], rest[used])
        elif keyword in ("NET", "SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") \
                or keyword.startswith("ANTENNA"):
            continue
        else:
            raise InputError(f"{path}:{line}: unparsed clause + {' '.join(clause)} in pin {name}")
    for port in ports:
        if not port["shapes"]:
            continue
        if port["place"] is None:
            pin["unplaced"] = True
            continue
        at, orient = port["place"]
        for layer, box in port["shapes"]:
            pin["shapes"].append((layer, transform(box, orient, at)))
    if not pin["shapes"] and not pin["unplaced"]:
        pin["unplaced"] = True
    return name, pin


def read_def_blockage(path, line, words, design):
    if words[1:2] == ["PLACEMENT"]:
        kind, index = "placement blockage", 2
    elif words[1:2] == ["LAYER"] and len(words) > 2:
        kind, index = f"{words[2]} blockage", 3
    else:
        raise InputError(f"{path}:{line}: unparsed blockage {' '.join(words[:6])}")
    while index < len(words):
        word = words[index]
        if word == "+":
            modifier = words[index + 1] if index + 1 < len(words) else ""
            if modifier in ("PARTIAL", "COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK"):
                index += 3
            elif modifier in ("SOFT", "PUSHDOWN", "EXCEPTPGNET", "FILLS", "SLOTS"):
                index += 2
            else:
                raise InputError(f"{path}:{line}: unparsed blockage {' '.join(words)}")
        elif word == "RECT":
            pairs, used = points(path, line, words[index + 1:])
            corners = integer_points(path, line, pairs)
            if len(corners) != 2:
                raise InputError(f"{path}:{line}: unparsed RECT in blockage {' '.join(words)}")
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            design.boxes.append((kind, (min(xs), min(ys), max(xs), max(ys))))
            index += 1 + used
        else:
            raise InputError(f"{path}:{line}: unparsed blockage {' '.join(words)}")


def read_def_region(path, line, words, design):
    pairs, used = points(path, line, words[2:])
    corners = integer_points(path, line, pairs)
    if len(corners) < 2 or len(corners) % 2:
        raise InputError(f"{path}:{line}: unparsed region {' '.join(words[:8])}")
    if 2 + used < len(words) and words[2 + used] != "+":
        raise InputError(f"{path}:{line}: unparsed region {' '.join(words[:8])}")
    for first, second in zip(corners[0::2], corners[1::2]):
        box = (min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1]))
        design.boxes.append((f"region {unescape(words[1])}", box))


def read_def(path):
    design = Design()
    readers = {"BLOCKAGES": read_def_blockage, "REGIONS": read_def_region}
    section = None
    declared = counted = 0
    skipping = None
    pending = ""
    start = 0
    ended = False
    for line_number, line in enumerate(read_lines(path), start=1):
        stripped = line.strip()
        if skipping:
            if stripped.startswith("END") and stripped.split()[:2] == ["END", skipping]:
                skipping = None
            elif skipping == "BEGINEXT" and stripped.startswith("ENDEXT"):
                skipping = None
            continue
        if not stripped or stripped.startswith("#"):
            continue
        if not pending:
            start = line_number
            keyword = stripped.split()[0]
            if section is None and keyword in DEF_SKIPPED_SECTIONS:
                skipping = keyword
                continue
            if keyword == "END":
                if stripped.split() == ["END", "DESIGN"] and section is None:
                    ended = True
                    break
                if section is None or stripped.split() != ["END", section]:
                    raise InputError(f"{path}:{line_number}: unparsed statement {stripped[:60]}")
                if counted != declared:
                    raise InputError(f"{path}:{line_number}: {section} declares {declared} and lists {counted}")
                section = None
                continue
        pending += " " + line
        if ";" not in pending:
            continue
        statement, _, rest = pending.partition(";")
        if rest.strip():
            raise InputError(f"{path}:{line_number}: two statements on one line: {stripped[:60]}")
        pending = ""
        words = def_words(statement)
        if not words:
            raise InputError(f"{path}:{start}: empty statement")
        if section:
            if words[0] != "-" or len(words) < 2:
                raise InputError(f"{path}:{start}: unparsed statement {' '.join(words[:6])} in {section}")
            counted += 1
            if section == "PINS":
                name, pin = read_def_pin(path, start, words)
                design.pins[name] = pin
            else:
                readers[section](path, start, words, design)
            continue
        keyword = words[0]
        if keyword in ("PINS", "BLOCKAGES", "REGIONS"):
            if len(words) != 2 or not words[1].isdigit():
                raise InputError(f"{path}:{start}: unparsed statement {' '.join(words)}")
            section, declared, counted = keyword, int(words[1]), 0
        elif keyword not in DEF_STATEMENTS:
            raise InputError(f"{path}:{start}: unparsed statement {' '.join(words[:6])}")
        elif keyword == "DESIGN":
            design.name = words[1] if len(words) > 1 else None
        elif keyword == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 4 or not words[3].isdigit():
                raise InputError(f"{path}:{start}: unparsed UNITS {' '.join(words)}")
            design.units = int(words[3])
        elif keyword == "DIEAREA":
            pairs, used = points(path, start, words[1:])
            corners = integer_points(path, start, pairs)
            xs = sorted({x for x, _ in corners})
            ys = sorted({y for _, y in corners})
            if used + 1 != len(words) or len(corners) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
                raise InputError(f"{path}:{start}: DIEAREA is not a rectangle: {' '.join(words)}")
            design.die = (xs[0], ys[0], xs[1], ys[1])
    if skipping or section or pending:
        raise InputError(f"{path}: ends inside {skipping or section or 'a statement'}")
    if not ended:
        raise InputError(f"{path}: no END DESIGN")
    if design.name is None or design.units is None or design.die is None:
        raise InputError(f"{path}: no DESIGN, UNITS or DIEAREA")
    if not design.pins:
        raise InputError(f"{path}: no PINS")
    return design


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def edges(box, frame):
    touched = []
    for name, touches in zip(EDGE_NAMES, (box[0] <= frame[0], box[2] >= frame[2],
                                          box[1] <= frame[1], box[3] >= frame[3])):
        if touches:
            touched.append(name)
    return tuple(touched) or ("inside",)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covered_area(boxes, window):
    clipped = [(max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))
               for box in boxes if overlap(box, window)]
    xs = sorted({value for box in clipped for value in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        top = None
        for low, high in spans:
            if top is None or low > top:
                area += (high - low) * (right - left)
                top = high
            elif high > top:
                area += (high - top) * (right - left)
                top = high
    return area


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.results = []

    def add(self, passed, name, text, details=()):
        self.results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {name:<12} {text}")
        for detail in list(details)[:SHOWN]:
            print(f"      {detail}")
        if len(details) > SHOWN:
            print(f"      and {len(details) - SHOWN} more")


# Another grade's abstract, which must give the same slot: size, origin,
# pins with their direction, use and shapes, and obstructions
def compare_abstracts(report, macro, reference_path):
    references = read_lef(reference_path)
    if macro.name not in references:
        report.add(False, "same slot", f"{reference_path} has no macro {macro.name}")
        return
    reference = references[macro.name]
    shapes = lambda items: sorted((layer, *(round(value, 3) for value in box)) for layer, *box in items)
    report.add(macro.size == reference.size and macro.origin == reference.origin, "same outline",
               f"size {macro.size}, origin {macro.origin}; {reference_path}: size {reference.size}, "
               f"origin {reference.origin}")
    differing = []
    for name in sorted(set(macro.pins) | set(reference.pins)):
        if name not in macro.pins or name not in reference.pins:
            differing.append(f"{name}: only in {'this LEF' if name in macro.pins else reference_path}")
            continue
        pin, other = macro.pins[name], reference.pins[name]
        for key in ("direction", "use"):
            if pin.get(key) != other.get(key):
                differing.append(f"{name}: {key} {pin.get(key)}, reference {other.get(key)}")
        if shapes(pin["shapes"]) != shapes(other["shapes"]):
            differing.append(f"{name}: shapes {shapes(pin['shapes'])}, reference {shapes(other['shapes'])}")
    report.add(not differing, "same pins",
               f"{len(macro.pins)} pins, {len(differing)} differ from the {len(reference.pins)} of {reference_path}",
               differing)
    ours, theirs = shapes(macro.obstructions), shapes(reference.obstructions)
    report.add(ours == theirs, "same obs",
               f"{len(ours)} obstruction shapes, {len(set(ours) ^ set(theirs))} differ from the {len(theirs)} of "
               f"{reference_path}", sorted(set(ours) ^ set(theirs)))


def pin_summary(shapes, frame):
    return ({layer for layer, _ in shapes}, {edge for _, box in shapes for edge in edges(box, frame)})


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="abstract LEF view against the DEF of the same layout")
    parser.add_argument("lef", help="abstract LEF view of the block")
    parser.add_argument("def_file", help="DEF of the same layout")
    parser.add_argument("--config", default=os.path.join(root, "flow", "config.mk"), help="flow settings")
    parser.add_argument("--same-as", help="another grade's abstract LEF, whose slot this one must fit")
    args = parser.parse_args()

    try:
        settings = read_settings(args.config, ("PLAN_DIE_WIDTH", "PLAN_ASPECT", "PLAN_KEEPOUT_SIZE"))
        design = read_def(args.def_file)
        macros = read_lef(args.lef)
    except InputError as error:
        print(f"check_lef: FAIL {error}")
        return 1

    if design.name not in macros:
        print(f"check_lef: FAIL the LEF has no macro {design.name}, only {', '.join(sorted(macros))}")
        return 1
    macro = macros[design.name]
    if macro.size is None:
        print(f"check_lef: FAIL macro {macro.name} has no SIZE")
        return 1
    units = design.units
    dbu = lambda microns: int(round(microns * units))
    um = lambda value: f"{value / units:.3f}"
    shift = (dbu(macro.origin[0]), dbu(macro.origin[1]))
    place = lambda box: (dbu(box[0]) + shift[0], dbu(box[1]) + shift[1], dbu(box[2]) + shift[0], dbu(box[3]) + shift[1])
    print(f"check_lef: LEF {args.lef}, macro {macro.name}, {len(macro.pins)} pins, "
          f"{len(macro.obstructions)} obstruction shapes")
    print(f"check_lef: DEF {args.def_file}, {len(design.pins)} pins")
    report = Report()

    # Outline
    die = design.die
    die_size = (die[2] - die[0], die[3] - die[1])
    lef_size = (dbu(macro.size[0]), dbu(macro.size[1]))
    report.add(lef_size == die_size, "size",
               f"LEF {um(lef_size[0])} x {um(lef_size[1])} um, DEF die area {um(die_size[0])} x {um(die_size[1])} um")
    report.add(shift == (die[0], die[1]), "origin",
               f"LEF origin ({um(shift[0])}, {um(shift[1])}), DEF die corner ({um(die[0])}, {um(die[1])})")
    planned = (dbu(settings["PLAN_DIE_WIDTH"]), dbu(settings["PLAN_DIE_WIDTH"] * settings["PLAN_ASPECT"]))
    report.add(lef_size == planned and die_size == planned, "outline",
               f"LEF and DEF against {um(planned[0])} x {um(planned[1])} um, PLAN_DIE_WIDTH "
               f"{settings['PLAN_DIE_WIDTH']:g} um at PLAN_ASPECT {settings['PLAN_ASPECT']:g}")

    # Keep-out. The DEF names no blockage, so the keep-out is taken as the one
    # box of the configured size, whether a blockage or a region.
    size = dbu(settings["PLAN_KEEPOUT_SIZE"])
    found = {}
    for kind, box in design.boxes:
        if box[2] - box[0] == size and box[3] - box[1] == size:
            found.setdefault(box, []).append(kind)
    if len(found) != 1:
        listed = [f"({um(box[0])}, {um(box[1])}) to ({um(box[2])}, {um(box[3])}): {', '.join(kinds)}"
                  for box, kinds in found.items()]
        report.add(False, "keep-out", f"{len(found)} blockages or regions of {um(size)} x {um(size)} um "
                   f"in the DEF, where one is expected", listed)
    else:
        (keepout, kinds), = found.items()
        report.add(True, "keep-out", f"({um(keepout[0])}, {um(keepout[1])}) to ({um(keepout[2])}, {um(keepout[3])}) "
                   f"um, from the DEF's {', '.join(sorted(set(kinds)))}")
        area = size * size
        for layer in KEEPOUT_LAYERS:
            obstructions = [place(shape[1:]) for shape in macro.obstructions if shape[0] == layer]
            pins = [place(shape[1:]) for pin in macro.pins.values() for shape in pin["shapes"] if shape[0] == layer]
            blocked = covered_area(obstructions + pins, keepout)
            if not obstructions:
                report.add(False, f"hole {layer}", "no obstruction on this layer")
            else:
                report.add(blocked == 0, f"hole {layer}",
                           f"obstructions and pins cover {blocked / units / units:.3f} of "
                           f"{area / units / units:.3f} um2 of the keep-out")

    # Pins
    lef_frame = (shift[0], shift[1], shift[0] + lef_size[0], shift[1] + lef_size[1])
    missing, unplaced, moved, wrong = [], [], [], []
    for name, pin in sorted(design.pins.items()):
        if pin["unplaced"]:
            unplaced.append(name)
        if name not in macro.pins:
            missing.append(name)
            continue
        lef_shapes = [(shape[0], place(shape[1:])) for shape in macro.pins[name]["shapes"]]
        def_layers, def_edges = pin_summary(pin["shapes"], die)
        lef_layers, lef_edges = pin_summary(lef_shapes, lef_frame)
        if def_layers != lef_layers or def_edges != lef_edges:
            wrong.append(f"{name}: DEF {'/'.join(sorted(def_layers))} {'/'.join(sorted(def_edges))}, "
                         f"LEF {'/'.join(sorted(lef_layers)) or 'no shape'} {'/'.join(sorted(lef_edges))}")
            continue
        for layer, box in pin["shapes"]:
            if not any(lef_layer == layer and overlap(box, lef_box) for lef_layer, lef_box in lef_shapes):
                moved.append(f"{name}: DEF shape on {layer} at ({um(box[0])}, {um(box[1])}) has no LEF shape over it")
                break
    extra = sorted(set(macro.pins) - set(design.pins))
    report.add(not missing, "pins", f"{len(design.pins) - len(missing)} of {len(design.pins)} DEF pins are in the LEF",
               [f"missing {name}" for name in missing])
    report.add(not extra, "extra pins", f"{len(extra)} LEF pins are not in the DEF", extra)
    report.add(not unplaced, "placed", f"{len(unplaced)} DEF pins are unplaced", unplaced)
    report.add(not wrong, "layers/edges", f"{len(wrong)} pins differ in layer or edge", wrong)
    report.add(not moved, "positions", f"{len(moved)} pins have a DEF shape that no LEF shape overlaps", moved)

    # Pin sides
    sides = {}
    for pin in design.pins.values():
        layers, touched = pin_summary(pin["shapes"], die)
        key = ("/".join(sorted(touched)), "/".join(sorted(layers)))
        sides[key] = sides.get(key, 0) + 1
    for (side, layers), count in sorted(sides.items()):
        print(f"      {side:<8} {layers:<8} {count} pins")

    if args.same_as:
        try:
            compare_abstracts(report, macro, args.same_as)
        except InputError as error:
            print(f"check_lef: FAIL {error}")
            return 1

    failed = report.results.count(False)
    if failed:
        print(f"check_lef: FAIL {failed} of {len(report.results)} checks")
        return 1
    print(f"check_lef: PASS {len(report.results)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
