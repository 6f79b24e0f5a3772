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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output_dir")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.output_dir)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.liberty:
        source = pathlib.Path(name)
        text, removed = strip(source.read_text())
        if re.search(r"\b(%s)\b" % "|".join(DROPPED_GROUPS + DROPPED_ATTRIBUTES), text):
            sys.exit(f"{source.name}: power data left after stripping")
        (out / source.name).write_text(text)
        print(f"{source.name}: {removed} power groups and attributes removed")


if __name__ == "__main__":
    main()
