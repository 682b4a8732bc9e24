"""Rings each spare that a metal-only change used, on a layout picture drawn over exactly the die area; the
spares are taken from the change's list and placed by the DEF."""
import re
import sys

from klayout import lay

RING = 0xFF00FFFF
# ring radius in um and its width in pixels of the large picture
RADIUS = 2.2
THICKNESS = 5


def main(def_path, used_path, picture):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    used = [line.split("\t")[0] for line in open(used_path) if line.strip() and not line.startswith("#")]
    if not used:
        sys.exit(f"mark_used: no used spare in {used_path}")
    places = []
    for name in used:
        match = re.search(r"^\s*- " + re.escape(name) + r" \S+ .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not match:
            sys.exit(f"mark_used: {name} is not placed in {def_path}")
        places.append((int(match.group(1)) / units + 0.2, int(match.group(2)) / units + 0.135))

    image = lay.PixelBuffer.read_png(picture)
    scale = image.width() / (die[2] - die[0])
    outer, inner = RADIUS * scale, RADIUS * scale - THICKNESS
    for x_um, y_um in places:
        cx, cy = (x_um - die[0]) * scale, (die[3] - y_um) * scale
        for y in range(max(int(cy - outer), 0), min(int(cy + outer) + 1, image.height())):
            for x in range(max(int(cx - outer), 0), min(int(cx + outer) + 1, image.width())):
                distance = ((x - cx) ** 2 + (y - cy) ** 2) ** 0.5
                if inner <= distance <= outer:
                    image.set_pixel(x, y, RING)
    image.write_png(picture)
    print(f"mark_used: {len(places)} used spares ringed in {picture}")


if __name__ == "__main__":
    main(*sys.argv[1:])
