"""Nets that must cross each macro column of a placed level, against the column's horizontal tracks, and the
overflow of a global route summed by region.

    python3 scripts/cut_lines.py DEF PLATFORM_DIR [--congestion REPORT] [--blocks LEF ...] [--logic-x X] [--out FILE]

A column is a set of macros whose x ranges overlap. A net must cross a column when it has a terminal west of the
column and one east of it; macros block M1 to M4 here, so it crosses on M2 or M4 through the free height of the
column (the core height less its macros). Cells count at their centres, macro pins at the macro's pin edge, and
ports at their places. On a floorplan before placement (--logic-x), a cell of a group stands at the middle of its
region and every other cell at x = X, the middle of the logic region. Tracks are the free height times the horizontal tracks of M2 (six free of seven a row) and
M4 (0.048 um), less the router's layer adjustment.
"""

import argparse
import collections
import glob
import os
import re
import sys

M2_TRACKS_PER_UM = 6 / 0.27
M4_TRACKS_PER_UM = 1 / 0.048
SUPPLIES = {"VDD", "VSS"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, logic_x=None):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"cut lines: {path} has no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
        elif entry.strip() and logic_x is not None and re.match(r"\s*-\s+\S+\s+\S+\s*$", entry):
            name, master = entry.split()[1:3]
            components[name.replace("\\", "")] = (master, None, None, None)
        elif entry.strip():
            name = entry.split()[1] if len(entry.split()) > 1 else entry.strip()
            raise SystemExit(f"cut lines: {path}: component {name} is not placed")
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            pins[match.group(1).replace("\\", "")] = (float(match.group(2)) / units, float(match.group(3)) / units)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"cut lines: {path} has no NETS section")
    for entry in section.group(1).split(";"):
        entry = entry.split("+ ROUTED")[0].split("+ USE")[0]
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
        nets[match.group(1).replace("\\", "")] = [(a.replace("\\", ""), b) for a, b in terminals]
    if logic_x is not None:
        regions = {}
        section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
        for name, x0, y0, x1, y1 in re.findall(r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                               section.group(1) if section else ""):
            regions[name] = ((float(x0) + float(x1)) / 2 / units, (float(y0) + float(y1)) / 2 / units)
        section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.S | re.M)
        for entry in (section.group(1).split(";") if section else []):
            words = entry.split()
            if len(words) < 2:
                continue
            region = re.search(r"\+\s*REGION\s+(\S+)", entry)
            where = regions.get(region.group(1) if region else words[1])
            if where is None:
                raise SystemExit(f"cut lines: {path}: group {words[1]} has no region")
            for member in words[2:]:
                if member.startswith("+"):
                    break
                member = member.replace("\\", "")
                if member in components and components[member][1] is None:
                    components[member] = (components[member][0], where[0], where[1], "N")
        for name, (master, x, y, orient) in list(components.items()):
            if x is None:
                components[name] = (master, logic_x, 0.0, "N")
    return die, components, pins, nets


def columns_of(macros):
    """Macros grouped by overlapping x ranges, west to east: [x_low, x_high, [(y_low, y_high, name)]]."""
    columns = []
    for name, (x_low, y_low, x_high, y_high) in sorted(macros.items(), key=lambda item: item[1][0]):
        if columns and x_low < columns[-1][1] - 1e-6:
            columns[-1][1] = max(columns[-1][1], x_high)
            columns[-1][2].append((y_low, y_high, name))
        else:
            columns.append([x_low, x_high, [(y_low, y_high, name)]])
    return columns


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("platform")
    parser.add_argument("--blocks", nargs="*", default=[], help="LEF files of hardened blocks")
    parser.add_argument("--congestion", help="congestion report of a global route")
    parser.add_argument("--adjustment", type=float, default=0.25)
    parser.add_argument("--north-strip", type=float, default=0.0, help="height of a strip along the north edge (um)")
    parser.add_argument("--south-strip", type=float, default=0.0, help="height of a strip along the south edge (um)")
    parser.add_argument("--logic-x", type=float, help="on a floorplan before placement, the x of every cell outside a group (um)")
    parser.add_argument("--out")
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(args.platform, "lef", "*.lef")) + args.blocks
    sizes = lef_sizes(lefs)
    die, components, pins, nets = read_def(args.def_file, args.logic_x)
    x_min, y_min, x_max, y_max = die
    height = y_max - y_min

    macros = {}
    for name, (master, x, y, orient) in components.items():
        if master.startswith("fakeram") or master == "nac_slice":
            if master not in sizes:
                raise SystemExit(f"cut lines: no LEF size for {master}")
            width, tall = sizes[master]
            macros[name] = (x, y, x + width, y + tall)
    if not macros:
        raise SystemExit("cut lines: no macro in the DEF")
    columns = columns_of(macros)

    def position(name, pin):
        if name == "PIN":
            return pins.get(pin, (None, None))[0]
        if name not in components:
            return None
        master, x, y, orient = components[name]
        if name in macros:
            if master == "nac_slice":
                return None
            # SRAM pins stand on the west edge in R0 (N) and on the east edge mirrored (MY, FN)
            return macros[name][2] if orient in ("FN", "MY") else x
        width = sizes.get(master, (0.0, 0.0))[0]
        return x + width / 2

    def region(x):
        if x < columns[0][0]:
            return "west of column 1"
        for index, (low, high, _) in enumerate(columns):
            if low <= x <= high:
                return f"column {index + 1}"
            if index + 1 < len(columns) and high < x < columns[index + 1][0]:
                return f"between columns {index + 1} and {index + 2}"
        return f"east of column {len(columns)}"

    crossing = [collections.Counter() for _ in columns]
    counts = [0] * len(columns)
    for net, terminals in nets.items():
        if net in SUPPLIES:
            continue
        xs = [x for x in (position(name, pin) for name, pin in terminals) if x is not None]
        if len(xs) < 2:
            continue
        west, east = min(xs), max(xs)
        for index, (low, high, _) in enumerate(columns):
            if west < low and east > high:
                counts[index] += 1
                crossing[index][(region(west), region(east))] += 1

    lines = []
    per_um = (M2_TRACKS_PER_UM + M4_TRACKS_PER_UM) * (1 - args.adjustment)
    lines.append(f"def {args.def_file}")
    lines.append(f"tracks per um of free height: {per_um:.2f} (M2 and M4, less an adjustment of {args.adjustment})")
    lines.append("column  x_low   x_high  macros  free_um  tracks  nets  share")
    for index, (low, high, stack) in enumerate(columns):
        free = height - sum(top - bottom for bottom, top, _ in stack)
        tracks = free * per_um
        lines.append(f"{index + 1:<6}  {low:6.2f}  {high:6.2f}  {len(stack):<6}  {free:7.2f}  {tracks:6.0f}  {counts[index]:4d}  "
                     f"{100 * counts[index] / tracks:4.0f}%")
    for index, counter in enumerate(crossing):
        lines.append(f"column {index + 1}: nets by the regions of their west and east ends")
        for (west, east), count in counter.most_common(8):
            lines.append(f"  {count:4d}  {west} -> {east}")

    if args.congestion:
        overflow = collections.Counter()
        total = 0
        try:
            text = open(args.congestion).read()
        except OSError as error:
            raise SystemExit(f"cut lines: cannot read {args.congestion}: {error}")
        entries = re.findall(r"violation type: (\w+) congestion\s+srcs:[^\n]*\s+comment: capacity:\d+ usage:\d+ congestion:(\d+)\s+"
                             r"bbox = \(\s*([\d.]+),\s*([\d.]+)\)\s*-\s*\(\s*([\d.]+),\s*([\d.]+)\)", text)
        if text.count("violation type") != len(entries):
            raise SystemExit(f"cut lines: {args.congestion}: {text.count('violation type')} entries, {len(entries)} read")
        for kind, amount, x1, y1, x2, y2 in entries:
            x = (float(x1) + float(x2)) / 2
            y = (float(y1) + float(y2)) / 2
            place = region(x)
            if y > y_max - args.north_strip:
                place = "north strip"
            elif y < y_min + args.south_strip:
                place = "south strip"
            elif place.startswith("column"):
                stack = columns[int(place.split()[1]) - 1][2]
                below = [top for bottom, top, _ in stack if top <= y]
                above = [bottom for bottom, top, _ in stack if bottom >= y]
                inside = [name for bottom, top, name in stack if bottom < y < top]
                if inside:
                    place += " over a macro"
                elif not below:
                    place += " south strip"
                elif not above:
                    place += " north strip"
                else:
                    place += " band"
            overflow[(place, kind)] += int(amount)
            total += int(amount)
        lines.append(f"overflow {total} in {args.congestion}, by region and direction")
        for (place, kind), amount in sorted(overflow.items(), key=lambda item: -item[1]):
            lines.append(f"  {amount:5d}  {kind:10s}  {place}")

    output = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(output)
    sys.stdout.write(output)


if __name__ == "__main__":
    main()
