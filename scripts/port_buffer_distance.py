#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# port_buffer_distance.py  Distance from each port pin to its buffer
# ---------------------------------------------------------------------------
import re
import statistics
import sys


def fail(message):
    print(f"port_buffer_distance: FAIL {message}")
    sys.exit(1)


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"END {name}")
    if start < 0 or end < 0:
        fail(f"the DEF has no {name} section")
    return text[start:end]


# Manhattan distance from the pin to the origin of the one cell that its net
# reaches, for every input but the clocks, or with --outputs for every output
# and the cell that drives it. Outputs that a tie cell holds are counted
# apart, and any other driver that is not a buffer is listed.
def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--outputs"]
    outputs = "--outputs" in sys.argv[1:]
    direction = "OUTPUT" if outputs else "INPUT"
    if len(arguments) != 1:
        fail("usage: port_buffer_distance.py [--outputs] DEF")
    try:
        text = open(arguments[0]).read()
    except OSError as error:
        fail(str(error))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units is None:
        fail("the DEF gives no units")
    scale = int(units.group(1))

    cells = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            cells[match.group(1)] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)

    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match or f"DIRECTION {direction}" not in entry or match.group(2) in ("core_clk", "fabric_clk"):
            continue
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if place is None:
            fail(f"pin {match.group(1)} is not placed")
        pins[match.group(2)] = (match.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale)

    distances = []
    unread = []
    tied = []
    unbuffered = []
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match or match.group(1) not in pins:
            continue
        loads = [cell for cell, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\n\s*\+", entry)[0])
                 if cell != "PIN"]
        if not loads:
            unread.append(match.group(1))
            continue
        if len(loads) > 1 or loads[0] not in cells:
            fail(f"{direction.lower()} {match.group(1)} reaches {len(loads)} cells")
        pin, pin_x, pin_y = pins[match.group(1)]
        master, cell_x, cell_y = cells[loads[0]]
        if outputs and master.startswith("TIE"):
            tied.append(pin)
            continue
        if not master.startswith("BUF"):
            unbuffered.append(f"{pin} ({master})")
        distances.append((abs(cell_x - pin_x) + abs(cell_y - pin_y), pin, loads[0], master))
    if not distances:
        fail(f"no {direction.lower()} reaches a cell")

    distances.sort(reverse=True)
    for distance, pin, cell, master in distances[:5]:
        print(f"  {distance:7.1f} um  {pin} to {cell} ({master})")
    for entry in unbuffered:
        print(f"  no buffer: {entry}")
    held = f", {len(tied)} held by tie cells" if outputs else ""
    print(f"port_buffer_distance: {len(distances)} {direction.lower()}s, {len(unread)} unread{held}, "
          f"{len(unbuffered)} without a buffer; worst {distances[0][0]:.1f} um, "
          f"median {statistics.median(d for d, _, _, _ in distances):.1f} um, "
          f"{sum(d > 20 for d, _, _, _ in distances)} over 20 um, {sum(d > 50 for d, _, _, _ in distances)} over 50 um")


if __name__ == "__main__":
    main()
