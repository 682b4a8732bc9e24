#!/usr/bin/env python3
"""Stops a change unless each base file has the digest that the release recorded.

A build at another thread count, or from another commit, is another layout, and the masks of the release would
not fit a change made on it.
"""
import argparse
import hashlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--digests", required=True, help="lines of SHA256 and path, as sha256sum writes them")
    parser.add_argument("--file", action="append", default=[], help="PATH=FILE: check FILE against PATH's digest")
    parser.add_argument("--out")
    args = parser.parse_args()

    recorded = {}
    for number, line in enumerate(open(args.digests), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            sys.exit(f"eco base: {args.digests}:{number}: unparsed line")
        recorded[fields[1]] = fields[0]
    substitutes = dict(item.split("=", 1) for item in args.file)

    failed = False
    lines = []
    for path, digest in recorded.items():
        actual = substitutes.get(path, path)
        try:
            found = hashlib.sha256(open(actual, "rb").read()).hexdigest()
        except OSError as error:
            print(f"eco base: FAIL {path}: {error}")
            failed = True
            continue
        if found != digest:
            print(f"eco base: FAIL {actual}: sha256 {found[:12]}, the release recorded {digest[:12]}")
            failed = True
        else:
            print(f"eco base: {actual}: sha256 {found[:12]}, as recorded")
            lines.append(f"{found}  {path}\n")
    if failed:
        sys.exit("eco base: the base is not the release's layout; build it from the release's commit at its thread count")
    if args.out:
        open(args.out, "w").write("".join(lines))


if __name__ == "__main__":
    main()
