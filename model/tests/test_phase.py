# Phase code checks

import math
import random

import numpy as np

from model.amc_model import phase_code, phase_codes


def ideal_codes(i, q):
    angle = np.arctan2(q.astype(np.float64), i.astype(np.float64))
    return np.floor(angle * 4096 / (2 * np.pi)).astype(np.int64) % 4096


def test_exhaustive_within_one_code():
    values = np.arange(-2048, 2048, dtype=np.int64)
    for row in range(-2048, 2048, 256):
        i = np.repeat(np.arange(row, row + 256), 4096)
        q = np.tile(values, 256)
        codes = phase_codes(i, q)
        diff = (codes - ideal_codes(i, q)) % 4096
        assert np.all((diff == 0) | (diff == 1) | (diff == 4095))


def test_scalar_matches_vector():
    rng = random.Random(5)
    points = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(20000)]
    points += [(a, b) for a in (-2048, -1, 0, 1, 2047) for b in (-2048, -1, 0, 1, 2047)]
    points += [(a, a) for a in range(-2048, 2048, 7)] + [(a, -a) for a in range(-2047, 2048, 7)]
    i = np.array([p[0] for p in points])
    q = np.array([p[1] for p in points])
    vector = phase_codes(i, q)
    for n, (a, b) in enumerate(points):
        assert phase_code(a, b) == vector[n]


def test_exact_cases():
    assert phase_code(0, 0) == 0
    assert phase_code(5, 0) == 0
    assert phase_code(-5, 0) == 2048
    assert phase_code(0, 5) == 1024
    assert phase_code(0, -5) == 3072
    assert phase_code(7, 7) == 512
    assert phase_code(-7, 7) == 1536
    assert phase_code(-7, -7) == 2560
    assert phase_code(7, -7) == 3584
    assert phase_code(-2048, -2048) == 2560


if __name__ == "__main__":
    test_exact_cases()
    test_scalar_matches_vector()
    test_exhaustive_within_one_code()
    print("3 passed, 0 failed")
