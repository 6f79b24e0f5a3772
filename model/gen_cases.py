#!/usr/bin/env python3
# Test case generator

import argparse
import math
import os
import sys
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.amc_model import (AmcModel, CANDIDATES, MASK24, header_points,  # noqa: E402
                             lane_histograms, phase_code, signed)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LATENCY = 13

# input record kinds
IN_END, IN_HEADER, IN_PAIR, IN_ONE, IN_REPEAT, IN_LOOP, IN_MARK, IN_OPEN, IN_CLOSE = range(9)
# expected record kinds
EX_END, EX_IGNORE, EX_ECHO, EX_ZERO, EX_BEAT, EX_TAG, EX_RETUNE = range(7)


# constellations of unit mean power
def ring(count, radius, start):
    return [radius * complex(math.cos(start + 2 * math.pi * n / count),
                             math.sin(start + 2 * math.pi * n / count)) for n in range(count)]


def apsk(counts, ratios, starts):
    weight = sum(c * r * r for c, r in zip(counts, ratios))
    scale = math.sqrt(sum(counts) / weight)
    points = []
    for c, r, s in zip(counts, ratios, starts):
        points += ring(c, r * scale, s)
    return points


CONSTELLATIONS = {
    "qpsk": ring(4, 1.0, math.pi / 4),
    "8psk": ring(8, 1.0, 0.0),
    "16apsk": apsk((4, 12), (1.0, 2.57), (math.pi / 4, math.pi / 12)),
    "32apsk": apsk((4, 12, 16), (1.0, 2.84, 5.27), (math.pi / 4, math.pi / 12, 0.0)),
    "qpsk_axes": ring(4, 1.0, 0.0),
    "8psk_turned": ring(8, 1.0, math.pi / 8),
    "bpsk": ring(2, 1.0, math.pi / 4),
    "tone": [complex(math.cos(math.pi / 16 + 0.02), math.sin(math.pi / 16 + 0.02))],
}
TEMPLATE_SET = ("qpsk", "8psk", "16apsk", "32apsk", "qpsk_axes", "8psk_turned", "bpsk", "tone")


def data_word(i, q, flags):
    return (i & 0xFFF) | ((q & 0xFFF) << 12) | ((flags & 0xFF) << 24)


class Channel:
    def __init__(self, rng, modulation="qpsk", amplitude=1024.0, noise=0.06, residual=0):
        self.rng = rng
        self.modulation = modulation
        self.amplitude = amplitude
        self.noise = noise
        self.residual = residual
        self.phase = 0.0

    def emit(self, point):
        rotated = point * complex(math.cos(2 * math.pi * self.phase), math.sin(2 * math.pi * self.phase))
        self.phase = (self.phase + self.residual / float(1 << 24)) % 1.0
        sample = self.amplitude * rotated
        if self.noise:
            sample += complex(*self.rng.normal(0.0, self.noise * self.amplitude / math.sqrt(2), 2))
        i = int(min(max(round(sample.real), -2048), 2047))
        q = int(min(max(round(sample.imag), -2048), 2047))
        return i, q

    def next(self):
        points = CONSTELLATIONS[self.modulation]
        return self.emit(points[self.rng.integers(len(points))])


class Controller:
    """Upstream carrier loop: derotates by its own frequency and adds every correction."""

    def __init__(self, channel, carrier):
        self.channel = channel
        self.carrier = carrier
        self.derotation = 0
        self.corrections = []
        self.update()

    def update(self):
        self.channel.residual = signed(self.carrier - self.derotation, 24)

    def apply(self, command):
        correction = signed(command & MASK24, 24)
        self.corrections.append(correction)
        self.derotation = (self.derotation + correction) & MASK24
        self.update()


class Stimulus:
    def __init__(self, name, lanes=16, seed=1, modulation="qpsk", amplitude=1024.0, noise=0.06,
                 carrier=0):
        self.name = name
        self.lanes = lanes
        self.model = AmcModel(lanes)
        self.rng = np.random.default_rng(seed)
        self.channel = Channel(self.rng, modulation, amplitude, noise)
        self.controller = Controller(self.channel, carrier)
        self.inputs = []
        self.outputs = []
        self.ready = 1
        self.marks = {}
        self.loops = {}
        self.idle_word = 0x5A5A0F0F
        self.idle_user = 0
        self.frames = None
        self.cursor = 0
        self.window = False
        self.last_symbol = None
        self.phase_lock = False

    @property
    def cycle(self):
        return len(self.inputs)

    def tick(self, rst_n=1, tvalid=0, tuser=0, tdata=0, ready=None):
        ready = self.ready if ready is None else ready
        n = self.cycle
        self.model.transfer = None
        out = self.model.step(int(rst_n), int(tvalid), int(tuser), int(tdata), int(ready))
        self.inputs.append((int(rst_n), int(tvalid), int(tuser), int(tdata) & 0xFFFFFFFF, int(ready)))
        self.outputs.append(out)
        if self.model.transfer == n:
            self.controller.apply(out[4])
        return out

    def mark(self, kind):
        self.marks.setdefault(self.cycle, []).append(kind)

    # traffic
    def idle(self, count=1):
        for _ in range(count):
            self.tick(tdata=self.idle_word, tuser=self.idle_user)

    def symbol(self, i, q, flags=None):
        flags = self.rng.integers(256) if flags is None else flags
        self.last_symbol = (i, q)
        self.tick(tvalid=1, tdata=data_word(i, q, flags))

    def dwell_fresh(self):
        # true when the next data symbol is the first one of a dwell
        model = self.model
        n = self.cycle
        if model.dwell is not None and model.dwell.last is None and not model.dwell.i:
            return True
        if model.next_start is not None and model.next_start[0] == n:
            return True
        return (model.publish_at == n and model.dwell is not None
                and model.dwell.index + 1 < model.dwells_per_sweep)

    def data(self, count=1):
        for _ in range(count):
            if self.phase_lock and self.dwell_fresh():
                self.channel.phase = 0.0
            self.symbol(*self.channel.next())

    def header(self, pls):
        for point in header_points(pls):
            self.header_symbol(point)

    def header_symbol(self, point):
        if self.phase_lock and self.dwell_fresh():
            self.channel.phase = 0.0
        self.symbol(*self.channel.emit(complex(*point) / math.sqrt(2)))

    def reset(self, length, traffic="idle"):
        for _ in range(length):
            if traffic == "data":
                i, q = self.channel.next()
                self.tick(rst_n=0, tvalid=1, tdata=data_word(i, q, self.rng.integers(256)))
            elif traffic == "config":
                self.tick(rst_n=0, tvalid=1, tuser=1, tdata=0x1000_0001)
            else:
                self.tick(rst_n=0, tdata=self.idle_word)

    def fill(self, count, traffic):
        for _ in range(count):
            if callable(traffic):
                traffic(self)
            elif traffic == "idle":
                self.idle()
            elif self.frames is not None:
                self.frames.step()
            else:
                self.data()

    def until(self, cycle, traffic="data"):
        while self.cycle < cycle:
            self.fill(1, traffic)

    # packets
    def packet(self, words):
        if self.window:
            self.mark("close")
        for w in words:
            self.tick(tvalid=1, tuser=1, tdata=w)
        if self.window:
            self.mark("open")

    def send(self, opcode, index, payload, count=None, spare=0):
        count = len(payload) if count is None else count
        self.packet([(opcode << 28) | (spare << 24) | (index << 12) | count] + list(payload))

    def registers(self, run=1, exponent=8, shift=0, settle=None, power=None, sof=None):
        words = [run | (exponent << 4) | (shift << 12)]
        extra = [settle, power, sof]
        while extra and extra[-1] is None:
            extra.pop()
        defaults = [64, 0x100000, 20000]
        words += [defaults[n] if v is None else v for n, v in enumerate(extra)]
        if len(words) == 1:
            self.send(1, 0, words)
        else:
            self.send(1, 1, words[1:])
            self.separate()
            self.send(1, 0, words[:1])

    def separate(self):
        self.idle(1)

    def candidates(self, offsets, index=0, modes=None):
        words = []
        for n, f in enumerate(offsets):
            timing, equalizer = modes[n] if modes else ((index + n) % 16, (index + n) * 7 % 16)
            words.append((f & MASK24) | (timing << 24) | (equalizer << 28))
        self.send(2, index, words)

    def thresholds(self, values, index=0):
        self.send(3, index, [v & 0xFFFF for v in values])

    def templates(self, table, first=0, count=None):
        count = 512 - first if count is None else count
        words = []
        for b in range(first, first + count):
            words.append(sum(int(table[t][b]) << (8 * t) for t in range(4)))
            words.append(sum(int(table[t + 4][b]) << (8 * t) for t in range(4)))
        self.send(4, first, words)

    def status(self, length=None, count=None):
        length = self.model.report_words if length is None else length
        count = length - 1 if count is None else count
        self.send(0, 0, [0xC0DE0000 | n for n in range(length - 1)], count=count)

    # events
    def sync(self):
        self.cursor = len(self.model.log)

    def wait_for(self, kind, traffic="data", limit=400000, dwell=None):
        stop = self.cycle + limit
        while True:
            log = self.model.log
            for k in range(self.cursor, len(log)):
                if log[k][0] == kind and (dwell is None or log[k][2] == dwell):
                    self.cursor = k + 1
                    return log[k]
            if self.cycle >= stop:
                raise RuntimeError("%s: no %s within %d cycles" % (self.name, kind, limit))
            self.fill(1, traffic)


class Frames:
    """PL frames: a header, then payload symbols of the frame's modulation."""

    def __init__(self, stim, lengths=(200, 900), modulations=None):
        self.stim = stim
        self.lengths = lengths
        self.modulations = modulations
        self.queue = []
        self.count = 0

    def step(self):
        stim = self.stim
        if not self.queue:
            pls = int(stim.rng.integers(128))
            if self.modulations:
                stim.channel.modulation = self.modulations[pls % len(self.modulations)]
            self.queue = [("header", p) for p in header_points(pls)]
            self.queue += [("data", None)] * int(stim.rng.integers(*self.lengths))
            self.queue.reverse()
            self.count += 1
        kind, point = self.queue.pop()
        if kind == "header":
            stim.header_symbol(point)
        else:
            stim.data()


# templates from expected histograms
def expected_templates(exponent, shift, scaled, amplitude=1024.0, noise=0.06, samples=1 << 16,
                       seed=99, names=TEMPLATE_SET):
    rng = np.random.default_rng(seed)
    table = np.zeros((8, 512), dtype=np.int64)
    for t, name in enumerate(names):
        points = np.array(CONSTELLATIONS[name])
        chosen = points[rng.integers(len(points), size=samples)] * amplitude
        chosen = chosen + rng.normal(0.0, noise * amplitude / math.sqrt(2), samples) \
            + 1j * rng.normal(0.0, noise * amplitude / math.sqrt(2), samples)
        i = np.clip(np.round(chosen.real), -2048, 2047).astype(np.int64)
        q = np.clip(np.round(chosen.imag), -2048, 2047).astype(np.int64)
        histogram = lane_histograms(i, q, scaled, [0])[0].astype(np.float64)
        expected = np.round(histogram * (1 << exponent) / samples).astype(np.int64)
        table[t] = np.minimum(expected >> shift, 255)
    return table


def scaled_thresholds(thresholds, power):
    return [(t * power) >> 12 for t in thresholds]


DEFAULT_THRESHOLDS = [512 * (n + 1) for n in range(15)]
RING_THRESHOLDS = [300, 700, 1100, 1500, 1900, 2300, 2700, 3100, 3500, 3900, 4400, 5000, 5800, 6900, 8400]


# vector files
def encode_inputs(stim):
    records = [(IN_HEADER, (len(stim.inputs) << 32) | stim.lanes)]
    inputs = stim.inputs
    n = 0
    total = len(inputs)

    def plain(k):
        r, v, u, _, _ = inputs[k]
        return r == 1 and v == 1 and u == 0

    def one(k):
        r, v, u, d, rdy = inputs[k]
        return (r << 67) | (v << 66) | (u << 65) | (rdy << 64) | d

    def encode_span(start, stop, out):
        k = start
        while k < stop:
            for kind in stim.marks.get(k, []):
                if out is not records:
                    raise ValueError("a mark inside a loop")
                out.append(({"latency": IN_MARK, "open": IN_OPEN, "close": IN_CLOSE}[kind], 0))
            r, v, u, d, rdy = inputs[k]
            if (k + 1 < stop and plain(k) and plain(k + 1) and inputs[k + 1][4] == rdy
                    and (k + 1) not in stim.marks):
                out.append((IN_PAIR, (rdy << 64) | (d << 32) | inputs[k + 1][3]))
                k += 2
                continue
            run = 1
            while (k + run < stop and inputs[k + run] == inputs[k] and run < 0xFFFFFFFF
                   and (k + run) not in stim.marks):
                run += 1
            if run > 2:
                out.append((IN_REPEAT, (one(k) & ~((1 << 64) - 1)) | (run << 32) | d))
                k += run
                continue
            out.append((IN_ONE, one(k)))
            k += 1

    while n < total:
        if n in stim.loops:
            length, times = stim.loops[n]
            body = []
            encode_span(n, n + length, body)
            for k in range(n, n + length * times):
                if inputs[k] != inputs[n + (k - n) % length]:
                    raise ValueError("loop body does not repeat")
            records.append((IN_LOOP, (times << 32) | len(body)))
            records += body
            n += length * times
            continue
        stop = min([k for k in stim.loops if k > n] + [total])
        # stop a span at the next loop
        encode_span(n, stop, records)
        n = stop
    records.append((IN_END, 0))
    return records


def decode_inputs(records):
    cycles = []
    marks = {}
    k = 1
    loop = None
    while True:
        kind, value = records[k]
        if loop is not None and k == loop[0] + loop[1]:
            if loop[2] > 1:
                loop = (loop[0], loop[1], loop[2] - 1)
                k = loop[0]
                continue
            loop = None
        kind, value = records[k]
        if kind == IN_END:
            break
        if kind == IN_PAIR:
            rdy = (value >> 64) & 1
            cycles.append((1, 1, 0, (value >> 32) & 0xFFFFFFFF, rdy))
            cycles.append((1, 1, 0, value & 0xFFFFFFFF, rdy))
        elif kind in (IN_ONE, IN_REPEAT):
            beat = ((value >> 67) & 1, (value >> 66) & 1, (value >> 65) & 1, value & 0xFFFFFFFF,
                    (value >> 64) & 1)
            cycles += [beat] * (((value >> 32) & 0xFFFFFFFF) if kind == IN_REPEAT else 1)
        elif kind == IN_LOOP:
            loop = (k + 1, value & 0xFFFFFFFF, value >> 32)
        else:
            marks.setdefault(len(cycles), []).append(kind)
        k += 1
    return cycles, marks


def echo(inputs, n, tag):
    if n < LATENCY:
        return (0, 0, 0)
    _, v, u, d, _ = inputs[n - LATENCY]
    if v and not u:
        return (1, d, tag << 1)
    return (0, 0, 0)


def encode_expected(stim, ignore_until):
    records = []
    tag = 0
    retune = (0, 0)
    run_kind = None
    run_length = 0

    def flush():
        nonlocal run_kind, run_length
        if run_kind is not None:
            records.append((run_kind, run_length))
        run_kind = None
        run_length = 0

    for n, out in enumerate(stim.outputs):
        mv, md, mu, rv, rd = out
        if n < ignore_until:
            kind = EX_IGNORE
        else:
            if (rv, rd) != retune:
                flush()
                records.append((EX_RETUNE, (rv << 48) | rd))
                retune = (rv, rd)
            if mv and not mu & 1 and not mu >> 9 and (mu >> 1) & 0xFF != tag:
                flush()
                tag = (mu >> 1) & 0xFF
                records.append((EX_TAG, tag))
            if out[:3] == echo(stim.inputs, n, tag):
                kind = EX_ECHO
            elif out[:3] == (0, 0, 0):
                kind = EX_ZERO
            else:
                flush()
                records.append((EX_BEAT, (mv << 49) | (mu << 32) | md))
                continue
        if kind != run_kind:
            flush()
            run_kind = kind
        run_length += 1
    flush()
    records.append((EX_END, 0))
    return records


def decode_expected(records, inputs):
    cycles = []
    tag = 0
    retune = (0, 0)
    for kind, value in records:
        if kind == EX_END:
            break
        if kind == EX_TAG:
            tag = value
        elif kind == EX_RETUNE:
            retune = ((value >> 48) & 1, value & ((1 << 48) - 1))
        elif kind == EX_BEAT:
            cycles.append(((value >> 49) & 1, value & 0xFFFFFFFF, (value >> 32) & 0x1FFFF) + retune)
        else:
            for _ in range(value):
                n = len(cycles)
                if kind == EX_IGNORE:
                    cycles.append(None)
                elif kind == EX_ECHO:
                    cycles.append(echo(inputs, n, tag) + retune)
                else:
                    cycles.append((0, 0, 0) + retune)
    return cycles


def write_records(path, records, title):
    with open(path, "w") as f:
        f.write("// %s\n" % title)
        for kind, value in records:
            f.write("%018x\n" % ((kind << 68) | value))


def save(stim, folder, command):
    if stim.inputs[0][0] != 0:
        raise ValueError("a run starts in reset")
    ignore_until = 4
    inputs = encode_inputs(stim)
    expected = encode_expected(stim, ignore_until)

    # check that the files decode to the model's cycles
    cycles, marks = decode_inputs(inputs)
    if cycles != stim.inputs:
        raise ValueError("%s: input records do not decode" % stim.name)
    decoded = decode_expected(expected, stim.inputs)
    if len(decoded) != len(stim.outputs):
        raise ValueError("%s: expected records have the wrong length" % stim.name)
    for n, (want, got) in enumerate(zip(stim.outputs, decoded)):
        if got is not None and tuple(want) != got:
            raise ValueError("%s: expected record mismatch at cycle %d" % (stim.name, n))

    title = "generated by %s, do not edit" % command
    write_records(os.path.join(folder, stim.name + ".in.hex"), inputs, title)
    write_records(os.path.join(folder, stim.name + ".exp.hex"), expected, title)
    return len(inputs), len(expected)


# scenarios
NOMINAL_POWER = 1 << 20


def grid(spacing, centre=24):
    return [(m - centre) * spacing for m in range(CANDIDATES)]


def setup(stim, exponent=8, shift=0, thresholds=RING_THRESHOLDS, offsets=None, table=None,
          settle=64, power=NOMINAL_POWER, sof=20000, run=1, modes=None):
    stim.reset(4)
    stim.idle(8)
    if table is not None:
        stim.templates(table)
        stim.separate()
    if thresholds is not None:
        stim.thresholds(thresholds)
        stim.separate()
    if offsets is not None:
        stim.candidates(offsets, modes=modes)
        stim.separate()
    stim.registers(run, exponent, shift, settle, power, sof)
    stim.separate()


def detections(stim):
    return sum(1 for out in stim.outputs if out[0] and (out[2] >> 16) & 1)


def issued(stim):
    return [e for e in stim.model.log if e[0] == "issue"]


def finish(stim):
    stim.data(4)
    stim.status()
    stim.idle(20)
    return stim


def open_window(stim):
    stim.marks.setdefault(stim.cycle - 1, []).append("open")
    stim.window = True


def close_window(stim):
    stim.mark("close")
    stim.window = False


def workload(lanes):
    stim = Stimulus("workload", lanes, seed=11, modulation="8psk", carrier=203)
    table = expected_templates(13, 5, scaled_thresholds(RING_THRESHOLDS, NOMINAL_POWER))
    setup(stim, exponent=13, shift=5, offsets=grid(16), table=table, settle=200, sof=24000)
    stim.frames = Frames(stim, lengths=(700, 2500))

    # latency marker before the sweep
    stim.data(30)
    stim.mark("latency")
    stim.data(1)
    stim.status()
    stim.sync()
    for d in range(stim.model.dwells_per_sweep):
        stim.wait_for("start")
        open_window(stim)
        stim.wait_for("complete")
        close_window(stim)

        # status reads between dwells
        stim.fill(120, "data")
        stim.status()
        stim.fill(1, "data")
        stim.status(3)
        stim.until(stim.model.publish_at - 1)
    stim.wait_for("transfer")
    stim.fill(40, "data")
    stim.status()
    stim.wait_for("start")
    stim.fill(1500, "data")
    return finish(stim)
def program(stim, exponent=8, shift=0, settle=64, power=NOMINAL_POWER, sof=24000, run=1,
            offsets=None, thresholds=None, table=None):
    if table is not None:
        stim.templates(table)
        stim.separate()
    if thresholds is not None:
        stim.thresholds(thresholds)
        stim.separate()
    if offsets is not None:
        stim.candidates(offsets)
        stim.separate()
    stim.registers(run, exponent, shift, settle, power, sof)
    stim.separate()


def k8_templates(thresholds=RING_THRESHOLDS, power=NOMINAL_POWER, zero_last=True, noise=0.06):
    table = expected_templates(8, 0, scaled_thresholds(thresholds, power), noise=noise)
    if zero_last:
        table[7] = 0
    return table


def gap_unit(stim):
    """One piece of traffic inside a dwell: symbols of same and different bins, gaps and
    configuration words that write nothing."""
    rng = stim.rng
    choice = rng.integers(12)
    if choice < 4:
        stim.data(1)
    elif choice < 6:
        # same symbol again, so the same bin
        last = stim.last_symbol
        if last is None:
            stim.data(1)
        else:
            stim.symbol(*last)
    elif choice == 6:
        stim.idle(int(rng.integers(1, 6)))
    elif choice == 7:
        stim.status(int(rng.integers(1, 4)))
    elif choice == 8:
        stim.send(int(rng.integers(5, 16)), 0, [0xFFFFFFFF])
    elif choice == 9:
        stim.send(1, 0, [0x0000F000, 0x0], count=0)
    elif choice == 10:
        stim.send(2, 0, [0x00123456], spare=int(rng.integers(1, 16)))
    else:
        stim.send(0, int(rng.integers(4096)), [], count=int(rng.integers(4096)))
    if choice >= 7:
        # a packet ends at the next cycle without a configuration word
        if rng.integers(2):
            stim.idle(1)
        else:
            stim.data(1)


def gaps(lanes):
    stim = Stimulus("gaps", lanes, seed=21, modulation="qpsk", carrier=3 * 2048 + 500, noise=0.05)
    offsets = grid(2048)
    offsets[0] = 0x7FFFFF
    offsets[1] = -0x800000
    offsets[2] = 1
    offsets[3] = 0x123457
    offsets[4] = -12345
    offsets[17] = 4095
    offsets[33] = 4097
    setup(stim, exponent=3, shift=0, offsets=offsets, table=k8_templates(), sof=24000)
    stim.sync()
    for sweep in range(2):
        for d in range(stim.model.dwells_per_sweep):
            stim.wait_for("complete", gap_unit)
            stim.data(30)
            stim.status()
            stim.wait_for("publish", gap_unit)
            stim.data(2)
            stim.status()
    return finish(stim)


def boundary(lanes):
    stim = Stimulus("boundary", lanes, seed=31, modulation="tone", noise=0.0, carrier=0)
    offsets = grid(1500)
    for m in (5, 24, 40):
        offsets[m] = 0
    setup(stim, exponent=8, shift=0, offsets=offsets, table=k8_templates(zero_last=False, noise=0.03), settle=5,
          sof=24000)
    noisy = Channel(stim.rng, "qpsk", 1024.0, 0.08)

    def traffic(stim):
        dwell = stim.model.dwell
        counted = 0 if dwell is None or dwell.last is not None else len(dwell.i)
        if 40 <= counted < 200:
            stim.symbol(*noisy.next())
        else:
            stim.data(1)

    def quiet_boundary(stim):
        # configuration words and gaps right at the boundary
        dwell = stim.model.dwell
        counted = 0 if dwell is None or dwell.last is not None else len(dwell.i)
        if counted in (254, 255) or stim.model.publish_at in (stim.cycle + 1, stim.cycle + 2):
            stim.status(2)
            stim.idle(1)
        traffic(stim)

    stim.sync()
    for sweep in range(3):
        unit = quiet_boundary if sweep == 1 else traffic
        for d in range(stim.model.dwells_per_sweep):
            stim.wait_for("complete", unit)
            stim.fill(20, unit)
            stim.status()
            if sweep == 2 and d == stim.model.dwells_per_sweep - 1:
                # the controller takes the command three cycles late
                stim.ready = 0
                stim.wait_for("publish", unit)
                stim.fill(3, unit)
                stim.ready = 1
            else:
                stim.wait_for("publish", unit)
        stim.wait_for("transfer", unit)
        stim.wait_for("start", unit)
        stim.fill(60, unit)
    return finish(stim)


def sweeps(lanes):
    spacing = 4096
    stim = Stimulus("sweeps", lanes, seed=41, modulation="qpsk", carrier=5 * spacing + 700,
                    noise=0.06)
    setup(stim, exponent=8, shift=0, offsets=grid(spacing), table=k8_templates(), settle=80,
          sof=24000)
    stim.frames = Frames(stim, lengths=(150, 400))
    stim.phase_lock = True
    stim.ready = 0
    stim.sync()
    for sweep in range(3):
        for d in range(stim.model.dwells_per_sweep):
            stim.wait_for("complete")
            publish = stim.model.publish_at
            if (sweep + d) % 3 == 0:
                # header exactly in the publication cycle, then one cycle later
                stim.until(publish)
                stim.status()
                stim.data(1)
                stim.status()
            elif (sweep + d) % 3 == 1:
                # a report that leaves while the publication happens
                stim.until(publish - 5)
                stim.status(40)
            else:
                stim.until(publish - 1)
                stim.data(1)
                stim.data(3)
                stim.status()
            stim.data(5)
        # the controller takes the command some cycles later
        stim.fill(int(stim.rng.integers(0, 40)), "data")
        stim.ready = 1
        stim.wait_for("transfer")
        stim.ready = 0
        stim.fill(10, "data")
        stim.status()
    corrections = stim.controller.corrections
    if corrections[1:] != [0] * (len(corrections) - 1) or corrections[0] != 5 * spacing:
        raise RuntimeError("sweeps: closed loop did not settle: %s" % corrections)
    return finish(stim)


def reset(lanes):
    stim = Stimulus("reset", lanes, seed=51, modulation="8psk", carrier=2 * 4096 + 300,
                    noise=0.05)
    table = k8_templates(zero_last=False)
    setup(stim, exponent=8, shift=0, offsets=grid(4096), table=table, settle=40, sof=24000)
    stim.frames = Frames(stim, lengths=(120, 300))
    stim.sync()

    # pulse of one cycle in mid-traffic, in the middle of a dwell
    stim.wait_for("publish")
    stim.data(60)
    stim.reset(1, "data")
    stim.data(40)

    # configuration words right after reset are discarded until a cycle without one
    stim.reset(2, "data")
    stim.packet([0x1000_1001] + [0x0000_0081] * 6)
    stim.data(1)
    stim.status()
    stim.idle(1)
    program(stim, offsets=grid(4096), thresholds=RING_THRESHOLDS, settle=40)

    # a command pending at reset, and reset in the middle of a packet
    stim.ready = 0
    stim.wait_for("issue")
    stim.fill(30, "data")
    stim.status()
    stim.data(1)
    stim.packet([0x0000_0020] + [0xABCD0000 + n for n in range(12)])
    stim.reset(3, "config")
    stim.packet([0xDEAD0000 + n for n in range(8)])
    stim.data(1)
    stim.status(5)
    stim.data(2)
    stim.ready = 1

    # templates survive reset: a sweep after it uses them unchanged
    program(stim, offsets=grid(4096), thresholds=RING_THRESHOLDS, settle=40)
    stim.wait_for("issue")
    stim.wait_for("transfer")
    stim.data(50)

    # pulses with one and two cycles between them, and a long reset with a configuration
    # word as the first accepted beat
    stim.reset(1, "data")
    stim.data(1)
    stim.reset(1, "data")
    stim.data(2)
    stim.reset(2, "data")
    stim.data(30)
    stim.reset(40, "data")
    stim.packet([0x1000_0001] + [0x81] * 4)
    stim.idle(1)
    stim.status()
    stim.data(1)

    # reset during scoring, so the dwell is never published
    # Set every candidate, threshold, register and the reference power away from its reset
    # value first, so the sweep after the reset shows any that it missed. The checker
    # templates make a move of counts to a neighbouring ring or sector change the scores.
    away = [(m - 24) * 4096 + 1500 for m in range(CANDIDATES)]
    program(stim, offsets=away, thresholds=RING_THRESHOLDS, settle=40, power=3 << 18, sof=30000,
            table=checker_templates())
    stim.channel.amplitude = 700.0
    stim.wait_for("complete")
    stim.channel.amplitude = 1024.0
    stim.data(300)
    stim.reset(5, "idle")
    stim.packet([0x1000_0001, 0x81])
    stim.data(3)
    stim.status()
    stim.data(1200)

    def spread(stim):
        # Alternate a tone in the middle of a sector, which a lane with any offset left from
        # before the reset spreads over two sectors, with symbols over the whole input range,
        # which cross every ring and often look like an SOF.
        if stim.cycle % 2:
            stim.symbol(882, 471)
        else:
            i, q = stim.rng.integers(-2048, 2048, 2)
            stim.symbol(int(i), int(q))

    # a sweep and the next dwell on the reset values, with only the run bit written
    stim.registers(run=1, exponent=8, shift=0)
    stim.separate()
    stim.sync()
    for _ in range(stim.model.dwells_per_sweep + 1):
        stim.wait_for("publish", spread)
        stim.fill(3, spread)
        stim.status()
        stim.fill(1, spread)
    return finish(stim)


def exact_cumulants(symbols):
    # C40, C41 and C42 of the symbols as exact fractions, real and imaginary parts apart
    def product(x, y):
        return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])

    count = len(symbols)
    m20 = [0, 0]
    m40 = [0, 0]
    m41 = [0, 0]
    m21 = 0
    m42 = 0
    for i, q in symbols:
        square = (i * i - q * q, 2 * i * q)
        power = i * i + q * q
        fourth = product(square, square)
        for n in range(2):
            m20[n] += square[n]
            m40[n] += fourth[n]
            m41[n] += square[n] * power
        m21 += power
        m42 += power * power
    m20 = [Fraction(v, count) for v in m20]
    m40 = [Fraction(v, count) for v in m40]
    m41 = [Fraction(v, count) for v in m41]
    m21 = Fraction(m21, count)
    m42 = Fraction(m42, count)
    m20_squared = product(m20, m20)
    c40 = [m40[n] - 3 * m20_squared[n] for n in range(2)]
    c41 = [m41[n] - 3 * m20[n] * m21 for n in range(2)]
    c42 = m42 - m20[0] ** 2 - m20[1] ** 2 - 2 * m21 ** 2
    return c40 + c41 + [c42]


def saturation(lanes):
    stim = Stimulus("saturation", lanes, seed=61, modulation="qpsk", noise=0.0, carrier=0)
    offsets = [0, 0, 1, -1, 16, -16, 256, 4096, 0x10000, 2, 3, 5, 100, 1000, 77777, -5] + grid(3000)[16:]
    table = expected_templates(16, 12, scaled_thresholds(RING_THRESHOLDS, NOMINAL_POWER),
                               names=("tone", "qpsk", "8psk", "16apsk", "32apsk", "qpsk_axes",
                                      "8psk_turned", "bpsk"), noise=0.004)
    setup(stim, exponent=20, shift=12, offsets=offsets, table=table, sof=24000)

    # a tight cluster inside one bin of the zero-offset lanes
    pattern = [(908 + dx, 485 + dy) for dx, dy in ((0, 0), (1, 0), (0, 1), (-1, 0), (0, -1), (2, 1),
                                                   (-2, -1), (1, -2), (-1, 2), (3, 0), (0, -3),
                                                   (2, 2), (-2, -2), (1, 1), (-1, -1), (0, 2))]
    start = stim.model.next_start[0]
    stim.idle(start - stim.cycle)
    stim.sync()
    times = 4096 + 64
    stim.loops[stim.cycle] = (len(pattern), times)
    for _ in range(times):
        for n, (i, q) in enumerate(pattern):
            stim.symbol(i, q, flags=n * 17)
    stim.wait_for("publish", "idle")
    stim.idle(3)
    stim.status()
    stim.idle(1)
    stim.registers(run=0, exponent=16, shift=12)
    stim.idle(2)
    stim.status()
    stim.idle(1)

    # every other dwell length, from a repeated block of symbols that fills some bins past 255
    block = []
    for n in range(64):
        point = CONSTELLATIONS["16apsk"][n % 5] * 1024.0
        block.append((int(round(point.real)) + n % 3, int(round(point.imag)) - n % 2))
    thresholds = list(RING_THRESHOLDS)
    thresholds[14] = 0xFFFF
    stim.thresholds(thresholds)
    stim.idle(1)
    for exponent in (9, 10, 11, 12, 14, 15):
        stim.registers(run=1, exponent=exponent, shift=max(exponent - 11, 0))
        stim.idle(1)
        stim.sync()
        start = stim.model.next_start[0]
        stim.idle(start - stim.cycle)
        times = (1 << exponent) // len(block)
        stim.loops[stim.cycle] = (len(block), times)
        for _ in range(times):
            for n, (i, q) in enumerate(block):
                stim.symbol(i, q, flags=n)
        stim.wait_for("publish", "idle")
        stim.idle(2)
        stim.status()
        stim.idle(1)
        stim.registers(run=0, exponent=exponent, shift=0)
        stim.idle(1)

    # Three dwells at full scale, each read in a report of 8 words after its publication: QPSK
    # on the corners, a constant corner symbol, and QPSK at amplitude 2500.
    stim.registers(run=1, exponent=8, shift=0)
    stim.idle(1)
    start = stim.model.next_start[0]
    stim.idle(start - stim.cycle)
    stim.sync()
    reads = []
    for level, constant in ((2047, False), (2047, True), (1768, False)):
        symbols = []
        for n in range(256):
            if constant:
                i, q = level, level
            else:
                i, q = (int(v) for v in stim.rng.choice([level, -level], 2))
            symbols.append((i, q))
            stim.symbol(i, q, flags=n)
        stim.wait_for("publish", "idle")
        stim.idle(2)
        reads.append((stim.cycle, symbols))
        stim.status(8)
        stim.idle(1)
    stim.registers(run=0, exponent=8, shift=0)
    stim.idle(1)
    finish(stim)

    # words 3 to 7 hold each exact cumulant part divided by 2^25, rounded down
    for header_cycle, symbols in reads:
        for n, value in enumerate(exact_cumulants(symbols)):
            valid, word, user = stim.outputs[header_cycle + 3 + n + LATENCY][:3]
            want = math.floor(value / (1 << 25))
            if not (valid and user & 1) or signed(word, 32) != want:
                raise RuntimeError("saturation: status word %d in cycle %d reads %d, expected %d"
                                   % (3 + n, header_cycle + 3 + n, signed(word, 32), want))
    print("%-10s %d full-scale cumulant words agree with the exact values"
          % (stim.name, 5 * len(reads)), flush=True)
    return stim


def packets(lanes):
    stim = Stimulus("packets", lanes, seed=71, modulation="qpsk", carrier=3 * 4096 + 100,
                    noise=0.06)
    table = k8_templates()
    setup(stim, exponent=8, shift=0, offsets=grid(4096), table=table, sof=24000)
    stim.sync()
    stim.wait_for("start")

    # malformed packets write nothing and do not cancel the sweep
    malformed = []
    for opcode in range(5, 16):
        malformed.append((opcode, 0, [0x0000_0000] * 2, None, 0))
    for opcode in range(5):
        malformed.append((opcode, 0, [0x0000_0000], None, 1 + opcode * 3))
    malformed += [(1, 3, [0, 0], None, 0), (1, 4, [0], None, 0), (1, 0, [0] * 5, None, 0),
                  (2, 40, [0x7FFFFF] * 9, None, 0), (2, 47, [0, 0], None, 0),
                  (3, 14, [0, 0], None, 0), (3, 0, [0] * 16, None, 0),
                  (4, 511, [0, 0, 0], None, 0), (4, 600, [], 0, 0), (4, 0, [0] * 3, 0x401, 0)]
    for opcode, index, payload, count, spare in malformed:
        stim.send(opcode, index, payload, count=count, spare=spare)
        stim.data(int(stim.rng.integers(1, 4)))

    # well-formed packets at the table limits that write nothing
    for opcode, index in ((1, 4), (2, 48), (3, 15), (4, 512), (0, 0xFFF)):
        stim.send(opcode, index, [], count=0 if opcode else 0xFFF)
        stim.idle(1)
    stim.wait_for("issue")
    stim.data(20)
    stim.status()
    stim.data(1)

    # short packets keep the words that arrived
    stim.send(2, 20, [(-2 * 4096 & MASK24) | 0x5A000000] * 4, count=10)
    stim.data(1)
    stim.send(3, 0, [250, 600], count=15)
    stim.idle(1)
    stim.send(1, 1, [90], count=3)
    stim.data(1)
    stim.send(4, 332, [0x0F0F0F0F], count=4)
    stim.idle(1)

    # long packets ignore the words past their count
    stim.send(3, 2, [1000, 1400, 0xFFFF, 0xFFFF, 0xFFFF], count=2)
    stim.data(1)
    stim.send(2, 46, [(3 * 4096) & MASK24, (3 * 4096) & MASK24, 0x0, 0x0], count=2)
    stim.idle(1)
    stim.send(4, 324, [0x10101010, 0x20202020, 0xFFFFFFFF, 0xFFFFFFFF], count=2)
    stim.data(1)
    stim.send(4, 325, [0x01020304], count=1)
    stim.idle(1)
    stim.send(1, 0, [1 | (8 << 4), 0x0], count=1)
    stim.data(1)
    stim.wait_for("issue")
    stim.data(20)
    stim.status()
    stim.data(1)

    # each counter stops at 255
    for n in range(260):
        stim.send(5 + n % 11, n, [])
        stim.idle(1)
    for n in range(257):
        stim.send(3, 0, [], count=1 + n % 3)
        stim.data(1)
    for n in range(258):
        stim.send(1, 0, [0x5], count=0)
        stim.idle(1)
    stim.status()
    stim.data(2)

    # status reads of several lengths, past the report too
    report = stim.model.report_words
    for length in (1, 2, 9, report - 1, report, report + 1, 40):
        stim.status(length)
        stim.data(int(stim.rng.integers(1, 3)))

    # status reads whose count differs from their length
    stim.send(0, 0, [0] * 24, count=0)
    stim.idle(1)
    stim.send(0, 7, [0] * 3, count=100)
    stim.idle(1)
    stim.status()
    stim.data(2)

    # each counter past 255, mixed and across resets
    check = error_counters(stim)
    finish(stim)
    check()
    return stim


def hold(lanes):
    stim = Stimulus("hold", lanes, seed=81, modulation="8psk", carrier=-4 * 4096 - 900, noise=0.05)
    table = k8_templates()
    setup(stim, exponent=8, shift=0, offsets=grid(4096), table=table, settle=300, sof=24000)
    stim.frames = Frames(stim, lengths=(100, 700))
    stim.sync()
    stim.ready = 0

    def hold_traffic(stim, length, write_at=None, write=None):
        start = stim.cycle
        while stim.cycle < start + length:
            if write_at is not None and stim.cycle >= start + write_at:
                write(stim)
                stim.data(1)
                write_at = None
            elif stim.rng.integers(200) == 0:
                stim.status()
                stim.data(1)
            elif stim.rng.integers(300) == 0:
                stim.send(9, 0, [1, 2, 3])
                stim.data(1)
            else:
                stim.fill(1, "data")

    # early write during the hold: the sweep restarts after the settle time
    stim.wait_for("issue")
    hold_traffic(stim, 1800, 100, lambda s: s.thresholds(RING_THRESHOLDS[:4]))
    stim.ready = 1
    stim.wait_for("transfer")
    stim.ready = 0
    stim.status()
    stim.data(1)

    # late write during the hold: the sweep restarts 1024 cycles after it
    stim.wait_for("issue")
    hold_traffic(stim, 1500, 1300, lambda s: s.candidates(grid(4096)[10:12], index=10))
    stim.ready = 1
    stim.wait_for("transfer")
    stim.ready = 0
    stim.status()
    stim.data(1)

    # run = 0 during the hold: no sweep after the transfer until run is set again
    stim.wait_for("issue")
    hold_traffic(stim, 600, 200, lambda s: s.registers(run=0, exponent=8, shift=0))
    stim.ready = 1
    stim.wait_for("transfer")
    stim.fill(1500, "data")
    stim.status()
    stim.data(1)
    stim.ready = 0
    stim.registers(run=1, exponent=8, shift=0)

    # a write whose restart time lies one cycle before, at and after the end of the settle time
    settle = 300
    for delta in (-1, 0, 1):
        stim.wait_for("issue")
        stim.data(50)
        write = stim.cycle + 1
        stim.thresholds([600], index=0)
        stim.until(write + 1024 - 1 - settle + delta)
        stim.ready = 1
        stim.wait_for("transfer")
        stim.ready = 0
        start = stim.wait_for("start")[1]
        if start != write + 1024 + max(delta, 0):
            raise RuntimeError("hold: restart at %d after a write at %d" % (start, write))
    stim.ready = 1
    stim.wait_for("issue")
    stim.data(10)
    return finish(stim)


def cancel(lanes):
    stim = Stimulus("cancel", lanes, seed=91, modulation="qpsk", carrier=6 * 4096 - 400, noise=0.06)
    table = k8_templates()
    other = k8_templates(noise=0.12)
    setup(stim, exponent=8, shift=0, offsets=grid(4096), table=table, sof=24000)
    stim.frames = Frames(stim, lengths=(150, 500))
    stim.sync()

    def write_after(kind, delay, action):
        event = stim.wait_for(kind)
        stim.until(event[1] + delay)
        action(stim)
        stim.data(1)

    def write_before_publication(lead, action):
        # the write's payload word lands lead cycles before the publication
        stim.until(stim.model.publish_at - lead - 1)
        action(stim)
        stim.data(1)

    def look():
        stim.data(3)
        stim.status()
        stim.data(1)

    # template writes while dwell 0 is scored: all templates, then a few bins
    write_after("complete", 5, lambda s: s.templates(other))
    look()
    write_after("complete", 1, lambda s: s.templates(table, first=40, count=24))
    look()

    # template and candidate writes in the middle of scoring
    write_after("complete", 100, lambda s: s.templates(table, first=300, count=40))
    look()
    write_after("complete", 400, lambda s: s.candidates(grid(4096)[30:34], index=30))
    look()
    write_after("complete", 600, lambda s: s.templates(table, first=320, count=2))
    look()

    # a write four cycles before a publication stops it, one three cycles before does not
    stim.wait_for("complete")
    write_before_publication(4, lambda s: s.templates(table, first=0, count=1))
    look()
    stim.wait_for("complete")
    write_before_publication(3, lambda s: s.templates(table, first=1, count=1))
    look()

    # candidate write in the middle of dwell 1, after dwell 0 was published
    stim.sync()
    stim.wait_for("publish", dwell=0)
    stim.data(100)
    stim.candidates(grid(4096)[16:20], index=16)
    stim.data(1)
    look()

    # threshold and register writes in mid-dwell, each moving the start again
    stim.wait_for("start")
    stim.data(80)
    stim.thresholds(RING_THRESHOLDS[5:9], index=5)
    stim.data(500)
    stim.registers(run=1, exponent=8, shift=0, settle=64)
    stim.data(1)

    # a dwell whose last symbol comes one cycle after a write is complete and sets the
    # reference power, two cycles after it is not counted
    for late in (False, True):
        stim.sync()
        stim.wait_for("start", dwell=0)
        stim.channel.amplitude = 1500.0 if late else 700.0
        while len(stim.model.dwell.i) < 255:
            stim.fill(1, "data")
        stim.send(2, 47, [(3 * 4096) & MASK24])
        if late:
            stim.idle(1)
        stim.data(1)
        stim.channel.amplitude = 1024.0
        stim.data(5)
        stim.status()
        stim.data(1)
        stim.wait_for("publish")
        look()

    # writes just before the last publication: three cycles issues the command, four does not
    for lead in (3, 4):
        stim.sync()
        stim.wait_for("start", dwell=0)
        stim.wait_for("complete", dwell=stim.model.dwells_per_sweep - 1)
        write_before_publication(lead, lambda s: s.candidates([0], index=47))
        look()

    # initial power written in cycle c_last + 63 loses, and in c_last + 64 wins
    for delay in (63, 64):
        stim.sync()
        write_after("complete", delay - 1, lambda s: s.send(1, 2, [NOMINAL_POWER * 2]))
        stim.wait_for("publish", dwell=0)
        look()

    # run = 0 stops the sweeps until it is written again
    stim.sync()
    stim.wait_for("start")
    stim.data(50)
    stim.registers(run=0, exponent=8, shift=0)
    stim.fill(1500, "data")
    look()
    stim.registers(run=1, exponent=8, shift=0)
    stim.wait_for("issue")
    stim.data(10)
    return finish(stim)


def ties(lanes):
    stim = Stimulus("ties", lanes, seed=101, modulation="qpsk", noise=0.07, carrier=0)
    block = [stim.channel.next() for _ in range(256)]
    block_i = np.array([p[0] for p in block])
    block_q = np.array([p[1] for p in block])
    power = int((block_i * block_i + block_q * block_q).sum()) >> 8
    scaled = scaled_thresholds(RING_THRESHOLDS, power)
    table = expected_templates(8, 0, scaled, names=("8psk", "qpsk", "16apsk", "32apsk",
                                                    "qpsk_axes", "8psk_turned", "qpsk", "bpsk"))
    far = [(m - 24) * 5000 + 2500 for m in range(CANDIDATES)]

    def dwell_blocks(stim, count):
        # the same block of symbols in every dwell, from its first cycle on
        for _ in range(count):
            start = stim.model.next_start[0] if stim.model.next_start else stim.model.publish_at
            stim.until(start, "idle")
            for i, q in block:
                stim.symbol(i, q, flags=(i ^ q) & 0xFF)
            stim.wait_for("complete", "idle")
            stim.idle(10)
            stim.status()
            stim.idle(1)

    # equal scores in lanes 3 and 2 of several dwells: lane 2, then candidate 18 wins
    offsets = list(far)
    for m in (3, 18, 34):
        offsets[m] = 0
    setup(stim, exponent=8, shift=0, offsets=offsets, table=table, power=power, sof=24000)
    stim.sync()
    dwell_blocks(stim, stim.model.dwells_per_sweep)
    stim.wait_for("issue", "idle")
    stim.idle(20)

    # equal scores in one lane over all dwells, and two templates with equal scores
    histogram = lane_histograms(block_i, block_q, scaled, [0])[0]
    levels = np.minimum(histogram, 255)
    mirror = np.where((2 * levels - table[1] >= 0) & (2 * levels - table[1] <= 255),
                      2 * levels - table[1], table[1])
    table2 = table.copy()
    table2[0] = mirror
    table2[6] = expected_templates(8, 0, scaled, names=("32apsk",) * 8)[0]
    offsets = list(far)
    for m in (5, 21, 37):
        offsets[m] = 0
    program(stim, offsets=offsets, table=table2, power=power)
    dwell_blocks(stim, stim.model.dwells_per_sweep)
    stim.wait_for("issue", "idle")
    stim.idle(20)

    # equal scores of two lanes in one dwell
    offsets = list(far)
    for m in (7, 9, 23):
        offsets[m] = 0
    program(stim, offsets=offsets, power=power)
    dwell_blocks(stim, stim.model.dwells_per_sweep)
    stim.wait_for("issue", "idle")
    stim.idle(20)
    winners = [(e[2] >> 35) & 63 for e in issued(stim)]
    templates = [(e[2] >> 32) & 7 for e in issued(stim)]
    if lanes == 16 and (winners != [18, 5, 7] or templates[1] != 0):
        raise RuntimeError("ties: winners %s templates %s" % (winners, templates))
    return finish(stim)


def counters(lanes):
    stim = Stimulus("counters", lanes, seed=121, modulation="8psk", carrier=0, noise=0.05)
    setup(stim, exponent=8, shift=0, offsets=grid(4096), table=k8_templates(), settle=3, sof=24000)

    # one block of symbols without a header, repeated, so the vectors hold it once
    block = [stim.channel.next() for _ in range(64)]
    flags = [int(f) for f in stim.rng.integers(256, size=len(block))]

    def published():
        return stim.model.published.dwells

    # dwells back to back until the dwell count passes bit 8 and then bit 9
    for target in (260, 520):
        start = stim.cycle
        times = 0
        while published() < target:
            for (i, q), f in zip(block, flags):
                stim.symbol(i, q, flags=f)
            times += 1
        stim.loops[start] = (len(block), times)
        stim.data(3)
        stim.status()
        stim.data(1)
    if detections(stim):
        raise RuntimeError("counters: the repeated block holds an SOF")
    return finish(stim)


# sweep state bits 3:1 of status word 0
IN_SWEEP, SETTLING, PENDING = 4, 2, 1


class Handshake(Stimulus):
    """A loop controller that takes a command only in chosen cycles."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.ready_cycles = set()

    def tick(self, rst_n=1, tvalid=0, tuser=0, tdata=0, ready=None):
        if ready is None:
            ready = int(self.cycle in self.ready_cycles)
        return super().tick(rst_n, tvalid, tuser, tdata, ready)


def state(lanes):
    stim = Handshake("state", lanes, seed=131, modulation="qpsk", carrier=2 * 4096 + 900, noise=0.06)
    setup(stim, exponent=8, shift=0, offsets=grid(4096), table=k8_templates(), settle=5, sof=24000)
    dwells = stim.model.dwells_per_sweep
    probes = []

    def free(cycle):
        # a header needs a cycle without a configuration word before it
        if stim.cycle > cycle:
            raise RuntimeError("state: cycle %d is already past at cycle %d" % (cycle, stim.cycle))
        stim.until(cycle)
        _, valid, user, _, _ = stim.inputs[-1]
        if valid and user:
            raise RuntimeError("state: a packet runs into cycle %d" % cycle)

    def probe(cycle, bits, label):
        # one-word status read, header in the given cycle
        free(cycle)
        probes.append((cycle, bits, label))
        stim.status(1)
        stim.data(1)

    def write(cycle, opcode, index, word):
        # one payload word, written in the given cycle
        free(cycle - 1)
        stim.send(opcode, index, [word])
        stim.data(1)

    def poke(cycle):
        # Rewrite a threshold with its own value: a configuration write that cancels and
        # restarts, and changes nothing else.
        write(cycle, 3, 14, RING_THRESHOLDS[14])

    def settle_write(cycle, value):
        write(cycle, 1, 1, value)

    def run_write(cycle, run):
        write(cycle, 1, 0, run | (8 << 4))

    def transfer_at(cycle):
        stim.ready_cycles.add(cycle)
        return cycle

    def start_at(cycle):
        # check the start that the last write or transfer set
        if stim.model.next_start != (cycle, 0):
            raise RuntimeError("state: start %s, expected %d" % (stim.model.next_start, cycle))
        return cycle

    def publication(index):
        # count the dwell's symbols, after which its publication cycle is known
        stop = stim.cycle + 8000
        while stim.cycle < stop:
            dwell = stim.model.dwell
            if stim.model.publish_at is not None and dwell is not None and dwell.index == index:
                return stim.model.publish_at
            stim.data(1)
        raise RuntimeError("state: dwell %d is not published" % index)

    def early(shift):
        # bit 3 holds over the publications inside the sweep
        for d in range(dwells - 1):
            probe(publication(d) + shift, IN_SWEEP, "publication of dwell %d" % d)
        return publication(dwells - 1)

    def clean(odd, settle, hold=6):
        # one sweep and its transfer without writes, probes shifted by one cycle when odd;
        # returns the next start
        last = early(int(odd))
        c = transfer_at(last + hold)
        if odd:
            probe(last, PENDING, "issue")
            probe(c + 1, SETTLING, "first settle cycle")
            start_at(c + 1 + settle)
            probe(c + settle + 1, IN_SWEEP, "start after the settle time")
        else:
            probe(last - 1, IN_SWEEP, "cycle before the issue")
            probe(last + 1, PENDING, "cycle after the issue")
            probe(c, PENDING, "transfer")
            start_at(c + 1 + settle)
            probe(c + settle, SETTLING, "last settle cycle")
        return c + 1 + settle

    # first sweep after the register write, settle 5 acting as 16
    probe(stim.model.next_start[0] - 1, 0, "wait before the first start")
    clean(False, 16)
    s = clean(True, 16)

    # cancel in the middle of dwell 0, then move the start with a settle write
    w = s + 100
    probe(w - 3, IN_SWEEP, "cycle before a cancel")
    poke(w)
    probe(w + 2, 0, "after a cancel")
    settle_write(w + 10, 16)
    s = start_at(w + 10 + 1024)
    probe(s - 1, 0, "cycle before a moved start")

    # settle 16
    clean(False, 16)
    clean(True, 16)

    # write three cycles before the publication of dwell 0: published, but the sweep ends
    if dwells > 1:
        p = publication(0)
        w = p - 3
        probe(w - 4, IN_SWEEP, "before a write three cycles ahead of dwell 0")
        poke(w)
        s = start_at(w + 1024)
        probe(p - 1, 0, "after a write three cycles ahead of dwell 0")
        probe(p + 1, 0, "after the publication of a cancelled sweep")
        probe(s, IN_SWEEP, "start after a cancel")

    # write four cycles before the publication of dwell 0
    if dwells > 1:
        p = publication(0)
        w = p - 4
        probe(w - 3, IN_SWEEP, "before a write four cycles ahead of dwell 0")
        poke(w)
        probe(p - 2, 0, "after a write four cycles ahead of dwell 0")
        probe(p, 0, "publication stopped")
        s = start_at(w + 1024)
        probe(s - 1, 0, "cycle before a start after a cancel")

    # write four cycles before the last publication: no command, then settle 17
    p = early(0)
    w = p - 4
    probe(w - 3, IN_SWEEP, "before a write four cycles ahead of the issue")
    poke(w)
    probe(p - 2, 0, "after a write four cycles ahead of the issue")
    probe(p, 0, "issue stopped")
    probe(p + 2, 0, "no command pending")
    settle_write(p + 10, 17)
    s = start_at(p + 10 + 1024)
    probe(s, IN_SWEEP, "moved start")

    # settle 17
    clean(False, 17)
    clean(True, 17)

    # the controller takes the command in the issue cycle
    p = early(1)
    transfer_at(p)
    probe(p - 2, IN_SWEEP, "sweep before the issue")
    probe(p, PENDING, "issue and transfer")
    probe(p + 2, SETTLING, "settle after a transfer in the issue cycle")
    s = start_at(p + 1 + 17)
    probe(p + 17, SETTLING, "last settle cycle")
    probe(s + 1, IN_SWEEP, "after the start")

    # the same one cycle later, with retune_ready high from before the issue
    p = early(0)
    stim.ready_cycles.update(range(p - 8, p + 1))
    probe(p - 1, IN_SWEEP, "cycle before the issue")
    probe(p + 1, SETTLING, "cycle after an issue and transfer")
    s = start_at(p + 1 + 17)
    probe(p + 16, SETTLING, "settle cycle before the start")
    probe(s, IN_SWEEP, "start after a transfer in the issue cycle")

    # write three cycles before the last publication: the command is still issued
    p = early(0)
    w = p - 3
    probe(w - 3, IN_SWEEP, "before a write three cycles ahead of the issue")
    poke(w)
    probe(p - 1, IN_SWEEP, "sweep state kept up to the issue")
    probe(p + 1, PENDING, "command issued after a late write")
    c = transfer_at(p + 6)
    probe(c, PENDING, "transfer")
    s = start_at(w + 1024)
    probe(c + 18, 0, "gap after the settle time")
    probe(s - 1, 0, "cycle before a moved start")

    # write two cycles before the last publication
    p = early(1)
    w = p - 2
    probe(w - 3, IN_SWEEP, "before a write two cycles ahead of the issue")
    poke(w)
    probe(p, PENDING, "issue after a late write")
    c = transfer_at(p + 6)
    probe(c + 1, SETTLING, "first settle cycle")
    s = start_at(w + 1024)
    probe(c + 17, SETTLING, "last settle cycle")
    probe(s, IN_SWEEP, "moved start")

    # write one cycle before the last publication, then again while the command is pending
    p = early(0)
    w = p - 1
    probe(w - 3, IN_SWEEP, "before a write one cycle ahead of the issue")
    poke(w)
    probe(p + 1, PENDING, "command issued after a late write")
    w = p + 100
    probe(w - 3, PENDING, "before a write while pending")
    poke(w)
    probe(w + 2, PENDING, "after a write while pending")
    c = transfer_at(p + 300)
    probe(c, PENDING, "transfer")
    s = start_at(w + 1024)
    probe(c + 18, 0, "gap after the settle time")
    probe(s - 2, 0, "gap before a moved start")
    probe(s, IN_SWEEP, "moved start")

    # Late writes below set settle 1 to 3 cycles before the last publication, and the
    # transfer comes so late that the settle time, not the write's restart point w + 1024,
    # sets the start.

    # write three cycles before the last publication, settle 5, restart point in the last
    # settle cycle
    p = early(0)
    w = p - 3
    probe(w - 3, IN_SWEEP, "before a settle write three cycles ahead of the issue")
    settle_write(w, 5)
    probe(p - 1, IN_SWEEP, "sweep state kept up to the issue")
    probe(p + 1, PENDING, "command issued after a late write")
    c = transfer_at(w + 1024 - 16)
    probe(c, PENDING, "late transfer")
    s = start_at(c + 1 + 16)
    probe(w + 1024, SETTLING, "restart point of the write in the last settle cycle")
    probe(s + 1, IN_SWEEP, "start one cycle after the restart point of the write")

    # write two cycles before the last publication, settle 24, transfer after the restart point
    p = early(1)
    w = p - 2
    probe(w - 3, IN_SWEEP, "before a settle write two cycles ahead of the issue")
    settle_write(w, 24)
    probe(p, PENDING, "issue after a late write")
    probe(w + 1024, PENDING, "restart point of the write while the command is pending")
    c = transfer_at(w + 1100)
    probe(c - 1, PENDING, "cycle before a late transfer")
    probe(c + 1, SETTLING, "first settle cycle after a late transfer")
    s = start_at(c + 1 + 24)
    probe(c + 23, SETTLING, "settle cycle before the start")
    probe(s, IN_SWEEP, "start after the settle time of a late transfer")

    # write one cycle before the last publication, settle 600, restart point inside the
    # settle time
    p = early(0)
    w = p - 1
    probe(w - 3, IN_SWEEP, "before a settle write one cycle ahead of the issue")
    settle_write(w, 600)
    probe(p + 1, PENDING, "command issued after a late write")
    c = transfer_at(w + 500)
    probe(c, PENDING, "late transfer")
    s = start_at(c + 1 + 600)
    probe(c + 2, SETTLING, "settle time after a late transfer")
    probe(w + 1024, SETTLING, "restart point of the write inside the settle time")
    probe(w + 1026, SETTLING, "after the restart point of the write")
    probe(c + 600, SETTLING, "last settle cycle")
    probe(s + 1, IN_SWEEP, "after the start")

    # settle written two cycles before the transfer counts
    p = early(1)
    c = transfer_at(p + 30)
    w = c - 2
    probe(w - 3, PENDING, "before a settle write")
    settle_write(w, 40)
    probe(c, PENDING, "transfer")
    start_at(w + 1024)
    probe(c + 40, SETTLING, "last cycle of the new settle time")
    probe(c + 42, 0, "after the new settle time")

    # settle written one cycle before the transfer counts at the next one only
    p = early(0)
    c = transfer_at(p + 30)
    w = c - 1
    probe(w - 3, PENDING, "before a settle write")
    settle_write(w, 24)
    probe(c + 1, SETTLING, "settle time kept after a write before the transfer")
    start_at(w + 1024)
    probe(c + 39, SETTLING, "settle time of the old value")
    probe(c + 41, 0, "after the old settle time")
    clean(True, 24)

    # write in the transfer cycle: the settle time runs out, and the write sets the start
    p = early(0)
    c = transfer_at(p + 20)
    probe(c - 3, PENDING, "before a write in the transfer cycle")
    poke(c)
    s = start_at(c + 1024)
    probe(c + 2, SETTLING, "settle time kept over a write in the transfer cycle")
    probe(c + 24, SETTLING, "last settle cycle after a write in the transfer cycle")
    probe(c + 26, 0, "gap after the settle time")
    probe(s - 2, 0, "gap before a moved start")
    probe(s, IN_SWEEP, "start set by the write")

    # run = 0 written while the command is pending: the settle time still runs
    p = early(1)
    w = p + 10
    run_write(w, 0)
    probe(w + 2, PENDING, "after run = 0")
    c = transfer_at(p + 40)
    probe(c, PENDING, "transfer")
    probe(c + 2, SETTLING, "settle time with run = 0")
    probe(c + 24, SETTLING, "last settle cycle with run = 0")
    probe(c + 26, 0, "after the settle time with run = 0")
    if stim.model.next_start is not None:
        raise RuntimeError("state: a start is set with run = 0")
    probe(w + 1030, 0, "no sweep with run = 0")

    # run again, with a long settle time
    w = w + 1100
    run_write(w, 1)
    probe(w + 2, 0, "wait after run = 1")
    settle_write(w + 10, 2100)
    s = start_at(w + 10 + 1024)
    probe(s - 1, 0, "cycle before a moved start")

    # Writes during a settle time of 2,100 cycles: the settle time runs out, and the sweep
    # starts at its end unless a write's restart point w + 1024 comes later.

    # write in the middle of the settle time
    p = early(0)
    c = transfer_at(p + 6)
    probe(c + 1, SETTLING, "first cycle of a long settle time")
    probe(c + 1030, SETTLING, "long settle time past 1024 cycles")
    w = c + 1050
    probe(w - 3, SETTLING, "before a write in the settle time")
    poke(w)
    s = start_at(c + 1 + 2100)
    probe(w + 2, SETTLING, "settle time kept over a write")
    probe(w + 1024, SETTLING, "restart point of the write inside the settle time")
    probe(c + 2100, SETTLING, "last cycle of a long settle time")
    probe(s + 1, IN_SWEEP, "after the start at the end of a long settle time")

    # writes in the transfer cycle and five cycles after it, reads up to the start
    p = early(1)
    c = transfer_at(p + 6)
    probe(c - 3, PENDING, "before a write in the transfer cycle")
    poke(c)
    probe(c + 2, SETTLING, "long settle time kept over a write in the transfer cycle")
    poke(c + 5)
    s = start_at(c + 1 + 2100)
    probe(c + 7, SETTLING, "long settle time kept over a second write")
    probe(c + 1029, SETTLING, "restart point of the second write")
    probe(c + 2099, SETTLING, "settle cycle before the last")
    probe(s, IN_SWEEP, "start at the end of a long settle time")

    # write in the issue cycle, then run = 0 and run = 1 during the settle time
    p = early(0)
    probe(p - 3, IN_SWEEP, "before a write in the issue cycle")
    poke(p)
    probe(p + 2, PENDING, "command pending after a write in the issue cycle")
    c = transfer_at(p + 6)
    run_write(c + 3, 0)
    probe(c + 6, SETTLING, "long settle time with run = 0")
    run_write(c + 9, 1)
    s = start_at(c + 1 + 2100)
    probe(c + 12, SETTLING, "long settle time kept over run = 1")
    probe(c + 1034, SETTLING, "restart point of run = 1")
    probe(c + 2100, SETTLING, "last cycle of a long settle time")
    probe(s + 1, IN_SWEEP, "after the start at the end of a long settle time")

    # write late in the settle time, whose restart point comes after its end
    p = early(1)
    c = transfer_at(p + 6)
    w = c + 1500
    probe(w - 3, SETTLING, "before a late write in a long settle time")
    poke(w)
    s = start_at(w + 1024)
    probe(w + 2, SETTLING, "long settle time kept over a late write")
    probe(c + 2100, SETTLING, "last cycle of a long settle time")
    probe(c + 2102, 0, "gap after a long settle time")
    probe(s - 2, 0, "gap before a start that a write set")
    probe(s, IN_SWEEP, "start that a late write set")

    # reset while a command is pending
    p = early(1)
    probe(p + 10, PENDING, "pending before a reset")
    stim.until(p + 30)
    stim.reset(2, "data")
    stim.data(3)
    probe(stim.cycle, 0, "first beat after a reset with a command pending")
    program(stim, offsets=grid(4096), thresholds=RING_THRESHOLDS, settle=40)

    # reset while the settle time runs
    p = early(0)
    c = transfer_at(p + 6)
    probe(c + 1, SETTLING, "settle before a reset")
    stim.until(c + 12)
    stim.reset(2, "data")
    stim.data(3)
    probe(stim.cycle, 0, "first beat after a reset in the settle time")
    program(stim, offsets=grid(4096), thresholds=RING_THRESHOLDS, settle=20)

    # reset during a sweep
    s = stim.model.next_start[0]
    probe(s, IN_SWEEP, "start before a reset")
    probe(s + 50, IN_SWEEP, "sweep before a reset")
    stim.until(s + 100)
    stim.reset(2, "data")
    stim.data(3)
    probe(stim.cycle, 0, "first beat after a reset in a sweep")
    finish(stim)

    # every probe reads what the interface document gives
    for cycle, bits, label in probes:
        valid, word, user = stim.outputs[cycle + LATENCY][:3]
        got = (word >> 1) & 7
        if not (valid and user & 1) or got != bits:
            raise RuntimeError("state: %s, header in cycle %d reads %s, expected %s"
                               % (label, cycle, format(got, "03b"), format(bits, "03b")))
    print("%-10s %d probes of the sweep state agree with the interface document"
          % (stim.name, len(probes)), flush=True)
    return stim


def error_counters(stim):
    rng = stim.rng
    report = stim.model.report_words
    limits = {1: 4, 2: 48, 3: 15, 4: 1024}
    counts = {"long": 0, "short": 0, "malformed": 0}
    probes = []

    def separate():
        # a packet ends at the next cycle without a configuration word
        if rng.integers(2):
            stim.idle(int(rng.integers(1, 3)))
        else:
            stim.data(int(rng.integers(1, 3)))

    def malformed():
        opcode = int(rng.integers(5))
        choice = int(rng.integers(3))
        payload = [int(w) for w in rng.integers(1 << 32, size=int(rng.integers(4)))]
        if choice == 0:
            index = int(rng.integers(limits.get(opcode, 4)))
            stim.send(opcode, index, payload, count=len(payload), spare=int(rng.integers(1, 16)))
        elif choice == 1:
            stim.send(int(rng.integers(5, 16)), int(rng.integers(4096)), payload,
                      count=int(rng.integers(4096)))
        else:
            # writes that would run past the table
            opcode = max(opcode, 1)
            limit = limits[opcode]
            index = int(rng.integers(limit // 2 if opcode == 4 else limit + 2))
            reach = 2 * index if opcode == 4 else index
            count = max(limit - reach + 1 + int(rng.integers(3)), 0)
            stim.send(opcode, index, payload, count=count)

    def short(write=False):
        if write:
            # the words that arrive are written, with the values they had
            index = int(rng.integers(12))
            stim.send(3, index, RING_THRESHOLDS[index:index + 2], count=3)
            return
        opcode = int(rng.integers(1, 5))
        limit = limits[opcode]
        index = int(rng.integers(limit // 2 if opcode == 4 else limit))
        reach = 2 * index if opcode == 4 else index
        stim.send(opcode, index, [], count=int(rng.integers(1, limit - reach + 1)))

    def long(write=False):
        if write:
            index = int(rng.integers(14))
            stim.send(3, index, RING_THRESHOLDS[index:index + 1] + [0xFFFF, 0], count=1)
            return
        opcode = int(rng.integers(1, 5))
        stim.send(opcode, 0, [int(w) for w in rng.integers(1 << 32, size=int(rng.integers(1, 4)))],
                  count=0)

    def probe(label):
        # status read of word 8 at least, header in this cycle
        probes.append((stim.cycle, dict(counts), label))
        stim.status(9 if rng.integers(2) else report)
        separate()

    def event(kind):
        # the short and long packets at 254 and 256 also write words
        count = counts[kind] + 1
        if kind == "malformed":
            malformed()
        elif kind == "short":
            short(count in (254, 256))
        else:
            long(count in (254, 256))
        counts[kind] = count
        separate()
        if count in (1, 253, 254, 255, 256, 257, 300) or sum(counts.values()) % 50 == 0:
            probe("%s packet %d" % (kind, count))

    def rounds(pattern, kind, target):
        # mixed rounds until the given counter has seen the target number of packets
        while counts[kind] < target:
            for n in rng.permutation(len(pattern)):
                event(pattern[n])
        probe("%s at %d" % (kind, target))

    def reset_block():
        # configuration words right after reset are discarded and not counted
        stim.data(20)
        stim.reset(2, "data")
        for kind in counts:
            counts[kind] = 0
        stim.send(9, 0, [0] * 5)
        stim.data(1)
        probe("first report after a reset")
        program(stim, offsets=grid(4096), thresholds=RING_THRESHOLDS)

    # a reset clears what the run before left, then one sweep, so the report's other words
    # hold results
    reset_block()
    stim.wait_for("issue")
    stim.data(20)
    probe("before any error")

    # malformed stops first, then short, then long
    rounds(["malformed"] * 3 + ["short"] * 2 + ["long"], "malformed", 300)
    rounds(["short"] * 2 + ["long", "malformed"], "short", 300)
    rounds(["long"] * 2 + ["short", "malformed"], "long", 300)
    for kind in ("malformed", "short", "long"):
        event(kind)
    probe("all three stopped")

    # a reset clears the stopped counters, then long stops first, then short, then malformed
    reset_block()
    rounds(["long"] * 3 + ["short"] * 2 + ["malformed"], "long", 300)
    rounds(["short"] * 2 + ["malformed", "long"], "short", 300)
    rounds(["malformed"] * 2 + ["short", "long"], "malformed", 300)

    # counting after a reset from 255
    reset_block()
    for kind in ("short", "long", "malformed", "malformed"):
        event(kind)
    probe("after the last reset")

    # every probe must read what the interface document gives, once the run has finished
    def check():
        for cycle, seen, label in probes:
            valid, word, user = stim.outputs[cycle + 8 + LATENCY][:3]
            want = ((min(seen["long"], 255) << 16) | (min(seen["short"], 255) << 8)
                    | min(seen["malformed"], 255))
            if not (valid and user & 1) or word != want:
                raise RuntimeError("%s: %s, header in cycle %d reads word 8 = %08x, expected %08x"
                                   % (stim.name, label, cycle, word, want))
        print("%-10s %d probes of the packet error counters agree with the interface document"
              % (stim.name, len(probes)), flush=True)

    return check


def exact_power_points(target):
    points = []
    for i in range(0, 2048):
        rest = target - i * i
        if rest < 0:
            break
        q = math.isqrt(rest)
        if q * q == rest and q < 2048:
            points.append((i, q))
            if len(points) == 3:
                break
    return points


BOUNDARY_POINTS = []
for a in (1, 2, 3, 100, 724, 1023, 1024, 1448, 2047):
    BOUNDARY_POINTS += [(a, 0), (-a, 0), (0, a), (0, -a), (a, a), (-a, a), (-a, -a), (a, -a),
                        (a, 1), (a, -1), (1, a), (-1, a), (-a, 1), (-a, -1), (1, -a), (-1, -a),
                        (a, a - 1), (a - 1, a), (-a, a - 1), (-(a - 1), a), (a, -(a - 1)),
                        (-a, -(a - 1))]
BOUNDARY_POINTS += [(-2048, 0), (0, -2048), (-2048, -2048), (-2048, 2047), (2047, -2048),
                    (-2048, 1), (1, -2048), (0, 0), (2047, 2047), (-2047, -2048)]
# points whose exact phase lies within a tenth of a code of a sector edge
for _i, _q in ((161, 32), (166, 33), (171, 34), (337, 67), (342, 68), (347, 69)):
    BOUNDARY_POINTS += [(_i, _q), (-_i, _q), (_i, -_q), (-_i, -_q)]


# points whose phase code the last CORDIC steps decide by one LSB of X, with the code that
# a wrong LSB gives
CORDIC_EDGE_POINTS = []
for _i, _q, _code, _near in ((339, 656, 712, 713), (656, 339, 311, 310), (805, 1569, 715, 714),
                             (1569, 805, 308, 309)):
    for _si, _sq in ((1, 1), (-1, 1), (-1, -1), (1, -1)):
        _point = (_si * _i, _sq * _q)
        _c = phase_code(*_point)
        _n = _c + (_near - _code) * (1 if _si * _sq > 0 else -1)
        CORDIC_EDGE_POINTS.append((_point, _c, _n & 4095))


def checker_templates():
    # every template scores a move across a sector or ring boundary
    bins = np.arange(512)
    sector = bins % 32
    ring_index = bins // 32
    table = np.zeros((8, 512), dtype=np.int64)
    for n, width in enumerate((1, 2, 4)):
        pattern = (sector // width + ring_index) % 2
        table[2 * n] = np.where(pattern == 0, 255, 0)
        table[2 * n + 1] = np.where(pattern == 1, 255, 0)
    pattern = ((sector + 1) // 2 + ring_index) % 2
    table[6] = np.where(pattern == 0, 255, 0)
    table[7] = np.where(pattern == 1, 255, 0)
    return table


def header(lanes):
    stim = Stimulus("header", lanes, seed=111, modulation="qpsk", carrier=700, noise=0.06)
    setup(stim, exponent=8, shift=0, offsets=grid(1024), table=checker_templates(), sof=24000)
    rng = stim.rng
    order = [int(v) for v in rng.permutation(128)]

    def phase_block(stim):
        points = list(BOUNDARY_POINTS)
        dwell = stim.model.dwell
        if dwell is not None:
            for level in dwell.scaled:
                for target in (level - 1, level, level + 1):
                    for i, q in exact_power_points(target)[:2]:
                        points += [(i, q), (-q, i)]
        for n in rng.permutation(len(points)):
            stim.symbol(*points[n])

    def header_with_breaks(stim, pls):
        for k, point in enumerate(header_points(pls)):
            if k in (10, 30, 70):
                stim.status(2)
                stim.idle(int(rng.integers(1, 4)))
            stim.header_symbol(point)

    def probing_data(stim, count):
        # put a CORDIC edge point where a lane's derotation puts its code on a sector edge
        for _ in range(count):
            dwell = stim.model.dwell
            chosen = None
            if dwell is not None and dwell.last is None and dwell.stop is None:
                j = len(dwell.i)
                for point, code, near in CORDIC_EDGE_POINTS:
                    for offset in dwell.offsets:
                        if offset is None:
                            continue
                        shift = ((j * offset) & MASK24) >> 12
                        if ((code - shift) & 4095) >> 7 != ((near - shift) & 4095) >> 7:
                            chosen = point
                            break
                    if chosen:
                        break
            if chosen:
                stim.symbol(*chosen)
            else:
                stim.data(1)

    stim.sync()
    reports = 0
    for n, pls in enumerate(order):
        stim.channel.phase = float(rng.random())
        stim.channel.noise = 0.03 + 0.1 * rng.random()
        stim.channel.modulation = ("qpsk", "8psk", "16apsk", "32apsk")[n % 4]
        if n % 9 == 4:
            header_with_breaks(stim, pls)
        else:
            stim.header(pls)
        if n % 5 == 0:
            phase_block(stim)
        probing_data(stim, int(rng.integers(0, 40)))

        # read the report after every publication
        published = sum(1 for e in stim.model.log if e[0] == "publish")
        if published > reports:
            reports = published
            stim.status()
            stim.data(1)
    stim.channel.noise = 0.05

    # an SOF whose metric equals the threshold is detected, one below it is not
    for threshold in (31201, 31200):
        stim.registers(run=1, exponent=8, shift=0, sof=threshold)
        for _ in range(30):
            stim.symbol(int(rng.integers(-60, 60)), int(rng.integers(-60, 60)))
        for point in header_points(0x4B):
            stim.symbol(point[0] * 600, point[1] * 600)
        stim.data(10)
    stim.registers(run=1, exponent=8, shift=0, sof=24000)

    # back-to-back headers
    stim.header(0x55)
    stim.header(0x2A)

    # equal transform magnitudes: the lowest index wins
    def crafted(stim, soft):
        for point in header_points(0)[:26]:
            stim.symbol(int(point[0] * 700), int(point[1] * 700))
        for k, y in enumerate(soft):
            v = -y if (0x719D83C953422DFA >> (63 - k)) & 1 else y
            a = v // 2
            b = v - a
            if k % 2 == 0:
                stim.symbol(a, b)
            else:
                stim.symbol(-b, a)

    walsh = [[1 - 2 * (bin(n & i).count("1") % 2) for i in range(32)] for n in range(32)]
    cases = (((3, 200), (9, 200), None), ((0, 200), (31, -200), None), ((12, 200), None, (17, -200)),
             ((6, -200), None, (6, 200)))
    for first, second, diff in cases:
        sums = [first[1] * walsh[first[0]][i] + (second[1] * walsh[second[0]][i] if second else 0)
                for i in range(32)]
        diffs = [diff[1] * walsh[diff[0]][i] if diff else 0 for i in range(32)]
        soft = []
        for u, e in zip(sums, diffs):
            soft += [(u + e) // 2, (u - e) // 2]
        crafted(stim, soft)
        stim.data(30)
    crafted(stim, [0] * 64)
    stim.data(30)

    # an SOF inside a PLS code being collected is ignored
    stim.header(0x11)
    for point in header_points(0)[:26] + header_points(0x33)[:38]:
        stim.header_symbol(point)
    stim.data(40)

    # threshold 0 detects on every symbol that is not collected
    stim.registers(run=1, exponent=8, shift=0, sof=0)
    stim.data(200)
    stim.registers(run=1, exponent=8, shift=0, sof=0x3FFFF)
    stim.header(0x7F)
    stim.data(20)
    stim.registers(run=1, exponent=8, shift=0, sof=24000)
    stim.data(100)
    stim.header(0x01)
    stim.data(10)
    return finish(stim)


SCENARIOS = {
    "workload": workload,
    "gaps": gaps,
    "boundary": boundary,
    "sweeps": sweeps,
    "reset": reset,
    "saturation": saturation,
    "packets": packets,
    "hold": hold,
    "cancel": cancel,
    "ties": ties,
    "header": header,
    "counters": counters,
    "state": state,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vector files.")
    parser.add_argument("--lanes", type=int, default=16)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--raw", action="store_true", help="also write each cycle's outputs")
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()
    names = args.runs or list(SCENARIOS)
    os.makedirs(args.out, exist_ok=True)
    command = "model/gen_cases.py" + ("" if args.lanes == 16 else " --lanes %d" % args.lanes)
    for name in names:
        stim = SCENARIOS[name](args.lanes)
        counts = save(stim, args.out, command)
        if args.raw:
            with open(os.path.join(args.out, name + ".raw.hex"), "w") as f:
                for mv, md, mu, rv, rd in stim.outputs:
                    f.write("%025x\n" % ((mv << 98) | (mu << 81) | (md << 49) | (rv << 48) | rd))
        print("%-10s %7d cycles, %6d input and %5d expected records, %d commands, %d headers found"
              % (name, stim.cycle, counts[0], counts[1], len(issued(stim)), detections(stim)),
              flush=True)


if __name__ == "__main__":
    main()
