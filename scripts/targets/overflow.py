import re
import sys

# the global route after the clock tree (stage 9_groute) of each level, with the flow's own router settings


def overflow(path):
    """Total overflow of the first congestion table in a global-route log, and its line."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise SystemExit(f"overflow: cannot read {path}: {error}")
    table = re.search(r"GRT-0096\] Final congestion report:\n(.*?^Total[^\n]*)", text, re.S | re.M)
    if not table:
        raise SystemExit(f"overflow: {path} has no congestion table")
    total = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$", table.group(1), re.M)
    if not total:
        raise SystemExit(f"overflow: {path}: the congestion table has no total line that can be read")
    for line in table.group(1).splitlines():
        if line.startswith(("Layer", "-", "Total")) or not line.strip():
            continue
        if not re.fullmatch(r"M\d+\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*\d+\s*", line):
            raise SystemExit(f"overflow: {path}: unread line in the congestion table: {line}")
    return int(total.group(1)), total.group(0).strip()


def main(slice_log, top_log, out_path):
    lines = []
    failed = []
    for level, path in (("nac_slice", slice_log), ("nac_top", top_log)):
        count, line = overflow(path)
        lines.append(f"overflow {level} {count} ({path}: {line})")
        if count > 0:
            failed.append(f"{level} overflows {count} times in its global route after the clock tree")
    lines += [f"fail {text}" for text in failed]
    lines.append(f"result {'fail' if failed else 'pass'}")
    with open(out_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for text in failed:
        print(f"FAIL: {text}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    try:
        main(*sys.argv[1:])
    except (SystemExit, ValueError, OSError) as error:
        # a check that cannot run leaves a failed report
        if isinstance(error, SystemExit) and not isinstance(error.code, str):
            raise
        with open(sys.argv[-1], "w") as stream:
            stream.write(f"fail cannot run: {error}\nresult fail\n")
        raise SystemExit(f"FAIL: cannot run: {error}")
