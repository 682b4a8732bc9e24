#!/usr/bin/env python3
"""The mapped cone against the cone taken from the patched netlist, over every input pattern.

Each signal is held as one integer whose bit k is its value under pattern k, so all patterns are evaluated at
once, and masked after each complement; cells take their functions from the Liberty files. A cone of more than 24 inputs is refused.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from cone import read_libraries, CONNECTION, STATEMENT  # noqa: E402

MAX_INPUTS = 24


def fail(message):
    sys.exit(f"eco cone check: {message}")


def python_expression(expression):
    return re.sub(r"\\(\S+)\s", lambda match: f" value[{match.group(1)!r}] ", expression)


def liberty_expression(function, pins):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"([A-Za-z_]\w*)'", r"(~\1)", expression)
    return re.sub(r"[A-Za-z_]\w*", lambda match: f"value[{pins[match.group(0)]!r}]", expression)


def ports(text, path):
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail(f"no module in {path}")
    inputs = [name.lstrip("\\").strip() for name in re.findall(r"^\s*input\s+(\\\S+\s|\w+)\s*;", text, re.M)]
    outputs = [name.lstrip("\\").strip() for name in re.findall(r"^\s*output\s+(\\\S+\s|\w+)\s*;", text, re.M)]
    return inputs, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cone", required=True)
    parser.add_argument("--mapped", required=True)
    parser.add_argument("--lib", action="append", default=[])
    args = parser.parse_args()

    cone = open(args.cone).read()
    mapped = open(args.mapped).read()
    inputs, outputs = ports(cone, args.cone)
    mapped_inputs, mapped_outputs = ports(mapped, args.mapped)
    if sorted(inputs) != sorted(mapped_inputs) or sorted(outputs) != sorted(mapped_outputs):
        fail("the two cones have different ports")
    if len(inputs) > MAX_INPUTS:
        fail(f"{len(inputs)} inputs, more than {MAX_INPUTS}")
    patterns = 1 << len(inputs)
    full = (1 << patterns) - 1

    def start():
        value = {}
        for index, name in enumerate(sorted(inputs)):
            block = (1 << (1 << index)) - 1
            word = 0
            for offset in range(0, patterns, 2 << index):
                word |= block << (offset + (1 << index))
            value[name] = word
        return value

    reference = start()
    assigns = re.findall(r"^\s*assign\s+\\(\S+)\s+=\s*(.*?);\s*$", cone, re.M)
    if not assigns:
        fail(f"no assign in {args.cone}")
    for net, expression in assigns:
        reference[net] = eval(python_expression(expression), {"value": reference}) & full

    cells = read_libraries(args.lib)
    value = start()
    pending = []
    for master, name, body in STATEMENT.findall(mapped):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in cells:
            fail(f"no cell {master} in the libraries")
        pins = {pin: net.lstrip("\\").strip() for pin, net in CONNECTION.findall(body)}
        pending.append((name, master, pins))
    while pending:
        ready = [cell for cell in pending if all(net in value for pin, net in cell[2].items()
                                                  if cells[cell[1]]["pins"].get(pin) == "input")]
        if not ready:
            fail(f"{args.mapped} has a loop or an undriven net")
        for name, master, pins in ready:
            for pin, net in pins.items():
                if cells[master]["pins"].get(pin) == "output":
                    function = cells[master]["functions"].get(pin)
                    if function is None:
                        fail(f"{name} ({master}) has no function at {pin}")
                    value[net] = eval(liberty_expression(function, pins), {"value": value}) & full
            pending.remove((name, master, pins))

    for name in outputs:
        if name not in value:
            fail(f"{args.mapped} does not drive {name}")
        difference = (value[name] ^ reference[name]) & full
        if difference:
            pattern = (difference & -difference).bit_length() - 1
            setting = " ".join(f"{net}={(pattern >> index) & 1}" for index, net in enumerate(sorted(inputs)))
            fail(f"{name} differs, first under {setting}")
    print(f"eco cone check: {len(outputs)} outputs equal over all {patterns} patterns of {len(inputs)} inputs")


if __name__ == "__main__":
    main()
