#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# changed_windows.py  DRC windows that an ECO changed
# ---------------------------------------------------------------------------
"""Print the 10 um windows, as COLUMN,ROW, that hold a component or a wire
that differs between two routed DEFs of one die, so that the DRC window check
can be run on them alone."""

import argparse
import re
import sys

WINDOW_UM = 10.0
MARGIN_UM = 2.0


def fail(message):
    print(f"changed_windows: FAIL {message}")
    sys.exit(1)


def read_def(path):
    components = {}
    nets = {}
    units = None
    die = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif re.match(r"NETS \d+", text):
                section = "nets"
            elif text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
            elif section == "components" and text.startswith("- "):
                components[text.split()[1]] = text
            elif section == "nets":
                if text.startswith("- "):
                    current = text.split()[1]
                    nets[current] = [text]
                elif current is not None:
                    nets[current].append(text)
    if units is None or die is None or not components or not nets:
        fail(f"{path} lacks units, die area, components or nets")
    return units, die, components, nets


def points(texts, units):
    """Every point of a component's place or a net's wires, in um."""
    found = []
    for text in texts:
        text = re.sub(r"RECT\s*\([^)]*\)", "", text)
        last = [None, None]
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", text):
            last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
            if None not in last:
                found.append((last[0] / units, last[1] / units))
    return found


def windows_of(segment_points, columns, rows):
    windows = set()
    for x, y in segment_points:
        for dx in (-MARGIN_UM, 0.0, MARGIN_UM):
            for dy in (-MARGIN_UM, 0.0, MARGIN_UM):
                column = int((x + dx) // WINDOW_UM)
                row = int((y + dy) // WINDOW_UM)
                if 0 <= column < columns and 0 <= row < rows:
                    windows.add((column, row))
    return windows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    arguments = parser.parse_args()
    units, die, start_components, start_nets = read_def(arguments.start_def)
    final_units, final_die, final_components, final_nets = read_def(arguments.final_def)
    if (units, die) != (final_units, final_die):
        fail("the two DEFs differ in units or die area")
    columns = int(-(-(die[2] - die[0]) / units // WINDOW_UM))
    rows = int(-(-(die[3] - die[1]) / units // WINDOW_UM))

    changed = []
    for name in set(start_components) | set(final_components):
        if start_components.get(name) != final_components.get(name):
            changed += [text for text in (start_components.get(name), final_components.get(name)) if text]
    changed_nets = [name for name in set(start_nets) | set(final_nets) if start_nets.get(name) != final_nets.get(name)]
    for name in changed_nets:
        changed += start_nets.get(name, []) + final_nets.get(name, [])

    # A wire between two points crosses every window between them.
    spread = []
    for text in changed:
        found = points([text], units)
        spread += found
        for (x0, y0), (x1, y1) in zip(found, found[1:]):
            steps = int(max(abs(x1 - x0), abs(y1 - y0)) // (WINDOW_UM / 2)) + 1
            spread += [(x0 + (x1 - x0) * k / steps, y0 + (y1 - y0) * k / steps) for k in range(steps + 1)]
    windows = windows_of(spread, columns, rows)
    components = sum(1 for name in set(start_components) | set(final_components)
                     if start_components.get(name) != final_components.get(name))
    print(f"changed_windows: {components} components and {len(changed_nets)} nets differ, "
          f"in {len(windows)} of {columns * rows} windows")
    print(" ".join(f"{column},{row}" for column, row in sorted(windows)))


if __name__ == "__main__":
    main()
