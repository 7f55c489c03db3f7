#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_views.py  Hand-off views: presence, content and manifest
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import glob
import gzip
import hashlib
import math
import os
import re
import struct
import sys
import tomllib
import zlib

TOP = "mopti_pse"
CORNER_OF = {"ss": "SS", "tt": "TT", "ff": "FF"}
MODES = ("func", "shift", "bist")
CLOCKS = ("core_clk", "fabric_clk")
VIRUS_CYCLES = 20000
MANIFEST = "MANIFEST.txt"
REPOSITORY = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))


class ViewError(Exception):
    pass


# Period of each clock in each mode in ps, from LIMITS (relative to the
# repository)
def limit_periods():
    path = os.path.join(REPOSITORY, os.environ.get("LIMITS") or "signoff/mopti_pse.limits.toml")
    try:
        with open(path, "rb") as handle:
            entries = tomllib.load(handle)["timing"]["clock"]
        periods = {}
        for mode in MODES:
            for clock in CLOCKS:
                found = {entry["period_ns"] for entry in entries
                         if mode in entry["modes"] and any(fnmatch.fnmatchcase(clock, name) for name in entry["name"])}
                if len(found) != 1:
                    raise ViewError(f"the limits {path} give {len(found)} periods of {clock} in the {mode} mode")
                periods[mode, clock] = round(found.pop() * 1000, 3)
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        raise ViewError(f"cannot read the clocks of the limits {path}: {error!r}")
    return path, periods


# The testbench toggles core_clk every half period, rounded to its 1 ps
# precision, so an odd number of picoseconds runs 1 ps long.
def simulated_period_ns(period_ps):
    return 2 * math.floor(period_ps / 2 + 0.5) / 1000


def read_text(path, limit=None):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read() if limit is None else handle.read(limit)


# Port bits of the final netlist, by direction
def netlist_ports(path):
    ports = {}
    with open(path) as handle:
        header = handle.read(200000)
    if not re.search(rf"^module {TOP}\b", header, flags=re.M):
        raise ViewError(f"no module {TOP} at the top of the netlist")
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                header, flags=re.M):
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports[name] = (direction, width)
    if not ports:
        raise ViewError("no port declarations in the netlist")
    return ports


def check_netlist(path, context):
    with open(path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(path) - 4096))
        tail = handle.read().decode(errors="replace")
    if "endmodule" not in tail:
        raise ViewError("the netlist does not end with endmodule")
    bits = sum(width for _, width in context["ports"].values())
    return f"{len(context['ports'])} ports, {bits} bits"


def check_gds(path, context):
    with open(path, "rb") as handle:
        head = handle.read(4)
        handle.seek(max(0, os.path.getsize(path) - 4))
        tail = handle.read(4)
    if head != b"\x00\x06\x00\x02":
        raise ViewError("no GDSII HEADER record at the start")
    if tail != b"\x00\x04\x04\x00":
        raise ViewError("no ENDLIB record at the end")
    name = TOP.encode()
    name += b"\0" * (len(name) % 2)
    structure = struct.pack(">HH", len(name) + 4, 0x0606) + name
    with open(path, "rb") as handle:
        found = False
        carry = b""
        while True:
            block = handle.read(1 << 24)
            if not block:
                break
            if structure in carry + block:
                found = True
                break
            carry = block[-len(structure):]
    if not found:
        raise ViewError(f"no structure named {TOP}")
    return f"structure {TOP}"


# Parts of the die that a layer's obstruction rectangles leave free, as a
# list of boxes on the grid of their edges
def free_boxes(rectangles, die):
    xs = sorted({die[0], die[2], *[r[0] for r in rectangles], *[r[2] for r in rectangles]})
    ys = sorted({die[1], die[3], *[r[1] for r in rectangles], *[r[3] for r in rectangles]})
    free = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if x0 < die[0] or x1 > die[2] or y0 < die[1] or y1 > die[3]:
                continue
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rectangles):
                free.append((x0, y0, x1, y1))
    if not free:
        return None
    return (min(b[0] for b in free), min(b[1] for b in free), max(b[2] for b in free), max(b[3] for b in free),
            sum((b[2] - b[0]) * (b[3] - b[1]) for b in free))


def check_lef(path, context):
    text = read_text(path)
    macro = re.search(rf"^MACRO {TOP}\s*$(.*?)^END {TOP}\s*$", text, flags=re.S | re.M)
    if macro is None:
        raise ViewError(f"no MACRO {TOP}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, flags=re.M)
    if size is None:
        raise ViewError("no SIZE")
    die = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
    pins = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, flags=re.S | re.M)
    uses = {name: re.search(r"USE\s+(\w+)", shapes).group(1) if "USE" in shapes else "" for name, shapes in pins}
    if uses.get("VDD") != "POWER" or uses.get("VSS") != "GROUND":
        raise ViewError("no VDD power pin and VSS ground pin")
    pins = len(uses) - 2
    bits = sum(width for _, width in context["ports"].values())
    if pins != bits:
        raise ViewError(f"{pins} signal pins against {bits} port bits in the netlist")
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, flags=re.S | re.M)
    if obstruction is None:
        raise ViewError("no OBS")
    layers = {}
    layer = None
    for line in obstruction.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            layers.setdefault(layer, [])
        elif words[:1] == ["RECT"] and layer is not None:
            layers[layer].append(tuple(float(value) for value in words[1:5]))

    # M1 to M7 open exactly over the square keep-out, M8 and M9 closed
    side = context["keepout_um"]
    holes = set()
    for number in range(1, 10):
        name = f"M{number}"
        if name not in layers:
            raise ViewError(f"no obstruction on {name}")
        free = free_boxes(layers[name], die)
        if number >= 8:
            if free is not None:
                raise ViewError(f"{name} is open at ({free[0]:.3f}, {free[1]:.3f}), where the mesh passes")
            continue
        if free is None:
            raise ViewError(f"{name} is closed over the keep-out")
        x0, y0, x1, y1, area = free
        if abs(x1 - x0 - side) > 0.01 or abs(y1 - y0 - side) > 0.01 or abs(area - side * side) > 0.01:
            raise ViewError(f"{name} is open over {x1 - x0:.3f} x {y1 - y0:.3f} um ({area:.1f} um2), "
                            f"not the {side:g} um keep-out")
        holes.add((round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3)))
    if len(holes) != 1:
        raise ViewError(f"M1 to M7 are open in {len(holes)} different places")
    hole = holes.pop()
    return (f"{die[2]:g} x {die[3]:g} um, {pins} signal pins and supplies, "
            f"keep-out ({hole[0]:g}, {hole[1]:g}) to ({hole[2]:g}, {hole[3]:g})")


def kit_voltage(platform, process):
    paths = glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_SEQ_LVT_{process}_nldm_*.lib*"))
    if len(paths) != 1:
        raise ViewError(f"expected one {process} sequential Liberty in the kit, found {len(paths)}")
    match = re.search(r"nom_voltage\s*:\s*([\d.]+)", read_text(paths[0], 20000))
    if match is None:
        raise ViewError(f"no nom_voltage in {paths[0]}")
    return float(match.group(1))


def check_liberty(path, context):
    corner = re.search(r"_(ss|tt|ff)\.lib$", path).group(1)
    text = read_text(path)
    library = re.search(r"^library\s*\(\s*\"?([\w]+)\"?\s*\)", text, flags=re.M)
    if library is None or library.group(1) != f"{TOP}_{corner}":
        raise ViewError(f"library {library.group(1) if library else 'missing'}, not {TOP}_{corner}")
    if not re.search(rf"^\s*cell\s*\(\s*\"?{TOP}\"?\s*\)", text, flags=re.M):
        raise ViewError(f"no cell {TOP}")
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    expected = kit_voltage(context["platform"], CORNER_OF[corner])
    if voltage is None or abs(float(voltage.group(1)) - expected) > 1e-3:
        raise ViewError(f"nom_voltage {voltage.group(1) if voltage else 'missing'}, the kit's {CORNER_OF[corner]} "
                        f"cells have {expected:g}")
    pins = len(re.findall(r"^\s*pin\s*\(", text, flags=re.M))
    bits = sum(width for _, width in context["ports"].values())
    if pins != bits:
        raise ViewError(f"{pins} pins against {bits} port bits in the netlist")
    kinds = set(re.findall(r"timing_type\s*:\s*(\w+)", text))
    missing = {"setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path"} - kinds
    if missing:
        raise ViewError(f"no arcs of type {', '.join(sorted(missing))}")
    clock = re.search(r"pin\(\"?core_clk\"?\)(.*?)^\s*(?:pin|bus)\(", text, flags=re.S | re.M)
    tree = clock and re.search(r"max_clock_tree_path;.*?cell_rise\([^)]*\)\s*\{\s*values\(\"([\d.]+)", clock.group(1),
                               flags=re.S)
    if not tree:
        raise ViewError("no max_clock_tree_path on core_clk")
    context.setdefault("insertion", {})[corner] = float(tree.group(1))
    return f"{expected:g} V, {pins} pins, core_clk insertion up to {float(tree.group(1)):.1f} ps"


def check_spef(path, context):
    head = read_text(path, 4000)
    if not head.startswith("*SPEF"):
        raise ViewError("no *SPEF header")
    design = re.search(r"^\*DESIGN\s+\"?(\w+)\"?", head, flags=re.M)
    if design is None or design.group(1) != TOP:
        raise ViewError(f"design {design.group(1) if design else 'missing'}, not {TOP}")
    nets = 0
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"*D_NET"):
                nets += 1
    if nets < 1000:
        raise ViewError(f"only {nets} nets")

    # One SPEF stands for every corner only while the rules hold one
    rules = read_text(context["rules"], 4000)
    models = re.search(r"^DensityRate\s+(\d+)", rules, flags=re.M)
    if models is None:
        raise ViewError(f"no DensityRate line in {context['rules']}")
    if int(models.group(1)) != 1:
        raise ViewError(f"the extraction rules hold {models.group(1)} corners: write a SPEF for each")
    return f"{nets} nets, the extraction rules' one corner"


def check_sdc(path, context):
    mode = re.search(r"_(func|shift|bist)\.sdc$", path).group(1)
    text = read_text(path)
    found = []
    for clock in CLOCKS:
        period = context["periods"][mode, clock]
        match = re.search(rf"create_clock\s+-name\s+{clock}\s+-period\s+([\d.]+)", text)
        if match is None:
            raise ViewError(f"no create_clock of {clock}")
        if abs(float(match.group(1)) - period) > 1e-3:
            raise ViewError(f"{clock} period {match.group(1)}, the {mode} mode has {period:g}")
        found.append(f"{clock} {period:g} ps")
    if mode == "shift" and not re.search(r"set_case_analysis\s+1\s+\[get_ports\s+\{?test_mode", text):
        raise ViewError("test_mode is not held at 1")
    if mode != "shift" and not re.search(r"set_case_analysis\s+0\s+\[get_ports\s+\{?scan_en", text):
        raise ViewError("scan_en is not held at 0")
    return ", ".join(found)


def read_window(path):
    window = {}
    for line in read_text(path).splitlines():
        words = line.split(None, 1)
        if len(words) == 2:
            window[words[0]] = words[1].strip()
    return window


def check_window(path, context):
    window = read_window(path)
    try:
        start = float(window["window_from_ns"])
        end = float(window["window_to_ns"])
    except (KeyError, ValueError):
        raise ViewError("no window_from_ns and window_to_ns")
    period_ps = context["periods"]["func", "core_clk"]
    simulated = simulated_period_ns(period_ps)
    cycles = (end - start) / simulated
    if abs(cycles - VIRUS_CYCLES) > 1:
        raise ViewError(f"the window spans {cycles:.1f} core cycles, not {VIRUS_CYCLES} of {simulated:g} ns")
    context["window_ns"] = (start, end)
    rounded = "" if abs(simulated * 1000 - period_ps) < 1e-6 else f" of {simulated:g} ns (half periods rounded to 1 ps)"
    return f"{start:g} to {end:g} ns, {cycles:.0f} core cycles{rounded}"


def check_vcd(path, context):
    decompressor = zlib.decompressobj(16 + zlib.MAX_WBITS)
    tokens = {b"$timescale": None, b"$scope module dut $end": None, b"$enddefinitions": None}
    head = b""
    last = b""
    with open(path, "rb") as handle:
        while True:
            block = handle.read(1 << 24)
            if not block:
                break
            data = decompressor.decompress(block)
            if len(head) < 4096:
                head += data[:4096 - len(head)]
            if tokens[b"$enddefinitions"] is None:
                for token, seen in tokens.items():
                    if seen is None and token in last[-64:] + data:
                        tokens[token] = True
            last = (last + data)[-(1 << 16):]
        last = (last + decompressor.flush())[-(1 << 16):]
    if not decompressor.eof:
        raise ViewError("the gzip stream is cut off")
    for token, seen in tokens.items():
        if not seen:
            raise ViewError(f"no {token.decode()} in the header")
    unit = re.search(rb"\$timescale\s+1\s*(ps|ns)\s+\$end", head)
    if unit is None:
        raise ViewError("a timescale other than 1 ps or 1 ns")
    times = re.findall(rb"^#(\d+)", last, flags=re.M)
    if not times:
        raise ViewError("no time stamp at the end")
    end_ns = int(times[-1]) / (1000.0 if unit.group(1) == b"ps" else 1.0)
    window = context.get("window_ns")
    if window is None:
        raise ViewError("the window file is not checked")
    if end_ns < window[1]:
        raise ViewError(f"the dump ends at {end_ns:g} ns, before the window ends at {window[1]:g} ns")
    return f"dump to {end_ns:g} ns, window inside"


def check_ir_csv(path, context):
    counts = {"VDD": 0, "VSS": 0}
    worst = {"VDD": 0.0, "VSS": 0.0}
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        if header != ["rail", "instance", "x_um", "y_um", "voltage_v", "drop_mv", "drop_pct"]:
            raise ViewError(f"header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split(",")
            try:
                rail = fields[0]
                x, y, drop = float(fields[2]), float(fields[3]), float(fields[6])
            except (IndexError, ValueError):
                raise ViewError(f"line {number} unreadable")
            if rail not in counts or not -0.5 <= drop <= 100.0 or not (x == x and y == y):
                raise ViewError(f"line {number}: {line.strip()}")
            counts[rail] += 1
            worst[rail] = max(worst[rail], drop)
    for rail, count in counts.items():
        if count < 1000:
            raise ViewError(f"{count} terminals on {rail}")
    return ", ".join(f"{rail} {counts[rail]} terminals, worst {worst[rail]:.2f}%" for rail in counts)


def check_png(path, context):
    with open(path, "rb") as handle:
        head = handle.read(24)
    if head[:8] != b"\x89PNG\r\n\x1a\n" or head[12:16] != b"IHDR":
        raise ViewError("not a PNG")
    width, height = struct.unpack(">II", head[16:24])
    if width < 100 or height < 100:
        raise ViewError(f"{width} x {height} pixels")
    return f"{width} x {height} pixels"


CHECKS = (
    (r"\.gds$", check_gds),
    (r"\.lef$", check_lef),
    (r"_(ss|tt|ff)\.lib$", check_liberty),
    (r"\.v$", check_netlist),
    (r"\.spef$", check_spef),
    (r"_(func|shift|bist)\.sdc$", check_sdc),
    (r"_virus\.txt$", check_window),
    (r"\.vcd\.gz$", check_vcd),
    (r"_ir\.csv$", check_ir_csv),
    (r"_ir\.png$", check_png),
)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="checks the hand-off views and writes their manifest")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("files", nargs="+", help="every view, by file name")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--rules", required=True, help="the extraction rules of the SPEF")
    parser.add_argument("--keepout-um", type=float, required=True, help="side of the square keep-out")
    args = parser.parse_args()

    manifest = os.path.join(args.views, MANIFEST)
    if os.path.exists(manifest):
        os.remove(manifest)
    failures = []

    # Every listed file, and nothing else
    for name in args.files:
        path = os.path.join(args.views, name)
        if not os.path.isfile(path):
            failures.append(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            failures.append(f"{name} is empty")
    present = set(os.listdir(args.views)) if os.path.isdir(args.views) else set()
    for name in sorted(present - set(args.files)):
        failures.append(f"{name} is not a listed view")
    unmatched = [name for name in args.files if not any(re.search(pattern, name) for pattern, _ in CHECKS)]
    for name in unmatched:
        failures.append(f"{name} has no content check")
    if failures:
        for failure in failures:
            print(f"check_views: {failure}")
        print(f"check_views: FAIL {len(failures)} problems with the view files in {args.views}")
        return 1

    # Content, the window ahead of the dump that it bounds
    context = {"platform": args.platform, "rules": args.rules, "keepout_um": args.keepout_um}
    try:
        limits, context["periods"] = limit_periods()
    except ViewError as error:
        print(f"check_views: FAIL {error}")
        return 1
    print(f"check_views: limits {limits}, core_clk {context['periods']['func', 'core_clk']:g} ps in the func mode")
    try:
        context["ports"] = netlist_ports(os.path.join(args.views, f"{TOP}.v"))
    except (OSError, ViewError) as error:
        print(f"check_views: FAIL {TOP}.v: {error}")
        return 1
    order = sorted(args.files, key=lambda name: name.endswith(".vcd.gz"))
    for name in order:
        path = os.path.join(args.views, name)
        check = next(function for pattern, function in CHECKS if re.search(pattern, name))
        try:
            note = check(path, context)
            print(f"ok    {name}: {note}")
        except (OSError, EOFError, zlib.error, ViewError) as error:
            failures.append(f"{name}: {error}")
            print(f"FAIL  {name}: {error}")

    # Slow, typical and fast insertion delays in that order
    insertion = context.get("insertion", {})
    if set(insertion) == set(CORNER_OF) and not insertion["ss"] > insertion["tt"] > insertion["ff"]:
        failures.append("core_clk insertion is not slowest at SS and fastest at FF: "
                        + ", ".join(f"{corner} {insertion[corner]:.1f} ps" for corner in CORNER_OF))
        print(f"FAIL  {failures[-1]}")
    if failures:
        print(f"check_views: FAIL {len(failures)} of {len(args.files)} views")
        return 1

    lines = [f"{'file':28} {'bytes':>12}  sha256"]
    for name in args.files:
        path = os.path.join(args.views, name)
        lines.append(f"{name:28} {os.path.getsize(path):>12}  {sha256(path)}")
    with open(manifest, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"check_views: PASS {len(args.files)} views checked, manifest {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
