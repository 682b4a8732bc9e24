"""Windows that the sign-off deck read, over the drc runs of one level at several seeds. Each run keeps the windows
it read as window*.gds, cut from the layout; a window is known by what it holds, layer by layer (shape count and
extent), which no other window of the die repeats."""
import glob
import os
import sys

import klayout.db as db


def signature(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    held = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if region.count():
            box = region.bbox()
            held.append((info.layer, info.datatype, region.count(), box.left, box.bottom, box.right, box.top))
    if not held:
        raise SystemExit(f"drc windows: {path} holds nothing")
    return tuple(sorted(held))


def main(die_windows, folders):
    seen = set()
    for folder in folders:
        files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
        if not files:
            raise SystemExit(f"drc windows: no window in {folder}")
        own = {signature(path) for path in files}
        if len(own) != len(files):
            raise SystemExit(f"drc windows: {folder} holds {len(files)} windows but only {len(own)} differ")
        seen |= own
        print(f"{folder}: {len(own)} windows, {len(seen)} distinct so far")
    print(f"distinct_windows {len(seen)} of {die_windows}")


if __name__ == "__main__":
    main(int(sys.argv[1]), sys.argv[2:])
