#!/usr/bin/env python3
"""Endpoint slack comparison

Joins two endpoint slack lists written by flow/endpoint_slack.tcl (check, startpoint,
endpoint, slack in ps) on check and endpoint, and prints the spread of the difference
(first minus second) for each check, and how many endpoints of the second list lie under
each hold threshold. Exits 1 where a list has no line or a line does not parse.
"""

import argparse
import statistics
import sys


def read_list(path):
    slacks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit(f"{path}:{number}: cannot parse: {line.strip()}")
            check, _, endpoint, slack = fields
            slacks[(check, endpoint)] = float(slack)
    if not slacks:
        raise SystemExit(f"{path}: no endpoint")
    return slacks


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="slack list, such as the flow's")
    parser.add_argument("second", help="slack list, such as sign-off's")
    parser.add_argument("--thresholds", default="5,6,7,8", help="hold thresholds in ps")
    args = parser.parse_args()

    first = read_list(args.first)
    second = read_list(args.second)
    print(f"comparing {args.first} with {args.second}")
    for check in ("setup", "hold"):
        keys = [key for key in first if key[0] == check and key in second]
        if not keys:
            raise SystemExit(f"no {check} endpoint in both lists")
        diff = [first[key] - second[key] for key in keys]
        worst_first = min(first[key] for key in first if key[0] == check)
        worst_second = min(second[key] for key in second if key[0] == check)
        print(f"{check}: {len(keys)} endpoints in both, worst {worst_first:.2f} against {worst_second:.2f} ps")
        print(f"  difference (ps): min {min(diff):+.2f}, median {statistics.median(diff):+.2f}, "
              f"p5 {percentile(diff, 0.05):+.2f}, p95 {percentile(diff, 0.95):+.2f}, max {max(diff):+.2f}")
    for threshold in (float(value) for value in args.thresholds.split(",")):
        count = sum(1 for key, slack in second.items() if key[0] == "hold" and slack < threshold)
        print(f"hold endpoints under {threshold:g} ps in the second list: {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
