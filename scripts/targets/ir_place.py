import json
import re
import sys

# the slice's worst drop must not stand at a row end of its pin channel, where the rows end in the SRAM halos and
# are fed from one side only: within REACH um of the halo of an SRAM whose pin edge faces the channel, at the
# SRAM's height and its halo's
HALO = 2.0
REACH = 3.0
# SRAMs whose pin edges face each other across less than this stand across a pin channel, not the logic region
CHANNEL_MOST = 20.0
SIZES = {"fakeram_256x64": (16.72, 42.0), "fakeram7_256x32": (8.36, 42.0)}


def worst_places(path):
    """{rail: (instance, x, y)} from the ir check's drop/RAIL items of a sign-off report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise SystemExit(f"ir place: cannot read {path}: {error}")
    found = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        name = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        place = re.search(r" at (\S+) \(([-\d.]+), ([-\d.]+)\)", item.get("text", ""))
        if name and place:
            found[name.group(1)] = (place.group(1), float(place.group(2)), float(place.group(3)))
    for rail in ("VDD", "VSS"):
        if rail not in found:
            raise SystemExit(f"ir place: {path} gives no worst place for {rail}")
    return found


def channel_ends(path):
    """Row-end zones (x0, x1, y0, y1) of the pin channels of a slice's DEF."""
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    srams = []
    for master, x, y, orient in re.findall(r"-\s+\S+\s+(fakeram\S+)\s+.*?\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        if master not in SIZES:
            raise SystemExit(f"ir place: {path}: no size for {master}")
        width, height = SIZES[master]
        x0, y0 = float(x) / units, float(y) / units
        srams.append((x0, y0, x0 + width, y0 + height, "east" if orient in ("FN", "MY") else "west"))
    if len(srams) != 8:
        raise SystemExit(f"ir place: {path} holds {len(srams)} SRAMs, not 8")
    zones = []
    for west in srams:
        for east in srams:
            if west[4] != "east" or east[4] != "west" or east[1] != west[1]:
                continue
            gap = east[0] - west[2]
            if 0 < gap < CHANNEL_MOST:
                y0, y1 = west[1] - HALO, west[3] + HALO
                zones.append((west[2] + HALO, west[2] + HALO + REACH, y0, y1))
                zones.append((east[0] - HALO - REACH, east[0] - HALO, y0, y1))
    if not zones:
        raise SystemExit(f"ir place: {path} has no pin channel")
    return zones


def main(report_path, def_path, out_path):
    places = worst_places(report_path)
    zones = channel_ends(def_path)
    lines = [f"pin channel row ends: {len(zones)} zones of {REACH} um from the halos ({def_path})"]
    failed = []
    for rail, (name, x, y) in sorted(places.items()):
        lines.append(f"worst {rail} {name} ({x}, {y})")
        for x0, x1, y0, y1 in zones:
            if x0 <= x <= x1 and y0 <= y <= y1:
                failed.append(f"the slice's worst {rail} drop is at {name} ({x}, {y}), at a row end of the pin channel ({x0:.2f} to {x1:.2f} um)")
                break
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
    except (SystemExit, ValueError, OSError, AttributeError) as error:
        # a check that cannot run leaves a failed report
        if isinstance(error, SystemExit) and not isinstance(error.code, str):
            raise
        with open(sys.argv[-1], "w") as stream:
            stream.write(f"fail cannot run: {error}\nresult fail\n")
        raise SystemExit(f"FAIL: cannot run: {error}")
