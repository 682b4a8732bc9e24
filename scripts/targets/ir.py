import json
import os
import re
import sys

from release import release_figures, release_name

RAILS = ("VDD", "VSS")
LIMIT_PCT = 3.0
RELEASE = release_figures()
NAME = release_name()
# each level's own share of the drop is the sign-off's bar on that level: ir_drop_pct in [limits] of its
# locked limits file
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SHARE_FILES = {"slice": "signoff/nac_slice.limits.toml", "top": "signoff/nac_top.limits.toml"}


def share(path):
    """The level's share of the drop in percent, from its limits file."""
    try:
        import tomllib
    except ImportError:
        raise SystemExit("ir: reading the limits files needs Python 3.11 or later (tomllib)")
    with open(os.path.join(ROOT, path), "rb") as stream:
        value = tomllib.load(stream).get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)) or value <= 0:
        raise SystemExit(f"ir: {path} holds no ir_drop_pct in [limits]")
    return float(value)


def drops(path):
    """{rail: percent} from the ir check's drop/RAIL items of one sign-off report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise SystemExit(f"ir: cannot read {path}: {error}")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    found = {}
    for item in items:
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        value = re.match(r"([0-9.eE+-]+) %", item.get("text", ""))
        if match and value:
            found[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise SystemExit(f"ir: {path} has no measured drop for {', '.join(missing)}")
    return found


def main(slice_path, top_path, out_path):
    slice_, top = drops(slice_path), drops(top_path)
    shares = {level: share(path) for level, path in SHARE_FILES.items()}
    lines = [f"share_pct slice {shares['slice']} top {shares['top']} ({', '.join(SHARE_FILES.values())}, ir_drop_pct)"]
    failed = []
    for rail in RAILS:
        total = slice_[rail] + top[rail]
        lines.append(f"drop_pct {rail} slice {slice_[rail]:.3f} top {top[rail]:.3f} total {total:.3f}")
        for level, drop in (("slice", slice_[rail]), ("top", top[rail])):
            if drop > shares[level]:
                failed.append(f"{rail} drops {drop:.3f}% in the {level}, above its share of {shares[level]}% ({SHARE_FILES[level]})")
        if total > LIMIT_PCT:
            failed.append(f"{rail} drops {total:.3f}% through both levels, above {LIMIT_PCT}%")
        release, allowance = RELEASE[f"drop_{rail}_pct"]
        if total > release + allowance:
            failed.append(f"{rail} drops {total:.3f}% through both levels, above the bound of {release}% and {allowance} points that {NAME}'s figures hold")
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
    except (SystemExit, KeyError, ValueError, OSError) as error:
        # a check that cannot run leaves a failed report
        if isinstance(error, SystemExit) and not isinstance(error.code, str):
            raise
        with open(sys.argv[-1], "w") as stream:
            stream.write(f"fail cannot run: {error}\nresult fail\n")
        raise SystemExit(f"FAIL: cannot run: {error}")
