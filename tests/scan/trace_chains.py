#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
# spare flops stay off the chains until a metal-only change uses one
SPARE_PREFIX = "spare_"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "").lower()
    if "x" in digits or "z" in digits:
        raise NetlistError(f"unknown constant {token}")
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(width) if width else 32
    return [f"const{(number >> index) & 1}" for index in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected}, found {token} at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(token)

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if token != "wire":
                        module.direction[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            else:
                cell = token
                if self.peek() == "#":
                    raise NetlistError(f"parameters on an instance of {cell}")
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, bit):
        self.parent.setdefault(bit, bit)
        while self.parent[bit] != bit:
            self.parent[bit] = self.parent[self.parent[bit]]
            bit = self.parent[bit]
        return bit

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("const"):
                first, second = second, first
            self.parent[second] = first


def pin_bits(cell, pin, bits, blocks):
    if cell in blocks:
        block = blocks[cell]
        names = block.bits(pin)
        if len(names) != len(bits):
            raise NetlistError(f"{len(bits)} bits on {cell} pin {pin} of {len(names)}")
        return [(name, block.direction.get(pin, "input")) for name in names]
    if len(bits) > 1:
        return [(f"{pin}[{index}]", "output" if pin in OUTPUT_PINS else "input")
                for index in range(len(bits) - 1, -1, -1)]
    return [(pin, "output" if pin in OUTPUT_PINS else "input")]


class Level:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.nets = Nets()
        for left, right in module.assigns:
            self.nets.join(right, left)
        self.loads = defaultdict(list)
        self.driver = {}
        self.cell = {}
        self.pin_net = {}
        for cell, name, pins in module.instances:
            self.cell[name] = cell
            for pin, bits in pins.items():
                for bit, (pin_name, direction) in zip(bits, pin_bits(cell, pin, bits, blocks)):
                    net = self.nets.find(bit)
                    self.pin_net[name, pin_name] = net
                    if direction == "output":
                        self.driver[net] = (name, pin_name)
                    else:
                        self.loads[net].append((name, pin_name))
        self.port_of = {}
        for port in module.ports:
            for bit in module.bits(port):
                net = self.nets.find(bit)
                if module.direction.get(port) == "input":
                    self.driver[net] = (None, bit)
                else:
                    self.port_of.setdefault(net, []).append(bit)

    def scan_flop(self, name):
        return self.cell[name].startswith("SDFH")

    def successors(self, net, inverted):
        found = []
        front = [(net, inverted, 0)]
        seen = set()
        while front:
            net, inverted, gates = front.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.port_of.get(net, []):
                if bit.startswith("scan_out["):
                    found.append(("port", bit, inverted, gates))
            for name, pin in self.loads[net]:
                cell = self.cell[name]
                if pin == "SI" and self.scan_flop(name):
                    found.append(("flop", name, inverted, gates))
                elif cell in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", (name, pin), inverted, gates))
                elif re.match(r"(BUF|HB\d|CKBUF)", cell) and pin == "A":
                    front.append((self.pin_net[name, "Y"], inverted, gates + 1))
                elif re.match(r"(INV|CKINV)", cell) and pin == "A":
                    front.append((self.pin_net[name, "Y"], not inverted, gates + 1))
        return found

    def clock_port(self, net):
        for _ in range(64):
            if net.startswith("const"):
                return net
            name, pin = self.driver.get(net, (None, None))
            if pin is None:
                return None
            if name is None:
                return pin
            cell = self.cell[name]
            if cell.startswith("ICG"):
                net = self.pin_net[name, "CLK"]
            elif re.match(r"(BUF|HB\d|CKBUF|INV|CKINV)", cell):
                net = self.pin_net[name, "A"]
            else:
                return None
        return None


def trace(level, chains_of_blocks):
    module = level.module
    scan_in = module.bits("scan_in")
    chains = []
    visited = set()
    problems = []
    for start in sorted(scan_in, key=lambda bit: int(bit.split("[")[1][:-1])):
        index = int(start.split("[")[1][:-1])
        net = level.nets.find(start)
        inverted = False
        length = 0
        gates = 0
        clocks = set()
        parts = []
        end = None
        while end is None:
            found = level.successors(net, inverted)
            if len(found) != 1:
                where = parts[-1] if parts else start
                what = "cut" if not found else "forks to " + ", ".join(str(item[1]) for item in found[:4])
                problems.append(f"chain {index}: {what} after {where} ({length} flops)")
                break
            kind, target, inverted, extra = found[0]
            gates += extra
            if kind == "port":
                end = target
            elif kind == "flop":
                if target in visited:
                    problems.append(f"chain {index}: {target} reached twice")
                    break
                visited.add(target)
                length += 1
                inverted = not inverted
                clocks.add(level.clock_port(level.pin_net[target, "CLK"]))
                parts.append(target)
                net = level.pin_net[target, "QN"]
            else:
                name, pin = target
                if target in visited:
                    problems.append(f"chain {index}: {name} {pin} reached twice")
                    break
                visited.add(target)
                inner = chains_of_blocks[level.cell[name]].get(pin)
                if inner is None or (name, inner["scan_out"]) not in level.pin_net:
                    problems.append(f"chain {index}: no traced chain behind {name} {pin}")
                    break
                length += inner["length"]
                inverted ^= inner["inverts"]
                clock_pin = level.pin_net.get((name, inner["clock"]))
                clocks.add(level.clock_port(clock_pin) if clock_pin else None)
                parts.append(f"{name}.{pin}")
                net = level.pin_net[name, inner["scan_out"]]
        if end is None:
            continue
        if length == 0:
            problems.append(f"chain {index}: holds no flop")
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index}: ends at {end}")
        if len(clocks) != 1 or None in clocks:
            problems.append(f"chain {index}: clocks {sorted(map(str, clocks))}")
        chains.append({"index": index, "scan_in": start, "scan_out": end, "length": length, "inverts": inverted,
                       "gates": gates, "clock": sorted(map(str, clocks))[0], "through": parts})
    unchained = [name for name in level.cell if level.scan_flop(name) and name not in visited]
    spares = [name for name in unchained if name.startswith(SPARE_PREFIX)]
    orphans = [name for name in unchained if not name.startswith(SPARE_PREFIX)]
    if orphans:
        problems.append(f"{len(orphans)} scan flops on no chain, such as {orphans[0]}")
    return chains, problems, len(spares)


def level_cells(modules, top):
    return {name: cell for cell, name, _ in modules[top].instances}


def write_table(path, top, chains, chains_of_blocks, cells, run):
    rows = []
    for chain in chains:
        parts = chain["through"]
        blocks = [index for index, part in enumerate(parts) if ".scan_in[" in part]
        if blocks:
            first = blocks[0]
            name, pin = parts[first].split(".", 1)
            inner = chains_of_blocks[cells[name]][pin]
            after = len(parts) - first - 1 - (len(blocks) - 1)
            route = f"{first} top-level flops, then ``{name}`` chain {pin[len('scan_in['):-1]} ({inner['length']} flops)"
            if after:
                route += f", then {after} top-level flops"
        else:
            route = f"{len(parts)} top-level flops"
        rows.append((f"``scan_in[{chain['index']}]`` to ``scan_out[{chain['index']}]``", chain["clock"],
                     str(chain["length"]), "yes" if chain["inverts"] else "no", route))
    lines = [f".. generated by tests/scan/trace_chains.py from the routed netlists{', ' + run if run else ''}; not edited by hand", "",
             ".. list-table:: Scan chains",
             "   :header-rows: 1", "",
             "   * - chain", "     - clock", "     - length", "     - inverts", "     - path from scan input to scan output"]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--svh", required=True, help="chain table for the testbench")
    parser.add_argument("--report", required=True)
    parser.add_argument("--rst", help="chain table of the top for the integration notes")
    parser.add_argument("--run", default="", help="the run that the table comes from, named in its comment")
    parser.add_argument("netlists", nargs="+", help="the top's netlist and those of its blocks")
    args = parser.parse_args()

    modules = {}
    try:
        for path in args.netlists:
            modules.update(Parser(open(path).read()).modules())
    except (OSError, NetlistError, ValueError) as error:
        sys.exit(f"trace: {error}")
    if args.top not in modules:
        sys.exit(f"trace: no module {args.top}")

    used = {cell for cell, _, _ in modules[args.top].instances}
    blocks = {name: module for name, module in modules.items()
              if name in used and "scan_in" in module.ports and "scan_out" in module.ports}
    chains_of_blocks = {}
    lines = []
    failed = False
    for name in [*blocks, args.top]:
        level = Level(modules[name], {key: value for key, value in blocks.items() if key != name})
        chains, problems, spares = trace(level, chains_of_blocks)
        chains_of_blocks[name] = {chain["scan_in"]: chain for chain in chains}
        lines.append(f"{name}: {len(chains)} chains, {spares} spare flops on none")
        for chain in chains:
            blocks_passed = [part for part in chain["through"] if ".scan_in[" in part]
            lines.append(f"  chain {chain['index']:2d}  {chain['clock']:10s}  length {chain['length']:5d}  "
                         f"inverts {int(chain['inverts'])}  buffers and inverters {chain['gates']:3d}"
                         + (f"  through {' '.join(blocks_passed)}" if blocks_passed else ""))
        for problem in problems:
            lines.append(f"  FAIL {problem}")
        failed |= bool(problems)

    chains = sorted(chains_of_blocks[args.top].values(), key=lambda chain: chain["index"])
    report = "\n".join(lines)
    open(args.report, "w").write(report + "\n")
    print(report)
    if failed or not chains:
        sys.exit("trace: chains are broken")
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        sys.exit("trace: chain numbers have gaps")

    if args.rst:
        write_table(args.rst, args.top, chains, chains_of_blocks, level_cells(modules, args.top), args.run)

    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(f"1'b{int(chain['inverts'])}" for chain in chains)
    with open(args.svh, "w") as out:
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        out.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")


if __name__ == "__main__":
    main()
