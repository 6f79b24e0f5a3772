#!/usr/bin/env python3
"""Route check

Holds the routed design's own reports to zero router violations (route and ECO stages) and no negative setup or
hold slack, unless signoff/pending lists the miss.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = []
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, pattern):
    return any(fnmatch.fnmatch(pattern, key) or fnmatch.fnmatch(key, pattern) for key in keys)


def worst_slack(path):
    slacks = [float(m.group(1)) for m in re.finditer(r"(-?\d+(?:\.\d+)?)\s+slack \((?:MET|VIOLATED)\)", path.read_text())]
    if not slacks:
        raise ValueError(f"{path}: no slack line")
    return min(slacks)


def router_violations(path):
    text = path.read_text()
    return len(re.findall(r"^\s*violation type", text, re.MULTILINE))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/flow/reports")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--design", default="goppingen_amc")
    args = parser.parse_args()

    reports = Path(args.reports)
    keys = pending_keys(Path(args.pending))
    failures = []

    # Read each report, failing on a missing one
    checks = [
        ("routing", "router violations at route", reports / "5_route_drc.rpt", router_violations, lambda v: v == 0),
        ("routing", "router violations after the ECO", reports / "5_eco_drc.rpt", router_violations, lambda v: v == 0),
        ("slack:setup/func/SS", "setup slack at SS (ps)", reports / "6_final_paths.txt", worst_slack, lambda v: v >= 0),
        ("slack:hold/func/SS", "hold slack at SS (ps)", reports / "6_final_hold_slow.txt", worst_slack, lambda v: v >= 0),
        ("slack:hold/func/FF", "hold slack at FF (ps)", reports / "6_final_hold_fast.txt", worst_slack, lambda v: v >= 0),
    ]
    for item, label, path, measure, good in checks:
        try:
            value = measure(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {label}: cannot read ({error})")
            failures.append(item)
            continue
        key = f"{args.design}:{item}"
        if good(value):
            print(f"pass {label}: {value:g}")
        elif listed(keys, key):
            print(f"open {label}: {value:g}, listed in {args.pending}")
        else:
            print(f"FAIL {label}: {value:g}, not listed in {args.pending}")
            failures.append(item)

    if failures:
        print("ROUTE CHECK FAIL: " + ", ".join(failures))
        return 1
    print("ROUTE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
