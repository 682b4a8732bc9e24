import argparse
import csv
import os
import re
import sys

MODES = ("func", "shift")
COPIES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
CLASSES = ("surplus", "clock", "requirement", "short path")
CELL_LEFS = [f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]

PATH_FIELDS = ("endpoint", "capture_kind", "startpoint", "launch_kind", "path_group", "launch_clock_ps",
               "capture_clock_ps", "arrival_ps", "data_path_ps", "hold_requirement_ps", "requirement_library",
               "slack_ps", "chain_delay_ps", "buffers_on_path", "stage_delays_ps", "crpr_ps")
CSV_FIELDS = ("chain", "level", "copy", "driver", "buffers", "area_um2", "endpoints", "mode", "endpoint", "capture_kind",
              "startpoint", "launch_kind", "path_group", "launch_clock_ps", "capture_clock_ps", "clock_difference_ps",
              "arrival_ps", "data_path_ps", "hold_requirement_ps", "requirement_source", "requirement_library",
              "slack_ps", "chain_delay_ps", "buffers_on_path", "fastest_buffer_ps", "crpr_ps", "class",
              "removable_buffers", "buffer_names")


class CensusError(Exception):
    pass


def lef_areas(platform):
    areas = {}
    for name in CELL_LEFS:
        path = os.path.join(platform, name)
        if not os.path.exists(path):
            raise CensusError(f"missing {path}")
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def read_report(path, mode):
    if not os.path.exists(path):
        raise CensusError(f"missing {path}")
    figures, chains, paths = {}, {}, {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "chain" and len(fields) == 9:
                root, level, copy, driver, names, masters, endpoints, timed = fields[1:]
                names, masters = names.split(","), masters.split(",")
                if len(names) != len(masters):
                    raise CensusError(f"{path}:{number}: {len(names)} buffers with {len(masters)} masters")
                chains[root] = {"level": level, "copy": copy, "driver": driver, "names": names, "masters": masters,
                                "endpoints": int(endpoints)}
            elif kind == "path" and len(fields) == 3 + len(PATH_FIELDS):
                if fields[2] != mode:
                    raise CensusError(f"{path}:{number}: a {fields[2]} path in the {mode} report")
                path_line = dict(zip(PATH_FIELDS, fields[3:]))
                for key in PATH_FIELDS:
                    if key.endswith("_ps") and key != "stage_delays_ps":
                        path_line[key] = float(path_line[key])
                path_line["buffers_on_path"] = path_line["buffers_on_path"].split(",")
                path_line["stage_delays_ps"] = [float(value) for value in path_line["stage_delays_ps"].split(",")]
                if len(path_line["buffers_on_path"]) != len(path_line["stage_delays_ps"]):
                    raise CensusError(f"{path}:{number}: stage names and delays differ in number")
                path_line["mode"] = mode
                paths[fields[1]] = path_line
            elif kind == "untimed" and len(fields) == 2:
                pass
            elif len(fields) == 1 and line.startswith("fail "):
                figures.setdefault("fail", []).append(line.strip()[5:])
            elif len(fields) == 1 and len(line.split()) >= 2:
                key, _, value = line.strip().partition(" ")
                figures[key] = value
            else:
                raise CensusError(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
    if figures.get("result") != "pass":
        reasons = "; ".join(figures.get("fail", [])) or "no result line"
        raise CensusError(f"{path}: the {mode} session failed: {reasons}")
    if figures.get("mode") != mode:
        raise CensusError(f"{path}: mode {figures.get('mode')}, not {mode}")
    return figures, chains, paths


# the largest number of buffers on the path whose delays together stay below the slack
def removable(stages, slack):
    total, count = 0.0, 0
    for delay in sorted(stages):
        if total + delay >= slack:
            break
        total += delay
        count += 1
    return count


# classes, first that fits:
#   surplus      the routed hold slack exceeds the delay of one of the chain's buffers on the path
#   clock        the capture clock arrives after the launch clock, and hold is met without the chain
#                once that difference is taken away (slack - chain delay + difference >= 0)
#   requirement  the capture pin's hold time comes from the SRAMs' typical-only view (50 ps at every corner)
#   short path   the rest, where the data path is short by design
def classify(path):
    fastest = min(path["stage_delays_ps"])
    difference = path["capture_clock_ps"] - path["launch_clock_ps"]
    if path["slack_ps"] > fastest:
        return "surplus"
    if difference > 0 and path["slack_ps"] - path["chain_delay_ps"] + difference >= 0:
        return "clock"
    if path["requirement_source"] == "SRAM typical view":
        return "requirement"
    return "short path"


def census(reports, platform):
    areas = lef_areas(platform)
    figures, chains, paths = {}, {}, {}
    for mode, path in zip(MODES, reports):
        figures[mode], chains[mode], paths[mode] = read_report(path, mode)
    if chains["func"].keys() != chains["shift"].keys():
        raise CensusError("the two sessions found different chains")
    for root, chain in chains["func"].items():
        if chain["names"] != chains["shift"][root]["names"]:
            raise CensusError(f"chain at {root} has different buffers in the two sessions")
    instances = {figures[mode]["hold_instances"] for mode in MODES}
    if len(instances) != 1:
        raise CensusError(f"hold instances differ between the sessions: {sorted(instances)}")
    instances = int(instances.pop())
    corners = {figures[mode]["corner"] for mode in MODES}
    if len(corners) != 1:
        raise CensusError(f"the sessions ran at different corners: {sorted(corners)}")
    corner = corners.pop()

    rows = []
    for root, chain in sorted(chains["func"].items()):
        timed = [paths[mode][root] for mode in MODES if root in paths[mode]]
        if not timed:
            raise CensusError(f"chain at {root} ({len(chain['names'])} buffers) has no hold path in either mode")
        binding = dict(min(timed, key=lambda path: path["slack_ps"]))
        for master in chain["masters"]:
            if master not in areas:
                raise CensusError(f"chain at {root}: no LEF size for {master}")
        library = binding["requirement_library"]
        binding["requirement_source"] = ("SRAM typical view" if library.startswith("fakeram")
                                         else "output delay" if library == "output delay"
                                         else f"cell library at {corner.upper()}")
        row = {"chain": root, "level": chain["level"], "copy": chain["copy"], "driver": chain["driver"],
               "buffers": len(chain["names"]), "area_um2": sum(areas[master] for master in chain["masters"]),
               "endpoints": chain["endpoints"], "buffer_names": " ".join(chain["names"])}
        row.update(binding)
        row["clock_difference_ps"] = binding["capture_clock_ps"] - binding["launch_clock_ps"]
        row["fastest_buffer_ps"] = min(binding["stage_delays_ps"])
        row["class"] = classify(binding)
        if row["class"] == "surplus":
            row["removable_buffers"] = removable(binding["stage_delays_ps"], binding["slack_ps"])
            order = sorted(zip(binding["stage_delays_ps"], binding["buffers_on_path"]))
            masters = dict(zip(chain["names"], chain["masters"]))
            row["removable_area_um2"] = sum(areas[masters[name]] for _, name in order[:row["removable_buffers"]])
        else:
            row["removable_buffers"] = 0
            row["removable_area_um2"] = 0.0
        rows.append(row)

    counted = sum(row["buffers"] for row in rows)
    if counted != instances:
        raise CensusError(f"{counted} buffers classified, against {instances} hold instances")
    return rows, figures, corner


def number(value, digits=1):
    if isinstance(value, float) and not value.is_integer():
        return f"{value:.{digits}f}"
    return f"{int(round(value))}"


def list_table(title, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def totals(rows):
    return {"chains": len(rows), "buffers": sum(row["buffers"] for row in rows),
            "area": sum(row["area_um2"] for row in rows),
            "removable": sum(row["removable_buffers"] for row in rows),
            "removable_area": sum(row["removable_area_um2"] for row in rows)}


# top, each slice copy, the slice's own figure (mean of the copies) and the block (top and four copies)
def levels(rows):
    parts = {"top": [row for row in rows if row["copy"] == "top"]}
    for copy in COPIES:
        parts[copy] = [row for row in rows if row["copy"] == copy]
    return parts


def figure(parts, level, select, key):
    def value(name):
        return totals([row for row in parts[name] if select(row)])[key]
    if level == "slice":
        return sum(value(copy) for copy in COPIES) / len(COPIES)
    if level == "block":
        return value("top") + sum(value(copy) for copy in COPIES)
    return value(level)


def write_outputs(rows, figures, corner, out, run):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "chains.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(CSV_FIELDS)
        for row in rows:
            values = dict(row)
            values["buffers_on_path"] = len(row["buffers_on_path"])
            values["area_um2"] = f"{row['area_um2']:.4f}"
            writer.writerow([f"{values[key]:.2f}" if isinstance(values[key], float) else values[key]
                             for key in CSV_FIELDS])

    parts = levels(rows)
    names = ["top", "slice", "block"] + list(COPIES)
    everything = list(CLASSES) + ["all"]

    def of_class(name):
        return lambda row: name == "all" or row["class"] == name

    summary = [f"run {run}", f"corner {corner}"]
    for level in names:
        for name in everything:
            key = name.replace(" ", "_")
            summary.append(f"{level}.{key}.chains {number(figure(parts, level, of_class(name), 'chains'))}")
            summary.append(f"{level}.{key}.buffers {number(figure(parts, level, of_class(name), 'buffers'))}")
            summary.append(f"{level}.{key}.area_um2 {figure(parts, level, of_class(name), 'area'):.1f}")
    for level in names:
        summary.append(f"{level}.surplus.removable_buffers {number(figure(parts, level, of_class('surplus'), 'removable'))}")
    for mode in MODES:
        for key in ("load_seconds", "chain_seconds", "path_seconds"):
            summary.append(f"{mode}.{key} {figures[mode][key]}")
    with open(os.path.join(out, "summary.txt"), "w") as stream:
        stream.write("\n".join(summary) + "\n")

    doc = ["Hold-buffer census", "==================", "",
           f"This census covers the routed block of {run}, timed at the {corner.upper()} corner, "
           "and was generated by ``make census``.",
           "Every hold buffer belongs to one chain, which is the group of hold buffers reached from a net that another cell drives.",
           "Each chain is classed by the worst hold path through it, timed flat through both levels in the mode its capture pin is used in.",
           "The slice figures are the mean of the four copies, and the block figures add the top and the four copies.", "",
           "Classes", "-------", "",
           "A chain takes the first class that fits:", "",
           "* surplus: the routed hold slack exceeds the delay of one of the chain's buffers on the path.",
           "* clock: the capture clock arrives later than the launch clock, and hold would be met without the chain if both arrived together.",
           "* requirement: the capture pin is an SRAM pin, whose typical-only view asks 50 ps of hold at every corner.",
           "* short path: the data path is short by design.", "",
           "By class and level", "------------------", ""]
    body = []
    for name in everything:
        line = [name]
        for level in ("top", "slice", "block"):
            line += [number(figure(parts, level, of_class(name), "chains")),
                     number(figure(parts, level, of_class(name), "buffers")),
                     f"{figure(parts, level, of_class(name), 'area'):.1f}"]
        body.append(line)
    header = ["class"] + [f"{level} {item}" for level in ("top", "slice", "block")
                          for item in ("chains", "buffers", "area (um2)")]
    doc += list_table("Chains, buffers and area by class", header, body)

    body = [[name] + [f"{number(figure(parts, copy, of_class(name), 'buffers'))} "
                      f"({number(figure(parts, copy, of_class(name), 'chains'))})" for copy in COPIES]
            for name in everything]
    doc += list_table("Buffers (chains) by class in each slice copy", ["class"] + list(COPIES), body)

    doc += ["By mode, launch and capture", "---------------------------", ""]
    groups = sorted({(row["level"], row["mode"], row["launch_kind"], row["capture_kind"]) for row in rows})
    body = []
    for level, mode, launch, capture in groups:
        def select(row, key=(level, mode, launch, capture)):
            return (row["level"], row["mode"], row["launch_kind"], row["capture_kind"]) == key
        line = [level, mode, launch, capture]
        scope = "top" if level == "top" else "slice"
        line += [number(figure(parts, scope, select, "chains")), number(figure(parts, scope, select, "buffers"))]
        line += [number(figure(parts, scope, lambda row, name=name: select(row) and row["class"] == name, "buffers"))
                 for name in CLASSES]
        body.append(line)
    header = ["level", "mode", "launch", "capture", "chains", "buffers"] + [f"{name} buffers" for name in CLASSES]
    doc += list_table("Chains and buffers by level, mode, launch kind and capture kind", header, body)

    doc += ["Surplus buffers", "---------------", "",
            "For each surplus chain, the buffers that could go are the most of its buffers on the path whose delays "
            "together stay below the routed hold slack, fastest first.", ""]
    surplus = of_class("surplus")
    body = [[level, number(figure(parts, level, surplus, "chains")), number(figure(parts, level, surplus, "buffers")),
             number(figure(parts, level, surplus, "removable")), f"{figure(parts, level, surplus, 'removable_area'):.1f}"]
            for level in names]
    doc += list_table("Surplus chains and the buffers that could go",
                      ["level", "surplus chains", "their buffers", "buffers that could go", "their area (um2)"], body)
    with open(os.path.join(out, "census.rst"), "w") as stream:
        stream.write("\n".join(doc))
    return summary


def main():
    parser = argparse.ArgumentParser(description="hold-buffer census tables from the two flat sessions")
    parser.add_argument("--run", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("func_report")
    parser.add_argument("shift_report")
    args = parser.parse_args()
    if not args.run.strip():
        raise CensusError("no run named")
    rows, figures, corner = census([args.func_report, args.shift_report], args.platform)
    summary = write_outputs(rows, figures, corner, args.out, args.run)
    print("\n".join(line for line in summary if re.match(r"(top|slice|block)\.\w+\.(buffers|removable)", line)))


if __name__ == "__main__":
    try:
        main()
    except (CensusError, OSError, ValueError, KeyError) as error:
        print(f"FAIL: census: {error}")
        sys.exit(1)
