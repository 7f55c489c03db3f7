#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_budget.py  Virus power under each bump of each rail
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader  # noqa: E402
from ir_map import macro_powers  # noqa: E402

BUMP_BUDGET_MW = 6.9
VIRUS_SCALE = 1.25
BIN_UM = 0.5
TOLERANCE_MW = 1e-6
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


class PowerMap:
    def __init__(self, die):
        self.x0, self.y0, x1, y1 = die
        self.columns = int(numpy.ceil((x1 - self.x0) / BIN_UM))
        self.rows = int(numpy.ceil((y1 - self.y0) / BIN_UM))
        self.watts = numpy.zeros((self.rows, self.columns))
        self.x = self.x0 + (numpy.arange(self.columns) + 0.5) * BIN_UM
        self.y = self.y0 + (numpy.arange(self.rows) + 0.5) * BIN_UM

    def box_mask(self, box):
        x_low, y_low, x_high, y_high = box
        inside_x = (self.x >= x_low) & (self.x < x_high)
        inside_y = (self.y >= y_low) & (self.y < y_high)
        return numpy.outer(inside_y, inside_x)

    def spread(self, mask, watts):
        bins = mask.sum()
        if bins == 0:
            raise layout_reader.InputError("power spread over an empty area")
        self.watts[mask] += watts / bins

    def add_point(self, x, y, watts):
        column = min(max(int((x - self.x0) / BIN_UM), 0), self.columns - 1)
        row = min(max(int((y - self.y0) / BIN_UM), 0), self.rows - 1)
        self.watts[row, column] += watts


# Nearest bump of one rail, ties shared
def bump_shares(power_map, rail_bumps):
    grid_x, grid_y = numpy.meshgrid(power_map.x, power_map.y)
    distances = numpy.stack([numpy.hypot(grid_x - x, grid_y - y) for _, x, y in rail_bumps])
    nearest = distances <= distances.min(axis=0) + 1e-9
    return nearest / nearest.sum(axis=0)


def main():
    parser = argparse.ArgumentParser(description="virus power under each bump against the per-bump budget")
    parser.add_argument("def_file", help="floorplan or placed DEF")
    parser.add_argument("--lef", nargs="+", help="LEF files for cell and macro sizes (default: the kit's)")
    cells = parser.add_mutually_exclusive_group(required=True)
    cells.add_argument("--cell-power", help="per-instance power at virus activity (TSV, report_power text or JSON)")
    cells.add_argument("--cell-estimate-mw", type=float, help="stated standard-cell virus power, spread by area")
    parser.add_argument("--clock-tree-mw", type=float, default=0.0,
                        help="clock tree allowance in mW where the DEF has no tree yet")
    parser.add_argument("--region", action="append", default=[], metavar="PATTERN=X0,Y0,X1,Y1",
                        help="planned region in um for unplaced instances whose names match PATTERN")
    parser.add_argument("--ignore-cell-placement", action="store_true",
                        help="treat every standard cell as unplaced, to judge a plan on a placed DEF")
    parser.add_argument("--budget-mw", type=float, default=BUMP_BUDGET_MW, help="bump budget at virus power")
    args = parser.parse_args()

    try:
        limits, macro_mw = macro_powers()
        layout = layout_reader.read_def(args.def_file)
        sizes = layout_reader.read_lef_sizes(args.lef or layout_reader.kit_lefs())
        table = layout_reader.read_power_table(args.cell_power) if args.cell_power else None
        power_map = PowerMap(layout.die)
        regions = []
        for text in args.region:
            pattern, _, box = text.partition("=")
            try:
                corners = tuple(float(value) for value in box.split(","))
            except ValueError:
                corners = ()
            if not pattern or len(corners) != 4:
                raise layout_reader.InputError(f"unreadable region {text!r}")
            regions.append([pattern, corners, 0.0])

        # Free area for cells that have no place yet
        free = power_map.box_mask(layout.core)
        for component in layout.components:
            if component.master in macro_mw:
                free &= ~power_map.box_mask(layout_reader.footprint(component, sizes))
        for keepout in layout.keepouts:
            free &= ~power_map.box_mask(keepout)

        # Macros at the specification's figures
        macro_watts = 0.0
        macro_count = 0
        for component in layout.components:
            if component.master in macro_mw:
                if not component.placed:
                    raise layout_reader.InputError(f"macro {component.name} is not placed")
                watts = macro_mw[component.master] * 1e-3
                power_map.spread(power_map.box_mask(layout_reader.footprint(component, sizes)), watts)
                macro_watts += watts
                macro_count += 1
        if macro_count == 0:
            raise layout_reader.InputError("no fakeram macros in the DEF")
        macro_map = power_map.watts.copy()

        # Standard cells
        logic = [component for component in layout.components
                 if component.master not in macro_mw and not component.master.startswith(PHYSICAL_PREFIXES)]
        placed = [component for component in logic if component.placed and not args.ignore_cell_placement]
        spread_watts = 0.0
        point_watts = 0.0
        if table is not None:
            source = f"per-instance virus power from {args.cell_power}"
            by_name = {component.name: component for component in placed}
            macro_names = {component.name for component in layout.components if component.master in macro_mw}
            for name, watts in table.items():
                component = by_name.get(name)
                if component is not None:
                    width, height = sizes.get(component.master, (0.0, 0.0))
                    power_map.add_point(component.x + width / 2, component.y + height / 2, watts)
                    point_watts += watts
                elif name not in macro_names:
                    region = next((region for region in regions if fnmatch.fnmatchcase(name, region[0])), None)
                    if region is None:
                        spread_watts += watts
                    else:
                        region[2] += watts
        else:
            source = f"stated estimate of {args.cell_estimate_mw:g} mW spread by cell area"
            total = args.cell_estimate_mw * 1e-3
            if placed:
                areas = [sizes[component.master][0] * sizes[component.master][1] for component in placed]
                scale = total / sum(areas)
                for component, area in zip(placed, areas):
                    width, height = sizes[component.master]
                    power_map.add_point(component.x + width / 2, component.y + height / 2, area * scale)
                point_watts = total
            else:
                spread_watts = total
                source = f"stated estimate of {args.cell_estimate_mw:g} mW spread over the free area"
        if spread_watts > 0:
            power_map.spread(free, spread_watts)
        for pattern, box, watts in regions:
            if watts > 0:
                power_map.spread(free & power_map.box_mask(box), watts)
        if args.clock_tree_mw > 0:
            power_map.spread(free, args.clock_tree_mw * 1e-3)
    except layout_reader.InputError as error:
        print(f"ir_budget: FAIL {error}")
        return 1

    # Bump loads
    all_bumps = layout_reader.bumps(layout.die)
    total_mw = power_map.watts.sum() * 1e3
    print(f"Design {layout.design}, die {layout.die[2] - layout.die[0]:.1f} x {layout.die[3] - layout.die[1]:.1f} um, "
          f"{len(all_bumps)} bumps")
    print(f"Macros: {macro_count}, {macro_watts * 1e3:.2f} mW (estimates from abstract models)")
    print(f"SRAM power from {limits}: " + ", ".join(f"{master} {mw:g} mW" for master, mw in macro_mw.items()))
    print(f"Standard cells: {source}; {point_watts * 1e3:.2f} mW at placed cells, "
          f"{spread_watts * 1e3:.2f} mW spread over {free.sum() * BIN_UM ** 2:.0f} um2 of free area")
    for pattern, box, watts in regions:
        print(f"Region {pattern} at ({box[0]:g}, {box[1]:g}) to ({box[2]:g}, {box[3]:g}) um: {watts * 1e3:.2f} mW")
    if args.clock_tree_mw > 0:
        print(f"Clock tree allowance: {args.clock_tree_mw:.2f} mW spread over the free area")
    print()
    print(f"{'Rail':<5} {'Bump (um)':<14} {'Region um2':>10} {'Macros mW':>10} {'Cells mW':>9} "
          f"{'Total mW':>9} {'x1.25 mW':>9}  Verdict")

    misses = []
    worst = None
    for rail in ("VDD", "VSS"):
        rail_bumps = sorted((bump for bump in all_bumps if bump[0] == rail), key=lambda bump: (bump[2], bump[1]))
        if not rail_bumps:
            print(f"ir_budget: FAIL no {rail} bump inside the die")
            return 1
        shares = bump_shares(power_map, rail_bumps)
        for index, (_, x, y) in enumerate(rail_bumps):
            region = shares[index].sum() * BIN_UM ** 2
            macros = (shares[index] * macro_map).sum() * 1e3
            load = (shares[index] * power_map.watts).sum() * 1e3
            verdict = "ok" if load <= args.budget_mw + TOLERANCE_MW else "OVER"
            print(f"{rail:<5} ({x:5.1f},{y:6.1f}) {region:10.0f} {macros:10.2f} {load - macros:9.2f} "
                  f"{load:9.2f} {load * VIRUS_SCALE:9.2f}  {verdict}")
            if load > args.budget_mw + TOLERANCE_MW:
                misses.append(f"{rail} ({x:g},{y:g}) {load:.2f} mW")
            if worst is None or load > worst[0]:
                worst = (load, rail, x, y)
        capacity = args.budget_mw * len(rail_bumps)
        verdict = "ok" if total_mw <= capacity + TOLERANCE_MW else "OVER"
        print(f"{rail:<5} block total {total_mw:.2f} mW against {len(rail_bumps)} bumps x {args.budget_mw:g} mW = "
              f"{capacity:.1f} mW  {verdict}")
        if total_mw > capacity + TOLERANCE_MW:
            misses.append(f"{rail} total {total_mw:.2f} mW over {capacity:.1f} mW")
    print()

    load, rail, x, y = worst
    summary = (f"worst bump {rail} ({x:g},{y:g}) {load:.2f} mW at virus power ({load * VIRUS_SCALE:.2f} at 1.25x), "
               f"budget {args.budget_mw:g} mW; block {total_mw:.2f} mW")
    if misses:
        print(f"ir_budget: FAIL {summary}; over: {'; '.join(misses)}")
        return 1
    print(f"ir_budget: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
