#!/usr/bin/env python3
# Scan shift check of the routed netlist

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import chains  # noqa: E402

BENCH = os.path.join(HERE, "scan_shift_tb.sv")
BASE_TOP = "goppingen_amc"
FAULT_CUT_CHAIN = 5
FAULT_SWAP_CHAINS = (7, 8)


def fail(message):
    print(f"scan shift: FAIL, {message}")
    sys.exit(1)


def reconnect(text, instance, pin, net):
    # Give one pin of one instance another net
    start = text.find(f" {instance} ")
    if start < 0:
        fail(f"cannot find {instance} to plant the fault")
    end = text.index(";", start)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\((\\\S+\s|[^()]*)\)", lambda _: f".{pin}({net})", statement)
    if count != 1:
        fail(f"cannot find pin {pin} of {instance}")
    return text[:start] + changed + text[end:]


def plant(fault, netlist, traced, instances):
    text = open(netlist).read()
    if fault == "cut":
        flops = traced[FAULT_CUT_CHAIN]["flops"]
        victim = flops[len(flops) // 2]
        text = reconnect(text, victim, "SI", "")
        print(f"fault: chain {FAULT_CUT_CHAIN} cut at flop {len(flops) // 2} ({victim})")
    elif fault == "swap":
        first, second = (traced[c]["flops"][200] for c in FAULT_SWAP_CHAINS)
        first_net = instances[first][1]["SI"]
        second_net = instances[second][1]["SI"]
        text = reconnect(text, first, "SI", second_net + " ")
        text = reconnect(text, second, "SI", first_net + " ")
        print(f"fault: flop 200 of chains {FAULT_SWAP_CHAINS[0]} and {FAULT_SWAP_CHAINS[1]} swapped "
              f"({first}, {second})")
    open(netlist, "w").write(text)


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
    print(f"scan shift: testbench {copy} instantiates {top}")
    return copy


def stitch_record(path):
    lengths = {}
    for line in open(path):
        match = re.match(r"chain (\d+): (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def read_shifts(log, chain_count):
    inputs = [[] for _ in range(chain_count)]
    outputs = [[] for _ in range(chain_count)]
    for line in open(log):
        match = re.match(r"shift \d+ in ([01]+) out ([01xz]+)", line)
        if match:
            for c in range(chain_count):
                inputs[c].append(int(match.group(1)[chain_count - 1 - c]))
                outputs[c].append(match.group(2)[chain_count - 1 - c])
    return inputs, outputs


def judge(c, inputs, outputs):
    # Return (length, inverting, error) of one chain from its shifted bits
    known = [t for t, bit in enumerate(outputs[c]) if bit in "01"]
    if not known:
        return None, None, "scan_out stays unknown"
    delay = known[0]
    inverting = int(outputs[c][delay]) != inputs[c][0]
    bad = [t for t in range(delay, len(outputs[c]))
           if outputs[c][t] != str(inputs[c][t - delay] ^ inverting)]
    if bad:
        # Name the chain whose data does arrive, if any
        for other in range(len(inputs)):
            for shift in range(len(outputs[c]) // 2):
                tail = range(len(outputs[c]) // 2, len(outputs[c]))
                for flip in (0, 1):
                    if all(outputs[c][t] == str(inputs[other][t - shift] ^ flip) for t in tail):
                        return delay + 1, inverting, (f"{len(bad)} bits wrong, scan_out carries scan_in[{other}] "
                                                      f"after {shift + 1} flops")
        return delay + 1, inverting, f"{len(bad)} of {len(outputs[c]) - delay} bits wrong, first in cycle {bad[0]}"
    return delay + 1, inverting, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True, help="chain report of the stitch")
    parser.add_argument("--out", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--top", default=BASE_TOP, help="module of the netlist that the testbench instantiates")
    parser.add_argument("--chains", type=int, default=32)
    parser.add_argument("--limit", type=int, default=500)
    parser.add_argument("--cycles", type=int, default=1100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", choices=["cut", "swap"])
    options = parser.parse_args()
    command = os.environ.get("SIM_GATES")
    if not command:
        fail("SIM_GATES names no simulator command")
    for path in [options.netlist, options.record] + options.models:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(options.out, exist_ok=True)

    # Copy the netlist, planting a fault if asked
    netlist = os.path.join(options.out, "netlist.v")
    shutil.copyfile(options.netlist, netlist)
    print(f"scan shift: netlist {options.netlist}")
    if not re.search(r"^\s*module\s+" + re.escape(options.top) + r"\s*\(", open(netlist).read(), re.M):
        fail(f"the netlist has no module {options.top}")
    traced, instances = chains.trace(netlist, options.chains)
    if options.fault:
        plant(options.fault, netlist, traced, instances)
        traced, instances = chains.trace(netlist, options.chains)

    # Write the cell models and the file list
    models = os.path.join(options.out, "cells.v")
    status = subprocess.run([sys.executable, os.path.join(HERE, "..", "cell_models.py"), "--out", models,
                             "--netlist", netlist, "--skip", "fakeregfile_128x64", "--skip", "fakeram_256x64"]
                            + options.libs)
    if status.returncode:
        fail("no cell models")
    files = os.path.join(options.out, "files.f")
    with open(files, "w") as handle:
        for path in [models] + options.models + [netlist, bench_for(options.top, options.out)]:
            handle.write(os.path.abspath(path) + "\n")

    # Shift
    log = os.path.join(options.out, "shift.log")
    argv = shlex.split(command.format(files=files, top="scan_shift_tb", seed=options.seed,
                                      plusargs=f"+cycles={options.cycles}"))
    print(f"scan shift: simulating {options.cycles} shift cycles, log in {log}")
    with open(log, "w") as handle:
        status = subprocess.run(argv, stdout=handle, stderr=subprocess.STDOUT)
    if status.returncode or "shift done" not in open(log).read():
        fail(f"the simulation did not finish (exit {status.returncode}, see {log})")

    # Judge every chain against the stitch record and the netlist's own path
    record = stitch_record(options.record)
    inputs, outputs = read_shifts(log, options.chains)
    if len(inputs[0]) != options.cycles:
        fail(f"read {len(inputs[0])} of {options.cycles} shift cycles from {log}")
    failures = 0
    lengths = []
    print(f"{'chain':>5}  {'length':>6}  {'record':>6}  {'netlist':>7}  {'polarity':>12}  verdict")
    for c in range(options.chains):
        length, inverting, error = judge(c, inputs, outputs)
        lengths.append(length or 0)
        path = traced[c]
        problems = [error] if error else []
        if path["error"]:
            problems.append(f"netlist path {path['error']}")
        elif length is not None:
            if length != len(path["flops"]):
                problems.append(f"netlist path has {len(path['flops'])} flops")
            if inverting != path["inverting"]:
                problems.append("polarity differs from the netlist path")
        if record.get(c) != length:
            problems.append(f"stitch record has {record.get(c)} flops")
        if length is not None and length > options.limit:
            problems.append(f"longer than {options.limit}")
        polarity = "-" if inverting is None else ("inverting" if inverting else "straight")
        verdict = "ok" if not problems else "FAIL " + "; ".join(problems)
        failures += bool(problems)
        print(f"{c:>5}  {length if length else '-':>6}  {record.get(c, '-'):>6}  {len(path['flops']):>7}  "
              f"{polarity:>12}  {verdict}")

    if failures:
        print(f"scan shift: FAIL, {failures} of {options.chains} chains wrong")
        return 1
    print(f"scan shift: PASS, {options.chains} chains, {sum(lengths)} flops, longest {max(lengths)} "
          f"(limit {options.limit})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
