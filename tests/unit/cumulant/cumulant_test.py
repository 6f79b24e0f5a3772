#!/usr/bin/env python3
# Cumulant engine stimulus and result check

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
from model.amc_model import dwell_statistics  # noqa: E402
from model.gen_cases import exact_cumulants  # noqa: E402

RESET_CYCLES = 6
POWER_DELAY = 55
DEADLINE = 400


def dwell_symbols(rng, count, style):
    if style == "corner":
        values = [-2048, 2047, -2047, 0]
        return [(rng.choice(values), rng.choice(values)) for _ in range(count)]
    if style == "largest":
        return [(-2048, -2048)] * count
    if style == "constant":
        return [(2047, 2047)] * count
    if style in ("corner2047", "qpsk2500"):
        a = 2047 if style == "corner2047" else 1768
        return [(rng.choice([a, -a]), rng.choice([a, -a])) for _ in range(count)]
    if style == "qpsk":
        a = rng.randrange(100, 2048)
        return [(rng.choice([a, -a]), rng.choice([a, -a])) for _ in range(count)]
    if style == "small":
        return [(rng.randrange(-8, 8), rng.randrange(-8, 8)) for _ in range(count)]
    return [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(count)]


def build(rng, dwells):
    rows = []
    plan = []

    def cycle(**fields):
        row = {"reset_fanout_n": 1, "bc_mark": 0, "bc_i": rng.randrange(4096),
               "bc_q": rng.randrange(4096), "count_enable_d": rng.randrange(2),
               "dwell_log2": rng.randrange(8, 17), "dwell_start": 0, "dwell_done": 0,
               "publish": 0}
        row.update(fields)
        rows.append(row)

    for _ in range(RESET_CYCLES):
        cycle(reset_fanout_n=0, bc_mark=rng.randrange(2), dwell_start=rng.randrange(2),
              dwell_done=rng.randrange(2), publish=rng.randrange(2))
    # Probe cycle 20 of the harness sees the published words cleared by reset
    for _ in range(30):
        cycle()

    styles = ["uniform", "corner", "qpsk", "small", "qpsk2500", "corner2047", "constant"]
    for number in range(dwells):
        last_dwell = number == dwells - 1
        exponent = 16 if last_dwell else rng.choice([8, 8, 9, 10, 11])
        style = rng.choice(["largest", "corner", "constant"]) if last_dwell else styles[number % len(styles)]
        cancelled = (not last_dwell) and number % 4 == 3
        symbols = dwell_symbols(rng, 1 << exponent, style)
        if cancelled:
            symbols = symbols[:rng.randrange(1, len(symbols))]

        cycle(dwell_start=1)
        for _ in range(rng.randrange(16, 40)):
            cycle()
        enable = rng.choice(["high", "low", "random"])
        gaps = rng.random() < 0.5
        for n, (i, q) in enumerate(symbols):
            while gaps and rng.random() < 0.3:
                cycle(dwell_log2=exponent)
            fields = {"bc_mark": 1, "bc_i": i & 0xfff, "bc_q": q & 0xfff, "dwell_log2": exponent}
            if enable != "random":
                fields["count_enable_d"] = int(enable == "high")
            cycle(**fields)
        last = len(rows) - 1
        if cancelled:
            for _ in range(rng.randrange(1, 80)):
                cycle()
            continue

        power, fields = dwell_statistics([s[0] for s in symbols], [s[1] for s in symbols],
                                         exponent)
        done_delay = rng.choice([1, 2, 3, 20, 70])
        for _ in range(done_delay - 1):
            cycle()
        cycle(dwell_done=1)
        done = len(rows) - 1
        for _ in range(rng.randrange(DEADLINE + 1, DEADLINE + 200)):
            cycle()
        cycle(publish=1)
        published = len(rows) - 1
        plan.append({"exponent": exponent, "last": last, "done": done, "publish": published,
                     "power": power, "fields": fields, "symbols": symbols})
        for _ in range(rng.randrange(5, 100)):
            cycle()
    return rows, plan


def sums(symbols):
    s = dict(a=0, c=0, p=0, m40=0, m22=0, m04=0, m31=0, m13=0)
    for i, q in symbols:
        u, v, c = i * i, q * q, i * q
        s["a"] += u - v
        s["c"] += c
        s["p"] += u + v
        s["m40"] += u * u
        s["m22"] += c * c
        s["m04"] += v * v
        s["m31"] += u * c
        s["m13"] += v * c
    return s


def check(log_path, plan, rows):
    events = {"P": [], "R": [], "U": [], "S": []}
    with open(log_path) as file:
        for line in file:
            words = line.split()
            events[words[0]].append([int(w) for w in words[1:]])
    failures = []

    # Power hand-over, one per complete dwell, at a fixed distance from the last mark
    expected_power = [(d["last"] + POWER_DELAY, d["power"]) for d in plan]
    got_power = [tuple(e) for e in events["P"]]
    if got_power != expected_power:
        failures.append(f"power events {got_power[:4]} expected {expected_power[:4]}")

    # Exact sums when the results are ready, and the deadline
    for d, ready, snapshot in zip(plan, events["R"], events["S"]):
        if ready[0] - d["done"] > DEADLINE:
            failures.append(f"results ready {ready[0] - d['done']} cycles after dwell_done")
        want = sums(d["symbols"])
        names = ("a", "c", "p", "m40", "m22", "m04", "m31", "m13")
        for name, value in zip(names, snapshot[1:]):
            if value != want[name]:
                failures.append(f"dwell ending {d['last']}: sum {name} = {value}, "
                                f"expected {want[name]}")
    if len(events["R"]) != len(plan):
        failures.append(f"{len(events['R'])} results_ready rises, expected {len(plan)}")

    # Published words after every publish, and 0 after reset
    expected_words = [[0] * 7]
    for d in plan:
        fields = [f & 0xffffff for f in d["fields"]]
        expected_words.append([1 << d["exponent"], d["power"]] + fields)
    got_words = [e[1:] for e in events["U"]]
    for n, (got, want) in enumerate(zip(got_words, expected_words)):
        if got != want:
            failures.append(f"publish {n}: {got} expected {want}")

    # Each published part is the exact cumulant divided by 2^25 and rounded down
    for n, (d, got) in enumerate(zip(plan, got_words[1:])):
        exact = [math.floor(c / (1 << 25)) & 0xffffff for c in exact_cumulants(d["symbols"])]
        if got[2:] != exact:
            failures.append(f"publish {n + 1}: cumulant words {got[2:]}, exact {exact}")
    if len(got_words) != len(expected_words):
        failures.append(f"{len(got_words)} publishes seen, expected {len(expected_words)}")
    latency = max((r[0] - d["done"] for d, r in zip(plan, events["R"])), default=0)
    return failures, latency


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["generate", "check"])
    parser.add_argument("vectors")
    parser.add_argument("--log")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--dwells", type=int, default=14)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    rows, plan = build(rng, args.dwells)
    if args.command == "generate":
        names = ("reset_fanout_n", "bc_mark", "bc_i", "bc_q", "count_enable_d", "dwell_log2",
                 "dwell_start", "dwell_done", "publish")
        with open(args.vectors, "w") as file:
            for row in rows:
                file.write(" ".join(str(row[n]) for n in names) + "\n")
        print(f"wrote {len(rows)} cycles, {len(plan)} complete dwells to {args.vectors}")
        return
    failures, latency = check(args.log, plan, rows)
    for failure in failures[:20]:
        print("mismatch:", failure)
    if failures:
        print(f"FAIL: {len(failures)} mismatches")
        sys.exit(1)
    print(f"PASS: {len(plan)} dwells, power, exact sums and published words match, "
          f"results ready at most {latency} cycles after dwell_done")


if __name__ == "__main__":
    main()
