# ---------------------------------------------------------------------------
# layout_reader.py  DEF, LEF and power tables for the power scripts
# ---------------------------------------------------------------------------

import glob
import gzip
import json
import os
import re

BUMP_PITCH_UM = 50.0
BUMP_OFFSET_UM = 25.0
MACRO_MASTERS = ("fakeram_256x128", "fakeram7_256x34", "fakeregfile_64x64")


class InputError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Kit files
def kit_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise InputError("FLOW_HOME is not set, so the kit's LEF files cannot be found")
    folder = os.path.join(home, "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_*.lef")))
    paths += [os.path.join(folder, f"{master}.lef") for master in MACRO_MASTERS]
    return paths


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, flags=re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), flags=re.M)
            if size is None:
                raise InputError(f"{path}: macro {match.group(1)} has no SIZE")
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise InputError("no MACRO with a SIZE in the LEF files")
    return sizes


# DEF
class Component:
    __slots__ = ("name", "master", "placed", "x", "y", "orient")

    def __init__(self, name, master, placed, x, y, orient):
        self.name = name
        self.master = master
        self.placed = placed
        self.x = x
        self.y = y
        self.orient = orient


class Layout:
    def __init__(self):
        self.design = None
        self.die = None
        self.core = None
        self.components = []
        self.keepouts = []


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = read_text(path)
    layout = Layout()

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, flags=re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text,
                    flags=re.M)
    if design is None or units is None or die is None:
        raise InputError(f"{path}: no DESIGN, UNITS or two-point DIEAREA")
    layout.design = design.group(1)
    scale = float(units.group(1))
    layout.die = tuple(int(value) / scale for value in die.groups())

    # Core from the rows
    rows = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, flags=re.M)
    if not rows:
        raise InputError(f"{path}: no ROW statements, so the core is unknown")
    x_low = min(int(row[0]) for row in rows)
    x_high = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows)
    heights = sorted({int(row[1]) for row in rows})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:])]
    if not steps:
        raise InputError(f"{path}: a single row gives no row height")
    y_low = heights[0]
    y_high = heights[-1] + min(steps)
    layout.core = (x_low / scale, y_low / scale, x_high / scale, y_high / scale)

    # Components
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if section is None:
        raise InputError(f"{path}: no COMPONENTS section")
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: unparsed component: {' '.join(words[:6])}")
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if place is not None:
            layout.components.append(Component(unescape(words[1]), words[2], True, int(place.group(2)) / scale,
                                               int(place.group(3)) / scale, place.group(4)))
        elif re.search(r"\+\s*(PLACED|FIXED|COVER)", statement):
            raise InputError(f"{path}: unparsed placement: {' '.join(words[:8])}")
        else:
            layout.components.append(Component(unescape(words[1]), words[2], False, 0.0, 0.0, "N"))
    if len(layout.components) != int(section.group(1)):
        raise InputError(f"{path}: COMPONENTS declares {section.group(1)} and lists {len(layout.components)}")

    # Placement blockages, the keep-out among them
    blockages = re.search(r"^\s*BLOCKAGES\s+\d+\s*;(.*?)^\s*END\s+BLOCKAGES", text, flags=re.S | re.M)
    if blockages is not None:
        for match in re.finditer(r"-\s*PLACEMENT([^;]*?)RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 blockages.group(1)):
            # Soft and partial blockages only thin the cells out
            if re.search(r"\b(SOFT|PARTIAL)\b", match.group(1)):
                continue
            layout.keepouts.append(tuple(int(value) / scale for value in match.groups()[1:]))
    return layout


def footprint(component, sizes):
    if component.master not in sizes:
        raise InputError(f"no LEF size for {component.master} ({component.name})")
    width, height = sizes[component.master]
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


# Bumps of the block
def bumps(die):
    x_low, y_low, x_high, y_high = die
    found = []
    i = 0
    while x_low + BUMP_OFFSET_UM + BUMP_PITCH_UM * i < x_high:
        j = 0
        while y_low + BUMP_OFFSET_UM + BUMP_PITCH_UM * j < y_high:
            rail = "VDD" if (i + j) % 2 == 0 else "VSS"
            found.append((rail, x_low + BUMP_OFFSET_UM + BUMP_PITCH_UM * i, y_low + BUMP_OFFSET_UM + BUMP_PITCH_UM * j))
            j += 1
        i += 1
    return found


# Per-instance power tables
def read_power_table(path):
    """Instance name to watts, from a TSV with a header, report_power -instances text or its JSON."""
    text = read_text(path)
    stripped = text.lstrip()
    if not stripped:
        raise InputError(f"{path}: empty power table")
    if stripped.startswith("["):
        try:
            records = json.loads(stripped)
            return {unescape(record["name"]): float(record["total"]) for record in records}
        except (ValueError, KeyError, TypeError) as error:
            raise InputError(f"{path}: unreadable JSON power table ({error})")

    lines = text.splitlines()
    if "\t" in lines[0]:
        return read_tsv_power(path, lines)
    return read_report_power(path, lines)


def read_tsv_power(path, lines):
    header = [column.strip().lower() for column in lines[0].split("\t")]
    name_column = next((index for index, column in enumerate(header) if column in ("instance", "name", "inst")), None)
    total_column = next((index for index, column in enumerate(header)
                         if column in ("total", "total_w", "total_power", "power", "total_mw", "power_mw",
                                       "total_power_mw", "total_power_w")), None)
    if name_column is None or total_column is None:
        raise InputError(f"{path}: no instance or total power column in the header {lines[0]!r}")
    unit = 1e-3 if "mw" in header[total_column] else (1e-6 if "uw" in header[total_column] else 1.0)
    powers = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        try:
            powers[unescape(fields[name_column])] = float(fields[total_column]) * unit
        except (IndexError, ValueError):
            raise InputError(f"{path}:{number}: unparsed line {line[:80]!r}")
    if not powers:
        raise InputError(f"{path}: no instances in the power table")
    return powers


def read_report_power(path, lines):
    powers = {}
    in_table = False
    for number, line in enumerate(lines, start=1):
        if re.match(r"^-{10,}\s*$", line):
            in_table = True
            continue
        if not in_table or not line.strip():
            continue
        fields = line.split()
        try:
            values = [float(field) for field in fields[:4]]
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line {line[:80]!r}")
        if len(fields) != 5:
            raise InputError(f"{path}:{number}: unparsed line {line[:80]!r}")
        powers[unescape(fields[4])] = values[3]
    if not powers:
        raise InputError(f"{path}: no instance table after a dashed rule")
    return powers
