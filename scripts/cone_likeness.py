#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cone_likeness.py  How far two flat netlists share the logic before registers
# ---------------------------------------------------------------------------
"""Compare the fan-in cones of named registers in two flat gate netlists.

Each gate is named by what it computes from the cone's leaves: its cell's
function (drive strength and threshold flavour left out), the output pin and
the names of its inputs, down to registers, macros and ports. Buffers pass
their input through. Two gates of the two netlists that get the same name
compute the same thing in the same way. The script prints, for the registers
given, how many have the same data-pin logic in both netlists, and how many
of the distinct gates of their cones the two netlists share.

Usage: cone_likeness.py NETLIST_A NETLIST_B REGISTER...
A REGISTER is the name before the flop suffix, such as
u_core.u_entry_cache.parity_fault; @FILE reads one name a line (the last
word of the line, so that a list of sign-off points serves).
"""
import hashlib
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
FUNCTION = re.compile(r"([A-Za-z]+\d*)x\d+f?_ASAP7_75t_(?:R|L|SL)$")


def fail(message):
    print(f"cone_likeness: FAIL {message}")
    sys.exit(1)


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out")


def is_leaf(cell_type):
    return cell_type.startswith(("DFF", "SDF")) or cell_type.startswith("fake")


class Netlist:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        self.cells = {}
        self.driver = {}
        for cell_type, name, body in CELL.findall(text):
            if cell_type in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.cells[name] = (cell_type, pins)
            for pin, net in pins.items():
                if is_output(pin):
                    self.driver[net] = (name, pin)
        self.assigns = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+);", text))
        if not self.cells:
            fail(f"no cell in {path}")
        self.memo = {}

    def register(self, name):
        found = [cell for cell in self.cells if cell.lstrip("\\").split("$")[0] == name]
        if len(found) != 1:
            fail(f"{len(found)} flops named {name}")
        return found[0]

    def resolve(self, net):
        while net in self.assigns:
            net = self.assigns[net]
        return net

    def name_of(self, net):
        """The structural name of a net, computed bottom-up without recursion."""
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.memo[current] = "input:" + current
                stack.pop()
                continue
            cell, pin = source
            cell_type, pins = self.cells[cell]
            if is_leaf(cell_type):
                self.memo[current] = f"leaf:{cell.split('$')[0]}:{pin}"
                stack.pop()
                continue
            inputs = [self.resolve(n) for p, n in sorted(pins.items()) if not is_output(p)]
            missing = [n for n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = FUNCTION.match(cell_type)
            function = function.group(1) if function else cell_type
            if function.startswith(("BUF", "HB")) and len(inputs) == 1:
                self.memo[current] = self.memo[inputs[0]]
            else:
                key = function + pin + "|" + ",".join(sorted(self.memo[n] for n in inputs))
                self.memo[current] = hashlib.sha1(key.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def cone(self, net):
        """Structural names of the gates in the fan-in cone of a net."""
        names, seen, stack = set(), set(), [self.resolve(net)]
        while stack:
            current = self.resolve(stack.pop())
            source = self.driver.get(current)
            if source is None or source[0] in seen:
                continue
            cell, _ = source
            cell_type, pins = self.cells[cell]
            if is_leaf(cell_type):
                continue
            seen.add(cell)
            names.add(self.name_of(current))
            stack.extend(n for p, n in pins.items() if not is_output(p))
        return names


def main():
    if len(sys.argv) < 4:
        fail("usage: cone_likeness.py NETLIST_A NETLIST_B REGISTER... (or @FILE)")
    registers = []
    for word in sys.argv[3:]:
        if word.startswith("@"):
            try:
                registers += [line.split()[-1] for line in open(word[1:]) if line.strip()]
            except OSError as error:
                fail(f"cannot read {word[1:]}: {error}")
        else:
            registers.append(word)
    first, second = Netlist(sys.argv[1]), Netlist(sys.argv[2])
    same = 0
    gates_first, gates_second = set(), set()
    for register in registers:
        data_first = first.cells[first.register(register)][1].get("D")
        data_second = second.cells[second.register(register)][1].get("D")
        if data_first is None or data_second is None:
            fail(f"{register} has no data pin")
        same += first.name_of(data_first) == second.name_of(data_second)
        gates_first |= first.cone(data_first)
        gates_second |= second.cone(data_second)
    print(f"cone_likeness: {same} of {len(registers)} registers have the same data-pin logic; "
          f"their cones hold {len(gates_first)} and {len(gates_second)} distinct gates, "
          f"{len(gates_first & gates_second)} of them in both")


if __name__ == "__main__":
    main()
