#!/usr/bin/env python3
"""The routed wiring of a change's nets spliced into the patched DEF.

The patched DEF holds the release's wiring of every net that the change leaves alone, and the changed nets
without wires. The session that routed the changed nets held all the others as special nets, so only the
changed nets' entries are taken from it; its components, and any via it adds, must agree with the patched DEF.
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"eco splice: {message}")


def section(lines, name):
    start = [index for index, line in enumerate(lines) if re.match(rf"^{name}\s+\d+\s*;", line)]
    end = [index for index, line in enumerate(lines) if line.strip() == f"END {name}"]
    if len(start) != 1 or len(end) != 1 or end[0] < start[0]:
        fail(f"no single {name} section")
    return start[0], end[0]


def entries(lines, start, end):
    found, order, current = {}, [], None
    for index in range(start + 1, end):
        match = re.match(r"^\s*-\s+(\S+)", lines[index])
        if match:
            if current is not None:
                fail(f"entry {current} does not end before line {index + 1}")
            current, first = match.group(1), index
        if current is not None and lines[index].rstrip().endswith(";"):
            found[current] = (first, index + 1)
            order.append(current)
            current = None
    if current is not None:
        fail(f"entry {current} does not end")
    return found, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True, help="the changed nets, one a line, first field")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    changed = [line.split("\t")[0].strip() for line in open(args.changed) if line.strip()]
    if not changed:
        fail(f"{args.changed} lists no net")

    for name in ("COMPONENTS", "PINS"):
        a, b = section(patched, name), section(routed, name)
        if patched[a[0]:a[1] + 1] != routed[b[0]:b[1] + 1]:
            fail(f"the {name} sections of the two DEFs differ")

    patched_vias = section(patched, "VIAS")
    routed_vias = section(routed, "VIAS")
    known, _ = entries(patched, *patched_vias)
    added, added_order = entries(routed, *routed_vias)
    new_vias = [name for name in added_order if name not in known]
    for name in added_order:
        if name in known and patched[slice(*known[name])] != routed[slice(*added[name])]:
            fail(f"via {name} differs between the two DEFs")

    patched_nets, patched_order = entries(patched, *section(patched, "NETS"))
    routed_nets, _ = entries(routed, *section(routed, "NETS"))
    for name in changed:
        if name not in patched_nets:
            fail(f"changed net {name} is not in {args.patched}")
        if name not in routed_nets:
            fail(f"changed net {name} is not among the routed DEF's nets")
    held = [name for name in routed_nets if name not in changed]
    wired = [name for name in held if any("ROUTED" in line for line in routed[slice(*routed_nets[name])])]
    if wired:
        fail(f"nets routed in the session that the change does not name: {' '.join(wired[:10])}")

    replace = {patched_nets[name][0]: (patched_nets[name][1], routed[slice(*routed_nets[name])]) for name in changed}
    out, index = [], 0
    while index < len(patched):
        if index in replace:
            end, text = replace[index]
            out += text
            index = end
            continue
        out.append(patched[index])
        index += 1

    if new_vias:
        start, end = section(out, "VIAS")
        count = int(re.match(r"^VIAS\s+(\d+)", out[start]).group(1))
        text = [line for name in new_vias for line in routed[slice(*added[name])]]
        out = out[:start] + [f"VIAS {count + len(new_vias)} ;\n"] + out[start + 1:end] + text + out[end:]
    open(args.out, "w").write("".join(out))
    print(f"eco splice: {len(changed)} nets spliced, {len(new_vias)} vias added, {len(patched_order) - len(changed)} nets as released")


if __name__ == "__main__":
    main()
