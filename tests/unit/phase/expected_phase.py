#!/usr/bin/env python3
# Expected phase codes from the model

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
from model.amc_model import phase_codes  # noqa: E402

CHUNK = 1 << 20
INPUTS = 1 << 24


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--corrupt", type=int, default=0,
                        help="change this many codes, to see the comparison fail")
    args = parser.parse_args()

    # Compute the codes for input n = (Q << 12) | I in chunks
    codes = np.empty(INPUTS, dtype="<u2")
    for start in range(0, INPUTS, CHUNK):
        n = np.arange(start, start + CHUNK, dtype=np.int64)
        i = ((n & 0xfff) ^ 0x800) - 0x800
        q = (((n >> 12) & 0xfff) ^ 0x800) - 0x800
        codes[start:start + CHUNK] = phase_codes(i, q)
        print(f"model codes {start + CHUNK} of {INPUTS}", flush=True)

    # Spoil a few codes on request, spread over the input space
    if args.corrupt:
        picks = np.random.default_rng(1).choice(INPUTS, args.corrupt, replace=False)
        codes[picks] = (codes[picks] + 1) & 4095
        print(f"changed {args.corrupt} codes on purpose")

    codes.tofile(args.output)
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
