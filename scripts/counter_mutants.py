#!/usr/bin/env python3
# Mutants of the saturating packet error counters

import argparse
import os
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MALFORMED = "mode == MODE_BAD && malformed_count != 8'hff"
SHORT = "remaining != 11'd0 && short_count != 8'hff"
LONG = "long_seen && long_count != 8'hff"
FULL = {"malformed": "malformed_count != 8'hff", "short": "short_count != 8'hff",
        "long": "long_count != 8'hff"}
GUARDS = {"malformed": MALFORMED, "short": SHORT, "long": LONG}


def blocks(stopped, counter):
    guard = GUARDS[counter]
    return (f"stopped {stopped} counter blocks {counter}", [(guard, f"{guard} && {FULL[stopped]}")])


# Each mutant replaces texts of the west port, each of which must occur exactly once
MUTANTS = [
    ("malformed stops at 254", [(MALFORMED, "mode == MODE_BAD && malformed_count != 8'hfe")]),
    ("short stops at 254", [(SHORT, "remaining != 11'd0 && short_count != 8'hfe")]),
    ("long stops at 254", [(LONG, "long_seen && long_count != 8'hfe")]),
    ("malformed wraps", [(MALFORMED, "mode == MODE_BAD")]),
    ("short wraps", [(SHORT, "remaining != 11'd0")]),
    ("long wraps", [(LONG, "long_seen")]),
    ("all three wrap", [(MALFORMED, "mode == MODE_BAD"), (SHORT, "remaining != 11'd0"), (LONG, "long_seen")]),
    blocks("malformed", "short"),
    blocks("malformed", "long"),
    blocks("short", "malformed"),
    blocks("short", "long"),
    blocks("long", "malformed"),
    blocks("long", "short"),
    ("any stopped counter stops all three", [("end else if (packet_end) begin",
                                              "end else if (packet_end && malformed_count != 8'hff && "
                                              "short_count != 8'hff && long_count != 8'hff) begin")]),
    ("malformed tests the short counter", [(MALFORMED, "mode == MODE_BAD && short_count != 8'hff")]),
    ("short tests the long counter", [(SHORT, "remaining != 11'd0 && long_count != 8'hff")]),
    ("long tests the malformed counter", [(LONG, "long_seen && malformed_count != 8'hff")]),
    ("long stops at bit 7", [(LONG, "long_seen && !long_count[7]")]),
]

# A change that alters no logic, for the bad-input test: it must survive
INERT = ("comment changed", [("// Count packet errors when a packet ends, each stopping at 255",
                              "// Count packet errors at the end of a packet, each up to 255")])


def simulate(command, files, top, tests, cases, folder):
    verdicts = []
    for test in tests:
        plusargs = f"+test={test} +cases={cases}"
        argv = shlex.split(command.format(files=files, top=top, seed=1, plusargs=plusargs))
        log = os.path.join(folder, f"{test}.log")
        with open(log, "w") as handle:
            subprocess.run(argv, stdout=handle, stderr=subprocess.STDOUT, cwd=folder)
        lines = open(log).read().splitlines()
        verdicts.append(bool(lines) and lines[-1].strip() == "BENCH PASS")
    return verdicts


def run_one(index, name, changes, options):
    folder = os.path.abspath(os.path.join(options.out, f"{index:02d}"))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    # Copy the RTL and change the west port
    rtl = os.path.join(folder, "rtl")
    shutil.copytree(os.path.join(options.source, "rtl"), rtl)
    path = os.path.join(rtl, "amc_west_port.sv")
    text = open(path).read()
    for old, new in changes:
        if text.count(old) != 1:
            return index, name, "unapplied", f"'{old}' occurs {text.count(old)} times"
        text = text.replace(old, new)
    open(path, "w").write(text)

    # List the design in its synthesis order, then the models and the testbench
    files = os.path.join(folder, "files.f")
    with open(files, "w") as out:
        for entry in options.design:
            out.write(os.path.join(rtl, os.path.basename(entry)) + "\n")
        for model in options.models:
            out.write(os.path.abspath(model) + "\n")
        out.write(os.path.abspath(os.path.join(options.source, options.bench)) + "\n")
    verdicts = simulate(options.command, files, options.top, options.tests, os.path.abspath(options.cases), folder)
    if not changes:
        return index, name, "pass" if all(verdicts) else "fail", ""
    if all(verdicts):
        return index, name, "survived", ""
    caught = [test for test, ok in zip(options.tests, verdicts) if not ok]
    return index, name, "caught", "by " + ", ".join(caught)


def main():
    parser = argparse.ArgumentParser(description="Run hand-made mutants of the saturating packet error "
                                     "counters against the testbench; every one must be caught.")
    parser.add_argument("--source", required=True, help="the sources, whose rtl folder is copied for each mutant")
    parser.add_argument("--design", nargs="+", required=True, help="the design's RTL files, in order")
    parser.add_argument("--models", nargs="+", required=True, help="macro and cell models")
    parser.add_argument("--bench", default=os.path.join("tb", "goppingen_amc_tb.sv"),
                        help="the testbench, relative to --source")
    parser.add_argument("--top", default="goppingen_amc_tb", help="the testbench's top module")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tests", nargs="+", default=["packets"])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--inert", action="store_true", help="add a mutant that changes no logic")
    options = parser.parse_args()
    options.command = os.environ.get("SIM_RTL", "")
    if not options.command:
        sys.exit("counter mutants: FAIL, no simulator command in SIM_RTL")

    # Run the unchanged design first, then the mutants
    mutants = list(MUTANTS) + ([INERT] if options.inert else [])
    print(f"counter mutants: {len(mutants)} mutants, tests {' '.join(options.tests)}", flush=True)
    _, _, baseline, _ = run_one(0, "unchanged", [], options)
    print(f"counter mutants: unchanged design {baseline}", flush=True)
    if baseline != "pass":
        sys.exit("counter mutants: FAIL, the unchanged design does not pass")
    with ThreadPoolExecutor(options.jobs) as pool:
        futures = [pool.submit(run_one, k + 1, *mutant, options) for k, mutant in enumerate(mutants)]
        results = []
        for future in futures:
            result = future.result()
            print("counter mutants: %2d %-42s %-9s %s" % result, flush=True)
            results.append(result)
    missed = [r for r in results if r[2] != "caught"]
    if missed:
        print(f"counter mutants: FAIL, {len(missed)} of {len(results)} not caught")
        sys.exit(1)
    print(f"counter mutants: PASS, {len(results)} of {len(results)} caught")


if __name__ == "__main__":
    main()
