#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutant_equivalence.py  Port equivalence of sign-off mutants to the RTL
# ---------------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time

SELECT_WIDTH = 150
ROOT_CLOCKS = {"core_clk": "formal_tick_core", "fabric_clk": "formal_tick_fabric"}
MACROS = ("fakeram_256x128", "fakeram7_256x34", "fakeregfile_64x64")
MACRO_CLOCK_PINS = ("clk", "rclk", "wclk")


# Netlist for the formal model
#
# The sign-off netlist clocks registers from core_clk, fabric_clk and the
# outputs of library clock gates. The model has one clock, formal_clk, and
# every register of a domain loads only in a step where that domain's tick
# input is high. Both ticks are free, so every order of edges of the two
# clocks is covered. A gated register also needs its gate's ENA or SE, as
# the latch of the gate samples them before the edge.
def formal_netlist(text, module, number, models=()):
    # A mutated clock is its root clock and a select bit
    ticks = dict(ROOT_CLOCKS)
    for net, clock, select in re.findall(r"assign (\w+) = (\w+) & ~\((\w+\[\d+\])\);", text):
        if clock in ROOT_CLOCKS:
            ticks[net] = "(%s & ~%s)" % (ROOT_CLOCKS[clock], select)

    gates = {}
    for match in re.finditer(r"ICGx1_ASAP7_75t_L\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
        if pins["CLK"] not in ticks:
            sys.exit(f"mutant_equivalence: FAIL clock gate {match.group(1)} is not on a root clock")
        gates[pins["GCLK"].strip()] = "(%s & (%s | %s))" % (
            ticks[pins["CLK"]], pins["ENA"].strip(), pins["SE"].strip())
    text = re.sub(r"\n\s*ICGx1_ASAP7_75t_L\s+(\\\S+|\w+)\s*\(.*?\);", "", text, flags=re.S)

    def clocked(match):
        clock = match.group(1).strip()
        if clock in ticks:
            return "always @(posedge formal_clk) if %s" % ("(%s)" % ticks[clock] if clock in ROOT_CLOCKS else ticks[clock])
        if clock in gates:
            return "always @(posedge formal_clk) if %s" % gates[clock]
        sys.exit(f"mutant_equivalence: FAIL register clocked by {clock}")
    text, count = re.subn(r"always @\(posedge ([^)]+)\)", clocked, text)
    if count == 0 or "negedge" in text or "always @*" in text:
        sys.exit("mutant_equivalence: FAIL unexpected register form in the netlist")

    # Macro clocks become the tick of their domain
    for pin in MACRO_CLOCK_PINS:
        for clock, tick in ticks.items():
            text = text.replace(f".{pin}({clock})", f".{pin}({tick})")

    for name in models:
        text = re.sub(r"(\n  %s \S+\s+\()" % name, r"\1\n    .formal_clk(formal_clk),", text)

    # Mutant select tied, and the select module dropped
    select = re.search(r"signoff_select\s+signoff_select\s*\(\s*\.on\((\w+)\)\s*\);", text)
    if not select:
        sys.exit("mutant_equivalence: FAIL no mutant select in the netlist")
    value = "%d'd0" % SELECT_WIDTH if number is None else "%d'd1 << %d" % (SELECT_WIDTH, number)
    text = text.replace(select.group(0), f"assign {select.group(1)} = {value};")
    text = re.sub(r"module signoff_select\b.*?endmodule\n?", "", text, flags=re.S)

    header = re.search(r"module mopti_pse\((.*?)\);", text, re.S)
    ports = header.group(1) + ", formal_clk, formal_tick_core, formal_tick_fabric"
    text = text.replace(header.group(0), f"module {module}({ports});\n"
                        "  input formal_clk;\n  input formal_tick_core;\n  input formal_tick_fabric;", 1)
    return text


# Macro models for the formal run
#
# A modelled macro is read from models/, without its fault injection, and
# clocked like the registers. Every word starts at 0 in both copies.
def macro_model(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\n  initial begin\n.*?\n  end\n", "\n  assign stuck = 1'b0;\n", text, flags=re.S)
    text = re.sub(r"always_ff @\(posedge (\w+)\)", r"always_ff @(posedge formal_clk) if (\1)", text)
    text = re.sub(r"module (\w+) \(", r"module \1 (\n  input  logic        formal_clk,", text, count=1)
    if "initial" in text or "$" in text:
        sys.exit(f"mutant_equivalence: FAIL cannot read model {path}")
    return text


def macro_stubs(models):
    lines = []
    ports = {
        "fakeram_256x128": "input clk, input ce_in, input we_in, input [7:0] addr_in, "
                           "input [127:0] wd_in, output [127:0] rd_out",
        "fakeram7_256x34": "input clk, input ce_in, input we_in, input [7:0] addr_in, "
                           "input [33:0] wd_in, output [33:0] rd_out",
        "fakeregfile_64x64": "input wclk, input wen_in, input [5:0] waddr_in, input [63:0] wdata_in, "
                             "input [63:0] wmask_in, input rclk, input ren_in, input [5:0] raddr_in, "
                             "output [63:0] rdata_out",
    }
    for name in MACROS:
        if name in models:
            lines.append(macro_model(models[name]))
        else:
            lines.append(f"(* blackbox *)\nmodule {name}({ports[name]});\nendmodule\n")
    return "".join(lines)


# Miter
#
# Inputs are shared, including the read data of every macro. Outputs and
# the macro pins are compared in every step; an output under a mask is
# compared only where its valid is high in the unmutated copy.
def miter_source(ports, masks):
    masked = {}
    for valid, outputs in masks:
        for name in outputs:
            masked[name] = valid
    lines = ["module miter("]
    inputs = [(name, width) for name, direction, width in ports if direction == "input"]
    outputs = [(name, width) for name, direction, width in ports if direction == "output"]
    lines.append(",\n".join(f"  input [{width - 1}:0] {esc(name)}" for name, width in inputs) + ",")
    lines.append("  output bad_port,\n  output bad_macro\n);")
    lines += boot_lines()
    for side in ("gold", "gate"):
        for name, width in outputs:
            lines.append(f"  wire [{width - 1}:0] {side}_{plain(name)};")
        connections = [f".{esc(name)}({driven(name)})" for name, _ in inputs]
        connections += [f".{esc(name)}({side}_{plain(name)})" for name, _ in outputs]
        lines.append(f"  {side} u_{side} (\n    " + ",\n    ".join(connections) + "\n  );")
    terms = {"port": [], "macro": []}
    for name, _ in outputs:
        differ = f"(gold_{plain(name)} != gate_{plain(name)})"
        if name in masked:
            differ = f"(gold_{plain(masked[name])} & {differ})"
        terms[kind(name)].append(differ)
    for name in masked:
        if name not in dict(outputs):
            sys.exit(f"mutant_equivalence: FAIL masked output {name} is not a port")
    for group, items in terms.items():
        lines.append(f"  assign bad_{group} = !booting & (" + (" |\n    ".join(items) or "1'b0") + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# One-step miter
#
# The registers are those of the unmutated copy. Both copies compute outputs
# and next state from them, so a difference that no reachable state of the
# unmutated design gives is never flagged, and a proof means the mutant
# never leaves the unmutated design's trajectory.
def step_source(ports):
    names = {name: (direction, width) for name, direction, width in ports}
    state = sorted(name[:-2] for name, (direction, _) in names.items()
                   if direction == "input" and name.endswith(".q") and name[:-2] + ".d" in names)
    inputs = [(name, width) for name, direction, width in ports
              if direction == "input" and not (name.endswith(".q") and name[:-2] in state)]
    outputs = [(name, width) for name, direction, width in ports
               if direction == "output" and not (name.endswith((".c", ".d")) and name[:-2] in state)]
    lines = ["module miter("]
    lines.append(",\n".join(f"  input [{width - 1}:0] {esc(name)}" for name, width in inputs) + ",")
    lines.append("  output bad_port,\n  output bad_macro,\n  output bad_state\n);")
    lines += boot_lines()
    for name in state:
        lines.append(f"  reg [{names[name + '.q'][1] - 1}:0] s_{plain(name)};")
    for side in ("gold", "gate"):
        for name, width in outputs:
            lines.append(f"  wire [{width - 1}:0] {side}_{plain(name)};")
        for name in state:
            lines.append(f"  wire [{names[name + '.d'][1] - 1}:0] {side}_d_{plain(name)};")
        connections = [f".{esc(name)}({driven(name)})" for name, _ in inputs]
        connections += [f".{esc(name)}({side}_{plain(name)})" for name, _ in outputs]
        connections += [f".{esc(name + '.q')}(s_{plain(name)})" for name in state]
        connections += [f".{esc(name + '.d')}({side}_d_{plain(name)})" for name in state]
        lines.append(f"  {side} u_{side} (\n    " + ",\n    ".join(connections) + "\n  );")
    lines.append("  always @(posedge formal_clk) begin")
    for name in state:
        lines.append(f"    s_{plain(name)} <= gold_d_{plain(name)};")
    lines.append("  end")
    terms = {"port": [], "macro": [], "state": []}
    for name, _ in outputs:
        terms[kind(name)].append(f"(gold_{plain(name)} != gate_{plain(name)})")
    terms["state"] = [f"(gold_d_{plain(name)} != gate_d_{plain(name)})" for name in state]

    # The shared state holds only while the mutant follows it, so a state
    # difference counts during the reset steps too
    for group, items in terms.items():
        guard = "" if group == "state" else "!booting & "
        lines.append(f"  assign bad_{group} = {guard}(" + (" |\n    ".join(items) or "1'b0") + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Both resets are held, with both clocks ticking, for the first BOOT_STEPS
# steps, and the comparison starts after them
BOOT_STEPS = 8
BOOT_FORCED = {"core_rst_n": "1'b0", "fabric_rst_n": "1'b0",
               "formal_tick_core": "1'b1", "formal_tick_fabric": "1'b1"}


def boot_lines():
    return ["  reg [3:0] boot = 4'd0;",
            "  wire booting = (boot != 4'd%d);" % BOOT_STEPS,
            "  always @(posedge formal_clk) if (booting) boot <= boot + 4'd1;"]


# Functional mode only: scan and test mode stay off
FUNCTIONAL = {"scan_en": "1'b0", "test_mode": "1'b0"}

# Payload ports and the valid under which each one is defined
PAYLOADS = {
    "axi_awvalid": ("axi_awid", "axi_awaddr", "axi_awlen", "axi_awsize", "axi_awburst"),
    "axi_wvalid": ("axi_wdata", "axi_wstrb", "axi_wlast"),
    "axi_arvalid": ("axi_arid", "axi_araddr", "axi_arlen", "axi_arsize", "axi_arburst"),
    "cpl_valid": ("cpl_data",),
    "sd_valid": ("sd_asid", "sd_page", "sd_size"),
    "fk_valid": ("fk_asid", "fk_page", "fk_size"),
}


def driven(name):
    if name in FUNCTIONAL:
        return FUNCTIONAL[name]
    if name in BOOT_FORCED:
        return f"(booting ? {BOOT_FORCED[name]} : {esc(name)})"
    return esc(name)


def kind(name):
    return "macro" if ".u_macro." in name else "port"


def esc(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def plain(name):
    return re.sub(r"\W", "_", name)


def parse_mask(text):
    valid, outputs = text.split("=", 1)
    return valid, outputs.split(",")


# ABC results
def abc_verdict(log, outputs):
    with open(log) as handle:
        text = handle.read()
    if re.search(r"Property proved|Networks are equivalent", text):
        return "equivalent"
    frame = re.search(r"Output (\d+) of miter \S+ was asserted in frame (\d+)", text)
    if frame:
        return f"counterexample at step {frame.group(2)}, {outputs.get(int(frame.group(1)), '?')} differs"
    if re.search(r"Networks are NOT EQUIVALENT|is SAT|Counter-example|asserted in frame|failed in frame", text, re.I):
        return "counterexample"
    bounded = re.search(r"No output asserted in (\d+) frames", text)
    if bounded:
        return f"no difference in {bounded.group(1)} steps"
    return "undecided"


def main():
    parser = argparse.ArgumentParser(description="prove a sign-off mutant equal to the RTL at the ports")
    parser.add_argument("--mutants", default="build/signoff/mopti_pse/mutants",
                        help="sign-off mutants folder holding mutated.v")
    parser.add_argument("--mutant", type=int, required=True)
    parser.add_argument("--mask", action="append", default=[],
                        help="VALID=OUT,OUT: compare the outputs only while VALID is high")
    parser.add_argument("--method", choices=("pair", "step"), default="pair",
                        help="pair: two copies from one start; step: the mutant's next state "
                             "from every state of the unmutated design")
    parser.add_argument("--mask-payloads", action="store_true",
                        help="compare every payload port only while its valid is high")
    parser.add_argument("--model", action="append", default=[], choices=MACROS,
                        help="model this macro from models/ instead of leaving it a black box")
    parser.add_argument("--models", default="models", help="folder of the macro models")
    parser.add_argument("--depth", type=int, default=20, help="steps of the bounded check")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each engine")
    parser.add_argument("--work", default="build/mutant_proofs")
    parser.add_argument("--label", default=None)
    args = parser.parse_args()

    label = args.label or f"m{args.mutant}"
    if args.method == "step" and (args.mask or args.mask_payloads):
        print("mutant_equivalence: FAIL masks need the pair method")
        return 1
    work = os.path.abspath(os.path.join(args.work, label))
    os.makedirs(work, exist_ok=True)
    masks = [parse_mask(text) for text in args.mask]
    if args.mask_payloads:
        masks += [(valid, list(outputs)) for valid, outputs in PAYLOADS.items()]
    netlist = os.path.join(args.mutants, "mutated.v")
    if not os.path.isfile(netlist):
        print(f"mutant_equivalence: FAIL no netlist {netlist}")
        return 1
    with open(netlist) as handle:
        text = handle.read()

    # Copies and macro boxes
    with open(os.path.join(work, "gold.v"), "w") as out:
        out.write(formal_netlist(text, "gold", None, args.model))
    with open(os.path.join(work, "gate.v"), "w") as out:
        out.write(formal_netlist(text, "gate", args.mutant, args.model))
    models = {name: os.path.join(args.models, name + ".sv") for name in args.model}
    with open(os.path.join(work, "macros.v"), "w") as out:
        out.write(macro_stubs(models))

    # Macros out to ports
    with open(os.path.join(work, "copies.ys"), "w") as out:
        out.write("read_verilog -sv macros.v\nread_verilog -sv gold.v gate.v\n"
                  "hierarchy -check\nproc\nflatten\nopt_clean\nmemory_map\nopt_clean\n"
                  + "".join(f"expose -evert */t:{name}\n" for name in MACROS if name not in args.model)
                  + ("dffunmap\nexpose -evert-dff */t:$dff\nopt_clean\n" if args.method == "step" else "opt -fast\n")
                  + "write_rtlil copies.il\nwrite_json ports.json\n")
    code, _ = run_in(work, ["yosys", "-q", "-l", "copies.log", "copies.ys"], args.timeout)
    if code != 0:
        print(f"mutant_equivalence: FAIL {label} yosys could not build the copies")
        return 1
    with open(os.path.join(work, "ports.json")) as handle:
        design = json.load(handle)
    ports = {}
    for side in ("gold", "gate"):
        ports[side] = [(name, port["direction"], len(port["bits"]))
                       for name, port in design["modules"][side]["ports"].items()]
    if sorted(ports["gold"]) != sorted(ports["gate"]):
        print(f"mutant_equivalence: FAIL {label} the copies have different ports")
        return 1
    boxes = [name for name in design["modules"]["gold"]["cells"]
             if design["modules"]["gold"]["cells"][name]["type"] in MACROS]
    if boxes:
        print(f"mutant_equivalence: FAIL {label} macros left inside the copy: {boxes[:3]}")
        return 1
    with open(os.path.join(work, "miter.v"), "w") as out:
        out.write(step_source(ports["gold"]) if args.method == "step" else miter_source(ports["gold"], masks))

    # Miter to AIGER, every register at 0 in both copies
    with open(os.path.join(work, "miter.ys"), "w") as out:
        out.write("read_rtlil copies.il\nread_verilog -sv miter.v\nhierarchy -top miter\nproc\nflatten\n"
                  "setundef -undriven -anyseq\nopt -fast\n"
                  "memory_map\nopt_clean\ntechmap\nopt -fast\nsetundef -init -zero\n"
                  "dffunmap\naigmap\nopt_clean\nstat\n"
                  "write_aiger -zinit -map miter.map miter.aig\n")
    code, seconds = run_in(work, ["yosys", "-q", "-l", "miter.log", "miter.ys"], args.timeout)
    if code != 0:
        print(f"mutant_equivalence: FAIL {label} yosys could not build the miter")
        return 1

    outputs = {}
    with open(os.path.join(work, "miter.map")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "output":
                outputs[int(fields[1])] = fields[3].replace("bad_", "") + (" pins" if "macro" in fields[3] else "")

    # Merge the equal signals of the two copies, then a bounded check and
    # property-directed reachability on what is left
    results = []
    code, seconds = run_in(work, ["yosys-abc", "-c", "read_aiger miter.aig; strash; print_stats; &get; "
                                  "&scorr; &put; print_stats; write_aiger reduced.aig"],
                           args.timeout, os.path.join(work, "scorr.log"))
    reduced = "reduced.aig" if code == 0 and os.path.exists(os.path.join(work, "reduced.aig")) else "miter.aig"
    results.append(("scorr", "merged" if reduced == "reduced.aig" else f"not merged (exit {code})", seconds))
    engines = (
        ("bmc", f"read_aiger {reduced}; strash; bmc3 -F {args.depth} -T {args.timeout}"),
        ("pdr", f"read_aiger {reduced}; strash; orpos; pdr -T {args.timeout}"),
    )
    for name, script in engines:
        log = os.path.join(work, f"{name}.log")
        code, seconds = run_in(work, ["yosys-abc", "-c", script], args.timeout + 60, log)
        verdict = abc_verdict(log, outputs) if code == 0 else ("undecided (time-out)" if code == "timeout"
                                                               else f"undecided (exit {code})")
        results.append((name, verdict, seconds))
        if verdict.startswith("counterexample"):
            break

    # Only a port difference is a counterexample to equivalence at the ports
    if any(v.startswith("counterexample") and v.endswith("port differs") for _, v, _ in results):
        final = "NOT EQUIVALENT"
    elif any(n == "pdr" and v == "equivalent" for n, v, _ in results):
        final = "EQUIVALENT"
    else:
        final = "NOT PROVED"
    summary = os.path.join(os.path.abspath(args.work), "results.csv")
    new = not os.path.exists(summary)
    with open(summary, "a", newline="") as out:
        writer = csv.writer(out)
        if new:
            writer.writerow(["label", "mutants", "mutant", "masks", "engine", "verdict", "seconds", "final"])
        for name, verdict, seconds in results:
            writer.writerow([label, os.path.abspath(args.mutants), args.mutant,
                             ";".join(args.mask + (["payloads"] if args.mask_payloads else [])),
                             name, verdict, f"{seconds:.1f}", final])
    for name, verdict, seconds in results:
        print(f"{label} {name}: {verdict} ({seconds:.0f} s)")
    print(f"mutant_equivalence: {final} {label}")
    return 0 if final == "EQUIVALENT" else 1


def run_in(work, command, timeout, log=None):
    start = time.time()
    with open(log or os.devnull, "w") as out:
        try:
            code = subprocess.run(command, cwd=work, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return code, time.time() - start


if __name__ == "__main__":
    sys.exit(main())
