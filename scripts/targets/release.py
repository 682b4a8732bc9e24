import os
import re

# the figures that the current release is held against; make passes the file that TARGETS_RELEASE names
PATH = os.environ.get("RELEASE_FIGURES") or os.path.join(os.path.dirname(os.path.abspath(__file__)), "release_2_0.txt")


def release_name(path=PATH):
    """'release X.Y' from a file named release_X_Y.txt, else the file's name."""
    match = re.fullmatch(r"release_(\d+)_(\d+)\.txt", os.path.basename(path))
    return f"release {match.group(1)}.{match.group(2)}" if match else os.path.basename(path)


def release_figures(path=PATH):
    """{key: (value, allowance)} of the release that the current one is held against."""
    figures = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) not in (2, 3):
                raise ValueError(f"{path}: unread line: {line.strip()}")
            figures[words[0]] = (float(words[1]), float(words[2]) if len(words) == 3 else 0.0)
    return figures
