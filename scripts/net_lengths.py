#!/usr/bin/env python3
# Routed wire length of nets in two DEFs

import argparse
import re
import sys


def lengths(path, names):
    """Sum each named net's routed segments, in um, from the DEF's NETS section."""
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    start = text.index("\nNETS ")
    section = text[start:text.index("\nEND NETS", start)]
    found = {}
    for block in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        name = block.group(1).replace("\\", "")
        if name not in names:
            continue
        total = 0
        for line in block.group(2).splitlines():
            wire = re.match(r"\s*(?:\+ ROUTED|NEW)\s+\S+\s+(.*)", line)
            if not wire:
                continue
            # A RECT patch or a via after the points adds no length
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", wire.group(1).split("RECT")[0])
            x, y = None, None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    total += abs(nx - x) + abs(ny - y)
                x, y = nx, ny
        found[name] = total / units
    return found


def main():
    parser = argparse.ArgumentParser(description="Give the routed wire length of each named net in a DEF, and "
                                     "in a second DEF beside it.")
    parser.add_argument("defs", nargs="+", help="one or two DEF files")
    parser.add_argument("--nets", nargs="+", required=True)
    args = parser.parse_args()

    tables = [lengths(path, set(args.nets)) for path in args.defs]
    missing = [name for name in args.nets if name not in tables[-1]]
    if missing:
        sys.exit(f"net lengths: FAIL, no net {' '.join(missing)} in {args.defs[-1]}")
    print(f"{'net':36s}" + "".join(f"{'length ' + str(n + 1) + ' (um)':>18s}" for n in range(len(tables))))
    for name in args.nets:
        print(f"{name:36s}" + "".join(f"{table[name]:18.2f}" if name in table else f"{'-':>18s}" for table in tables))
    print(f"{'total':36s}" + "".join(f"{sum(table.values()):18.2f}" for table in tables))


if __name__ == "__main__":
    main()
