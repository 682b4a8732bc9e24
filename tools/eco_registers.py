#!/usr/bin/env python3
"""Registers whose next state differs between a level's release netlist and its patched netlist.

Both netlists come from the synthesis script with the same settings. eqcheck pairs the registers by name and
compares each next state; its diagnosis lists the points that differ. The list must equal the change's own
list of registers, or the script stops.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys

POINTS = re.compile(r"diagnosis: points that differ, with registers paired by name or behaviour \((\d+)\): (.*)$")
MAX_ROUNDS = 8
VERDICT = re.compile(r"Verdict: (\S+) \(exit (\d)\)")


def fail(message):
    sys.exit(f"eco registers: {message}")


def register_name(point):
    # a point is INSTANCE:data; synthesis names a register's instance after the RTL register and its kind
    instance, _, kind = point.rpartition(":")
    if not instance or kind != "data":
        fail(f"unparsed point {point}")
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance.lstrip("\\"))


# the first module of a netlist, with its ports and no body
def box_of(netlist):
    text = open(netlist).read()
    header = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail(f"no module in {netlist}")
    end = text.find("endmodule", header.end())
    ports = set(name.strip() for name in header.group(2).split(","))
    declarations = [line.strip() for line in text[header.end():end].splitlines()
                    if re.match(r"\s*(input|output|inout)\b", line) and line.strip().rstrip(";").split()[-1] in ports]
    if len(declarations) != len(ports):
        fail(f"{netlist}: {len(ports)} ports, {len(declarations)} declared")
    body = "".join(f"  {line}\n" for line in declarations)
    return f"(* blackbox *)\nmodule {header.group(1)}({', '.join(name.strip() for name in header.group(2).split(','))});\n{body}endmodule\n"


# the data input of each named register instance taken from a port of its own
def cut(text, points, what):
    for number, point in enumerate(points):
        instance = point.rpartition(":")[0]
        pattern = re.compile(r"(^\s*\w+\s+\\?" + re.escape(instance) + r"\s*\((?:[^;]*?))\.D\s*\(\s*[^()]*?\s*\)", re.M | re.S)
        text, count = pattern.subn(r"\1.D(eco_cut_%d)" % number, text, count=1)
        if count != 1:
            fail(f"no register {instance} with a data pin in {what}")
        header = re.search(r"^module\s+\S+\s*\(", text, re.M)
        text = text[:header.end()] + f"eco_cut_{number}, " + text[header.end():]
        body = text.index(";", header.end()) + 1
        text = text[:body] + f"\n  input eco_cut_{number};" + text[body:]
    return text


def compare(args):
    job = [sys.executable, os.path.join(os.path.dirname(__file__), "equivalence_job.py"), "--work", args.work,
           "--design", args.design, "--reference", "in/base.v", "--netlist-reference", "--netlist", "in/patched.v",
           "--compared", "in/compared.v", "--register-record", "in/stages/ladder.txt",
           "--threads", str(args.threads), "--budget", str(args.budget)]
    job += [f"--lib={lib}" for lib in args.lib] + [f"--constant={item}" for item in args.constant]
    result = subprocess.run(job)
    if result.returncode != 0:
        fail(f"the job was not written (exit {result.returncode})")

    work = os.path.realpath(args.work)
    with open(os.path.join(work, "run.log"), "w") as log:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    text = open(os.path.join(work, "run.log")).read()
    verdicts = VERDICT.findall(text)
    if not verdicts:
        fail(f"no verdict in {args.work}/run.log (exit {status})")
    verdict, code = verdicts[-1]
    if int(code) != status:
        fail(f"verdict {verdict} gives exit {code}, the run ended with {status}")
    if status == 0:
        if verdict != "EQUIVALENT":
            fail(f"exit 0 with verdict {verdict}")
        return verdict, []
    if status not in (1, 2):
        fail(f"eqcheck ended with exit {status}")
    lines = [match for match in map(POINTS.search, text.splitlines()) if match]
    if len(lines) != 1:
        fail(f"{len(lines)} lists of points that differ in {args.work}/run.log")
    count, points = int(lines[0].group(1)), [point.strip() for point in lines[0].group(2).split(",")]
    if count != len(points) or not points:
        fail(f"{count} points that differ announced, {len(points)} listed")
    for point in points:
        register_name(point)
    return verdict, points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--base", required=True, help="release netlist")
    parser.add_argument("--patched", required=True, help="netlist of the patched copy")
    parser.add_argument("--stages", required=True, help="synthesis stages of the patched copy")
    parser.add_argument("--expect", required=True, help="file with the registers that the change means to alter")
    parser.add_argument("--level", required=True, help="level whose line of the expected list applies")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=600)
    parser.add_argument("--box", action="append", default=[], help="netlist of a block that the level holds as a box")
    parser.add_argument("--out", required=True, help="list of the registers found")
    args = parser.parse_args()

    expected = None
    for number, line in enumerate(open(args.expect), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if fields[0] == args.level:
            if expected is not None:
                fail(f"{args.expect}:{number}: {args.level} listed twice")
            expected = sorted(fields[1:])
    if expected is None:
        fail(f"{args.expect} has no line for {args.level}")

    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(os.path.join(args.work, "in"))
    base, patched = open(args.base).read(), open(args.patched).read()
    with open(os.path.join(args.work, "in", "base.v.boxes"), "w") as handle:
        for netlist in args.box:
            handle.write(box_of(netlist))
    shutil.copytree(args.stages, os.path.join(args.work, "in", "stages"))

    # the diagnosis names the points of one difference, not all: each register found has its data input cut to a
    # port of its own in both netlists, and the comparison runs again until every other register is proved equal
    found = []
    for round in range(1, MAX_ROUNDS + 1):
        open(os.path.join(args.work, "in", "base.v"), "w").write(cut(base, found, args.base))
        open(os.path.join(args.work, "in", "patched.v"), "w").write(cut(patched, found, args.patched))
        verdict, points = compare(args)
        print(f"eco registers: {args.level}: round {round}: {verdict}, {len(points)} more: {' '.join(points) or 'none'}")
        if not points:
            break
        twice = [point for point in points if point in found]
        if twice:
            fail(f"{' '.join(twice)} still differ with their data inputs cut")
        found += points
    else:
        fail(f"still differing after {MAX_ROUNDS} rounds")
    found = sorted(register_name(point) for point in found)

    with open(args.out, "w") as handle:
        handle.write("".join(f"{name}\n" for name in found))
    print(f"eco registers: {args.level}: {len(found)} registers differ: {' '.join(found) or 'none'}")
    if found != expected:
        fail(f"{args.level}: the registers that differ are {found or 'none'}, the change names {expected or 'none'}")


if __name__ == "__main__":
    main()
