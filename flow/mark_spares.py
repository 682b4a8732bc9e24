"""Frames each spare cluster of a DEF on a layout picture drawn over exactly the die area, so that the clusters,
a few um across, can be told apart from the function's cells once the picture is shrunk."""
import re
import sys

from klayout import lay

FRAME = 0xFFFF00FF
# um around a cluster's cells, and the frame's width in pixels of the large picture
PADDING = 1.5
THICKNESS = 6


def clusters(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    boxes = {}
    for match in re.finditer(r"^\s*- (spare_(\d+)_\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M):
        cluster = match.group(2)
        x, y = int(match.group(4)) / units, int(match.group(5)) / units
        box = boxes.setdefault(cluster, [x, y, x, y])
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], x), max(box[3], y)
    if not boxes:
        sys.exit(f"mark_spares: no spare cluster in {def_path}")
    return die, boxes


def main(def_path, picture):
    die, boxes = clusters(def_path)
    image = lay.PixelBuffer.read_png(picture)
    scale = image.width() / (die[2] - die[0])
    if abs(image.height() - (die[3] - die[1]) * scale) > 2:
        sys.exit(f"mark_spares: {picture} is not drawn over the die area")

    def pixel(x, y):
        return int((x - die[0]) * scale), int((die[3] - y) * scale)

    for x0, y0, x1, y1 in boxes.values():
        # the cells' origins, widened by the padding and by a cell's size on the far side
        left, top = pixel(x0 - PADDING, y1 + 0.27 + PADDING)
        right, bottom = pixel(x1 + 1.4 + PADDING, y0 - PADDING)
        for y in range(max(top, 0), min(bottom, image.height())):
            for x in range(max(left, 0), min(right, image.width())):
                if x - left < THICKNESS or right - x <= THICKNESS or y - top < THICKNESS or bottom - y <= THICKNESS:
                    image.set_pixel(x, y, FRAME)
    image.write_png(picture)
    print(f"mark_spares: {len(boxes)} clusters framed in {picture}")


if __name__ == "__main__":
    main(*sys.argv[1:])
