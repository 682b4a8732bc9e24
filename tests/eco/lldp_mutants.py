#!/usr/bin/env python3
"""The lldp run against mutants of policy row 2's comparison.

The unchanged copy must pass the run in both benches, the release's own RTL must fail it in both, and every mutant
must fail it in at least one. A run that ends without a verdict of the bench fails the check.
"""
import argparse
import concurrent.futures
import glob
import json
import os
import shlex
import shutil
import subprocess
import sys


def fail(message):
    sys.exit(f"lldp mutants: {message}")


def verdict(log, returncode):
    lines = [line.strip() for line in open(log, errors="replace") if line.strip()]
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "failed"
    if returncode == 0 and lines and lines[-1] == "BENCH PASS":
        return "passed"
    return "broken"


def file_list(path, design, rtl, source_rtl, extra):
    files = [rtl + item[len(source_rtl):] if item.startswith(source_rtl + "/") else item for item in design["files"]]
    with open(path, "w") as handle:
        handle.write("\n".join(files + extra) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", required=True, help="the patched copy, with designs/, rtl/ and tb/")
    parser.add_argument("--base-rtl", required=True, help="the RTL of the release before the change")
    parser.add_argument("--mutants", required=True, help="folder of sed scripts, one mutant each")
    parser.add_argument("--models", nargs="*", default=[], help="macro models for both benches")
    parser.add_argument("--slice-bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", required=True, help="simulator command with {files}, {top} and {log}")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    args = parser.parse_args()

    source_rtl = os.path.join(args.src, "rtl")
    designs = {}
    for name in ("nac_top", "nac_slice"):
        path = os.path.join(args.src, "designs", name + ".json")
        if not os.path.isfile(path):
            fail(f"no design file {path}")
        designs[name] = json.load(open(path))
    top_bench = designs["nac_top"]["bench"]
    benches = {
        "top": ("nac_top", top_bench["top"], top_bench["files"] + [f"+incdir+{folder}" for folder in top_bench["inc"]]),
        "slice": ("nac_slice", "nac_slice_tb", [args.slice_bench]),
    }
    edits = sorted(glob.glob(os.path.join(args.mutants, "*.sed")))
    if not edits:
        fail(f"no mutants in {args.mutants}")
    for path in [args.base_rtl, args.slice_bench] + args.models:
        if not os.path.exists(path):
            fail(f"missing {path}")

    shutil.rmtree(args.work, ignore_errors=True)
    variants = [("patched", source_rtl), ("base", args.base_rtl)]
    for edit in edits:
        name = os.path.basename(edit)[:-4]
        rtl = os.path.join(args.work, name, "rtl")
        shutil.copytree(source_rtl, rtl)
        changed = 0
        for path in sorted(glob.glob(os.path.join(rtl, "**", "*.sv"), recursive=True)):
            before = open(path).read()
            result = subprocess.run(["sed", "-f", edit, path], capture_output=True, text=True)
            if result.returncode != 0:
                fail(f"{edit}: {result.stderr.strip()}")
            if result.stdout != before:
                open(path, "w").write(result.stdout)
                changed += 1
        if changed == 0:
            fail(f"{edit} changes nothing in {source_rtl}")
        variants.append((name, rtl))

    jobs = []
    for name, rtl in variants:
        folder = os.path.join(args.work, name)
        os.makedirs(folder, exist_ok=True)
        for bench, (design, top, extra) in benches.items():
            files = os.path.join(folder, bench + ".f")
            file_list(files, designs[design], rtl, source_rtl, args.models + extra)
            jobs.append((name, bench, files, top, os.path.join(folder, bench + ".log")))

    def run(job):
        name, bench, files, top, log = job
        command = args.run.format(files=shlex.quote(files), top=top, log=shlex.quote(log))
        try:
            with open(log, "w") as handle:
                returncode = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                            timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return job, "timed out"
        return job, verdict(log, returncode)

    outcome = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for (name, bench, _, _, log), result in pool.map(run, jobs):
            outcome[name, bench] = (result, log)

    problems = []
    caught = 0
    for name, _ in variants:
        results = {bench: outcome[name, bench][0] for bench in benches}
        if name == "patched":
            good = all(result == "passed" for result in results.values())
            judged = "passes" if good else "must pass"
        elif name == "base":
            good = all(result == "failed" for result in results.values())
            judged = "fails" if good else "must fail"
        else:
            unjudged = any(result in ("broken", "timed out") for result in results.values())
            good = "failed" in results.values() and not unjudged
            caught += good
            judged = "caught" if good else "unjudged" if unjudged else "survives"
        print(f"lldp mutants: {name:22} top {results['top']:9} slice {results['slice']:9} {judged}")
        for bench, result in results.items():
            if result in ("broken", "timed out"):
                problems.append(f"{name} in the {bench} bench ended without a verdict ({outcome[name, bench][1]})")
        if not good:
            problems.append(f"{name} {judged}")
    print(f"lldp mutants: {caught} of {len(edits)} caught")
    if problems:
        fail("; ".join(problems))


if __name__ == "__main__":
    main()
