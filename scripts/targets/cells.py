import sys

from release import release_figures, release_name

RELEASE = release_figures()
NAME = release_name()
# half of release 1.0's hold-buffer area, the bound that release 1.1 set and later releases carry
HOLD_AREA_LIMIT = RELEASE["hold_buffer_area_limit_um2"][0]
SLVT_LIMIT = min(0.28, sum(RELEASE["slvt_share"]))
SPARE_SHARE = (0.015, 0.025)
REACH_LIMIT = 25.0
LEVELS = ("nac_slice", "nac_top")
LIMITS = {
    "hold": f"hold_buffer_share below 0.10 of the cell area without the spares, hold_buffer_area_um2 at most {HOLD_AREA_LIMIT:.2f} ({NAME}'s bound)",
    "slvt": f"slvt_share at most 0.28 of the cells without the spares, and at most {SLVT_LIMIT:.4f} ({NAME} and its allowance)",
    "utilization": "utilization 0.53 fixed at RTL freeze, band 0.52 to 0.530, spares included",
    "spares": f"spare_share {SPARE_SHARE[0]} to {SPARE_SHARE[1]} of each level's own cells without the spares (taps in; fill, SRAMs and slices out)",
    "reach": f"reach_worst_um at most {REACH_LIMIT} in each level, from a cell's centre to the nearest spare cluster's centre",
}


def read(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            key, _, value = line.strip().partition(" ")
            if key:
                figures[key] = value
    for key in ("cells", "slvt", "blocks", "hold_buffers", "spares", "clusters"):
        figures[key] = int(figures[key])
    for key in ("cell_area_um2", "sram_area_um2", "hold_area_um2", "spare_area_um2", "core_area_um2"):
        figures[key] = float(figures[key])
    worst, _, cell = figures["reach_worst_um"].partition(" ")
    figures["reach_worst_um"] = None if worst == "none" else float(worst)
    figures["reach_cell"] = cell
    return figures


def main(check, slice_path, top_path, out_path):
    slice_, top = read(slice_path), read(top_path)
    copies = top["blocks"]
    if copies == 0 or top["block_masters"] != slice_["design"]:
        raise SystemExit(f"cells: the top holds {copies} blocks of {top['block_masters']!r}, not {slice_['design']}")

    def both(key):
        return top[key] + copies * slice_[key]

    lines = [f"check {check}", f"slice_copies {copies}", f"limit {LIMITS[check]}"]
    spares = f"excluded {both('spares')} spare cells of {both('clusters')} clusters, {both('spare_area_um2'):.1f} um2"
    figure = None
    if check == "hold":
        area_without_spares = both("cell_area_um2") - both("spare_area_um2")
        share = both("hold_area_um2") / area_without_spares
        lines += [spares, f"hold_buffers {both('hold_buffers')}", f"cell_area_without_spares_um2 {area_without_spares:.1f}",
                  f"hold_buffer_share {share:.4f}", f"hold_buffer_area_um2 {both('hold_area_um2'):.1f}"]
        passed = share < 0.10 and both("hold_area_um2") <= HOLD_AREA_LIMIT
        figure = ", ".join(lines[-2:])
    elif check == "slvt":
        share = both("slvt") / both("cells")
        excluded = sorted(set(slice_["excluded"].split() + top["excluded"].split()))
        lines += [f"excluded {' '.join(excluded)} and every CORE SPACER (fill, decap)", spares,
                  f"cells {both('cells')}", f"slvt_cells {both('slvt')}", f"slvt_share {share:.4f}"]
        passed = share <= SLVT_LIMIT
    elif check in ("spares", "reach"):
        misses = []
        for level, figures in zip(LEVELS, (slice_, top)):
            if figures["design"] != level:
                raise SystemExit(f"cells: the report of {level} holds {figures['design']}")
            if check == "spares":
                own = figures["cell_area_um2"] - figures["spare_area_um2"]
                if own <= 0:
                    raise SystemExit(f"cells: {level} has no cells but its spares")
                share = figures["spare_area_um2"] / own
                lines += [f"spare_share {level} {share:.4f} ({figures['spare_area_um2']:.1f} of {own:.1f} um2, "
                          f"{figures['spares']} cells in {figures['clusters']} clusters)"]
                if not SPARE_SHARE[0] <= share <= SPARE_SHARE[1]:
                    misses.append(lines[-1])
            else:
                worst = figures["reach_worst_um"]
                lines += [f"reach_worst_um {level} {'none' if worst is None else f'{worst:.2f}'} "
                          f"({figures['reach_cell']}, {figures['clusters']} clusters)"]
                if worst is None or worst > REACH_LIMIT:
                    misses.append(lines[-1])
        passed = not misses
        figure = "; ".join(misses)
    elif check == "utilization":
        used = both("cell_area_um2") + both("sram_area_um2")
        share = used / top["core_area_um2"]
        lines += [f"spare_area_um2 {both('spare_area_um2'):.1f}, included in the cells",
                  f"cell_area_um2 {both('cell_area_um2'):.1f}", f"sram_area_um2 {both('sram_area_um2'):.1f}",
                  f"core_area_um2 {top['core_area_um2']:.1f}", f"utilization {share:.4f}"]
        passed = 0.52 <= share <= 0.530
    else:
        raise SystemExit(f"cells: unknown check {check}")

    figure = figure or lines[-1]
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
