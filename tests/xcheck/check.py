#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("status", type=int, help="exit status of the simulator")
parser.add_argument("--expect-unknown", action="store_true", help="a bad case: the run must fail on unknowns")
args = parser.parse_args()

try:
    text = open(args.log, errors="replace").read()
except OSError as error:
    sys.exit(f"xcheck: no log: {error}")

unknowns = re.findall(r"xcheck: unknown .*", text)
done = "xcheck: done" in text
summary = re.search(r"xcheck: \d+ core and \d+ fabric samples, \d+ unknown", text)

for line in unknowns[:5]:
    print(line)
if summary:
    print(summary.group(0))

if args.expect_unknown:
    if args.status == 0 or done or not unknowns or not summary:
        sys.exit(f"xcheck: the bad case was not caught by the X check (exit {args.status}, {len(unknowns)} unknowns)")
    print(f"xcheck: bad case failed as it must (exit {args.status})")
elif args.status != 0 or not done or unknowns or not summary:
    tail = "\n".join(text.splitlines()[-10:])
    sys.exit(f"{tail}\nxcheck: failed (exit {args.status}, {len(unknowns)} unknowns, finished {done})")
