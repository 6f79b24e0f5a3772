#!/usr/bin/env python3
"""Cell counts by unit"""

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def unit_of(name, core):
    parts = name.lstrip("\\").split(".")
    if core:
        if parts[0] != core:
            return "wrapper", None
        parts = parts[1:]
    if len(parts) == 1:
        return "top", None
    if len(parts) > 2 and re.match(r"\w+\[\d+\]$", parts[0]):
        copy = parts[0] + "." + parts[1]
        return re.sub(r"\[\d+\]", "[*]", copy), copy
    return parts[0], None


def main():
    cells = collections.Counter()
    flops = collections.Counter()
    macros = collections.Counter()
    copies = collections.defaultdict(set)
    thresholds = collections.Counter()
    core = sys.argv[2] if len(sys.argv) > 2 else ""
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, name = match.groups()
            unit, copy = unit_of(name, core)
            cells[unit] += 1
            if copy:
                copies[unit].add(copy)
            if "_ASAP7_75t_" in master:
                thresholds[master.rsplit("_", 1)[1]] += 1
            if master.startswith("fake"):
                macros[unit] += 1
            elif master.startswith(("DFF", "SDF")):
                flops[unit] += 1

    print(f"{'unit':<24}{'copies':>7}{'cells':>9}{'per copy':>10}{'flops':>8}{'macros':>7}")
    for unit in sorted(cells, key=lambda u: -cells[u]):
        count = max(1, len(copies[unit]))
        print(f"{unit:<24}{count:>7}{cells[unit]:>9}{cells[unit] // count:>10}"
              f"{flops[unit]:>8}{macros[unit]:>7}")
    print(f"{'total':<24}{'':>7}{sum(cells.values()):>9}{'':>10}"
          f"{sum(flops.values()):>8}{sum(macros.values()):>7}")
    logic = sum(thresholds.values())
    for flavor, count in sorted(thresholds.items()):
        print(f"cells of threshold {flavor:<5}{count:>9}  {100.0 * count / logic:.1f}%")


if __name__ == "__main__":
    main()
