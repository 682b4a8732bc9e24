#!/usr/bin/env python3
"""Maps a change's cone onto the spare mix with gatesyn, in as few clusters as the mix allows.

The first map may use every gate type of the mix. While the map needs more clusters than the fewest seen (the
count of a type over its number in one cluster), the most crowded type is barred and the cone mapped again;
the map that needs the fewest clusters, then the fewest cells, is kept.
"""
import argparse
import math
import os
import re
import shutil
import subprocess
import sys


def fail(message):
    sys.exit(f"eco map: {message}")


def cell_counts(path):
    counts = {}
    for master in re.findall(r"^\s*(\w+_ASAP7_75t_R)\s+\S+\s*\(", open(path).read(), re.M):
        counts[master] = counts.get(master, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cone", required=True)
    parser.add_argument("--top", default="eco_cone")
    parser.add_argument("--mix", required=True, help="CELL:COUNT words, the gates of one cluster")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    mix = {}
    for word in args.mix.split():
        cell, _, count = word.partition(":")
        if not count.isdigit() or int(count) < 1:
            fail(f"unparsed mix word {word}")
        mix[cell] = int(count)

    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    allowed, tried = list(mix), []
    while allowed:
        number = len(tried)
        out = os.path.join(args.work, f"map_{number}.v")
        environment = dict(os.environ, CONE_FILE=args.cone, CONE_TOP=args.top, CONE_CELLS=" ".join(allowed), OUT_FILE=out)
        with open(os.path.join(args.work, f"map_{number}.log"), "w") as log:
            status = subprocess.run(["gatesyn", os.path.join(os.path.dirname(__file__), "map_cone.tcl")], env=environment,
                                    stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0 or not os.path.isfile(out):
            if not tried:
                fail(f"the cone was not mapped onto the mix (see {args.work}/map_{number}.log)")
            break
        counts = cell_counts(out)
        unknown = set(counts) - set(allowed)
        if unknown:
            fail(f"map {number} uses {' '.join(sorted(unknown))}, which it was not given")
        clusters = max(math.ceil(count / mix[cell]) for cell, count in counts.items())
        cells = sum(counts.values())
        print(f"eco map: map {number}: {cells} cells in {clusters} clusters: "
              + " ".join(f"{cell}:{count}" for cell, count in sorted(counts.items())))
        tried.append((clusters, cells, number, out))
        if clusters <= 1:
            break
        crowded = max(counts, key=lambda cell: (counts[cell] / mix[cell], cell))
        allowed.remove(crowded)
    clusters, cells, number, out = min(tried)
    shutil.copy(out, args.out)
    print(f"eco map: map {number} kept, {cells} cells in {clusters} clusters")


if __name__ == "__main__":
    main()
