import re
import sys


def commands(path):
    """The SDC's commands, with continued lines joined and comments left out."""
    with open(path) as stream:
        text = re.sub(r"\\\n", " ", stream.read())
    for line in text.splitlines():
        for command in line.split(";"):
            command = command.strip()
            if command.startswith("#"):
                break
            if command:
                yield command


def main(out_path, *sdc_files):
    if not sdc_files:
        raise SystemExit("clock_slew: no SDC named")
    limits = [f"{path}: {command}" for path in sdc_files for command in commands(path)
              if re.match(r"set_max_transition\b", command) and "-clock_path" in command.split()]
    if limits:
        lines = [f"limit {limit}" for limit in limits]
        lines.append("fail a clock-path transition limit is set, and this check does not measure it")
    else:
        lines = ["result not applicable: no clock-path transition limit in the SDC"]
    lines.insert(0, f"clock_path_limits {len(limits)}")
    if limits:
        lines.append("result fail")
    with open(out_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if limits:
        print("FAIL: clock-path transition limit set but not measured")
        sys.exit(1)


if __name__ == "__main__":
    main(*sys.argv[1:])
