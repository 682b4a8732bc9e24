import argparse
import bisect
import datetime
import hashlib
import os
import re
import sys
from pathlib import Path

TITLES = {
    "descriptor": "descriptor",
    "result": "result",
    "event_credit": "event and credit",
    "tick": "tick",
    "command_response": "command and response",
    "scan": "scan",
}
SLACK_SESSIONS = [("func", "ss"), ("func", "ff"), ("shift", "ss"), ("shift", "ff")]
CLOCK_CORNERS = ["ss", "tt", "ff"]

NUMBER = r"-?\d+(?:\.\d+)?"
SPREAD = rf"(\d+) earliest ({NUMBER}) mean ({NUMBER}) latest ({NUMBER})"
LINES = {
    "mode": re.compile(r"mode (func|shift)$"),
    "corner": re.compile(r"corner (ss|tt|ff)$"),
    "period": re.compile(rf"period ({NUMBER})$"),
    "group": re.compile(r"group (\w+) (in|out) (\S.*)$"),
    "slack": re.compile(rf"slack (\w+) (in|out) (u_slice\d) (setup|hold) ({NUMBER}) pins (\d+) from (\S+) to (\S+)$"),
    "cells": re.compile(r"clock_cells (u_slice\d) (\d+) (\S.*)$"),
    "top": re.compile(rf"(derated|nominal) top registers {SPREAD}$"),
    "pin": re.compile(rf"(derated|nominal) clock_pin (u_slice\d) early ({NUMBER}) late ({NUMBER}) slew ({NUMBER})$"),
    "spread": re.compile(rf"(derated|nominal) (registers|insertion) (u_slice\d) {SPREAD}$"),
    "result": re.compile(r"result (\w+)$"),
}
PLACEMENT = re.compile(
    rf"slice (u_slice\d) master (\S+) origin ({NUMBER}) ({NUMBER}) orient (\w+) status \w+ "
    rf"box {NUMBER} {NUMBER} {NUMBER} {NUMBER} clock_pin ({NUMBER}) ({NUMBER})$"
)


class Unreadable(Exception):
    pass


def spread(match, first):
    count, earliest, mean, latest = match.groups()[first:first + 4]
    return {"count": int(count), "earliest": float(earliest), "mean": float(mean), "latest": float(latest)}


def read_placement(path):
    slices = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith(("design ", "die ")):
            continue
        match = PLACEMENT.match(line)
        if not match:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
        name, master, x, y, orient, clock_x, clock_y = match.groups()
        if master != "nac_slice":
            raise Unreadable(f"{path}:{number}: {name} is a {master}, not a nac_slice")
        slices[name] = {"master": master, "origin": (float(x), float(y)), "orient": orient,
                        "clock_pin": (float(clock_x), float(clock_y))}
    if sorted(slices) != [f"u_slice{index}" for index in range(4)]:
        raise Unreadable(f"{path}: slices {sorted(slices)}, not u_slice0 to u_slice3")
    return slices


def read_session(path):
    session = {"groups": [], "slack": {}, "cells": {}, "top": {}, "pin": {}, "registers": {}, "insertion": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        kind, match = next(((kind, pattern.match(line)) for kind, pattern in LINES.items() if pattern.match(line)),
                           (None, None))
        if kind is None:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
        if kind in ("mode", "corner", "result"):
            session[kind] = match.group(1)
        elif kind == "period":
            session["period"] = float(match.group(1))
        elif kind == "group":
            session["groups"].append((match.group(1), match.group(2), match.group(3).split()))
        elif kind == "slack":
            group, direction, name, check, slack, pins, start, end = match.groups()
            session["slack"][(group, direction, name, check)] = {"slack": float(slack), "pins": int(pins),
                                                                 "from": start, "to": end}
        elif kind == "cells":
            cells = match.group(3).split()
            if len(cells) != int(match.group(2)):
                raise Unreadable(f"{path}:{number}: {match.group(2)} clock cells announced, {len(cells)} listed")
            session["cells"][match.group(1)] = cells
        elif kind == "top":
            session["top"][match.group(1)] = spread(match, 1)
        elif kind == "pin":
            side, name, early, late, slew = match.groups()
            session["pin"][(side, name)] = {"early": float(early), "late": float(late), "slew": float(slew)}
        else:
            session[match.group(2)][(match.group(1), match.group(3))] = spread(match, 3)
    for key in ("mode", "corner", "period", "result"):
        if key not in session:
            raise Unreadable(f"{path}: no {key} line")
    if session["result"] != "pass":
        raise Unreadable(f"{path}: result {session['result']}")
    return session


def check_session(path, session, slices, measures):
    if "slack" in measures:
        if not session["groups"]:
            raise Unreadable(f"{path}: no interface group")
        for group, direction, _ in session["groups"]:
            if group not in TITLES:
                raise Unreadable(f"{path}: unknown group {group}")
            for name in slices:
                for check in ("setup", "hold"):
                    if (group, direction, name, check) not in session["slack"]:
                        raise Unreadable(f"{path}: no {check} slack for {group} {direction} at {name}")
    if "clock" in measures:
        for name in slices:
            if name not in session["cells"]:
                raise Unreadable(f"{path}: no clock cells ahead of {name}")
            for key in ("pin", "registers", "insertion"):
                if ("nominal", name) not in session[key]:
                    raise Unreadable(f"{path}: no nominal {key} figure for {name}")
        if "nominal" not in session["top"]:
            raise Unreadable(f"{path}: no nominal arrival at the top's registers")


def read_budgets(path):
    """Max and min delay of each port pattern in the slice's constraints, as shares of the core period."""
    text = Path(path).read_text()
    variables = {name: ports.split() for name, ports in re.findall(r"^set (\w+) \[get_ports \{([^}]*)\}\]", text, re.M)}
    budgets = {}
    delays = re.findall(r"^set_(input|output)_delay \{\*\}\$core -(max|min) (\[expr \{[^}]*\}\]|\S+) (.+)$", text, re.M)
    for direction, side, value, target in delays:
        share = re.fullmatch(r"\[expr \{(\d*\.?\d+) \* \$core_period\}\]", value)
        if share:
            share = float(share.group(1))
        elif value == "0":
            share = 0.0
        else:
            raise Unreadable(f"{path}: unparsed delay {value}")
        ports = re.fullmatch(r"\[get_ports \{([^}]*)\}\]|\[get_ports (\S+)\]|\$(\w+)", target.strip())
        if not ports:
            raise Unreadable(f"{path}: unparsed ports {target}")
        if ports.group(3):
            if ports.group(3) not in variables:
                raise Unreadable(f"{path}: no port list ${ports.group(3)}")
            patterns = variables[ports.group(3)]
        else:
            patterns = (ports.group(1) or ports.group(2)).split()
        for pattern in patterns:
            entry = budgets.setdefault(pattern, {"direction": "in" if direction == "input" else "out"})
            entry[side] = share
    return budgets


def group_budget(budgets, group, direction, patterns, sdc):
    shares = set()
    for pattern in patterns:
        entry = budgets.get(pattern)
        if entry is None or "max" not in entry or "min" not in entry:
            raise Unreadable(f"{sdc}: no max and min delay on {pattern} ({group})")
        if entry["direction"] != direction:
            raise Unreadable(f"{sdc}: {pattern} has an {entry['direction']}put delay, not {direction}put")
        shares.add((entry["max"], entry["min"]))
    if len(shares) != 1:
        raise Unreadable(f"{sdc}: the pins of {group} {direction} have different delays: {sorted(shares)}")
    return shares.pop()


def brace_block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index + 1]
    raise Unreadable("unbalanced braces")


def view_clock_paths(path):
    """Min and max clock tree path of the view's clk pin, rising, as (slews, values) tables."""
    text = Path(path).read_text()
    templates = {}
    for name in re.findall(r"lu_table_template\((\w+)\)", text):
        block = brace_block(text, text.index(f"lu_table_template({name})"))
        if "variable_1 : input_net_transition" in block:
            templates[name] = [float(value) for value in re.search(r'index_1\("([^"]*)"\)', block).group(1).split(",")]
    at = re.search(r'pin\("?clk"?\)\s*\{', text)
    if not at:
        raise Unreadable(f"{path}: no clk pin")
    pin = brace_block(text, at.start())
    tables = {}
    for timing in re.finditer(r"timing\(\)\s*\{", pin):
        block = brace_block(pin, timing.start())
        kind = re.search(r"timing_type : (\w+);", block)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        rise = re.search(r'cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)', block)
        if not rise or rise.group(1) not in templates:
            raise Unreadable(f"{path}: unparsed {kind.group(1)} table")
        values = [float(value) for value in rise.group(2).split(",")]
        if len(values) != len(templates[rise.group(1)]):
            raise Unreadable(f"{path}: {kind.group(1)} table and its template differ in length")
        tables[kind.group(1)[:3]] = (templates[rise.group(1)], values)
    if sorted(tables) != ["max", "min"]:
        raise Unreadable(f"{path}: clk has clock tree paths {sorted(tables)}")
    return tables


def interpolate(table, slew, path):
    slews, values = table
    if not slews[0] <= slew <= slews[-1]:
        raise Unreadable(f"{path}: slew {slew} ps outside the table")
    index = min(max(bisect.bisect_right(slews, slew), 1), len(slews) - 1)
    low, high = slews[index - 1], slews[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (slew - low) / (high - low)


def describe(path):
    digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return digest, stamp.strftime("%Y-%m-%d %H:%M UTC")


def ps(value):
    value = round(value)
    return str(value if value else 0)


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines + [""]


def cell_counts(cells):
    counts = {}
    for cell in cells:
        counts[cell] = counts.get(cell, 0) + 1
    return ", ".join(f"{count} ``{cell}``" for cell, count in counts.items())


def main():
    parser = argparse.ArgumentParser(description="slice budget and clock tables from the raw figures of the timer sessions")
    parser.add_argument("--run", default="", help="name of the run, for the header")
    parser.add_argument("--sdc", required=True, help="the slice's constraints")
    parser.add_argument("--views", required=True, help="folder of the slice's timing views")
    parser.add_argument("--database", action="append", required=True, help="routed database that names the run")
    parser.add_argument("--placement", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("sessions", nargs="+")
    arguments = parser.parse_args()

    for path in [arguments.sdc, arguments.placement, *arguments.database, *arguments.sessions]:
        if not Path(path).is_file():
            raise Unreadable(f"missing {path}")
    placement = read_placement(arguments.placement)
    slices = sorted(placement)
    sessions = {}
    for path in arguments.sessions:
        session = read_session(path)
        key = (session["mode"], session["corner"])
        if key in sessions:
            raise Unreadable(f"{path}: a second session in mode {key[0]} at {key[1]}")
        sessions[key] = session
    for key in SLACK_SESSIONS + [("func", corner) for corner in CLOCK_CORNERS]:
        if key not in sessions:
            raise Unreadable(f"no session in mode {key[0]} at {key[1]}")
    for key, session in sessions.items():
        measures = ({"slack"} if key in SLACK_SESSIONS else set()) | ({"clock"} if key[0] == "func" else set())
        check_session(f"{key[0]} {key[1]}", session, slices, measures)
    groups = sessions[SLACK_SESSIONS[0]]["groups"]
    for key in SLACK_SESSIONS:
        if sessions[key]["groups"] != groups:
            raise Unreadable(f"the groups of mode {key[0]} at {key[1]} differ from those of func at ss")
    budgets = read_budgets(arguments.sdc)
    views = {corner: view_clock_paths(Path(arguments.views) / f"nac_slice_{corner}.lib") for corner in CLOCK_CORNERS}

    databases = [(Path(path).parent.parent.name, *describe(path)) for path in arguments.database]
    named = ", ".join(f"``{design}`` final.odb sha256 {digest} of {stamp}" for design, digest, stamp in databases)
    run = f"{arguments.run} ({named})" if arguments.run else f"the routed databases {named}"
    doc = [f".. Generated by make budgets from {run}. Edits are overwritten.", ""]
    doc += [
        f"These figures are taken from {run}.",
        "The top's netlist is timed with the slice's netlist linked in flat, on the top's parasitics and the slice's parasitics read once for each instance.",
        "",
    ]

    # placement and clock path
    doc += [
        "Each slice takes the core clock from ``clk_core`` through the top's clock tree.",
        "The cells on that path are counted by type, from the port to the slice's ``clk`` pin.",
        "",
    ]
    rows = []
    for name in slices:
        entry = placement[name]
        cells = sessions[("func", "ss")]["cells"][name]
        for corner in CLOCK_CORNERS[1:]:
            if sessions[("func", corner)]["cells"][name] != cells:
                raise Unreadable(f"the clock cells ahead of {name} differ between SS and {corner.upper()}")
        rows.append([f"``{name}``", "{:.3f}, {:.3f}".format(*entry["origin"]), entry["orient"],
                     "{:.3f}, {:.3f}".format(*entry["clock_pin"]), cell_counts(cells), str(len(cells))])
    doc += table("Slice placement and clock path",
                 ["instance", "lower-left corner (um)", "orientation", "``clk`` pin (um)", "clock cells from ``clk_core``", "cells"],
                 rows, [12, 14, 10, 14, 40, 6])

    # clock arrivals
    doc += [
        "Arrivals are those of the rising edge, counted from the edge at ``clk_core``, without the constraints' derates.",
        "The registers are the slice's core flops and SRAMs (clock gates excluded).",
        "Earliest and latest are taken over their clock pins, and the mean is the mean over those pins of the midpoint between early and late arrival, from which the constraints count the port budgets.",
        "The ``clk`` pin column gives the same midpoint, and the insertion is the arrival at the registers less that at ``clk``.",
        "The view columns give the minimum and maximum clock tree path of the slice's timing view at that corner, at the slew measured at ``clk``.",
        "",
    ]
    rows = []
    for corner in CLOCK_CORNERS:
        session = sessions[("func", corner)]
        top = session["top"]["nominal"]
        rows.append([corner.upper(), "top level", "", ps(top["earliest"]), ps(top["mean"]), ps(top["latest"])])
        for name in slices:
            pin = session["pin"][("nominal", name)]
            registers = session["registers"][("nominal", name)]
            rows.append([corner.upper(), f"``{name}``", ps((pin["early"] + pin["late"]) / 2),
                         ps(registers["earliest"]), ps(registers["mean"]), ps(registers["latest"])])
    doc += table("Core clock arrival (ps)",
                 ["corner", "instance", "``clk`` pin", "registers, earliest", "mean", "latest"], rows)
    rows = []
    for corner in CLOCK_CORNERS:
        session = sessions[("func", corner)]
        view = Path(arguments.views) / f"nac_slice_{corner}.lib"
        for name in slices:
            insertion = session["insertion"][("nominal", name)]
            slew = session["pin"][("nominal", name)]["slew"]
            rows.append([corner.upper(), f"``{name}``", ps(insertion["earliest"]), ps(insertion["mean"]),
                         ps(insertion["latest"]), ps(interpolate(views[corner]["min"], slew, view)),
                         ps(interpolate(views[corner]["max"], slew, view))])
    doc += table("Slice clock insertion (ps)",
                 ["corner", "instance", "earliest", "mean", "latest", "view min", "view max"], rows)

    # budgets
    periods = {mode: sessions[(mode, "ss")]["period"] for mode in ("func", "shift")}
    for mode, corner in SLACK_SESSIONS:
        if sessions[(mode, corner)]["period"] != periods[mode]:
            raise Unreadable(f"core clock period of mode {mode} differs between corners")
    doc += [
        "The slice's constraints give each port an input or output delay as a share of the core period "
        f"({ps(periods['func'])} ps in mode ``func``, {ps(periods['shift'])} ps in mode ``shift``), counted from the mean clock arrival at the slice's registers.",
        "That share belongs to the top.",
        "For an input it covers the top's launching register, its logic and the wire up to the slice pin, and for an output the wire, the logic and the setup of the top's capturing register.",
        "The slice keeps the rest of the period.",
        "",
    ]
    rows = []
    for group, direction, patterns in groups:
        top, minimum = group_budget(budgets, group, direction, patterns, arguments.sdc)
        rows.append([TITLES[group], ", ".join(f"``{pattern}``" for pattern in patterns), direction,
                     f"{100 * (1 - top):.0f}%", f"{100 * top:.0f}%", ps(top * periods["func"]), ps(top * periods["shift"]),
                     ps(minimum * periods["func"])])
    doc += table("Slice port budgets",
                 ["group", "slice pins", "direction", "slice's share", "top's share", "top's time, func (ps)",
                  "top's time, shift (ps)", "min delay (ps)"], rows)

    # flat slack
    doc += [
        "The flat slack of a group is the worst over every constrained path through any of its pins at that position, "
        "under the top's constraints with their derates and uncertainty.",
        "A later clock at a slice's ``clk`` pin (see the arrivals above) adds to the setup slack of its inputs and takes from their hold slack, and does the reverse for its outputs.",
        "",
    ]
    header = ["group", "slice pins", "corner"] + [f"``{name}`` ({placement[name]['orient']})" for name in slices]
    worst = {"setup": None, "hold": None}
    for mode in ("func", "shift"):
        for check in ("setup", "hold"):
            rows = []
            for group, direction, patterns in groups:
                for corner in ("ss", "ff"):
                    row = [TITLES[group], ", ".join(f"``{pattern}``" for pattern in patterns), corner.upper()]
                    for name in slices:
                        slack = sessions[(mode, corner)]["slack"][(group, direction, name, check)]["slack"]
                        row.append(ps(slack))
                        if worst[check] is None or slack < worst[check][0]:
                            worst[check] = (slack, TITLES[group], patterns, name, corner, mode)
                    rows.append(row)
            doc += table(f"Flat {check} slack through the slice groups, mode {mode} (ps)", header, rows)
    negative = [check for check in ("setup", "hold") if worst[check][0] < 0]
    for check in ("setup", "hold"):
        slack, title, patterns, name, corner, mode = worst[check]
        doc.append(f"The smallest {check} slack is {ps(slack)} ps, through ``{name}`` "
                   f"({title}, {', '.join(f'``{pattern}``' for pattern in patterns)}) at {corner.upper()} in mode ``{mode}``.")
    if negative:
        doc.append("Some figures above are negative, so the budgets do not hold at every position.")
    else:
        doc.append("Every group meets setup and hold at every position in both modes and at both corners.")
    doc.append("")

    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    staged = out.with_name(out.name + ".new")
    staged.write_text("\n".join(doc))
    os.replace(staged, out)
    print(f"budgets: {out}")
    if negative:
        print(f"budgets: negative {' and '.join(negative)} slack")


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, OSError) as error:
        print(f"FAIL: budgets: {error}", file=sys.stderr)
        sys.exit(1)
