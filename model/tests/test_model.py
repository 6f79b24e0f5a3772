# Model checks against the plan's formulas

import math

import numpy as np

from model.amc_model import (AmcModel, HeaderDecoder, dwell_statistics, header_points,
                             lane_histograms, signed)


def test_header_round_trip():
    rng = np.random.default_rng(3)
    for pls in range(128):
        decoder = HeaderDecoder()
        angle = rng.uniform(-0.6, 0.6) + (pls % 4) * math.pi / 2
        turn = complex(math.cos(angle), math.sin(angle))
        tags = []
        for _ in range(40):
            decoder.symbol(int(rng.integers(-900, 900)), int(rng.integers(-900, 900)), 1 << 17)
        for si, sq in header_points(pls):
            z = complex(si, sq) * 700 * turn + complex(*rng.normal(0, 60, 2))
            tags.append(decoder.symbol(int(round(z.real)), int(round(z.imag)), 16000))
        assert tags[-1] == (1 << 16) | (pls << 9), (pls, hex(tags[-1]))
        assert not any(tags[:-1])


def test_cumulants_against_float():
    rng = np.random.default_rng(4)
    for k in (8, 10, 13):
        n = 1 << k
        i = np.clip(np.round(rng.normal(0, 700, n)), -2048, 2047).astype(np.int64)
        q = np.clip(np.round(rng.normal(0, 500, n) + 0.3 * i), -2048, 2047).astype(np.int64)
        power, fields = dwell_statistics(i, q, k)
        x = i.astype(np.float64) + 1j * q.astype(np.float64)
        m20 = np.mean(x * x)
        m21 = np.mean(np.abs(x) ** 2)
        c40 = np.mean(x ** 4) - 3 * m20 ** 2
        c41 = np.mean(x ** 3 * np.conj(x)) - 3 * m20 * m21
        c42 = np.mean(np.abs(x) ** 4) - abs(m20) ** 2 - 2 * m21 ** 2
        assert power == int(np.floor(m21))
        for value, field in zip((c40.real, c40.imag, c41.real, c41.imag, c42), fields):
            assert abs(signed(field, 32) - value / (1 << 25)) <= 1.0


def test_cumulants_at_full_scale():
    # exact parts >> 25, sign and size kept up to 2^47 in magnitude
    corner = [(-2048, -2048)] * 256
    _, fields = dwell_statistics([s[0] for s in corner], [s[1] for s in corner], 8)
    assert [signed(f, 32) for f in fields] == [1 << 22, 0, 0, -(1 << 22), -(1 << 22)]
    constant = [(2047, 2047)] * 256
    _, fields = dwell_statistics([s[0] for s in constant], [s[1] for s in constant], 8)
    assert [signed(f, 32) for f in fields] == [140462811709448 >> 25, 0, 0,
                                               -140462811709448 >> 25, -140462811709448 >> 25]
    rng = np.random.default_rng(5)
    for level in (2047, 1768):
        i = rng.choice([level, -level], 256)
        q = rng.choice([level, -level], 256)
        _, fields = dwell_statistics(i, q, 8)
        x = i.astype(np.float64) + 1j * q.astype(np.float64)
        c40 = np.mean(x ** 4) - 3 * np.mean(x * x) ** 2
        c42 = np.mean(np.abs(x) ** 4) - abs(np.mean(x * x)) ** 2 - 2 * np.mean(np.abs(x) ** 2) ** 2
        for value, field in ((c40.real, fields[0]), (c42, fields[4])):
            assert abs(value) > 1 << 45
            assert abs(signed(field, 32) - value / (1 << 25)) <= 1.0


def test_histogram_rings_and_sectors():
    i = np.array([1000, 0, -1000, 0, 1000, 10])
    q = np.array([0, 1000, 0, -1000, 1000, 0])
    scaled = [p * 100000 for p in range(1, 16)]
    histogram = lane_histograms(i, q, scaled, [0])[0]
    expected = {32 * 10: 1, 32 * 10 + 8: 1, 32 * 10 + 16: 1, 32 * 10 + 24: 1, 32 * 15 + 4: 1, 0: 1}
    assert {int(b): int(histogram[b]) for b in np.nonzero(histogram)[0]} == expected


def run(model, beats):
    return [model.step(*beat) for beat in beats]


def test_reset_timing():
    model = AmcModel()
    beats = [(0, 0, 0, 0, 0)] * 5
    beats += [(1, 1, 0, 0x100 + n, 1) for n in range(30)]
    outputs = run(model, beats)
    r = 5
    valid = [n for n, out in enumerate(outputs) if out[0]]
    assert valid[0] == r + 16
    assert outputs[r + 16][1] == 0x100 + 3


def test_status_after_reset_and_discard():
    model = AmcModel()
    beats = [(0, 0, 0, 0, 0)] * 4
    beats += [(1, 1, 1, 0x1000_0001, 1)] * 6 + [(1, 1, 1, 0x81, 1)] * 2
    beats += [(1, 0, 0, 0, 1), (1, 1, 1, 0x1000_0001, 1), (1, 1, 1, 0x81, 1), (1, 0, 0, 0, 1)]
    beats += [(1, 1, 1, 0x0000_0000, 1)] + [(1, 0, 0, 0, 1)] * 20
    outputs = run(model, beats)
    status = [(n, out[1]) for n, out in enumerate(outputs) if out[0] and out[2] & 1]
    assert all(word == 0 for _, word in status[:-1])
    assert status[-1][1] & 1 == 1
    assert model.malformed == 0 and model.registers.run == 1


def test_settle_time_over_writes():
    # writes in the transfer cycle and after it leave the settle time and the start after it
    model = AmcModel()
    idle = (1, 0, 0, 0, 0)
    outputs = run(model, [(0, 0, 0, 0, 0)] * 4 + [idle] * 8)
    outputs += run(model, [(1, 1, 1, 0x1000_1001, 0), (1, 1, 1, 3000, 0), idle,
                           (1, 1, 1, 0x1000_0001, 0), (1, 1, 1, 0x81, 0), idle, idle])
    model.retune_valid = 1
    model.pending = True
    model.next_start = None
    c = model.cycle + 1
    threshold = [(1, 1, 1, 0x3000_0001, 0), (1, 1, 1, 512, 1)]
    outputs += run(model, threshold + [idle, idle, (1, 1, 1, 0, 0), idle] + threshold + [idle])
    assert model.settle_time == (c + 1, c + 3000)
    assert model.next_start == (c + 3001, 0)
    while model.cycle < c + 2998:
        outputs += run(model, [idle])
    status = (1, 1, 1, 0, 0)
    outputs += run(model, [status, idle, status, idle, status] + [idle] * 16)
    state = {h: (outputs[h + 13][1] >> 1) & 7 for h in (c + 3, c + 2998, c + 3000, c + 3002)}
    assert state == {c + 3: 2, c + 2998: 2, c + 3000: 2, c + 3002: 4}, state


if __name__ == "__main__":
    tests = [test_header_round_trip, test_cumulants_against_float, test_cumulants_at_full_scale,
             test_histogram_rings_and_sectors, test_reset_timing, test_status_after_reset_and_discard,
             test_settle_time_over_writes]
    for test in tests:
        test()
        print("%s passed" % test.__name__)
    print("%d passed, 0 failed" % len(tests))
