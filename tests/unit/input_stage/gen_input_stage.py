#!/usr/bin/env python3
# Random stimulus and expected outputs for the input stage

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
from model.amc_model import phase_code  # noqa: E402

LATENCY = 10
RESET_CYCLES = 6
SETTLE = 70
DONT_CARE = -1


def signed12(value):
    return value - 4096 if value & 0x800 else value


def random_symbol(rng):
    pick = rng.random()
    if pick < 0.1:
        i = rng.choice([0, 1, -1, 2047, -2048, 1000, -1000])
        q = rng.choice([0, 1, -1, 2047, -2048, 1000, -1000, i, -i])
        return i & 0xfff, q & 0xfff
    return rng.randrange(4096), rng.randrange(4096)


class Stimulus:
    def __init__(self, rng):
        self.rng = rng
        self.rows = []

    def cycle(self, **fields):
        row = {
            "reset_fanout_n": 1, "beat_valid": 0, "beat_config": 0, "beat_data": 0,
            "dwell_open": 0, "dwell_log2": self.rng.randrange(8, 17),
            "count_enable_d": self.rng.randrange(2),
            "cfg_write": 0, "cfg_target": self.rng.randrange(8),
            "cfg_address": self.rng.randrange(1024), "cfg_data": self.rng.randrange(1 << 32),
            "power_complete": self.rng.randrange(1 << 24), "power_complete_valid": 0,
        }
        row.update(fields)
        self.rows.append(row)

    def beat(self):
        kind = self.rng.random()
        if kind < 0.7:
            i, q = random_symbol(self.rng)
            return {"beat_valid": 1, "beat_config": 0,
                    "beat_data": (self.rng.randrange(256) << 24) | (q << 12) | i}
        if kind < 0.8:
            return {"beat_valid": 1, "beat_config": 1, "beat_data": self.rng.randrange(1 << 32)}
        return {"beat_valid": 0, "beat_config": self.rng.randrange(2),
                "beat_data": self.rng.randrange(1 << 32)}


def build(rng, dwells):
    stim = Stimulus(rng)
    for _ in range(RESET_CYCLES):
        stim.cycle(reset_fanout_n=0, **stim.beat())
    for _ in range(4):
        stim.cycle(**stim.beat())

    for number in range(dwells):
        # Configuration writes, some of them aimed elsewhere
        for _ in range(rng.randrange(0, 6)):
            choice = rng.random()
            if choice < 0.4:
                write = {"cfg_target": 3, "cfg_address": rng.randrange(15),
                         "cfg_data": rng.choice([rng.randrange(1 << 16), rng.randrange(8192),
                                                 0, 0xffff, 4096])}
            elif choice < 0.7:
                write = {"cfg_target": 1, "cfg_address": 2,
                         "cfg_data": rng.choice([rng.randrange(1 << 32), 0x100000, 0xffffff,
                                                 rng.randrange(1 << 22)])}
            else:
                write = {"cfg_target": rng.choice([1, 2, 4]), "cfg_address": rng.randrange(4)}
                if write["cfg_target"] == 1 and write["cfg_address"] == 2:
                    write["cfg_address"] = 3
            stim.cycle(cfg_write=1, **write, **stim.beat())
            for _ in range(rng.randrange(0, 3)):
                stim.cycle(**stim.beat())

        # Reference power from a finished dwell, at times in the same cycle as a P0 write
        if number % 3 == 1:
            same = rng.random() < 0.5
            fields = {"power_complete_valid": 1, "power_complete": rng.randrange(1 << 23)}
            if same:
                fields.update(cfg_write=1, cfg_target=1, cfg_address=2,
                              cfg_data=rng.randrange(1 << 24))
            stim.cycle(**fields, **stim.beat())
        for _ in range(SETTLE):
            stim.cycle(**stim.beat())

        # One dwell, complete or cut short
        exponent = rng.choice([8, 8, 9, 10]) if number != dwells - 1 else 16
        length = rng.randrange(200, 2000) if number != dwells - 1 else 100000
        enable = rng.choice(["high", "low", "random"])
        for _ in range(length):
            fields = stim.beat()
            fields.update(dwell_open=1, dwell_log2=exponent)
            if enable != "random":
                fields["count_enable_d"] = int(enable == "high")
            stim.cycle(**fields)
        for _ in range(rng.randrange(1, 40)):
            stim.cycle(**stim.beat())
    for _ in range(LATENCY + 5):
        stim.cycle(**stim.beat())
    return stim.rows


def expected(rows):
    thresholds = [512 * (n + 1) for n in range(15)]
    reference = 0x100000
    changed = -SETTLE
    count = 0
    out = [dict(dwell_last=0, bc_mark=0, bc_phase=DONT_CARE, bc_ring=DONT_CARE, bc_i=DONT_CARE,
                bc_q=DONT_CARE) for _ in rows]
    reset_local = 0
    for t, row in enumerate(rows):
        in_reset = not reset_local
        reset_local = row["reset_fanout_n"]
        if in_reset:
            thresholds = [512 * (n + 1) for n in range(15)]
            reference = 0x100000
            count = 0
            continue

        # Mark of the beat in cycle t
        limit = 1 << row["dwell_log2"]
        mark = (row["beat_valid"] and not row["beat_config"] and row["dwell_open"]
                and count < limit)
        if mark and t + 1 < len(rows):
            out[t + 1]["dwell_last"] = int(count == limit - 1)
        if mark and t + LATENCY < len(rows):
            data = row["beat_data"]
            i = signed12(data & 0xfff)
            q = signed12((data >> 12) & 0xfff)
            power = i * i + q * q
            scaled = [(x * reference) >> 12 for x in thresholds]
            ring = sum(power >= s for s in scaled) if t - changed >= 64 else DONT_CARE
            out[t + LATENCY].update(bc_mark=1, bc_phase=phase_code(i, q), bc_ring=ring,
                                    bc_i=data & 0xfff, bc_q=(data >> 12) & 0xfff)
        count = 0 if not row["dwell_open"] else count + int(mark)

        # Configuration at this edge
        if row["cfg_write"] and row["cfg_target"] == 3 and row["cfg_address"] < 15:
            thresholds[row["cfg_address"]] = row["cfg_data"] & 0xffff
            changed = t
        if row["cfg_write"] and row["cfg_target"] == 1 and row["cfg_address"] == 2:
            reference = row["cfg_data"] & 0xffffff
            changed = t
        elif row["power_complete_valid"]:
            reference = row["power_complete"]
            changed = t
    return out


INPUTS = ("reset_fanout_n", "beat_valid", "beat_config", "beat_data", "dwell_open", "dwell_log2",
          "count_enable_d", "cfg_write", "cfg_target", "cfg_address", "cfg_data",
          "power_complete", "power_complete_valid")
OUTPUTS = ("dwell_last", "bc_mark", "bc_phase", "bc_ring", "bc_i", "bc_q")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--dwells", type=int, default=30)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    rows = build(rng, args.dwells)
    out = expected(rows)
    with open(args.output, "w") as file:
        for row, result in zip(rows, out):
            values = [row[name] for name in INPUTS] + [result[name] for name in OUTPUTS]
            file.write(" ".join(str(v) for v in values) + "\n")
    marks = sum(r["bc_mark"] for r in out)
    print(f"wrote {len(rows)} cycles with {marks} marked symbols to {args.output}")


if __name__ == "__main__":
    main()
