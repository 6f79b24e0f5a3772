#!/usr/bin/env python3
# Differences of a failed equivalence check

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Read eqcheck's report of a check that was due to fail, and "
                                     "pass only if it found a difference and every difference that it gives "
                                     "lies at an output named by --ports. Without --ports it lists the "
                                     "differences and fails.")
    parser.add_argument("report")
    parser.add_argument("--ports", nargs="+", default=[], help="output names or prefixes ending in *")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        verdict, status = report["verdict"], report["exit_code"]
        comparison = report["comparison"]
        differences = comparison["differences"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"eqcheck differences: FAIL, {args.report} cannot be read ({error})")
    if status != 1 or not differences:
        sys.exit(f"eqcheck differences: FAIL, verdict {verdict} with exit {status} and "
                 f"{len(differences)} differences, where a difference was due")

    def allowed(name):
        return any(name == port or (port.endswith("*") and name.startswith(port[:-1])) for port in args.ports)

    outside = 0
    for difference in differences:
        names = {difference.get("golden"), difference.get("candidate")}
        inside = all(isinstance(name, str) and allowed(name) for name in names)
        outside += not inside
        witness = difference.get("witness", {})
        state = {name: value for name, value in witness.items() if name.startswith("cut_q_")}
        words = {}
        for name, value in state.items():
            word, _, bit = name.rpartition("[")
            words[word] = words.get(word, 0) | (int(value) << int(bit.rstrip("]")))
        shown = ", ".join(f"{word} = {value}" for word, value in sorted(words.items()))
        print(f"eqcheck differences: {'at' if inside else 'OUTSIDE'} {' / '.join(sorted(names))} after "
              f"{difference.get('frames', '?')} frames" + (f", with {shown}" if shown else ""))
    more = " (the check stopped at the first)" if comparison.get("differences_truncated") else ""
    if not args.ports:
        sys.exit(f"eqcheck differences: FAIL, {len(differences)} difference{'s' * (len(differences) != 1)}"
                 f"{more}, where none was due")
    if outside:
        sys.exit(f"eqcheck differences: FAIL, {outside} of {len(differences)} differences lie outside "
                 f"{' '.join(args.ports)}{more}")
    print(f"eqcheck differences: PASS, {len(differences)} difference{'s' * (len(differences) != 1)}{more}, "
          f"all at {' '.join(args.ports)}")


if __name__ == "__main__":
    main()
