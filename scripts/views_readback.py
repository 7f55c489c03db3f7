#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# views_readback.py  Liberty views against flat timing, by port group
# ---------------------------------------------------------------------------

import argparse
import csv
import os
import subprocess
import sys

CORNERS = ("ss", "tt", "ff")
GROUPS = ("command", "completion", "shootdown", "axi", "flush", "scan_core", "scan_fabric", "resets")
TIMEOUT_S = 1800

# A model may be optimistic by less than half the 10 ps hold uncertainty,
# which covers the rounding of its tables. More fails.
TOLERANCE_PS = 5.0

# Figure, the sign of model minus flat that is optimistic, and its heading
FIGURES = (
    ("setup_slack", +1, "setup slack"),
    ("hold_slack", +1, "hold slack"),
    ("clock_to_output_max", -1, "clock to output, max"),
    ("clock_to_output_min", +1, "clock to output, min"),
)


class ReadbackError(Exception):
    pass


def run_side(command, side, corner, views, work, threads):
    out = os.path.join(work, f"{side}_{corner}.csv")
    log = os.path.join(work, f"{side}_{corner}.log")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, SIDE=side, CORNER=corner, VIEWS=views, OUT=out, THREADS=str(threads),
                       PROJECT=os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                       FLAT=os.path.join(work, f"flat_{corner}.csv"))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_readback.tcl")
    try:
        with open(log, "w") as handle:
            run = subprocess.run(command + [script], env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                 timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise ReadbackError(f"the {side} session at {corner} ran past {TIMEOUT_S} s, see {log}")
    with open(log) as handle:
        finished = f"READBACK {side} {corner} done" in handle.read()
    if run.returncode != 0 or not finished or not os.path.exists(out):
        raise ReadbackError(f"the {side} session at {corner} stopped (exit {run.returncode}), see {log}")
    return read_figures(out)


# {(kind, group): [values]}, every value a float or None where no path was found
def read_figures(path):
    figures = {}
    with open(path) as handle:
        for row in csv.reader(handle):
            if len(row) < 3:
                raise ReadbackError(f"unreadable line {row} in {path}")
            try:
                figures[(row[0], row[1])] = [float(value) if value != "" else None for value in row[2:]]
            except ValueError:
                raise ReadbackError(f"unreadable line {row} in {path}")
    for group in GROUPS:
        for kind in ("inputs", "setup_slack", "hold_slack"):
            if (kind, group) not in figures:
                raise ReadbackError(f"no {kind} of {group} in {path}")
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

    for corner in args.corners:
        for name in (f"mopti_pse_{corner}.lib", "mopti_pse.v", "mopti_pse.spef"):
            path = os.path.join(views, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                print(f"views_readback: FAIL {path} is missing or empty")
                return 1

    # Flat, then the model placed at the flat side's clock arrivals
    rows = []
    faults = []
    try:
        for corner in args.corners:
            flat = run_side(command, "flat", corner, views, work, args.threads)
            model = run_side(command, "model", corner, views, work, args.threads)
            for group in GROUPS:
                row = {"corner": corner, "group": group}
                for kind in ("inputs", "outputs"):
                    if (kind, group) in flat:
                        row[kind] = (flat[(kind, group)], model.get((kind, group), [0, 0]))
                        flat_timed = flat[(kind, group)][1]
                        model_timed = row[kind][1][1]
                        if model_timed < flat_timed:
                            faults.append(f"{corner} {group}: {flat_timed - model_timed:.0f} {kind} timed flat have "
                                          f"no arc in the model")
                for kind, optimistic, heading in FIGURES:
                    if (kind, group) not in flat:
                        continue
                    flat_value = flat[(kind, group)][0]
                    model_value = model.get((kind, group), [None])[0]
                    difference = None
                    if flat_value is not None and model_value is not None:
                        difference = model_value - flat_value
                        if difference * optimistic > TOLERANCE_PS:
                            faults.append(f"{corner} {group}: {heading} {difference:+.1f} ps, optimistic")
                    elif flat_value is not None:
                        faults.append(f"{corner} {group}: {heading} has no path in the model")
                    row[kind] = (flat_value, model_value, difference)
                rows.append(row)
    except ReadbackError as error:
        print(f"views_readback: FAIL {error}")
        return 1

    # Table, model minus flat, with the ports timed flat and in the model
    def ports(row, kind):
        if kind not in row:
            return "-"
        return f"{row[kind][0][1]:.0f}/{row[kind][1][1]:.0f}"

    lines = [f"{'corner':6} {'group':12} {'inputs':>7} {'outputs':>7} {'setup slack':>23} {'hold slack':>23} "
             f"{'clock to output, max':>23} {'clock to output, min':>23}",
             f"{'':6} {'':12} {'':>7} {'':>7} " + " ".join(f"{'flat':>7} {'model':>7} {'diff':>7}" for _ in FIGURES)]
    with open(os.path.join(work, "readback.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        parts = ("flat_ps", "model_ps", "difference_ps")
        writer.writerow(["corner", "group", "inputs_timed", "outputs_timed"]
                        + [f"{kind}_{part}" for kind, _, _ in FIGURES for part in parts])
        for row in rows:
            cells = []
            values = []
            for kind, _, _ in FIGURES:
                triple = row.get(kind, (None, None, None))
                cells.append(" ".join(f"{text(value):>7}" for value in triple))
                values += ["" if value is None else f"{value:.2f}" for value in triple]
            lines.append(f"{row['corner']:6} {row['group']:12} {ports(row, 'inputs'):>7} {ports(row, 'outputs'):>7} "
                         + " ".join(cells))
            writer.writerow([row["corner"], row["group"], ports(row, "inputs"), ports(row, "outputs")] + values)
    with open(os.path.join(work, "readback.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    for fault in faults:
        print(f"views_readback: {fault}")
    if faults:
        print(f"views_readback: FAIL {len(faults)} figures where a model is optimistic by more than "
              f"{TOLERANCE_PS:g} ps or lacks an arc, table in {work}/readback.txt")
        return 1
    print(f"views_readback: PASS {len(args.corners)} corners, every model within {TOLERANCE_PS:g} ps of flat timing "
          f"or pessimistic, table in {work}/readback.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
