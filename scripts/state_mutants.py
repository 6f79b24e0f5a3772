#!/usr/bin/env python3
# Mutants of the sweep state logic

import argparse
import os
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# Each mutant replaces one text of the sequencer, which must occur exactly once. A mutant
# named in EQUIVALENT cannot change an output and is listed as such, not as caught.
EQUIVALENT = set()
MUTANTS = [
    ("settle end one cycle late", "settle_left != 16'd1", "settle_left != 16'd0"),
    ("settle floor of 17", "(settle < 16'd16) ? 16'd16", "(settle < 16'd17) ? 16'd17"),
    ("counter steps by two", "settle_left - 16'd1", "settle_left - 16'd2"),
    ("transfer does not open the settle time", "settle_open <= retune_accept ||",
     "settle_open <= 1'b0 ||"),
    ("write ends the settle time",
     "settle_open && settle_left != 16'd1);", "settle_open && settle_left != 16'd1 && !cfg_write);"),
    ("write without a command cuts the count",
     "if (cfg_write && start_next < 16'(RESTART_COUNT))",
     "if (cfg_write && (!pending || start_next < 16'(RESTART_COUNT)))"),
    ("sweep bit ignores the issue", "&& !valid_q &&", "&&"),
    ("every write cancels", "!(cfg_write && !pending)", "!cfg_write"),
    ("sweep starts at dwell 1", "(dwell_open && dwell == 3'd0)", "(dwell_open && dwell == 3'd1)"),
    ("command bit one cycle early", "state_command <= valid_q;", "state_command <= retune_valid;"),
    ("bits 3 and 2 swapped", "state_sweep, state_settle,", "state_settle, state_sweep,"),
    ("sweep bit keeps its state over reset", "      state_sweep <= 1'b0;\n", ""),
    ("settle flag keeps its state over reset", "      settle_open <= 1'b0;\n", ""),
]

# A change that alters no logic, for the bad-input test: it must survive
INERT = ("comment changed", "// It reads 1 in the last cycle of the settle time",
         "// It reads one in the last cycle of the settle time")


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


def run_one(index, name, old, new, options):
    folder = os.path.abspath(os.path.join(options.out, f"{index:02d}"))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    # Copy the RTL and change the sequencer
    rtl = os.path.join(folder, "rtl")
    shutil.copytree(os.path.join(options.source, "rtl"), rtl)
    path = os.path.join(rtl, "amc_sequencer.sv")
    text = open(path).read()
    if old is not None:
        if text.count(old) != 1:
            return index, name, "unapplied", f"'{old}' occurs {text.count(old)} times"
        open(path, "w").write(text.replace(old, new))

    # List the design in its synthesis order, then the models and the testbench
    files = os.path.join(folder, "files.f")
    with open(files, "w") as out:
        for entry in options.design:
            out.write(os.path.join(rtl, os.path.basename(entry)) + "\n")
        for model in options.models:
            out.write(os.path.abspath(model) + "\n")
        out.write(os.path.abspath(os.path.join(options.source, options.bench)) + "\n")
    verdicts = simulate(options.command, files, options.top, options.tests, os.path.abspath(options.cases), folder)
    if old is None:
        return index, name, "pass" if all(verdicts) else "fail", ""
    if all(verdicts):
        return index, name, "equivalent" if name in EQUIVALENT else "survived", ""
    caught = [test for test, ok in zip(options.tests, verdicts) if not ok]
    return index, name, "caught", "by " + ", ".join(caught)


def main():
    parser = argparse.ArgumentParser(description="Run hand-made mutants of the sweep state logic "
                                     "against the testbench; every one must be caught.")
    parser.add_argument("--source", default=".", help="the folder holding rtl/ and tb/")
    parser.add_argument("--design", nargs="+", required=True, help="the design's RTL files, in order")
    parser.add_argument("--models", nargs="+", required=True, help="macro and cell models")
    parser.add_argument("--bench", default=os.path.join("tb", "goppingen_amc_tb.sv"),
                        help="the testbench, relative to --source")
    parser.add_argument("--top", default="goppingen_amc_tb", help="the testbench's top module")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tests", nargs="+", default=["state", "reset"])
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--inert", action="store_true", help="add a mutant that changes no logic")
    options = parser.parse_args()
    options.command = os.environ.get("SIM_RTL", "")
    if not options.command:
        sys.exit("state mutants: FAIL, no simulator command in SIM_RTL")

    # Run the unchanged design first, then the mutants
    mutants = list(MUTANTS) + ([INERT] if options.inert else [])
    print(f"state mutants: {len(mutants)} mutants, tests {' '.join(options.tests)}", flush=True)
    _, _, baseline, _ = run_one(0, "unchanged", None, None, options)
    print(f"state mutants: unchanged design {baseline}", flush=True)
    if baseline != "pass":
        sys.exit("state mutants: FAIL, the unchanged design does not pass")
    with ThreadPoolExecutor(options.jobs) as pool:
        futures = [pool.submit(run_one, k + 1, *mutant, options) for k, mutant in enumerate(mutants)]
        results = []
        for future in futures:
            result = future.result()
            print("state mutants: %2d %-42s %-9s %s" % result, flush=True)
            results.append(result)
    missed = [r for r in results if r[2] not in ("caught", "equivalent")]
    if missed:
        print(f"state mutants: FAIL, {len(missed)} of {len(results)} not caught")
        sys.exit(1)
    equivalent = sum(1 for r in results if r[2] == "equivalent")
    print(f"state mutants: PASS, {len(results) - equivalent} of {len(results)} caught, {equivalent} equivalent")


if __name__ == "__main__":
    main()
