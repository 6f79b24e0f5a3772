#!/usr/bin/env python3
# Reset from unknown state, on the RTL and the routed netlist

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPTS = os.path.dirname(HERE)
BENCH = os.path.join(HERE, "xcheck_tb.sv")
BASE_TOP = "goppingen_amc"
FAULTS = {"lane-gate": "lane_gate_without_reset.patch"}

# The scan runs shift longer than the longest chain, so every flop of the netlist holds
# shifted data when reset comes. The RTL has no chains: its own scan runs start from a random
# state instead, which is what a shift leaves behind.
SCAN_CYCLES = 600

RUNS = [
    ("rtl", "reset", "SIM_RTL", "+reset_cycles=4", 1),
    ("rtl", "short reset", "SIM_RTL", "+reset_cycles=1", 1),
    ("rtl", "scan", "SIM_RTL", f"+reset_cycles=4 +scan_cycles={SCAN_CYCLES}", 1),
    ("rtl", "random scan 1", "SIM_RTL_RANDOM", f"+reset_cycles=4 +scan_cycles={SCAN_CYCLES}", 1),
    ("rtl", "random scan 2", "SIM_RTL_RANDOM", f"+reset_cycles=1 +scan_cycles={SCAN_CYCLES}", 2),
    ("netlist", "reset", "SIM_GATES", "+reset_cycles=4", 1),
    ("netlist", "short reset", "SIM_GATES", "+reset_cycles=1", 1),
    ("netlist", "scan 1", "SIM_GATES", f"+reset_cycles=4 +scan_cycles={SCAN_CYCLES}", 1),
    ("netlist", "scan 2", "SIM_GATES", f"+reset_cycles=1 +scan_cycles={SCAN_CYCLES}", 2),
]


def fail(message):
    print(f"xcheck: FAIL, {message}")
    sys.exit(1)


def run(argv, log=None):
    if log:
        with open(log, "w") as handle:
            return subprocess.run(argv, stdout=handle, stderr=subprocess.STDOUT).returncode
    return subprocess.run(argv).returncode


def bench_for(top, out):
    # Instantiate another top in a copy of the testbench, and change nothing else
    if top == BASE_TOP:
        return BENCH
    instance = f"  {BASE_TOP} dut (\n"
    text = open(BENCH).read()
    if text.count(instance) != 1:
        fail(f"'{instance.strip()}' occurs {text.count(instance)} times in {BENCH}, not once")
    copy = os.path.join(out, os.path.basename(BENCH))
    with open(copy, "w") as handle:
        handle.write(text.replace(instance, f"  {top} dut (\n"))
    print(f"xcheck: testbench {copy} instantiates {top}")
    return copy


def prepare_rtl(options, out):
    # Copy the RTL, planting the fault if asked
    root = os.path.join(out, "source")
    shutil.rmtree(root, ignore_errors=True)
    copies = []
    for path in options.rtl:
        copy = os.path.join(root, path)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(path, copy)
        copies.append(copy)
    if options.fault:
        patch = os.path.join(HERE, FAULTS[options.fault])
        if run(["patch", "-s", "-p1", "-d", root, "-i", patch]):
            fail(f"the patch {patch} does not apply")
        print(f"fault: {options.fault}, {FAULTS[options.fault]} applied to the RTL copy")

    cells = set()
    for copy in copies:
        cells.update(re.findall(r"\b(\w+_ASAP7_75t_\w+)\b", open(copy).read()))
    models = os.path.join(out, "cells.v")
    if run([sys.executable, os.path.join(SCRIPTS, "cell_models.py"), "--out", models]
           + [f"--cell={cell}" for cell in sorted(cells)] + options.libs):
        fail("no cell models for the RTL")
    probes = os.path.join(out, "probes.sv")
    if run([sys.executable, os.path.join(HERE, "reset_registers.py"), "--out", probes] + copies):
        fail("no reset register probes for the RTL")
    return [models] + options.models + copies + [probes]


def prepare_netlist(options, out):
    netlist = os.path.join(out, "netlist.v")
    shutil.copyfile(options.netlist, netlist)
    models = os.path.join(out, "cells.v")
    if run([sys.executable, os.path.join(SCRIPTS, "cell_models.py"), "--out", models, "--netlist", netlist,
            "--skip", "fakeregfile_128x64", "--skip", "fakeram_256x64"] + options.libs):
        fail("no cell models for the netlist")
    probes = os.path.join(out, "probes.sv")
    if run([sys.executable, os.path.join(HERE, "reset_registers.py"), "--out", probes, "--netlist", netlist,
            "--top", options.top] + options.rtl):
        fail("no reset register probes for the netlist")
    return [models] + options.models + [netlist, probes]


def judge(log, status, reference):
    # Return (problems, registers) of one run
    text = open(log).read()
    registers = {}
    for name, value in re.findall(r"^reg (\S+) (.+)$", text, re.M):
        registers[name.replace("xcheck_tb.dut.", "").replace(".xcheck_probe", "")] = value
    problems = []
    if status:
        problems.append(f"simulation exited {status}")
    if "XCHECK PASS" not in text:
        problems += re.findall(r"^ERROR (.*)$", text, re.M)[:5] or ["no verdict from the testbench"]
    if not registers:
        problems.append("no reset registers printed")
    unknown = [name for name, value in registers.items() if re.search(r"[xXzZ]", value)]
    if unknown:
        problems.append(f"{len(unknown)} reset registers unknown after reset, such as {', '.join(unknown[:4])}")
    if reference is not None:
        differ = [name for name in reference if registers.get(name) != reference[name]]
        if differ:
            problems.append(f"{len(differ)} reset registers differ from the reset run, such as "
                            + ", ".join(f"{name} = {registers.get(name)}" for name in differ[:4]))
    return problems, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", choices=sorted(FAULTS))
    parser.add_argument("--top", default=BASE_TOP, help="module that the testbench instantiates")
    options = parser.parse_args()
    designs = ["rtl"] + (["netlist"] if options.netlist and not options.fault else [])
    for path in options.rtl + options.models + ([options.netlist] if options.netlist else []):
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    os.makedirs(options.out, exist_ok=True)
    bench = bench_for(options.top, options.out)

    failures = 0
    rows = []
    for design in designs:
        out = os.path.join(options.out, design)
        os.makedirs(out, exist_ok=True)
        print(f"xcheck: preparing the {design}")
        sources = prepare_rtl(options, out) if design == "rtl" else prepare_netlist(options, out)
        files = os.path.join(out, "files.f")
        with open(files, "w") as handle:
            for path in sources + [bench]:
                handle.write(os.path.abspath(path) + "\n")

        # Run each case, the first giving the reset values
        reference = None
        for case_design, name, template, plusargs, seed in RUNS:
            if case_design != design:
                continue
            command = os.environ.get(template)
            if not command:
                fail(f"{template} names no simulator command")
            log = os.path.join(out, name.replace(" ", "_") + ".log")
            argv = shlex.split(command.format(files=files, top="xcheck_tb", seed=seed, plusargs=plusargs,
                                              module=options.top))
            print(f"xcheck: {design} {name} ({plusargs}, seed {seed})")
            status = run(argv, log)
            problems, registers = judge(log, status, reference)
            if reference is None:
                reference = registers if not problems else {}
            failures += bool(problems)
            rows.append((design, name, len(registers), "ok" if not problems else "FAIL " + "; ".join(problems)))
            print(f"xcheck: {design} {name}: {rows[-1][3]}")

    print(f"{'design':<8}  {'run':<14}  {'registers':>9}  verdict")
    for design, name, count, verdict in rows:
        print(f"{design:<8}  {name:<14}  {count:>9}  {verdict}")
    if failures:
        print(f"xcheck: FAIL, {failures} of {len(rows)} runs")
        return 1
    print(f"xcheck: PASS, {len(rows)} runs, outputs defined from reset edge + 3 and reset registers "
          f"the same after every start")
    return 0


if __name__ == "__main__":
    sys.exit(main())
