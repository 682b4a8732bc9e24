#!/usr/bin/env python3
"""The next-state cones of a change's registers, taken from the patched copy's synthesized netlist.

Each cone is traced from a register's data pin back to register outputs and ports, its leaves. The cone is
written as a Verilog module of assigns, each cell's function taken from the Liberty files, with one input per
leaf and one output per register; the leaves are listed with the register and pin, or the port, that drives
them, so that they can be found again by name in the release database.
"""
import argparse
import gzip
import re
import sys


def fail(message):
    sys.exit(f"eco cone: {message}")


def read_libraries(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell, pin = match.group(1), None
                    cells[cell] = {"pins": {}, "functions": {}, "sequential": False}
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin:
                    cells[cell]["pins"][pin] = match.group(1)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    cells[cell]["functions"][pin] = match.group(1)
                if re.match(r"\s*(ff|latch)\s*\(", line):
                    cells[cell]["sequential"] = True
    return cells


STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)", re.S)


def read_netlist(path, cells):
    text = open(path).read()
    header = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", text, re.M):
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{match.group(4)}[{bit}]")
        else:
            inputs.add(match.group(4))
    instances, drivers = {}, {}
    for match in STATEMENT.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        if master not in cells:
            fail(f"{path}: no cell {master} in the libraries")
        name = name.lstrip("\\")
        pins = {pin: net.lstrip("\\").strip() for pin, net in CONNECTION.findall(body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if cells[master]["pins"].get(pin) == "output" and net and not net.startswith("{"):
                if net in drivers:
                    fail(f"{path}: {net} has two drivers")
                drivers[net] = (name, pin)
    return header.group(1), inputs, instances, drivers


def verilog_function(function, pins):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\(\s*([A-Za-z_]\w*)\s*\)'", r"~\1", expression)
    expression = re.sub(r"([A-Za-z_]\w*)'", r"~\1", expression)
    return re.sub(r"[A-Za-z_]\w*", lambda match: pins[match.group(0)] if match.group(0) in pins else
                  fail(f"function {function} names {match.group(0)}, which the cell has not"), expression)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--registers", required=True, help="list of the changed registers, one a line")
    parser.add_argument("--module", default="eco_cone")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--leaves", required=True)
    args = parser.parse_args()

    cells = read_libraries(args.lib)
    top, inputs, instances, drivers = read_netlist(args.netlist, cells)
    names = [line.strip() for line in open(args.registers) if line.strip()]
    if not names:
        fail(f"{args.registers} names no register")

    targets = []
    for name in names:
        found = [instance for instance in instances
                 if re.sub(r"\$_[A-Z0-9_]+_$", "", instance) == name and cells[instances[instance][0]]["sequential"]]
        if len(found) != 1:
            fail(f"{len(found)} registers named {name} in {args.netlist}")
        master, pins = instances[found[0]]
        if "D" not in pins:
            fail(f"register {found[0]} ({master}) has no data pin D")
        targets.append((found[0], pins["D"]))

    # back from each data pin to register outputs and ports
    leaves, gates, order = {}, {}, []
    def visit(net):
        if net in leaves or net in gates:
            return
        if net in inputs:
            leaves[net] = ("port", net, "")
            return
        if net not in drivers:
            fail(f"{net} in the cone has no driver")
        instance, pin = drivers[net]
        master, pins = instances[instance]
        if cells[master]["sequential"]:
            leaves[net] = ("register", instance, pin)
            return
        gates[net] = None
        function = cells[master]["functions"].get(pin)
        if function is None:
            fail(f"{instance} ({master}) has no function at {pin}")
        for other, other_net in pins.items():
            if cells[master]["pins"].get(other) == "input":
                visit(other_net)
        gates[net] = (instance, master, verilog_function(function, {other: f"\\{value} " for other, value in pins.items()}))
        order.append(net)
    for _, net in targets:
        visit(net)

    ports = [f"\\{net} " for net in sorted(leaves)] + [f"\\eco_d_{index} " for index in range(len(targets))]
    lines = [f"module {args.module} ({', '.join(ports)});"]
    lines += [f"  input \\{net} ;" for net in sorted(leaves)]
    lines += [f"  output \\eco_d_{index} ;" for index in range(len(targets))]
    lines += [f"  wire \\{net} ;" for net in order]
    for net in order:
        instance, master, expression = gates[net]
        lines.append(f"  // {instance} {master}")
        lines.append(f"  assign \\{net}  = {expression};")
    for index, (_, net) in enumerate(targets):
        lines.append(f"  assign \\eco_d_{index}  = \\{net} ;")
    lines.append("endmodule")
    open(args.verilog, "w").write("\n".join(lines) + "\n")

    with open(args.leaves, "w") as handle:
        handle.write("# input\tkind\tinstance or port\tpin\n")
        for net in sorted(leaves):
            kind, name, pin = leaves[net]
            handle.write(f"{net}\t{kind}\t{name}\t{pin}\n")
        for index, (instance, net) in enumerate(targets):
            handle.write(f"eco_d_{index}\tload\t{instance}\tD\n")
    print(f"eco cone: {len(order)} cells from {len(leaves)} leaves to {len(targets)} registers of {top}")


if __name__ == "__main__":
    main()
