#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_map.py  Static IR drop at 1.25 times virus power, with a map
# ---------------------------------------------------------------------------

import argparse
import csv
import glob
import gzip
import os
import re
import struct
import subprocess
import sys
import tomllib
import zlib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader  # noqa: E402

LIMIT_PCT = 3.0
VIRUS_SCALE = 1.25
PAD_UM = 16.0
TIMEOUT_S = 3600
REPOSITORY = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))


# Supply of the corner, from its Liberty
def corner_supply(corner):
    flavour = {"typical": "TT", "slow": "SS", "fast": "FF"}[corner]
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise layout_reader.InputError("FLOW_HOME is not set, so the corner's Liberty cannot be found")
    paths = glob.glob(os.path.join(home, "platforms", "asap7", "lib", "NLDM", f"asap7sc7p5t_SEQ_LVT_{flavour}_nldm_*.lib*"))
    if len(paths) != 1:
        raise layout_reader.InputError(f"expected one {flavour} sequential Liberty, found {len(paths)}")
    opener = gzip.open if paths[0].endswith(".gz") else open
    with opener(paths[0], "rt") as handle:
        match = re.search(r"nom_voltage\s*:\s*([\d.]+)", handle.read(20000))
    if match is None:
        raise layout_reader.InputError(f"no nom_voltage in {paths[0]}")
    return float(match.group(1))


# SRAM power of every macro master, from LIMITS (relative to the repository)
def macro_powers():
    path = os.path.join(REPOSITORY, os.environ.get("LIMITS") or "signoff/mopti_pse.limits.toml")
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)["power"]["macro_mw"]
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        raise layout_reader.InputError(f"no [power.macro_mw] table in the limits {path}: {error!r}")
    powers = {}
    for master in layout_reader.MACRO_MASTERS:
        value = table.get(master) if isinstance(table, dict) else None
        if isinstance(value, bool) or not isinstance(value, (int, float)) or value <= 0:
            raise layout_reader.InputError(f"the limits {path} give no power for {master} in [power.macro_mw]")
        powers[master] = float(value)
    return path, powers


# ---------------------------------------------------------------------------
# Picture: both rails side by side, drawn into a palette PNG
# ---------------------------------------------------------------------------

GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
    "V": "101101101101010", "D": "110101101101110", "S": "111100111001111", " ": "000000000000000",
    "m": "000000110111101", "x": "000101010101000", "-": "000000111000000", "=": "000111000111000",
}


def draw_text(image, text, row, column, colour, scale=2):
    for character in text:
        bits = GLYPHS.get(character, GLYPHS[" "])
        for index, bit in enumerate(bits):
            if bit == "1":
                y = row + (index // 3) * scale
                x = column + (index % 3) * scale
                image[y:y + scale, x:x + scale] = colour
        column += 4 * scale


def palette():
    colours = []
    for step in range(200):
        level = step / 199
        red = min(1.0, max(0.0, 1.5 * level - 0.25))
        green = min(1.0, max(0.0, 1.5 - abs(2.8 * level - 1.4)))
        blue = min(1.0, max(0.0, 1.0 - 1.6 * level))
        colours.append((int(255 * red), int(255 * green), int(255 * blue)))
    colours += [(0, 0, 0), (255, 255, 255), (90, 90, 90), (255, 0, 255), (40, 40, 200), (220, 220, 220)]
    return colours


BLACK, WHITE, GREY, OVER, OTHER_RAIL, LIGHT = range(200, 206)


def write_png(path, pixels, colours, note):
    height, width = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    plte = b"".join(struct.pack("BBB", *colour) for colour in colours)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", plte)
                     + chunk(b"tEXt", b"Comment\x00" + note.encode("ascii"))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# Worst drop in 1 um bins, gaps of one bin filled from their neighbours, then
# split into display pixels
def binned_worst(points, die, pixel_um):
    x0, y0, x1, y1 = die
    columns = int(numpy.ceil(x1 - x0))
    rows = int(numpy.ceil(y1 - y0))
    worst = numpy.full((rows, columns), -1.0)
    column = numpy.clip((points[:, 0] - x0).astype(int), 0, columns - 1)
    row = numpy.clip((y1 - points[:, 1]).astype(int), 0, rows - 1)
    numpy.maximum.at(worst, (row, column), points[:, 2])
    padded = numpy.pad(worst, 1, constant_values=-1.0)
    neighbours = numpy.max([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                            for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    worst = numpy.where(worst < 0, neighbours, worst)
    repeat = int(round(1 / pixel_um))
    height = int(numpy.ceil((y1 - y0) / pixel_um))
    width = int(numpy.ceil((x1 - x0) / pixel_um))
    return numpy.repeat(numpy.repeat(worst, repeat, axis=0), repeat, axis=1)[:height, :width]


def draw_map(path, layout, sizes, drops, all_bumps, scale_top, note):
    pixel_um = 0.5
    x0, y0, x1, y1 = layout.die
    width = int(numpy.ceil((x1 - x0) / pixel_um))
    height = int(numpy.ceil((y1 - y0) / pixel_um))
    margin = 12
    title = 22
    bar = 60
    image = numpy.full((height + title + 2 * margin, 2 * width + 3 * margin + bar), WHITE, dtype=numpy.uint8)

    for panel, rail in enumerate(("VDD", "VSS")):
        left = margin + panel * (width + margin)
        top = title + margin
        worst = binned_worst(drops[rail], layout.die, pixel_um)
        level = numpy.clip(worst / scale_top, 0.0, 1.0)
        panel_pixels = numpy.where(worst < 0, LIGHT, (level * 199).astype(numpy.uint8))
        panel_pixels = numpy.where(worst > LIMIT_PCT, OVER, panel_pixels)
        image[top:top + height, left:left + width] = panel_pixels

        def outline(box, colour):
            first_column = max(int((box[0] - x0) / pixel_um), 0)
            last_column = min(int((box[2] - x0) / pixel_um), width - 1)
            first_row = max(int((y1 - box[3]) / pixel_um), 0)
            last_row = min(int((y1 - box[1]) / pixel_um), height - 1)
            image[top + first_row, left + first_column:left + last_column + 1] = colour
            image[top + last_row, left + first_column:left + last_column + 1] = colour
            image[top + first_row:top + last_row + 1, left + first_column] = colour
            image[top + first_row:top + last_row + 1, left + last_column] = colour

        for component in layout.components:
            if component.master in layout_reader.MACRO_MASTERS:
                outline(layout_reader.footprint(component, sizes), GREY)
        for keepout in layout.keepouts:
            outline(keepout, BLACK)
            outline((keepout[0] + 0.5, keepout[1] + 0.5, keepout[2] - 0.5, keepout[3] - 0.5), BLACK)
        outline(layout.die, BLACK)

        # Bumps as rings the size of the pad, filled dots for this rail
        pixel_rows, pixel_columns = numpy.mgrid[0:height, 0:width]
        for bump_rail, bump_x, bump_y in all_bumps:
            centre_column = (bump_x - x0) / pixel_um
            centre_row = (y1 - bump_y) / pixel_um
            distance = numpy.hypot(pixel_columns - centre_column, pixel_rows - centre_row)
            radius = PAD_UM / 2 / pixel_um
            ring = numpy.abs(distance - radius) < 0.8
            colour = BLACK if bump_rail == rail else OTHER_RAIL
            image[top:top + height, left:left + width][ring] = colour
            if bump_rail == rail:
                image[top:top + height, left:left + width][distance < 3] = BLACK

        worst_pct = drops[rail][:, 2].max()
        draw_text(image, f"{rail} {worst_pct:.2f}%", 4, left, BLACK)

    # Colour bar from zero to the top of the scale
    bar_left = 3 * margin + 2 * width
    top = title + margin
    for row in range(height):
        image[top + row, bar_left:bar_left + 14] = int(199 * (1 - row / (height - 1)))
    draw_text(image, f"{scale_top:.1f}%", top, bar_left + 18, BLACK)
    draw_text(image, "0%", top + height - 10, bar_left + 18, BLACK)
    write_png(path, image, palette(), note)


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="static IR drop at 1.25 times the virus power, with a map")
    parser.add_argument("def_file", help="routed DEF with the supply grid")
    parser.add_argument("power", help="per-instance virus power (TSV, report_power -instances text or JSON)")
    parser.add_argument("--map", required=True, help="PNG to write")
    parser.add_argument("--csv", help="CSV of the drop at every instance terminal, both rails")
    parser.add_argument("--corner", default="typical", choices=("typical", "slow", "fast"))
    parser.add_argument("--work", default="build/scripts/ir_map")
    parser.add_argument("--lef", nargs="+", help="LEF files for macro sizes (default: the kit's)")
    args = parser.parse_args()

    try:
        limits, macro_mw = macro_powers()
        supply = corner_supply(args.corner)
        layout = layout_reader.read_def(args.def_file)
        sizes = layout_reader.read_lef_sizes(args.lef or layout_reader.kit_lefs())
        table = layout_reader.read_power_table(args.power)
    except layout_reader.InputError as error:
        print(f"ir_map: FAIL {error}")
        return 1

    # Powers at 1.25 times the virus run, macros at the specification's estimates
    os.makedirs(args.work, exist_ok=True)
    macros = {component.name: component.master for component in layout.components if component.master in macro_mw}
    placed = {component.name for component in layout.components}
    missing = [name for name in table if name not in placed]
    missing_watts = sum(table[name] for name in missing) * VIRUS_SCALE
    if missing_watts > 1e-3 * VIRUS_SCALE * sum(table.values()):
        print(f"ir_map: FAIL {len(missing)} instances of the power table, {missing_watts * 1e3:.3f} mW at 1.25x, "
              f"are not in the DEF (first {missing[0]})")
        return 1
    cell_watts = 0.0
    macro_watts = 0.0
    power_file = os.path.join(args.work, "powers.tsv")
    with open(power_file, "w") as handle:
        for name, watts in table.items():
            if name in macros:
                continue
            handle.write(f"{name}\t{watts * VIRUS_SCALE:.6e}\n")
            cell_watts += watts * VIRUS_SCALE
        for name, master in macros.items():
            watts = macro_mw[master] * 1e-3 * VIRUS_SCALE
            handle.write(f"{name}\t{watts:.6e}\n")
            macro_watts += watts
    if not macros:
        print("ir_map: FAIL no fakeram macros in the DEF")
        return 1

    # Sources: a 16 um pad on every bump of each rail
    all_bumps = layout_reader.bumps(layout.die)
    for rail, volts in (("VDD", supply), ("VSS", 0.0)):
        with open(os.path.join(args.work, f"{rail}.loc"), "w") as handle:
            for bump_rail, x, y in all_bumps:
                if bump_rail == rail:
                    handle.write(f"{x:.3f}, {y:.3f}, {PAD_UM:.3f}, {volts:.4f}\n")

    environment = dict(os.environ, IR_DEF=os.path.abspath(args.def_file), IR_POWER=os.path.abspath(power_file),
                       IR_SUPPLY=f"{supply}", IR_OUT=os.path.abspath(args.work))
    tcl = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_map.tcl")
    log_path = os.path.join(args.work, "ir_map.log")
    for rail in ("VDD", "VSS"):
        stale = os.path.join(args.work, f"{rail}.voltage.csv")
        if os.path.exists(stale):
            os.remove(stale)
    try:
        with open(log_path, "w") as log:
            run = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", tcl], env=environment,
                                 stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        print(f"ir_map: FAIL the solver ran past {TIMEOUT_S} s, see {log_path}")
        return 1
    with open(log_path) as log:
        text = log.read()
    solved = re.findall(r"^IRMAP solved (\w+)", text, flags=re.M)
    powers = re.search(r"^IRMAP powers (\d+) matched (\d+) unmatched (\S+)", text, flags=re.M)
    if run.returncode != 0 or solved != ["VDD", "VSS"] or powers is None:
        print(f"ir_map: FAIL the solver stopped (exit {run.returncode}), see {log_path}")
        return 1
    unmatched_watts = float(powers.group(3))
    if unmatched_watts > 1e-3 * (cell_watts + macro_watts):
        print(f"ir_map: FAIL {powers.group(2)} instances of the power table, {unmatched_watts * 1e3:.3f} mW at 1.25x, "
              f"are not in the DEF")
        return 1

    # Drop at every instance terminal
    drops = {}
    worst = {}
    points_of = {}
    for rail in ("VDD", "VSS"):
        points = []
        path = os.path.join(args.work, f"{rail}.voltage.csv")
        try:
            with open(path) as handle:
                reader = csv.reader(handle)
                header = next(reader)
                if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                    raise ValueError(f"header {header}")
                for row in reader:
                    volts = float(row[5])
                    drop = supply - volts if rail == "VDD" else volts
                    points.append((float(row[3]), float(row[4]), 100.0 * drop / supply, row[0], volts))
        except (OSError, ValueError, IndexError, StopIteration) as error:
            print(f"ir_map: FAIL cannot read {path}: {error}")
            return 1
        if not points:
            print(f"ir_map: FAIL no instance terminals on {rail} in {path}")
            return 1
        worst[rail] = max(points, key=lambda point: point[2])
        drops[rail] = numpy.array([point[:3] for point in points])
        points_of[rail] = points

    scale_top = max(LIMIT_PCT, max(point[2] for point in worst.values()))
    note = (f"Written by scripts/ir_map.py from {args.def_file} and {args.power}: static drop in % of {supply:g} V "
            f"at 1.25 times virus power, VDD left and VSS right, bumps as rings (filled: the panel's rail), "
            f"macros grey, keep-out black, magenta over {LIMIT_PCT:g}%")
    draw_map(args.map, layout, sizes, drops, all_bumps, scale_top, note)
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["rail", "instance", "x_um", "y_um", "voltage_v", "drop_mv", "drop_pct"])
            for rail in ("VDD", "VSS"):
                for x, y, pct, name, volts in points_of[rail]:
                    writer.writerow([rail, name, f"{x:.3f}", f"{y:.3f}", f"{volts:.6f}",
                                     f"{pct * supply * 10:.4f}", f"{pct:.5f}"])

    print(f"Corner {args.corner}, supply {supply:.3f} V; {sum(1 for b in all_bumps if b[0] == 'VDD')} VDD and "
          f"{sum(1 for b in all_bumps if b[0] == 'VSS')} VSS bumps, each fed over a {PAD_UM:g} um pad on M9")
    print(f"Power at 1.25 x virus: standard cells {cell_watts * 1e3:.2f} mW from {args.power} "
          f"({powers.group(1)} instances matched), macros {macro_watts * 1e3:.2f} mW "
          f"(estimates from abstract models)")
    print(f"SRAM power from {limits}: " + ", ".join(f"{master} {mw:g} mW" for master, mw in macro_mw.items()))
    for rail in ("VDD", "VSS"):
        x, y, pct, name, _ = worst[rail]
        print(f"{rail}: worst drop {pct:.3f}% ({pct * supply * 10:.2f} mV) at {name} ({x:.1f}, {y:.1f})")
    print(f"Map: {args.map} ({os.path.getsize(args.map) // 1024} kB)")
    if args.csv:
        print(f"Values: {args.csv} ({os.path.getsize(args.csv) // 1024} kB)")

    summary = ", ".join(f"{rail} {worst[rail][2]:.2f}%" for rail in ("VDD", "VSS"))
    verdict = "PASS" if all(worst[rail][2] <= LIMIT_PCT for rail in worst) else "FAIL"
    print(f"ir_map: {verdict} worst static drop at 1.25 x virus power {summary} of {supply:g} V "
          f"(limit {LIMIT_PCT:g}%); SRAM power is an estimate from abstract models")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
