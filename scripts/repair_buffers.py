#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# repair_buffers.py  Repair buffers of a netlist by kind and load
# ---------------------------------------------------------------------------

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
KINDS = (("hold", "hold repair"), ("rebuffer", "setup repair"), ("split", "setup repair"),
         ("input", "input port"), ("output", "output port"), ("clkbuf", "clock tree"),
         ("sram_clock_buffer", "clock tree"), ("load_slew", "slew repair"), ("wire", "slew repair"),
         ("max_cap", "slew repair"), ("eco_port", "input port"))
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
FLOP = re.compile(r"^(SDF|DFF)")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    pins = {}
    driver = {}
    loads = collections.defaultdict(list)
    for cell, name, body in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        cells[name] = cell
        pins[name] = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if not net:
                continue
            pins[name][pin] = net
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append((name, pin))
    return cells, pins, driver, loads


def kind_of(name):
    for prefix, kind in KINDS:
        if name.startswith(prefix):
            return kind
    return None


# What a hold buffer finally drives, through other repeaters
def hold_load(name, cells, pins, driver, loads):
    found = set()
    stack = [pins[name].get("Y")]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        sinks = loads.get(net, [])
        if not sinks:
            found.add("output port")
        for sink, pin in sinks:
            cell = cells[sink]
            if REPEATER.match(cell) and not sink.startswith("clkbuf"):
                stack.append(pins[sink].get("Y"))
            elif FLOP.match(cell):
                found.add("scan input" if pin == "SI" else f"register {pin}")
            elif cell.startswith("fake"):
                found.add("SRAM pin")
            else:
                found.add("logic")
    return " and ".join(sorted(found)) if found else "nothing"


def main():
    parser = argparse.ArgumentParser(description="Count repair buffers by kind and hold buffers by load")
    parser.add_argument("netlist", help="routed netlist")
    args = parser.parse_args()

    try:
        cells, pins, driver, loads = read_netlist(args.netlist)
    except OSError as error:
        print(f"repair_buffers: FAIL cannot read {args.netlist}: {error}")
        return 1
    if not cells:
        print(f"repair_buffers: FAIL no instances in {args.netlist}")
        return 1

    # Kinds by instance name
    logic = {name: cell for name, cell in cells.items() if not re.match(r"(TAPCELL|FILLER|DECAP|fake)", cell)}
    kinds = collections.Counter(kind_of(name) or "synthesis" for name in logic)
    print(f"Logic cells: {len(logic)}")
    for kind, count in kinds.most_common():
        print(f"  {kind:<14} {count:>6}  {100.0 * count / len(logic):5.1f}%")

    # Hold buffers by what they protect
    loads_of_hold = collections.Counter(
        hold_load(name, cells, pins, driver, loads) for name in logic if name.startswith("hold"))
    print(f"Hold buffers by load: {sum(loads_of_hold.values())}")
    for load, count in loads_of_hold.most_common():
        print(f"  {load:<30} {count:>6}")

    # Scan links inside one leaf clock net
    same = 0
    links = 0
    for name, cell in cells.items():
        if not cell.startswith("SDF") or "SI" not in pins[name]:
            continue
        net = pins[name]["SI"]
        while net in driver and REPEATER.match(cells[driver[net]]) and not driver[net].startswith("clkbuf"):
            net = pins[driver[net]].get("A")
        source = driver.get(net)
        if source is None or not FLOP.match(cells[source]):
            continue
        links += 1
        same += pins[source].get("CLK") == pins[name].get("CLK")
    print(f"Scan links between registers: {links}, {same} inside one leaf clock net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
