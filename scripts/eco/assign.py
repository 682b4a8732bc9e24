#!/usr/bin/env python3
"""Free spares for the cells of a mapped cone, and the connections that the change makes.

Cells are taken in order from the leaves. Each goes to the free spare of its cell type with the least wire (the
sum of distances) to its inputs and the changed register, then, for a few rounds, to its inputs and loads. A
cluster that no other cell of the cone uses costs a little more, since its tie net is routed again.
Leaves are nets of the release database, found by register and pin or by port; new nets take the prefix.
"""
import argparse
import math
import re
import sys


def fail(message):
    sys.exit(f"eco assign: {message}")


STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)", re.S)
OUTPUTS = {"Y"}


# wire to the given places, and the toll for a cluster of its own
NEW_CLUSTER_UM = 5.0


def cost(spare, points, used):
    wire = sum(abs(spare[2] - x) + abs(spare[3] - y) for x, y in points)
    cluster = spare[0].split("_")[1]
    return wire + (0.0 if any(other[0].split("_")[1] == cluster for other in used.values()) else NEW_CLUSTER_UM)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mapped", required=True)
    parser.add_argument("--leaves", required=True)
    parser.add_argument("--survey", required=True)
    parser.add_argument("--prefix", required=True, help="prefix of the new nets")
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    leaves, loads = {}, []
    for line in open(args.leaves):
        if line.startswith("#") or not line.strip():
            continue
        net, kind, name, pin = line.rstrip("\n").split("\t")
        if kind == "load":
            loads.append((net, name, pin))
        else:
            leaves[net] = (kind, name, pin)
    places, spares = {}, []
    for line in open(args.survey):
        if line.startswith("#") or not line.strip():
            continue
        kind, name, master, x, y, state = line.rstrip("\n").split("\t")
        if kind == "spare":
            if state == "free":
                spares.append([name, master, float(x), float(y)])
        else:
            places[(name, state if kind == "register" else "")] = (float(x), float(y))
    if not loads:
        fail(f"{args.leaves} names no changed register")

    text = open(args.mapped).read()
    cells = []
    for match in STATEMENT.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(CONNECTION.findall(body))
        outputs = [pin for pin in pins if pin in OUTPUTS]
        if len(outputs) != 1:
            fail(f"{name} ({master}) has {len(outputs)} outputs")
        cells.append((name, master, pins))
    if re.search(r"^\s*assign\b", text, re.M):
        fail(f"{args.mapped} holds assigns; every connection must go through a cell")

    position = {}
    for net, (kind, name, pin) in leaves.items():
        key = (name, pin) if kind == "register" else (name, "")
        if key not in places:
            fail(f"no place for leaf {net} ({name} {pin})")
        position[net] = places[key]
    sinks = [places[(name, pin)] for _, name, pin in loads]
    end = (sum(x for x, _ in sinks) / len(sinks), sum(y for _, y in sinks) / len(sinks))

    plan, used, remaining = [], {}, list(cells)
    new_nets = {}
    while remaining:
        ready = [cell for cell in remaining
                 if all(net in position for pin, net in cell[2].items() if pin not in OUTPUTS)]
        if not ready:
            fail("the mapped cone has a loop or an undriven net")
        for name, master, pins in ready:
            points = [position[net] for pin, net in pins.items() if pin not in OUTPUTS] + [end]
            choices = [spare for spare in spares if spare[1] == master]
            if not choices:
                fail(f"no free spare {master} for {name}")
            spare = min(choices, key=lambda item: (cost(item, points, used), item[0]))
            spares.remove(spare)
            used[name] = spare
            output = pins["Y"]
            position[output] = (spare[2], spare[3])
            remaining.remove((name, master, pins))

    # a few rounds in which each cell moves to the free spare of least wire to its inputs and loads
    for _ in range(3):
        for name, master, pins in cells:
            output = pins["Y"]
            points = [position[net] for pin, net in pins.items() if pin not in OUTPUTS]
            points += [position[other[2]["Y"]] for other in cells
                       if output in [net for pin, net in other[2].items() if pin not in OUTPUTS]]
            points += sinks if output in {net for net, _, _ in loads} else []
            spares.append(used.pop(name))
            choices = [spare for spare in spares if spare[1] == master]
            spare = min(choices, key=lambda item: (cost(item, points, used), item[0]))
            spares.remove(spare)
            used[name] = spare
            position[output] = (spare[2], spare[3])

    def target_net(net):
        if net in leaves:
            kind, name, pin = leaves[net]
            return f"{kind}\t{name}\t{pin}"
        if net not in new_nets:
            new_nets[net] = f"{args.prefix}{len(new_nets)}"
        return f"new\t{new_nets[net]}\t-"

    load_nets = {net for net, _, _ in loads}
    for name, master, pins in cells:
        spare = used[name]
        for pin, net in sorted(pins.items()):
            if pin in OUTPUTS and net in load_nets:
                continue
            plan.append(f"{spare[0]}\t{pin}\t{target_net(net)}")
    for net, name, pin in loads:
        drivers = [cell for cell in cells if cell[2].get("Y") == net]
        if len(drivers) != 1:
            fail(f"{net} has {len(drivers)} drivers in the mapped cone")
        new = target_net(f"load:{net}")
        plan.append(f"{used[drivers[0][0]][0]}\tY\t{new}")
        plan.append(f"{name}\t{pin}\t{new}")

    with open(args.plan, "w") as handle:
        handle.write("# instance\tpin\tnet kind\tnet, or register or port\tpin of the register\n")
        handle.write("".join(line + "\n" for line in plan))
        handle.write("# spares used: instance\tcell\tx_um\ty_um\tcone cell\n")
        for name, master, _ in cells:
            spare = used[name]
            handle.write(f"#used\t{spare[0]}\t{master}\t{spare[2]:.3f}\t{spare[3]:.3f}\t{name}\n")
    clusters = sorted({used[name][0].split("_")[1] for name, _, _ in cells})
    print(f"eco assign: {len(cells)} spares in clusters {' '.join(clusters)}, {len(new_nets)} new nets")


if __name__ == "__main__":
    main()
