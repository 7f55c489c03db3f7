#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drc_windows.py  The flow's DRC deck on every window of a GDS
# ---------------------------------------------------------------------------
import argparse
import html
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

try:
    import klayout.db as db
    import klayout.rdb as rdb
except ImportError:
    print("drc_windows: FAIL the klayout module is missing")
    sys.exit(1)

WINDOW_UM = 10.0
BORDER_UM = 2.0

# ACTIVE.LUP.1 asks for a tap within 30 um of every device, further than the
# border reaches, so it is judged over the whole die in a run of its own. The
# deck's form merges the 30 um surround of every device into one region, which
# had not ended after 45 minutes on this die. The form below judges each device
# against the taps within 30 um of it. It is the stricter, since a device that
# has a tap within reach lies in a merged region that holds one.
WIDE_RULES = {"ACTIVE.LUP.1": """
reach_n = (active & pselect - nwell).sized(30.um)
reach_p = (active & nselect & nwell).sized(30.um)
devices_n = active.interacting(gate) & nselect
devices_p = active.interacting(gate) & pselect
devices_n.interacting(extent - reach_n).not_interacting(reach_n).output("ACTIVE.LUP.1", "ACTIVE.LUP.1 : n device with no substrate tap within 30 um")
devices_p.interacting(extent - reach_p).not_interacting(reach_p).output("ACTIVE.LUP.1", "ACTIVE.LUP.1 : p device with no well tap within 30 um")
"""}


def fail(message):
    print(f"drc_windows: FAIL {message}")
    sys.exit(1)


# Each window is cut with a border, so that rules near its edge see their
# neighbours, and only markers inside the window itself are counted.
def cut_windows(gds, folder, only, write):
    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}")
    top = layout.top_cell()
    die = top.bbox().to_dtype(layout.dbu)
    columns = int(-(-die.width() // WINDOW_UM))
    rows = int(-(-die.height() // WINDOW_UM))
    windows = []
    for column in range(columns):
        for row in range(rows):
            if only and f"{column},{row}" not in only:
                continue
            x0, y0 = die.left + column * WINDOW_UM, die.bottom + row * WINDOW_UM
            core = db.DBox(x0, y0, min(x0 + WINDOW_UM, die.right), min(y0 + WINDOW_UM, die.top))
            path = folder / f"window_{column}_{row}.gds"
            windows.append((column, row, core, path))
            if not write:
                continue
            cut = core.enlarged(BORDER_UM, BORDER_UM).to_itype(layout.dbu)
            clip = db.Layout()
            clip.dbu = layout.dbu
            clip_top = clip.create_cell(top.name)
            for index in layout.layer_indexes():
                region = db.Region(top.begin_shapes_rec_touching(index, cut)) & db.Region(cut)
                if not region.is_empty():
                    clip_top.shapes(clip.layer(layout.get_info(index))).insert(region)
            clip.write(str(path))
    return windows


def run_deck(deck, window, cpu, timeout_s):
    column, row, core, path = window
    report = path.with_suffix(".lyrdb")
    command = ["taskset", "-c", str(cpu), "klayout", "-b", "-r", str(deck),
               "-rd", f"in_gds={path}", "-rd", f"report_file={report}"]
    with open(path.with_suffix(".log"), "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout_s).returncode
        except subprocess.TimeoutExpired:
            return window, None, f"timed out after {timeout_s} s"
    if status != 0 or not report.is_file():
        return window, None, f"deck ended with exit {status}"
    return window, report, ""


# The wide rules on the deck's layers, read flat
def wide_deck(deck, work):
    text = deck.read_text()
    match = re.search(r"<text>(.*)</text>", text, re.S)
    if match is None:
        fail(f"{deck} holds no deck text")
    layers = [line for line in html.unescape(match.group(1)).splitlines()
              if re.match(r"\s*\w+\s*=\s*input\(\d+,\s*\d+\)\s*$", line)]
    names = {line.split("=")[0].strip() for line in layers}
    needed = {"nwell", "gate", "active", "nselect", "pselect"}
    if not needed <= names:
        fail(f"{deck} defines no layer {', '.join(sorted(needed - names))}")
    path = work / "wide_rules.drc"
    path.write_text("\n".join(["source($in_gds)", 'report("wide rules", $report_file)', "flat"] + layers
                              + [rule.strip() for rule in WIDE_RULES.values()]) + "\n")
    return path


# The deck names some rules only in their description, and doubles others
# into their description, so each name is taken as the rule's leading token.
def rule_name(category):
    text = category.name().strip() or category.description
    match = re.match(r"[A-Za-z0-9_.\-]+", text.strip())
    if match is None:
        fail(f"a category of the deck has no rule name: {category.name()!r}")
    token = match.group(0)
    half = len(token) // 2
    if len(token) % 2 == 0 and token[:half] == token[half:]:
        token = token[:half]
    return token


# Markers of one window's report by rule, those inside the window only
def read_markers(report, core):
    database = rdb.ReportDatabase("")
    database.load(str(report))
    names = {category.rdb_id(): rule_name(category) for category in database.each_category()}
    markers = {}
    for item in database.each_item():
        box = db.DBox()
        for value in item.each_value():
            if value.is_polygon():
                box += value.polygon().bbox()
            elif value.is_edge_pair():
                box += value.edge_pair().bbox()
            elif value.is_edge():
                box += value.edge().bbox()
            elif value.is_box():
                box += value.box()
        if box.empty():
            fail(f"{report}: a marker of {names[item.category_id()]} has no shape")
        if core.contains(box.center()):
            markers.setdefault(names[item.category_id()], []).append(box)
    return markers


def count_markers(window, report):
    return {rule: len(boxes) for rule, boxes in read_markers(report, window[2]).items()}


# A judged marker that the kit's cells under it give alone, placed as in the
# block with no wire, belongs to the cells' own layouts and abutment and not
# to the routing. Each group of cells in one arrangement is checked once.
def kit_cell_markers(gds, deck, markers, work, timeout_s):
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    folder = work / "kit_cells"
    folder.mkdir(exist_ok=True)
    alone = {}
    explained = {}
    left = []
    for rule, box, place in markers:
        cells = []
        for instance in top.each_overlapping_inst(box.enlarged(0.3, 0.3).to_itype(layout.dbu)):
            cell = layout.cell(instance.cell_index)
            if not cell.name.startswith("VIA"):
                cells.append((cell, instance.dcplx_trans))
        if not cells:
            left.append((rule, box, place))
            continue
        cells.sort(key=lambda entry: (entry[1].disp.x, entry[1].disp.y, entry[0].name))
        origin = cells[0][1].disp
        key = tuple((cell.name, trans.angle, trans.is_mirror(), round(trans.disp.x - origin.x, 4),
                     round(trans.disp.y - origin.y, 4)) for cell, trans in cells)
        if key not in alone:
            path = folder / f"group_{len(alone)}.gds"
            single = db.Layout()
            single.dbu = layout.dbu
            single_top = single.create_cell("alone")
            masters = {}
            for cell, trans in cells:
                if cell.name not in masters:
                    masters[cell.name] = single.create_cell(cell.name)
                    masters[cell.name].copy_tree(cell)
                single_top.insert(db.DCellInstArray(masters[cell.name].cell_index(),
                                                    db.DCplxTrans(1, trans.angle, trans.is_mirror(),
                                                                  trans.disp.x - origin.x, trans.disp.y - origin.y)))
            # Flat, so that the deck reports its markers in the top cell's frame
            single_top.flatten(True)
            single.write(str(path))
            _, report, problem = run_deck(deck, (0, 0, None, path), sorted(os.sched_getaffinity(0))[0], timeout_s)
            if report is None:
                fail(f"the deck on the cells of {path.name} alone: {problem}")
            alone[key] = read_markers(report, db.DBox(-1e9, -1e9, 1e9, 1e9))
        shift = db.DVector(origin.x, origin.y)
        if any(own.moved(shift).enlarged(0.002, 0.002).contains(box.center()) for own in alone[key].get(rule, [])):
            explained.setdefault(rule, []).extend(cell.name for cell, _ in cells)
        else:
            left.append((rule, box, place))
    return explained, left


# Rules that stock blocks break too, as a passing sign-off run lists them. A
# run lists only the rules met in its own windows, so several runs may be
# given.
def stock_rules(signoff_out):
    report = json.loads((signoff_out / "report.json").read_text())
    drc = report.get("checks", {}).get("drc")
    if drc is None or drc.get("status") != "pass":
        fail(f"the sign-off run in {signoff_out} has no passing drc check")
    violations = signoff_out / "drc" / "violations.txt"
    if not violations.is_file():
        fail(f"no {violations}")
    rules = set()
    for line in violations.read_text().splitlines():
        words = line.split()
        if len(words) != 5:
            fail(f"unparsed line in {violations}: {line}")
        rules.add(words[0])
    return rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path)
    parser.add_argument("signoff_out", type=Path, nargs="+", help="whole sign-off runs whose drc check passed")
    parser.add_argument("--deck", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/drc/asap7.lydrc")
    parser.add_argument("--work", type=Path, default=Path("build/drc_windows"))
    parser.add_argument("--reports", action="store_true", help="judge the reports already in --work, without running the deck")
    parser.add_argument("--timeout-s", type=int, default=1800)
    parser.add_argument("--windows", nargs="+", help="only these windows, as COLUMN,ROW")
    arguments = parser.parse_args()

    if not arguments.deck.is_file():
        fail(f"no deck {arguments.deck}")
    if not arguments.gds.is_file():
        fail(f"no GDS {arguments.gds}")
    stock = set()
    for signoff_out in arguments.signoff_out:
        stock |= stock_rules(signoff_out)
    arguments.work = arguments.work.resolve()
    arguments.work.mkdir(parents=True, exist_ok=True)

    windows = cut_windows(arguments.gds, arguments.work, set(arguments.windows or []), not arguments.reports)
    if not windows:
        fail("no window to check")
    cpus = sorted(os.sched_getaffinity(0))
    print(f"drc_windows: {len(windows)} windows of {WINDOW_UM:.0f} um on {len(cpus)} processors")
    gds = arguments.gds.resolve()
    die = (0, 0, db.DBox(-1e9, -1e9, 1e9, 1e9), arguments.work / "die.gds")
    if arguments.reports:
        results = [(window, window[3].with_suffix(".lyrdb"), "") for window in windows]
        die_result = (die, die[3].with_suffix(".lyrdb"), "")
    else:
        deck = wide_deck(arguments.deck, arguments.work)
        die[3].unlink(missing_ok=True)
        die[3].symlink_to(gds)
        with ThreadPoolExecutor(max_workers=len(cpus)) as pool:
            die_future = pool.submit(run_deck, deck, die, cpus[0], arguments.timeout_s)
            window_cpus = cpus[1:] or cpus
            futures = [pool.submit(run_deck, arguments.deck, window, window_cpus[index % len(window_cpus)],
                                   arguments.timeout_s)
                       for index, window in enumerate(windows)]
            results = [future.result() for future in futures]
            die_result = die_future.result()

    judged = {}
    stock_count = 0
    failures = []
    die_window, die_report, die_problem = die_result
    if die_report is None or not die_report.is_file():
        failures.append(f"the whole die: {die_problem or 'no report'}")
    else:
        for rule, count in count_markers(die_window, die_report).items():
            if rule not in WIDE_RULES:
                fail(f"the wide rules' run reported {rule}")
            if rule in stock:
                stock_count += count
            else:
                judged.setdefault(rule, []).append(("die", "", count))
    window_markers = []
    for window, report, problem in results:
        column, row = window[0], window[1]
        if report is None or not report.is_file():
            failures.append(f"window {column},{row}: {problem or 'no report'}")
            continue
        for rule, boxes in read_markers(report, window[2]).items():
            if rule in WIDE_RULES:
                continue
            if rule in stock:
                stock_count += len(boxes)
            else:
                window_markers += [(rule, box, (column, row)) for box in boxes]

    explained = {}
    if window_markers and not failures:
        explained, window_markers = kit_cell_markers(gds, arguments.deck, window_markers, arguments.work,
                                                     arguments.timeout_s)
    for rule, box, (column, row) in window_markers:
        places = judged.setdefault(rule, [])
        if places and places[-1][:2] == (column, row):
            places[-1] = (column, row, places[-1][2] + 1)
        else:
            places.append((column, row, 1))

    for rule, places in sorted(judged.items()):
        total = sum(count for _, _, count in places)
        if places[0][0] == "die":
            print(f"  {rule}: {total} markers over the whole die")
        else:
            print(f"  {rule}: {total} markers in {len(places)} windows, first at window {places[0][0]},{places[0][1]}")
    for rule, cells in sorted(explained.items()):
        print(f"  {rule}: markers that the kit's cells under them give alone, as placed, not judged "
              f"({', '.join(sorted(set(cells))[:4])}{' and more' if len(set(cells)) > 4 else ''})")
    print(f"drc_windows: {stock_count} markers in {len(stock)} rules that stock blocks break, not judged")
    if failures:
        fail(f"{len(failures)} of {len(windows)} windows not judged, first: {failures[0]}")
    if judged:
        fail(f"{sum(sum(c for _, _, c in p) for p in judged.values())} markers in {len(judged)} judged rules "
             f"over {len(windows)} windows")
    print(f"drc_windows: PASS no judged marker in any of the {len(windows)} windows, "
          f"nor of {', '.join(sorted(WIDE_RULES))} over the whole die")


if __name__ == "__main__":
    main()
