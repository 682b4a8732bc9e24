#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import os
import re
import sys


def fail(message):
    sys.exit(f"equivalence job: {message}")


# a netlist whose registers do not match the register record is refused with its own exit code
REFUSED = 3
SPARE_PREFIX = "spare_"


def refuse(message, names):
    listed = "\n  ".join(sorted(names)[:20])
    more = f"\n  and {len(names) - 20} more" if len(names) > 20 else ""
    print(f"equivalence job: {message} ({len(names)}):\n  {listed}{more}", file=sys.stderr)
    sys.exit(REFUSED)


def read_libraries(libraries):
    registers, pins = set(), {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell, pin = match.group(1), None
                    pins.setdefault(cell, {})
                    continue
                if not cell:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                elif pin and re.match(r"\s*direction\s*:", line):
                    pins[cell][pin] = line.split(":", 1)[1].strip(" ;\n\"")
                    pin = None
                elif re.match(r"\s*(ff|latch)\s*\(", line):
                    registers.add(cell)
    if not registers:
        fail("no flip-flop or latch in the libraries")
    return registers, pins


def read_record(path):
    kept, other = [], []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#") or line.startswith("stage\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line: {line}")
        source, fate, instance = fields[:3]
        if fate == "kept":
            kept.append(instance)
        else:
            other.append(f"{source}: {fate} {fields[5]}")
    if not kept:
        fail(f"{path} lists no register")
    return kept, other


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def remove_outputs(text, top, ports):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # the port's net stays as a wire, so its drivers and the assigns to it still read
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            fail(f"{count} output declarations of {port} in the netlist")
    return text


STATEMENT = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\)[ \t]*;[ \t]*\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)", re.S)
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def instances_of(text):
    for match in STATEMENT.finditer(text):
        if match.group(1) not in KEYWORDS:
            yield match


# the used-spares list of a metal-only change: instance, cell, x and y in um, and PIN=NET for every signal pin
def read_used_spares(path):
    used = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            name, cell, x, y, connections = fields
            float(x), float(y)
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line}")
        pins = {}
        for item in connections.split():
            pin, _, net = item.partition("=")
            if not pin or not net or pin in pins:
                fail(f"{path}:{number}: unparsed connection {item}")
            pins[pin] = net.lstrip("\\")
        if not name.startswith(SPARE_PREFIX):
            fail(f"{path}:{number}: {name} has no spare prefix {SPARE_PREFIX}")
        if name in used:
            fail(f"{path}:{number}: {name} listed twice")
        used[name] = (cell, pins)
    if not used:
        fail(f"{path} lists no spare")
    return used


# spare cells have no function until a metal-only change connects them, so they are taken out of the
# compared copy; a spare output that drives a net, a spare input off the tie nets, or a spare tie net that
# another cell reads refuses the netlist, since the change would be taken out with them. The spares that a
# change lists as used stay in as logic, and must be connected exactly as listed and to no tie net
def take_out_spares(text, pins, registers, used):
    spares, ties = [], set()
    for match in instances_of(text):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        if not name.startswith(SPARE_PREFIX):
            continue
        if cell not in pins:
            fail(f"spare {name}: no cell {cell} in the libraries")
        connections = {pin: net.lstrip("\\") for pin, net in CONNECTION.findall(body) if net}
        tie = "input" not in pins[cell].values()
        if tie:
            ties.update(net for pin, net in connections.items() if pins[cell].get(pin) == "output")
        spares.append((match.start(), match.end(), cell, name, connections, tie))

    found = {name: (cell, connections) for _, _, cell, name, connections, _ in spares if name in used}
    missing = set(used) - set(found)
    if missing:
        refuse("listed spare cells missing from the netlist", missing)
    tied = [f"{name} {pin} on {net}" for name, (_, connections) in found.items()
            for pin, net in connections.items() if net in ties]
    if tied:
        refuse("listed spare cells still on a spare tie net", tied)
    differ = []
    for name, (cell, connections) in found.items():
        listed_cell, listed = used[name]
        if cell != listed_cell:
            differ.append(f"{name} is {cell}, listed as {listed_cell}")
        for pin in sorted(set(connections) | set(listed)):
            if connections.get(pin) != listed.get(pin):
                differ.append(f"{name} {pin} on {connections.get(pin, 'nothing')}, listed on {listed.get(pin, 'nothing')}")
    if differ:
        refuse("listed spare cells connected otherwise than listed", differ)

    # every other spare must still be tied and unloaded
    removed = [spare for spare in spares if spare[3] not in used]
    connected = []
    for _, _, cell, name, connections, tie in removed:
        if tie:
            continue
        for pin, direction in pins[cell].items():
            net = connections.get(pin)
            if direction == "output" and net:
                connected.append(f"{name} drives {net} from {pin}")
            elif direction == "input" and not net:
                connected.append(f"{name} leaves {pin} open")
            elif direction == "input" and net not in ties:
                connected.append(f"{name} reads {net} at {pin}")
    if connected:
        refuse(f"spare cells{' off the list' if used else ''} that are not tied and unloaded", connected)

    kept = []
    position = 0
    for start, end, *_ in removed:
        kept.append(text[position:start])
        position = end
    kept.append(text[position:])
    text = "".join(kept)

    # a cluster's tie net may still feed its unused spares, and goes only if nothing kept reads it
    if ties:
        declared = "|".join(re.escape(net) for net in ties)
        text = re.sub(r"^[ \t]*wire[ \t]+\\?(" + declared + r")[ \t]*;[ \t]*\n", "", text, flags=re.M)
        readers = set(name.lstrip("\\") for name in IDENTIFIER.findall(text)) & ties
        if readers:
            refuse("spare tie nets that other cells read", readers)
    return text, len(removed), sum(1 for spare in removed if spare[2] in registers), len(found)


# box pins that only the scan chains use are left open in both designs
def open_box_pins(text, boxes, names, what):
    count = 0
    def cut(match):
        nonlocal count
        if match.group(1) not in boxes:
            return match.group(0)
        body, found = re.subn(r"\.(" + "|".join(map(re.escape, names)) + r")\s*\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)", r".\1()", match.group(3))
        count += found
        return match.group(0).replace(match.group(3), body)
    text = STATEMENT.sub(cut, text)
    if count == 0:
        fail(f"no box pin {', '.join(names)} in {what}")
    return text, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder the check runs in")
    parser.add_argument("--design", required=True, help="designs/NAME.json")
    parser.add_argument("--reference", required=True, help="reference from the RTL, or a gate netlist, under the work folder")
    parser.add_argument("--netlist", required=True, help="netlist to compare, under the work folder")
    parser.add_argument("--compared", required=True, help="copy of the netlist that the job reads")
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--hints", default="")
    parser.add_argument("--register-record", required=True, help="ladder.txt of the synthesis stages, under the work folder")
    parser.add_argument("--stitched", action="store_true", help="the netlist holds stitched scan chains")
    parser.add_argument("--open-box-pin", action="append", default=[],
                        help="a pin of the boxes that only scan uses, left open in both designs")
    parser.add_argument("--compared-reference", help="copy of the reference with those pins open")
    parser.add_argument("--netlist-reference", action="store_true", help="the reference is a gate netlist")
    parser.add_argument("--used-spares", help="list of the spare cells that a metal-only change connects")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, required=True, help="wall seconds")
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    design = json.load(open(args.design))
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    if not clocks:
        fail(f"{args.design} names no clock")

    # eqcheck refuses inputs in its own folder and paths through links
    inputs = [args.reference, args.reference + ".boxes", args.netlist, args.register_record] + ([args.hints] if args.hints else [])
    if bool(args.open_box_pin) != bool(args.compared_reference):
        fail("--open-box-pin and --compared-reference go together")
    outputs = [args.compared] + ([args.compared_reference] if args.compared_reference else [])
    for path in inputs + outputs:
        if os.path.isabs(path) or os.path.dirname(os.path.normpath(path)) in ("", "."):
            fail(f"{path} must lie in a folder below {args.work}")
    for path in inputs:
        if not os.path.exists(os.path.join(work, path)):
            fail(f"missing {os.path.join(args.work, path)}")
    libraries = []
    for lib in args.lib:
        if not os.path.isfile(lib):
            fail(f"missing library {lib}")
        libraries.append(os.path.realpath(lib))
    if not libraries:
        fail("no library given")

    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not NAME=0 or NAME=1")
        constants[name] = value

    netlist = open(os.path.join(work, args.netlist)).read()
    for name in list(constants) + clocks:
        if not re.search(r"^\s*input\s+(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;", netlist, re.M):
            fail(f"the netlist has no input {name}")
    used = {}
    if args.used_spares:
        if not os.path.isfile(args.used_spares):
            fail(f"missing {args.used_spares}")
        used = read_used_spares(args.used_spares)
    registers, pins = read_libraries(libraries)
    compared, spares, spare_flops, spares_kept = take_out_spares(remove_outputs(netlist, top, args.remove_output), pins, registers, used)
    # the reference loses the same outputs and box pins, in a copy of its own
    reference = args.reference
    if args.open_box_pin:
        boxes = set(re.findall(r"^\s*module\s+\\?([^\s(;]+)", open(os.path.join(work, args.reference + ".boxes")).read(), re.M))
        if not boxes:
            fail(f"no box in {args.reference}.boxes")
        text = open(os.path.join(work, args.reference)).read()
        header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
        ports = [name.strip() for name in header.group(1).split(",")] if header else []
        text = remove_outputs(text, top, [port for port in args.remove_output if port in ports])
        text, count = open_box_pins(text, boxes, args.open_box_pin, args.reference)
        open(os.path.join(work, args.compared_reference), "w").write(text)
        compared, count = open_box_pins(compared, boxes, args.open_box_pin, args.netlist)
        print(f"equivalence job: {count} connections of box pins {', '.join(args.open_box_pin)} left open in both designs")
        reference = args.compared_reference
    open(os.path.join(work, args.compared), "w").write(compared)

    # every register of synthesis kept, and found under its own name in the netlist, spare flops aside
    kept, other = read_record(os.path.join(work, args.register_record))
    if other:
        refuse("registers that synthesis merged, removed or copied, which a paired proof cannot take", other)
    twice = [name for name, count in collections.Counter(kept).items() if count > 1]
    if twice:
        refuse("instances named twice in the register record", twice)
    taken = [name for name in kept if name.startswith(SPARE_PREFIX)]
    if taken:
        refuse(f"registers of synthesis under the spare prefix {SPARE_PREFIX}", taken)
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+\\?(\S+)\s*\(", netlist, re.M):
        if match.group(1) in registers and not match.group(2).startswith(SPARE_PREFIX):
            instances[match.group(2)] = match.group(1)
    missing = set(kept) - set(instances)
    if missing:
        refuse("registers of the register record missing from the netlist", missing)
    extra = set(instances) - set(kept)
    if extra:
        refuse("registers of the netlist that the register record does not name", extra)
    print(f"equivalence job: {len(kept)} registers kept by synthesis, all found by name in {args.netlist}")
    if spares_kept:
        print(f"equivalence job: {spares_kept} spare cells of {args.used_spares} kept in {args.compared}, each connected as listed")
    if spares:
        print(f"equivalence job: {spares} spare cells, {spare_flops} of them flops, taken out of {args.compared}")

    lines = [
        "input_paths:",
        f"  - {quoted([reference, args.reference + '.boxes'])}",
        f"  - {quoted([args.compared, args.reference + '.boxes'])}",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
        "registers: paired",
        # the library's flip-flops store the complement of D, so every pair is an inverted one
        "polarity: either",
        "controls: plain",
        "golden_x: free",
        f"clock: {quoted(clocks)}",
    ]
    if not args.netlist_reference:
        lines.append("coarse_cells: true")
    # the rule takes the scan chain's readers of a register for readers that the golden lacks, and several
    # clocks need it off too; glitches and crossings are left to timing and the crossing review
    if args.stitched or len(clocks) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if args.hints:
        lines.append(f"hints: {quoted([args.hints])}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    open(os.path.join(work, "job.yaml"), "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
