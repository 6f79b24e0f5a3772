#!/usr/bin/env python3
# Worst paths of a sign-off run, as a table for the run records

import argparse
import os
import re
import sys


def unit_of(name):
    name = name.replace("\\", "")
    match = re.match(r"^([A-Za-z_]\w*\[[0-9]+\])\.(\w+)", name)
    if match:
        return f"{match.group(1)}.{match.group(2)}"
    match = re.match(r"^(\w+)\.", name)
    return match.group(1) if match else "top"


def read_paths(path):
    paths = []
    start = end = None
    for line in open(path):
        match = re.match(r"^Startpoint: (\S+)", line)
        if match:
            start = match.group(1)
            continue
        match = re.match(r"^Endpoint: (\S+)", line)
        if match:
            end = match.group(1)
            continue
        match = re.match(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if start is None or end is None:
                sys.exit(f"worst_paths: a slack without its path in {path}")
            paths.append((start, end, float(match.group(1)) * 1000.0))
            start = end = None
    return paths


def main():
    parser = argparse.ArgumentParser(description="Print the worst setup paths at SS and hold paths at FF "
                                     "of one mode of a sign-off run's timing as RST tables.")
    parser.add_argument("run", help="the sign-off run's folder")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--mode", default="func", help="the mode's name (func or shift)")
    args = parser.parse_args()

    for title, corner, kind in (("Setup at SS", "SS", "setup"), ("Hold at FF", "FF", "hold")):
        report = os.path.join(args.run, "timing", args.mode, corner, f"{kind}.rpt")
        if not os.path.exists(report):
            sys.exit(f"worst_paths: no report {report}")
        paths = read_paths(report)
        if len(paths) < args.count:
            sys.exit(f"worst_paths: {report} holds {len(paths)} paths, {args.count} wanted")
        rows = [(f"``{start}``".replace("\\", ""), f"``{end}``".replace("\\", ""), unit_of(end), f"{slack:+.1f}")
                for start, end, slack in paths[:args.count]]
        heads = ("Start", "End", "Unit", "Slack (ps)")
        widths = [max(len(heads[k]), *(len(row[k]) for row in rows)) for k in range(4)]
        rule = "  ".join("=" * w for w in widths)
        print(f"{title} ({report})\n")
        print(rule)
        print("  ".join(h.ljust(w) for h, w in zip(heads, widths)).rstrip())
        print(rule)
        for row in rows:
            print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
        print(rule)
        print()


if __name__ == "__main__":
    main()
