#!/usr/bin/env python3
"""Run-time macro Liberty without power groups"""

import argparse
import pathlib
import re
import sys

DROPPED_GROUPS = ("internal_power", "leakage_power", "power_lut_template")
DROPPED_ATTRIBUTES = ("cell_leakage_power",)


def group_end(text, start):
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces")


def strip(text):
    group = re.compile(r"^[ \t]*(%s)\s*\([^)]*\)\s*\{" % "|".join(DROPPED_GROUPS), re.M)
    attribute = re.compile(r"^[ \t]*(%s)\s*:[^;]*;[ \t]*\n" % "|".join(DROPPED_ATTRIBUTES), re.M)
    removed = 0
    while True:
        match = group.search(text)
        if not match:
            break
        end = group_end(text, match.start())
        if end < len(text) and text[end] == "\n":
            end += 1
        text = text[:match.start()] + text[end:]
        removed += 1
    text, count = attribute.subn("", text)
    return text, removed + count


DELAY_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
CHECK_TABLES = ("rise_constraint", "fall_constraint")


def read_ratios(path):
    ratios = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        corner, *values = line.split()
        if len(values) != 3:
            sys.exit(f"{path}: cannot read the line {line!r}")
        ratios[corner] = dict(zip(("delay", "setup", "hold"), map(float, values)))
    return ratios


def scale_values(group, tables, ratio):
    """Scale every number of the values of the named tables in one timing group."""
    count = 0

    def scaled(match):
        numbers = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda number: "%.4f" % (float(number.group()) * ratio), match.group(2))
        return match.group(1) + numbers

    for table in tables:
        pattern = re.compile(r"(%s\s*\([^)]*\)\s*\{[^{}]*?values\s*\()([^)]*)" % table)
        group, found = pattern.subn(scaled, group)
        count += found
    return group, count


def scale(text, ratios):
    """A corner view: delays and slews scaled by the delay ratio, setup and hold by theirs."""
    pieces = []
    position = 0
    counts = {"delay": 0, "setup": 0, "hold": 0}
    for match in re.finditer(r"^[ \t]*timing\s*\(\s*\)\s*\{", text, re.M):
        if match.start() < position:
            continue
        end = group_end(text, match.start())
        group = text[match.start():end]
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        kind = kind.group(1) if kind else "combinational"
        if kind.startswith("setup"):
            group, found = scale_values(group, CHECK_TABLES, ratios["setup"])
            counts["setup"] += found
        elif kind.startswith("hold"):
            group, found = scale_values(group, CHECK_TABLES, ratios["hold"])
            counts["hold"] += found
        elif kind in ("rising_edge", "falling_edge", "combinational"):
            group, found = scale_values(group, DELAY_TABLES, ratios["delay"])
            counts["delay"] += found
        else:
            sys.exit(f"no rule to scale a timing group of type {kind}")
        pieces.append(text[position:match.start()])
        pieces.append(group)
        position = end
    pieces.append(text[position:])
    return "".join(pieces), counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output_dir")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--ratios", help="also write NAME_CORNER.lib for each corner of this file (flow/corner_ratios.py)")
    args = parser.parse_args()
    ratios = read_ratios(args.ratios) if args.ratios else {}

    out = pathlib.Path(args.output_dir)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.liberty:
        source = pathlib.Path(name)
        text, removed = strip(source.read_text())
        if re.search(r"\b(%s)\b" % "|".join(DROPPED_GROUPS + DROPPED_ATTRIBUTES), text):
            sys.exit(f"{source.name}: power data left after stripping")
        (out / source.name).write_text(text)
        print(f"{source.name}: {removed} power groups and attributes removed")

        # Write each corner's view under a library name of its own
        for corner, corner_ratios in ratios.items():
            view, counts = scale(text, corner_ratios)
            if not all(counts.values()):
                sys.exit(f"{source.name}: no table scaled for some kind at {corner}: {counts}")
            stem = source.name[:-len(".lib")]
            view, renamed = re.subn(r"^library\s*\(\s*%s\s*\)" % re.escape(stem), f"library({stem}_{corner})", view, count=1, flags=re.M)
            if renamed != 1:
                sys.exit(f"{source.name}: library name not found")
            (out / f"{stem}_{corner}.lib").write_text(view)
            print(f"{stem}_{corner}.lib: " + ", ".join(f"{count} {kind} tables x {corner_ratios[kind]}" for kind, count in counts.items()))


if __name__ == "__main__":
    main()
