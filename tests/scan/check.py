#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("status", type=int, help="exit status of the simulator")
parser.add_argument("--expect-fail", action="store_true", help="a bad case: the flush must fail")
parser.add_argument("--case", default="the bad case", help="the bad case's file, named in the verdict")
args = parser.parse_args()

try:
    text = open(args.log, errors="replace").read()
except OSError as error:
    sys.exit(f"scan: no log: {error}")

header = re.search(r"scan: (\d+) chains, longest \d+, \d+ cycles", text)
results = re.findall(r"scan: chain +(\d+) length .*: (pass|FAIL)", text)
done = "scan: done" in text
failed = [chain for chain, verdict in results if verdict == "FAIL"]
complete = header is not None and len(results) == int(header.group(1))

lines = re.findall(r"scan: chain .*", text)
if args.expect_fail:
    lines = [line for line in lines if line.endswith(": FAIL")][:8]
for line in lines:
    print(line)

if args.expect_fail:
    if args.status == 0 or done or not failed or not complete:
        sys.exit(f"scan: {args.case} was not caught by the flush (exit {args.status}, {len(failed)} chains failed)")
    print(f"scan: flush failed as it must on {args.case}: chains {', '.join(failed)} (exit {args.status})")
elif args.status != 0 or not done or failed or not complete:
    tail = "\n".join(text.splitlines()[-10:])
    sys.exit(f"{tail}\nscan: failed (exit {args.status}, {len(failed)} chains failed, finished {done})")
else:
    print(f"scan: every one of {len(results)} chains passed the flush")
