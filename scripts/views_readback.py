#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# views_readback.py  Liberty views against flat timing, by port group
# ---------------------------------------------------------------------------

import argparse
import csv
import fnmatch
import os
import subprocess
import sys
import tomllib

CORNERS = ("ss", "tt", "ff")
GROUPS = ("command", "completion", "shootdown", "axi", "flush", "scan_core", "scan_fabric")
RESETS = ("core_rst_n", "fabric_rst_n")
CLOCKS = ("core_clk", "fabric_clk")
TIMEOUT_S = 1800
REPOSITORY = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))

# A model may be optimistic by less than half the 10 ps hold uncertainty,
# which covers the rounding of its tables. More fails.
TOLERANCE_PS = 5.0

# The functional constraints bound each reset from its port to the first
# stages of the synchronizers, which are the only registers that it reaches.
RESET_BOUND_PS = 1000.0
RESET_STAGES = "u_*rst*_sync.stage1*/D"

# Figure, the port direction and column of its value, the sign of model minus
# flat that is optimistic, and its heading
FIGURES = (
    ("setup_slack", "input", 0, +1, "setup slack"),
    ("hold_slack", "input", 1, +1, "hold slack"),
    ("clock_to_output_max", "output", 0, -1, "clock to output, max"),
    ("clock_to_output_min", "output", 1, +1, "clock to output, min"),
)


class ReadbackError(Exception):
    pass


# Functional period of each clock in ps, from LIMITS (relative to the
# repository)
def limit_periods():
    path = os.path.join(REPOSITORY, os.environ.get("LIMITS") or "signoff/mopti_pse.limits.toml")
    try:
        with open(path, "rb") as handle:
            entries = tomllib.load(handle)["timing"]["clock"]
        periods = {}
        for clock in CLOCKS:
            found = {entry["period_ns"] for entry in entries
                     if "func" in entry["modes"] and any(fnmatch.fnmatchcase(clock, name) for name in entry["name"])}
            if len(found) != 1:
                raise ReadbackError(f"the limits {path} give {len(found)} periods of {clock} in the func mode")
            periods[clock] = round(found.pop() * 1000, 3)
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        raise ReadbackError(f"cannot read the clocks of the limits {path}: {error!r}")
    return path, periods


def run_side(command, side, corner, views, work, threads, setting):
    out = os.path.join(work, f"{side}_{corner}.csv")
    log = os.path.join(work, f"{side}_{corner}.log")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, SIDE=side, CORNER=corner, VIEWS=views, OUT=out, THREADS=str(threads),
                       PROJECT=REPOSITORY, FLAT=os.path.join(work, f"flat_{corner}.csv"), **setting)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_readback.tcl")
    try:
        with open(log, "w") as handle:
            run = subprocess.run(command + [script], env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                 timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise ReadbackError(f"the {side} session at {corner} ran past {TIMEOUT_S} s, see {log}")
    with open(log) as handle:
        lines = handle.read().splitlines()
    finished = f"READBACK {side} {corner} done" in lines
    mismatch = next((line for line in lines if line.startswith("READBACK mismatch ")), None)
    if mismatch:
        raise ReadbackError(f"at {corner}, {mismatch.removeprefix('READBACK mismatch ')}")
    if run.returncode != 0 or not finished or not os.path.exists(out):
        raise ReadbackError(f"the {side} session at {corner} stopped (exit {run.returncode}), see {log}")
    return read_figures(out, side)


def number(value, row, path):
    if value == "":
        return None
    try:
        return float(value)
    except ValueError:
        raise ReadbackError(f"unreadable line {row} in {path}")


# Ports by direction as {group: {port: (first, second)}}, every value a float
# or None where no path was found, the reset paths of the flat side as
# {port: [(register, delay, share)]} and the arcs of the model at each reset
def read_figures(path, side):
    figures = {"input": {}, "output": {}, "reset": {}, "reset_arcs": {}}
    with open(path) as handle:
        for row in csv.reader(handle):
            kind = row[0] if row else ""
            if kind == "arrival" and len(row) == 4:
                continue
            if kind in ("input", "output") and len(row) == 5:
                values = (number(row[3], row, path), number(row[4], row, path))
                figures[kind].setdefault(row[1], {})[row[2]] = values
            elif kind == "reset" and len(row) == 6:
                start, arrival, required = (number(value, row, path) for value in row[3:])
                if None in (start, arrival, required):
                    raise ReadbackError(f"unreadable line {row} in {path}")
                # The block's share of the bound is its delay from the port to
                # the register and that register's setup time.
                share = arrival - start + RESET_BOUND_PS - required
                figures["reset"].setdefault(row[1], []).append((row[2], arrival - start, share))
            elif kind == "reset_arcs" and len(row) == 3 and row[2].isdigit():
                figures["reset_arcs"][row[1]] = int(row[2])
            else:
                raise ReadbackError(f"unreadable line {row} in {path}")
    for group in GROUPS + ("resets",):
        if group not in figures["input"]:
            raise ReadbackError(f"no inputs of {group} in {path}")
    if side == "model":
        for port in RESETS:
            if port not in figures["reset_arcs"]:
                raise ReadbackError(f"no count of the arcs at {port} in {path}")
    return figures


def text(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Liberty views read back in a wrapper, against flat timing")
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("work", help="folder for logs, figures and the table")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.epilog = "The timer's command follows --, and the script is put last."
    words = sys.argv[1:]
    split = words.index("--") if "--" in words else len(words)
    args = parser.parse_args(words[:split])
    command = words[split + 1:]
    if not command:
        print("views_readback: FAIL no timer command given")
        return 1
    views = os.path.abspath(args.views)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Clocks of the limits, constraints of the same grade
    try:
        limits, periods = limit_periods()
    except ReadbackError as error:
        print(f"views_readback: FAIL {error}")
        return 1
    constraints = os.path.join(REPOSITORY, os.environ.get("CONSTRAINTS") or "constraints")
    if not os.path.isfile(os.path.join(constraints, "func.sdc")):
        print(f"views_readback: FAIL no func.sdc in the constraints folder {constraints}")
        return 1
    setting = {"CONSTRAINTS": constraints,
               "READBACK_CLOCKS": " ".join(f"{clock} {periods[clock]:g}" for clock in CLOCKS)}
    print(f"views_readback: limits {limits}, constraints {constraints}, "
          + ", ".join(f"{clock} {periods[clock]:g} ps" for clock in CLOCKS))

    for corner in args.corners:
        for name in (f"mopti_pse_{corner}.lib", "mopti_pse.v", "mopti_pse.spef"):
            path = os.path.join(views, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                print(f"views_readback: FAIL {path} is missing or empty")
                return 1

    # Flat, then the model placed at the flat side's clock arrivals. Each
    # figure is compared port by port, since the worst port of a group can
    # differ between the two.
    rows = []
    port_rows = []
    reset_rows = []
    faults = []
    try:
        for corner in args.corners:
            flat = run_side(command, "flat", corner, views, work, args.threads, setting)
            model = run_side(command, "model", corner, views, work, args.threads, setting)
            for group in GROUPS:
                row = {"corner": corner, "group": group}
                for direction in ("input", "output"):
                    flat_ports = flat[direction].get(group, {})
                    model_ports = model[direction].get(group, {})
                    if not flat_ports:
                        continue
                    if set(flat_ports) != set(model_ports):
                        raise ReadbackError(f"the {direction}s of {group} differ between the flat and model "
                                            f"sides at {corner}")
                    timed = [sum(any(value is not None for value in values) for values in ports.values())
                             for ports in (flat_ports, model_ports)]
                    row[direction] = f"{timed[0]}/{timed[1]}"
                for kind, direction, column, optimistic, heading in FIGURES:
                    flat_ports = flat[direction].get(group, {})
                    model_ports = model[direction].get(group, {})
                    if not flat_ports:
                        continue
                    pick = min if optimistic > 0 else max
                    worst = {}
                    for side, ports in (("flat", flat_ports), ("model", model_ports)):
                        values = [ports[port][column] for port in ports if ports[port][column] is not None]
                        worst[side] = pick(values) if values else None
                    most = None
                    for port in sorted(flat_ports):
                        flat_value = flat_ports[port][column]
                        model_value = model_ports[port][column]
                        difference = None
                        if flat_value is not None and model_value is not None:
                            difference = model_value - flat_value
                            if difference * optimistic > TOLERANCE_PS:
                                faults.append(f"{corner} {group}: {heading} {difference:+.1f} ps at {port}, "
                                              f"optimistic")
                            if most is None or difference * optimistic > most * optimistic:
                                most = difference
                        elif flat_value is not None:
                            faults.append(f"{corner} {group}: {heading} of {port} has no path in the model")
                        port_rows.append([corner, group, port, kind] + [
                            "" if value is None else f"{value:.2f}" for value in (flat_value, model_value, difference)])
                    row[kind] = (worst["flat"], worst["model"], most)
                rows.append(row)

            # Resets: no arc in the model, and from flat timing the block's
            # share of the bound up to each first stage that the port reaches
            for port in RESETS:
                arcs = model["reset_arcs"][port]
                if arcs:
                    faults.append(f"{corner} {port}: the model has {arcs} timing arcs at the reset port")
                timed = model["input"]["resets"].get(port, (None, None))
                if any(value is not None for value in timed):
                    faults.append(f"{corner} {port}: the model times the reset port against a clock")
                paths = flat["reset"].get(port, [])
                if not paths:
                    faults.append(f"{corner} {port}: flat timing finds no path to a first synchronizer stage")
                for register, delay, share in paths:
                    if not fnmatch.fnmatchcase(register, RESET_STAGES):
                        faults.append(f"{corner} {port}: flat timing reaches {register}, which is not the first "
                                      f"stage of a reset synchronizer")
                if paths:
                    register, delay, share = max(paths, key=lambda path: path[2])
                    reset_rows.append([corner, port, arcs, len(paths), delay, share - delay, share, register])
    except ReadbackError as error:
        print(f"views_readback: FAIL {error}")
        return 1

    # Tables: the worst port of each group flat and in the model, and the
    # most optimistic difference of one port, model minus flat
    lines = [f"{'corner':6} {'group':12} {'inputs':>7} {'outputs':>7} {'setup slack':>23} {'hold slack':>23} "
             f"{'clock to output, max':>23} {'clock to output, min':>23}",
             f"{'':6} {'':12} {'':>7} {'':>7} " + " ".join(f"{'flat':>7} {'model':>7} {'port':>7}" for _ in FIGURES)]
    with open(os.path.join(work, "readback.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        parts = ("flat_ps", "model_ps", "port_difference_ps")
        writer.writerow(["corner", "group", "inputs_timed", "outputs_timed"]
                        + [f"{kind}_{part}" for kind, *_ in FIGURES for part in parts])
        for row in rows:
            cells = []
            values = []
            for kind, *_ in FIGURES:
                triple = row.get(kind, (None, None, None))
                cells.append(" ".join(f"{text(value):>7}" for value in triple))
                values += ["" if value is None else f"{value:.2f}" for value in triple]
            inputs = row.get("input", "-")
            outputs = row.get("output", "-")
            lines.append(f"{row['corner']:6} {row['group']:12} {inputs:>7} {outputs:>7} " + " ".join(cells))
            writer.writerow([row["corner"], row["group"], inputs, outputs] + values)
    lines += ["", f"{'corner':6} {'reset':12} {'arcs':>5} {'stages':>6} {'delay':>7} {'setup':>7} {'share':>7}  "
              f"stage"]
    for corner, port, arcs, stages, delay, setup, share, register in reset_rows:
        lines.append(f"{corner:6} {port:12} {arcs:>5} {stages:>6} {delay:>7.1f} {setup:>7.1f} {share:>7.1f}  "
                     f"{register}")
    with open(os.path.join(work, "ports.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["corner", "group", "port", "figure", "flat_ps", "model_ps", "difference_ps"])
        writer.writerows(port_rows)
    with open(os.path.join(work, "resets.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["corner", "port", "model_arcs", "stages", "delay_ps", "setup_ps", "share_ps", "stage"])
        writer.writerows([row[:4] + [f"{value:.2f}" for value in row[4:7]] + row[7:] for row in reset_rows])
    with open(os.path.join(work, "readback.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    for fault in faults:
        print(f"views_readback: {fault}")
    if faults:
        print(f"views_readback: FAIL {len(faults)} faults, where a model is optimistic by more than "
              f"{TOLERANCE_PS:g} ps at a port, lacks a path of flat timing or has an arc at a reset, "
              f"table in {work}/readback.txt")
        return 1
    print(f"views_readback: PASS {len(args.corners)} corners, every port of every model within {TOLERANCE_PS:g} ps "
          f"of flat timing or pessimistic, no arc at the resets, table in {work}/readback.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
