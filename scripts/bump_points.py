# python3 scripts/bump_points.py build/nac_top/3_pdn.def signoff/nac_top.toml
import re
import sys

PITCH = 50.0
PAD = 16.0
# a point is a 2 um square, kept whole on the die
EDGE = 1.0

# bumps alternate between the rails along rows 50 um apart, one on the die's middle line, where the drop
# analysis feeds the slices' current; the rows at the edges keep the part of each pad that lies on the die


def straps(def_text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", def_text).groups()]
    special = def_text[def_text.index("SPECIALNETS"):def_text.index("END SPECIALNETS")]
    found = {}
    for net in special.split(";"):
        name = re.match(r"\s*- (\S+)", net)
        if not name:
            continue
        xs = set()
        for wire in re.finditer(r"(?:ROUTED|NEW) M9 \d+ \+ SHAPE STRIPE \( (\S+) \S+ \) \( (\S+) \S+ \)", net):
            if wire.group(1) != wire.group(2):
                raise SystemExit("bump points: an M9 strap that is not vertical")
            xs.add(int(wire.group(1)) / units)
        if xs:
            found[name.group(1)] = sorted(xs)
    if set(found) != {"VDD", "VSS"}:
        raise SystemExit(f"bump points: M9 straps found for {sorted(found)}, not VDD and VSS")
    return die, found


def points(die, xs, first):
    width, height = die[2] - die[0], die[3] - die[1]
    rows = [height / 2 - PITCH, height / 2, height / 2 + PITCH]
    result = []
    bump = first
    while bump < width:
        under = [x for x in xs if abs(x - bump) <= PAD / 2]
        if not under:
            raise SystemExit(f"bump points: no strap under the bump at {bump:.1f} um")
        for y in rows:
            for x in under:
                for step in (-PAD / 3, 0.0, PAD / 3):
                    if EDGE <= y + step <= height - EDGE:
                        result.append(f'["M9", {x:.3f}, {y + step:.2f}]')
        bump += PITCH
    return result


def main():
    def_text = open(sys.argv[1]).read()
    die, found = straps(def_text)
    lines = [
        f"power.sources.VDD = [{', '.join(points(die, found['VDD'], PITCH / 2))}]",
        f"power.sources.VSS = [{', '.join(points(die, found['VSS'], PITCH))}]",
    ]
    config = open(sys.argv[2]).read()
    for rail, line in zip(("VDD", "VSS"), lines):
        config, count = re.subn(rf"^power\.sources\.{rail} = \[.*\]$", line, config, flags=re.M)
        if count != 1:
            raise SystemExit(f"bump points: no power.sources.{rail} line in {sys.argv[2]}")
    open(sys.argv[2], "w").write(config)
    print(f"bump points: {len(lines[0].split('[')) - 2} VDD and {len(lines[1].split('[')) - 2} VSS points")


main()
