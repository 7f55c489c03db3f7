#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco1_plan.py  Gates of functional ECO 1 on a routed netlist
# ---------------------------------------------------------------------------
"""Find the roots of the update unit's result status and payload buses in a
routed netlist, and the nets that give the ECO's conditions, and write the
gates that force IMMUTABLE and a zero payload there.

The roots are found by structure: the net nearest the tracker that lies in the
fan-in of the same bit of all 48 entries, reaches no other register and is
fed from the entry cache's operand. The condition nets are found by function:
random values on every register, and each net's response compared with the
command kind and step that the tracker's read multiplexer gives for the
operand's index. The plan is printed before anything is changed.
"""

import argparse
import gzip
import json
import re
import sys

import numpy as np

ENTRIES = 48
WORDS = 32
STATUS_BITS = 4
PAYLOAD_BITS = 22
ST_IMMUTABLE_BIT = 3
TRACKER = "u_core.u_tracker.g_entry[{entry}].{field}[{bit}]"
OPERAND = "u_core.u_entry_cache.operand_{field}"


def fail(message):
    print(f"eco1_plan: FAIL {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    cell["sequential"] = True
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = cell["pins"].setdefault(match.group(1), {})
                    continue
                if pin is None:
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", line)
                if match:
                    pin["direction"] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match:
                    pin["function"] = match.group(1)
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for name in re.findall(r"[A-Za-z_]\w*", expression):
        if name not in inputs:
            raise ValueError(f"function {text!r} names {name}")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return eval(f"lambda v: {expression}")


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    instances = {}
    inputs = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            declared = statement.split(None, 1)[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*", declared)
            names = declared[width.end():] if width else declared
            for name in [part.strip() for part in names.split(",")]:
                name = name.lstrip("\\").strip()
                if head != "input":
                    continue
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        inputs.append(f"{name}[{bit}]")
                else:
                    inputs.append(name)
            continue
        if head in ("wire", "assign"):
            if head == "assign":
                fail(f"unexpected assign statement: {statement[:80]}")
            continue
        match = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"cannot read the statement: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            if nets.startswith("{"):
                pins[pin] = [clean(net) for net in nets[1:-1].split(",") if net.strip()]
            elif nets:
                pins[pin] = [clean(nets)]
        instances[clean(name)] = {"master": master, "pins": pins}
    return instances, inputs


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# ---------------------------------------------------------------------------
# Graph and simulation
# ---------------------------------------------------------------------------

class Design:
    def __init__(self, instances, inputs, library):
        self.instances = instances
        self.driver = {}
        self.loads = {}
        self.sources = set(inputs)
        self.gates = []
        self.registers = {}
        for name, instance in instances.items():
            master = instance["master"]
            if master.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            cell = library.get(master)
            if cell is None:
                fail(f"no Liberty for {master} ({name})")
            instance["cell"] = cell
            for pin, nets in instance["pins"].items():
                direction = cell["pins"].get(pin, {}).get("direction")
                if direction is None and not cell["sequential"] and not master.startswith("fake"):
                    fail(f"pin {pin} of {master} has no direction")
                for net in nets:
                    if direction == "output":
                        if net in self.driver:
                            fail(f"net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
            if cell["sequential"] or master.startswith("fake") or not any(
                    "function" in cell["pins"].get(pin, {}) for pin in instance["pins"]):
                for pin, nets in instance["pins"].items():
                    if cell["pins"].get(pin, {}).get("direction") == "output":
                        self.sources.update(nets)
                if master.startswith("SDF"):
                    self.registers[name.split("$")[0]] = name
                continue
            self.gates.append(name)
        self.order = self.topological()
        self.order_set = set(self.order)
        self.position = {name: place for place, name in enumerate(self.order)}
        self.functions = {}

    def fanout_gates(self, net):
        """Gates downstream of a net up to the registers, in evaluation order."""
        gates = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for name, _ in self.loads.get(current, []):
                if name not in self.order_set or name in gates:
                    continue
                gates.add(name)
                instance = self.instances[name]
                for pin, nets in instance["pins"].items():
                    if instance["cell"]["pins"][pin].get("direction") == "output":
                        stack.extend(nets)
        return sorted(gates, key=self.position.get)

    def topological(self):
        ready = set(self.sources)
        ready.update(net for net in self.loads if net not in self.driver)
        waiting = {}
        pending = {}
        for name in self.gates:
            instance = self.instances[name]
            cell = instance["cell"]
            needed = {net for pin, nets in instance["pins"].items()
                      if cell["pins"][pin].get("direction") != "output" for net in nets}
            pending[name] = needed - ready
            for net in pending[name]:
                waiting.setdefault(net, []).append(name)
        order = []
        queue = [name for name in self.gates if not pending[name]]
        while queue:
            name = queue.pop()
            order.append(name)
            instance = self.instances[name]
            for pin, nets in instance["pins"].items():
                if instance["cell"]["pins"][pin].get("direction") != "output":
                    continue
                for net in nets:
                    for other in waiting.get(net, []):
                        pending[other].discard(net)
                        if not pending[other]:
                            queue.append(other)
                    waiting[net] = []
        if len(order) != len(self.gates):
            fail(f"{len(self.gates) - len(order)} gates lie on combinational loops")
        return order

    def simulate(self, values, gates=None):
        functions = self.functions
        for name in self.order if gates is None else gates:
            instance = self.instances[name]
            cell = instance["cell"]
            master = instance["master"]
            inputs = {pin: values[nets[0]] for pin, nets in instance["pins"].items()
                      if cell["pins"][pin].get("direction") != "output"}
            for pin, nets in instance["pins"].items():
                description = cell["pins"][pin]
                if description.get("direction") != "output":
                    continue
                key = (master, pin)
                if key not in functions:
                    functions[key] = compile_function(description["function"], list(inputs))
                result = functions[key](inputs)
                if isinstance(result, int):
                    result = np.full(WORDS, ~np.uint64(0) if result & 1 else np.uint64(0), dtype=np.uint64)
                values[nets[0]] = result
        return values

    def fanin(self, net, limit=100000):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.sources or current not in self.driver:
                continue
            name, _ = self.driver[current]
            instance = self.instances[name]
            for pin, nets in instance["pins"].items():
                if instance["cell"]["pins"][pin].get("direction") != "output":
                    stack.extend(nets)
            if len(seen) > limit:
                break
        return seen

    def reached_registers(self, net):
        registers = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, []):
                instance = self.instances[name]
                cell = instance["cell"]
                if cell["sequential"] or instance["master"].startswith("fake") or name not in self.order_set:
                    registers.add((name, pin))
                    continue
                for out_pin, nets in instance["pins"].items():
                    if cell["pins"][out_pin].get("direction") == "output":
                        stack.extend(nets)
        return registers


# ---------------------------------------------------------------------------
# Roots
# ---------------------------------------------------------------------------

def find_root(design, field, bit, operand_nets):
    targets = set()
    cones = []
    for entry in range(ENTRIES):
        register = design.registers.get(TRACKER.format(entry=entry, field=field, bit=bit))
        if register is None:
            fail(f"no register {TRACKER.format(entry=entry, field=field, bit=bit)}")
        targets.add((register, "D"))
        cones.append(design.fanin(design.instances[register]["pins"]["D"][0]))
    common = set.intersection(*cones)
    candidates = []
    for net in common:
        if net in design.sources:
            continue
        cone = design.fanin(net)
        if not cone & operand_nets:
            continue
        if design.reached_registers(net) - targets:
            continue
        candidates.append((len(cone), net))
    if not candidates:
        fail(f"no root of {field}[{bit}] reaches all {ENTRIES} entries alone")
    candidates.sort()
    net = candidates[-1][1]

    # Up through buffers, to the last gate of the update logic
    while True:
        name, pin = design.driver[net]
        master = design.instances[name]["master"]
        if not master.startswith("BUF"):
            break
        upstream = design.instances[name]["pins"]["A"][0]
        if upstream not in common or design.reached_registers(upstream) - targets:
            break
        net = upstream
    return net


def polarity(design, values, net, field, bit):
    """+1 where the entries' next state follows the root, -1 where it is inverted."""
    registers = [design.registers[TRACKER.format(entry=entry, field=field, bit=bit)] for entry in range(ENTRIES)]
    data = [design.instances[register]["pins"]["D"][0] for register in registers]
    gates = design.fanout_gates(net)
    results = []
    for forced in (0, 1):
        trial = dict(values)
        trial[net] = np.full(WORDS, ~np.uint64(0) if forced else np.uint64(0), dtype=np.uint64)
        design.simulate(trial, gates)
        results.append([trial[pin] for pin in data])
    senses = set()
    for low, high in zip(*results):
        sensitive = low ^ high
        if not np.any(sensitive):
            continue
        if np.all((high & sensitive) == sensitive):
            senses.add(1)
        elif np.all((low & sensitive) == sensitive):
            senses.add(-1)
        else:
            senses.add(0)
    if not senses:
        fail(f"the root {net} of {field}[{bit}] reaches no entry in the random patterns")
    if len(senses) != 1 or 0 in senses:
        fail(f"the root {net} of {field}[{bit}] reaches the entries in both senses")
    return senses.pop()


# ---------------------------------------------------------------------------
# Gates of the patch
# ---------------------------------------------------------------------------

FLAVOUR = "_ASAP7_75t_L"
CLUSTER_UM = 25.0


def read_positions(path):
    positions = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*- (\S+) \S+ .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    positions[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000.0,
                                                                     int(match.group(3)) / 1000.0)
    if not positions:
        fail(f"no placed component in {path}")
    return positions


def clusters_of(points):
    """Groups of points within CLUSTER_UM of another member, by single linkage."""
    groups = []
    for name, (x, y) in points.items():
        joined = [group for group in groups
                  if any(abs(x - px) + abs(y - py) <= CLUSTER_UM for px, py in group.values())]
        merged = {name: (x, y)}
        for group in joined:
            merged.update(group)
            groups.remove(group)
        groups.append(merged)
    return sorted(groups, key=lambda group: min(group))


def centre(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def compose(design, roots, found, positions, registers):
    cells = []
    moves = []

    def cell(name, master, pins, near):
        # A cell may not share its name with a net
        if name == pins["Y"]:
            name += "_cell"
        cells.append({"name": name, "master": master + FLAVOUR, "pins": pins,
                      "near": [round(near[0], 3), round(near[1], 3)]})
        return pins["Y"]

    def register_qn(register):
        return design.instances[registers[register]]["pins"]["QN"][0]

    def nearest(name, sense, near):
        chosen = [net for net, found_sense in found[name] if found_sense == sense]
        if not chosen:
            return None
        return min(chosen, key=lambda net: distance(positions.get(design.driver[net][0], near), near))

    def either(name, sense, near, inverter):
        """A net of the given sense, else an inverter of the other."""
        net = nearest(name, sense, near)
        if net is not None:
            return net
        other = nearest(name, -sense, near)
        if other is None:
            fail(f"no net gives {name}")
        return cell(inverter, "INVx1", {"A": other, "Y": inverter}, source(other))

    def source(net):
        """Where a net's driver stands, so that a new gate adds only a short stub to it."""
        name = design.driver[net][0] if net in design.driver else None
        if name is None or name not in positions:
            fail(f"the net {net} has no placed driver")
        return positions[name]

    # Inverted register values come straight from the flops' QN
    not_assigned = register_qn(OPERAND.format(field="entry[0]"))
    not_immutable = register_qn(OPERAND.format(field="entry[2]"))
    operand = centre([positions[registers[OPERAND.format(field=field)]]
                      for field in ("entry[0]", "entry[2]", "entry[3]", "error")])

    anchors = {bit: positions[root["driver"]] for bit, root in roots.items()}
    groups = clusters_of(anchors)
    status_anchor = centre([anchors[bit] for bit in anchors if bit.startswith("status")])

    # What the page step needs besides the step itself. The step and the
    # command kind come from the tracker's read multiplexer late in the cycle,
    # so each passes one gate before the bus gates, and the register terms
    # are combined ahead of them. A gate fed by such a net stands at the net's
    # driver: a long branch on the net would slow every path through it.
    error = either("error", 1, operand, "eco1_error")
    busy = either("busy", 1, operand, "eco1_busy")
    cell("eco1_locked_page", "NOR3x1", {"A": not_assigned, "B": not_immutable, "C": error,
                                        "Y": "eco1_locked_page"}, operand)
    validate = nearest("is_validate", 1, status_anchor)
    assign = nearest("is_assign", 1, status_anchor)
    if validate is None or assign is None:
        fail("no net gives the command kind")
    cell("eco1_refusing_command", "AOI21x1", {"A1": validate, "A2": busy, "B": assign,
                                              "Y": "eco1_refusing_command"},
         centre([source(validate), source(assign)]))

    # For each group of roots: Z, the payload's hiding, and F, the status
    # forced to IMMUTABLE, each where a root of the group needs it
    forces = {}
    group_of = {}
    for number, group in enumerate(groups):
        for bit in group:
            group_of[bit] = number

    def force(field, level, number):
        """The net that is 1 (level 1) or 0 (level 0) where a bit of the group is forced."""
        key = (field, level, number)
        if key in forces:
            return forces[key]
        near = centre(list(groups[number].values()))
        if field == "status":
            page = either("page_step", 1, near, f"eco1_page_step_{number}")
            net = f"eco1_refused_{number}" if level else f"eco1_refused_n_{number}"
            master = "AND3x2" if level else "NAND3x2"
            forces[key] = cell(net, master, {"A": page, "B": "eco1_locked_page", "C": "eco1_refusing_command",
                                             "Y": net}, source(page))
        elif level == 0:
            other_step = either("page_step", -1, near, f"eco1_other_step_{number}")
            net = f"eco1_shown_{number}"
            loads = sum(1 for bit in groups[number] if bit.startswith("payload"))
            forces[key] = cell(net, "OR3x4" if loads > 6 else "OR3x2",
                               {"A": other_step, "B": not_assigned, "C": not_immutable, "Y": net}, source(other_step))
        else:
            net = f"eco1_hidden_{number}"
            forces[key] = cell(net, "INVx2", {"A": force(field, 0, number), "Y": net}, near)
        return forces[key]

    # Each root: its driver feeds a new net, and the new gate drives the root
    for bit, root in roots.items():
        field, number = bit[:-1].split("[")
        forced = 0 if field == "payload" or int(number) != ST_IMMUTABLE_BIT else 1
        if root["sense"] < 0:
            forced = 1 - forced
        near = anchors[bit]
        old = f"eco1_{field}_{number}_root"
        moves.append({"inst": root["driver"], "pin": root["pin"], "from": root["net"], "to": old})
        strength = "x4" if root["loads"] > 8 else "x2"
        gate = "OR2" if forced else "AND2"
        cell(f"eco1_{field}_{number}", gate + strength,
             {"A": old, "B": force(field, forced, group_of[bit]), "Y": root["net"]}, near)
    nets = sorted({pins for entry in cells for pin, pins in entry["pins"].items() if pins.startswith("eco1_")} |
                  {move["to"] for move in moves})
    return {"cells": cells, "moves": moves, "new_nets": nets, "roots": roots, "condition_nets": found}


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if re.search(r"[{}\\\s]", text):
        fail(f"cannot write {text!r} into the Tcl plan")
    return "{" + text + "}"


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def print_plan(plan):
    print(f"eco1_plan: {len(plan['cells'])} cells to add, 0 to remove, "
          f"{len(plan['moves'])} driver pins to move, {len(plan['new_nets'])} new nets")
    for entry in plan["cells"]:
        pins = " ".join(f"{pin}={net}" for pin, net in entry["pins"].items())
        print(f"eco1_plan: add {entry['name']:24s} {entry['master']:22s} {pins}  near {entry['near']}")
    for move in plan["moves"]:
        print(f"eco1_plan: move {move['inst']}/{move['pin']} from {move['from']} to {move['to']}")
    touched = sorted({move["from"] for move in plan["moves"]} | set(plan["new_nets"]) |
                     {net for entry in plan["cells"] for net in entry["pins"].values()})
    print(f"eco1_plan: {len(touched)} nets to route: {' '.join(touched)}")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="plan as JSON, and beside it as a Tcl dict (.tcl)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    instances, inputs = read_netlist(args.netlist)
    design = Design(instances, inputs, library)
    print(f"eco1_plan: {len(instances)} instances, {len(design.order)} gates, {len(design.registers)} registers")

    # Register values, taken as the RTL's: a scan flop keeps its state on QN
    rng = np.random.default_rng(args.seed)
    values = {}
    state = {}
    for net in design.sources:
        values[net] = rng.integers(0, 2**63, WORDS, dtype=np.uint64) * np.uint64(2) + \
            rng.integers(0, 2, WORDS, dtype=np.uint64)
    for register, name in design.registers.items():
        net = design.instances[name]["pins"]["QN"][0]
        state[register] = ~values[net]

    def register_value(name):
        if name not in state:
            fail(f"no register {name}")
        return state[name]

    design.simulate(values)

    # Expected functions of the condition nets
    index = [register_value(OPERAND.format(field=f"index[{bit}]")) for bit in range(6)]
    ones = np.full(WORDS, ~np.uint64(0), dtype=np.uint64)
    select = []
    for entry in range(ENTRIES):
        term = ones.copy()
        for bit in range(6):
            term &= index[bit] if (entry >> bit) & 1 else ~index[bit]
        select.append(term)

    def read(field, bit):
        result = np.zeros(WORDS, dtype=np.uint64)
        for entry in range(ENTRIES):
            result |= select[entry] & register_value(TRACKER.format(entry=entry, field=field, bit=bit))
        return result

    step = [read("step", bit) for bit in range(3)]
    opcode = [read("opcode", bit) for bit in range(2)]
    page_step = ~step[0] & ~step[1] & ~step[2]
    is_assign = opcode[0] & ~opcode[1]
    is_validate = ~opcode[0] & opcode[1]
    entry_bits = {bit: register_value(OPERAND.format(field=f"entry[{bit}]")) for bit in (0, 2, 3)}
    wanted = {"page_step": page_step, "is_assign": is_assign, "is_validate": is_validate,
              "error": register_value(OPERAND.format(field="error")), "busy": entry_bits[3]}
    for bit in range(3):
        wanted[f"step[{bit}]"] = step[bit]
    for bit in range(2):
        wanted[f"opcode[{bit}]"] = opcode[bit]

    signatures = {}
    for net, value in values.items():
        signatures.setdefault(value.tobytes(), []).append((net, 1))
        signatures.setdefault((~value).tobytes(), []).append((net, -1))
    found = {}
    for name, value in wanted.items():
        found[name] = sorted(signatures.get(value.tobytes(), []))
        listed = ", ".join(net + ("" if sense > 0 else " inverted") for net, sense in found[name][:6])
        print(f"eco1_plan: {name}: {len(found[name])} nets ({listed})")

    # Roots of the result buses
    operand_nets = {design.instances[design.registers[register]]["pins"]["QN"][0]
                    for register in design.registers if register.startswith(OPERAND.format(field="entry["))}
    roots = {}
    for field, width in (("status", STATUS_BITS), ("payload", PAYLOAD_BITS)):
        for bit in range(width):
            net = find_root(design, field, bit, operand_nets)
            sense = polarity(design, values, net, field, bit)
            name, pin = design.driver[net]
            roots[f"{field}[{bit}]"] = {"net": net, "sense": sense, "driver": name, "pin": pin,
                                        "master": design.instances[name]["master"],
                                        "loads": len(design.loads.get(net, []))}
            print(f"eco1_plan: root of {field}[{bit}]: {net}{'' if sense > 0 else ' inverted'}, "
                  f"driven by {name} ({design.instances[name]['master']}), {len(design.loads.get(net, []))} loads")
    positions = read_positions(args.def_file)
    plan = compose(design, roots, found, positions, design.registers)
    print_plan(plan)
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=1)
        handle.write("\n")
    layout = {key: plan[key] for key in ("cells", "moves", "new_nets")}
    with open(re.sub(r"\.json$", "", args.plan) + ".tcl", "w") as handle:
        handle.write(f"set plan {tcl_value(layout)}\n")

if __name__ == "__main__":
    main()
