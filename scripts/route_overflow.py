#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# route_overflow.py  Global route overflow after the last repair
# ---------------------------------------------------------------------------
import re
import sys
from pathlib import Path

REPORT = re.compile(r"^global_route\b.*-congestion_report_file\s+(\S+)")
EDGE = re.compile(r"^violation type: ")
DETAIL = re.compile(r"^\s+(srcs|comment|bbox)\b")


def fail(message):
    print(f"route_overflow: FAIL {message}")
    sys.exit(1)


# The last global route that writes a congestion report is the one that
# detailed routing starts from, and its report must list no gcell edge.
def main():
    if len(sys.argv) != 2:
        fail("usage: route_overflow.py STAGE_LOG")
    log = Path(sys.argv[1])
    if not log.is_file():
        fail(f"no log {log}")
    lines = log.read_text(errors="replace").splitlines()

    last = None
    for number, line in enumerate(lines):
        match = REPORT.match(line)
        if match:
            last = (number, Path(match.group(1)))
    if last is None:
        fail(f"{log} shows no global route that writes a congestion report")
    number, report = last
    if not report.is_file():
        fail(f"the last congestion report {report} was not written")

    edges = 0
    for line in report.read_text(errors="replace").splitlines():
        if EDGE.match(line):
            edges += 1
        elif line.strip() and not DETAIL.match(line):
            fail(f"unparsed line in {report}: {line.strip()}")
    if edges:
        fail(f"{edges} gcell edges over capacity after the last global route, listed in {report}")
    print(f"route_overflow: PASS no overflow after the last global route ({report.name})")


if __name__ == "__main__":
    main()
