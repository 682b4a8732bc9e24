import os


def release_figures(path=os.path.join(os.path.dirname(os.path.abspath(__file__)), "release_1_1.txt")):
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
