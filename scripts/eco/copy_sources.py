#!/usr/bin/env python3
"""Copy of the sources with a change's patches applied, for a metal-only change.

The RTL and testbench are copied into OUT/rtl and OUT/tb, each patch of the change is applied there with no
fuzz, and each design file is written again into OUT/designs with its rtl/ and tb/ paths moved into the copy.
rtl/ and tb/ themselves are never edited.
"""
import argparse
import json
import os
import shutil
import subprocess
import sys


def fail(message):
    sys.exit(f"eco copy: {message}")


def moved(path, out):
    return os.path.join(out, path) if path.split("/")[0] in ("rtl", "tb") else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the copy, under the build folder")
    parser.add_argument("--patch", action="append", default=[], help="a patch of the change, applied with -p1")
    parser.add_argument("--design", action="append", default=[], help="designs/NAME.json to write again")
    args = parser.parse_args()
    if not args.patch:
        fail("no patch given")

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, os.path.join(args.out, folder))
    for patch in args.patch:
        if not os.path.isfile(patch) or os.path.getsize(patch) == 0:
            fail(f"missing or empty patch {patch}")
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "--batch", "-d", args.out,
                                 "-i", os.path.abspath(patch)], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or ".rej" in result.stdout:
            fail(f"{patch} does not apply:\n{result.stdout}{result.stderr}")

    os.makedirs(os.path.join(args.out, "designs"))
    for design in args.design:
        data = json.load(open(design))
        data["files"] = [moved(path, args.out) for path in data["files"]]
        data["inc"] = [moved(path, args.out) for path in data.get("inc", [])]
        if "model" in data:
            data["model"] = moved(data["model"], args.out)
        bench = data.get("bench")
        if bench:
            bench["files"] = [moved(path, args.out) for path in bench.get("files", [])]
            bench["inc"] = [moved(path, args.out) for path in bench.get("inc", [])]
        for path in data["files"] + data["inc"] + (bench["files"] if bench else []):
            if not os.path.exists(path):
                fail(f"{design} names {path}, which the copy lacks")
        with open(os.path.join(args.out, "designs", os.path.basename(design)), "w") as handle:
            json.dump(data, handle, indent=2)
            handle.write("\n")
    print(f"eco copy: {len(args.patch)} patches applied in {args.out}, {len(args.design)} design files written")


if __name__ == "__main__":
    main()
