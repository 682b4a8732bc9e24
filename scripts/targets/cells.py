import sys

from release import release_figures

RELEASE = release_figures()
# release 1.1 halves the hold buffers' area of release 1.0
HOLD_AREA_LIMIT = RELEASE["hold_buffer_area_um2"][0] / 2
SLVT_LIMIT = min(0.28, sum(RELEASE["slvt_share"]))
LIMITS = {
    "hold": f"hold_buffer_share below 0.10 of the cell area, hold_buffer_area_um2 at most {HOLD_AREA_LIMIT:.2f} (half of release 1.0)",
    "slvt": f"slvt_share at most 0.28 of the cells, and at most {SLVT_LIMIT:.4f} (release 1.0 and its allowance)",
    "utilization": "utilization 0.53 fixed at RTL freeze, band 0.52 to 0.530",
}


def read(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            key, _, value = line.strip().partition(" ")
            if key:
                figures[key] = value
    for key in ("cells", "slvt", "blocks", "hold_buffers"):
        figures[key] = int(figures[key])
    for key in ("cell_area_um2", "sram_area_um2", "hold_area_um2", "core_area_um2"):
        figures[key] = float(figures[key])
    return figures


def main(check, slice_path, top_path, out_path):
    slice_, top = read(slice_path), read(top_path)
    copies = top["blocks"]
    if copies == 0 or top["block_masters"] != slice_["design"]:
        raise SystemExit(f"cells: the top holds {copies} blocks of {top['block_masters']!r}, not {slice_['design']}")

    def both(key):
        return top[key] + copies * slice_[key]

    lines = [f"check {check}", f"slice_copies {copies}", f"limit {LIMITS[check]}"]
    if check == "hold":
        share = both("hold_area_um2") / both("cell_area_um2")
        lines += [f"hold_buffers {both('hold_buffers')}", f"cell_area_um2 {both('cell_area_um2'):.1f}",
                  f"hold_buffer_share {share:.4f}", f"hold_buffer_area_um2 {both('hold_area_um2'):.1f}"]
        passed = share < 0.10 and both("hold_area_um2") <= HOLD_AREA_LIMIT
    elif check == "slvt":
        share = both("slvt") / both("cells")
        excluded = sorted(set(slice_["excluded"].split() + top["excluded"].split()))
        lines += [f"excluded {' '.join(excluded)} and every CORE SPACER (fill, decap)",
                  f"cells {both('cells')}", f"slvt_cells {both('slvt')}", f"slvt_share {share:.4f}"]
        passed = share <= SLVT_LIMIT
    elif check == "utilization":
        used = both("cell_area_um2") + both("sram_area_um2")
        share = used / top["core_area_um2"]
        lines += [f"cell_area_um2 {both('cell_area_um2'):.1f}", f"sram_area_um2 {both('sram_area_um2'):.1f}",
                  f"core_area_um2 {top['core_area_um2']:.1f}", f"utilization {share:.4f}"]
        passed = 0.52 <= share <= 0.530
    else:
        raise SystemExit(f"cells: unknown check {check}")

    figure = ", ".join(lines[-2:]) if check == "hold" else lines[-1]
    lines.append(f"result {'pass' if passed else 'fail'}")
    with open(out_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not passed:
        print(f"FAIL: {check}: {figure}")
        sys.exit(1)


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
