#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# listed_open.py  A failed floorplan check whose only misses are listed open
# ---------------------------------------------------------------------------
"""Judge the log of a floorplan check that ended non-zero.

The check is open, not failed, when it ran to its last line, every target
that it failed is one of those given with --target, and signoff/pending has
the row given with --row, whose reason names each of those targets. Anything
else, a crash, a missing count, another failed target or a missing row,
fails. The check's own verdicts are never changed: the log keeps them, and
this script only says whether they are all written down as open.
"""

import argparse
import re
import sys

VERDICT = re.compile(r"^(PASS|FAIL)\s+(\S+)\s+(.*)$")
COUNT = re.compile(r"^Floorplan check: (\d+) targets failed$")
MET = "Floorplan check: all targets met"


def fail(message):
    print(f"listed_open: FAIL {message}")
    sys.exit(1)


def pending_rows(path):
    rows = {}
    try:
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                line = line.rstrip("\n")
                if not line.strip() or line.startswith("#"):
                    continue
                parts = line.split(None, 1)
                rows[parts[0]] = parts[1] if len(parts) > 1 else ""
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--row", required=True)
    parser.add_argument("--target", action="append", required=True)
    args = parser.parse_args()

    try:
        with open(args.log, encoding="utf-8", errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        fail(f"cannot read {args.log}: {error.strerror}")

    verdicts = [VERDICT.match(line) for line in lines]
    verdicts = [match for match in verdicts if match]
    counts = [int(match.group(1)) for match in map(COUNT.match, lines) if match]
    if MET in lines:
        fail(f"{args.log} says every target was met, so there is nothing open to judge")
    if len(counts) != 1:
        fail(f"{args.log} has {len(counts)} lines counting failed targets, not one: the check did not end")
    failed = [match.group(2) for match in verdicts if match.group(1) == "FAIL"]
    if not failed or len(failed) != counts[0]:
        fail(f"{args.log} counts {counts[0]} failed targets but prints {len(failed)} FAIL lines")

    unlisted = [name for name in failed if name not in args.target]
    if unlisted:
        fail(f"failed targets not open in signoff/pending: {' '.join(unlisted)}")

    rows = pending_rows(args.pending)
    if args.row not in rows:
        fail(f"{args.pending} has no row {args.row}")
    unnamed = [name for name in failed if name not in rows[args.row]]
    if unnamed:
        fail(f"row {args.row} of {args.pending} does not name {' '.join(unnamed)}")

    details = [f"{match.group(2)}: {match.group(3)}" for match in verdicts if match.group(1) == "FAIL"]
    print(f"listed_open: OPEN {len(failed)} failed targets listed as row {args.row} of {args.pending} "
          f"({'; '.join(details)})")


if __name__ == "__main__":
    main()
