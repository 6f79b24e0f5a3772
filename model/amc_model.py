# Goppingen-AMC reference model

import numpy as np

CORDIC_ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                 652, 326, 163, 81, 41, 20)


def phase_code(i, q):
    # exact cases
    if i == 0 and q == 0:
        return 0
    if q == 0:
        return 0 if i > 0 else 2048
    if i == 0:
        return 1024 if q > 0 else 3072
    if abs(i) == abs(q):
        if i > 0:
            return 512 if q > 0 else 3584
        return 1536 if q > 0 else 2560

    # fold into the first octant
    x = max(abs(i), abs(q))
    y = min(abs(i), abs(q))

    # vectoring rotations
    big_x = 256 * x
    big_y = 256 * y
    z = 0
    for step, angle in enumerate(CORDIC_ANGLES):
        dx = big_y >> step
        dy = big_x >> step
        if big_y >= 0:
            big_x += dx
            big_y -= dy
            z += angle
        else:
            big_x -= dx
            big_y += dy
            z -= angle

    # clamp and unfold
    a = min(max(z, 1), (1 << 17) - 1)
    t = (1 << 18) - a if abs(q) > abs(i) else a
    if i > 0 and q > 0:
        theta = t
    elif i < 0 and q > 0:
        theta = (1 << 19) - t
    elif i < 0:
        theta = (1 << 19) + t
    else:
        theta = (1 << 20) - t
    return (theta >> 8) & 4095


def phase_codes(i, q):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    abs_i = np.abs(i)
    abs_q = np.abs(q)
    x = np.maximum(abs_i, abs_q)
    y = np.minimum(abs_i, abs_q)

    # vectoring rotations
    big_x = 256 * x
    big_y = 256 * y
    z = np.zeros_like(big_x)
    for step, angle in enumerate(CORDIC_ANGLES):
        dx = big_y >> step
        dy = big_x >> step
        up = big_y >= 0
        big_x = np.where(up, big_x + dx, big_x - dx)
        big_y = np.where(up, big_y - dy, big_y + dy)
        z = np.where(up, z + angle, z - angle)

    # clamp and unfold
    a = np.clip(z, 1, (1 << 17) - 1)
    t = np.where(abs_q > abs_i, (1 << 18) - a, a)
    theta = np.where(i > 0, np.where(q > 0, t, (1 << 20) - t),
                     np.where(q > 0, (1 << 19) - t, (1 << 19) + t))
    code = (theta >> 8) & 4095

    # exact cases
    code = np.where(abs_i == abs_q,
                    np.where(i > 0, np.where(q > 0, 512, 3584),
                             np.where(q > 0, 1536, 2560)), code)
    code = np.where(q == 0, np.where(i < 0, 2048, 0), code)
    code = np.where((i == 0) & (q != 0), np.where(q > 0, 1024, 3072), code)
    return code


MASK24 = (1 << 24) - 1
SOF_WORD = 0x18D2E82
SCRAMBLE_WORD = 0x719D83C953422DFA
SOF_BITS = tuple((SOF_WORD >> (25 - j)) & 1 for j in range(26))
SCRAMBLE_BITS = tuple((SCRAMBLE_WORD >> (63 - k)) & 1 for k in range(64))
CANDIDATES = 48


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def hadamard(values):
    # butterflies give sum of (-1)^popcount(n & i) values[i]
    out = list(values)
    span = 1
    while span < len(out):
        for base in range(0, len(out), 2 * span):
            for n in range(base, base + span):
                a = out[n]
                b = out[n + span]
                out[n] = a + b
                out[n + span] = a - b
        span *= 2
    return out


def pls_bits(pls):
    # Reed-Muller word in pairs, then scrambled
    b = [(pls >> (6 - m)) & 1 for m in range(7)]
    bits = []
    for i in range(32):
        c = b[5]
        for m in range(5):
            c ^= b[m] & ((i >> m) & 1)
        bits.append(c)
        bits.append(c ^ b[6])
    return [bits[k] ^ SCRAMBLE_BITS[k] for k in range(64)]


def header_points(pls):
    # unit pi/2-BPSK points (sign of I, sign of Q) of SOF and PLS code
    points = []
    for k, bit in enumerate(list(SOF_BITS) + pls_bits(pls)):
        s = 1 - 2 * bit
        if k % 2 == 0:
            points.append((s, s))
        else:
            points.append((-s, s))
    return points


def decode_pls(soft):
    y = [-v if SCRAMBLE_BITS[k] else v for k, v in enumerate(soft)]
    sums = [y[2 * i] + y[2 * i + 1] for i in range(32)]
    diffs = [y[2 * i] - y[2 * i + 1] for i in range(32)]
    transform = hadamard(sums) + hadamard(diffs)
    best = 0
    for g in range(1, 64):
        if abs(transform[g]) > abs(transform[best]):
            best = g
    b = [(best % 32 >> m) & 1 for m in range(5)]
    b.append(1 if transform[best] < 0 else 0)
    b.append(1 if best >= 32 else 0)
    return sum(b[m] << (6 - m) for m in range(7))


class HeaderDecoder:
    def __init__(self):
        self.clear()

    def clear(self):
        self.window = [(0, 0)] * 26
        self.soft = None
        self.sign_re = 1
        self.sign_im = 1

    def symbol(self, i, q, threshold):
        # returns tag bits 16:9 of this symbol's beat
        self.window = self.window[1:] + [(i, q)]
        if self.soft is not None:
            k = len(self.soft)
            if k % 2 == 0:
                dr, di = i, q
            else:
                dr, di = q, -i
            self.soft.append(self.sign_re * dr + self.sign_im * di)
            if k == 63:
                pls = decode_pls(self.soft)
                self.soft = None
                return (1 << 16) | (pls << 9)
            return 0
        re = 0
        im = 0
        for j, (wi, wq) in enumerate(self.window):
            if j % 2 == 0:
                dr, di = wi, wq
            else:
                dr, di = wq, -wi
            if SOF_BITS[j]:
                re -= dr
                im -= di
            else:
                re += dr
                im += di
        if abs(re) + abs(im) >= threshold:
            self.soft = []
            self.sign_re = 1 if re >= 0 else -1
            self.sign_im = 1 if im >= 0 else -1
        return 0


def cumulant_field(value):
    field = (value >> 25) & MASK24
    return field | 0xFF000000 if field >> 23 else field


def dwell_statistics(i, q, k):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    a = i * i - q * q
    b = 2 * i * q
    p = i * i + q * q
    s20 = (int(a.sum()), int(b.sum()))
    s21 = int(p.sum())
    s40 = (int((a * a - b * b).sum()), int((2 * a * b).sum()))
    s41 = (int((a * p).sum()), int((b * p).sum()))
    s42 = int((p * p).sum())
    n = 1 << k
    sq = (s20[0] * s20[0] - s20[1] * s20[1], 2 * s20[0] * s20[1])
    c40 = ((n * s40[0] - 3 * sq[0]) >> (2 * k), (n * s40[1] - 3 * sq[1]) >> (2 * k))
    c41 = ((n * s41[0] - 3 * s20[0] * s21) >> (2 * k), (n * s41[1] - 3 * s20[1] * s21) >> (2 * k))
    c42 = (n * s42 - (s20[0] * s20[0] + s20[1] * s20[1]) - 2 * s21 * s21) >> (2 * k)
    power = s21 >> k
    return power, [cumulant_field(v) for v in (c40[0], c40[1], c41[0], c41[1], c42)]


def lane_histograms(i, q, scaled, offsets):
    # one 512-bin saturating histogram for each offset
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    phase = phase_codes(i, q)
    power = i * i + q * q
    ring = (power[:, None] >= np.asarray(scaled, dtype=np.int64)[None, :]).sum(axis=1)
    index = np.arange(len(i), dtype=np.int64)
    result = []
    for offset in offsets:
        accumulator = (index * offset) & MASK24
        delta = (phase - (accumulator >> 12)) & 4095
        bins = ring * 32 + (delta >> 7)
        result.append(np.minimum(np.bincount(bins, minlength=512), 65535))
    return result


def template_scores(histogram, shift, templates):
    levels = np.minimum(histogram >> shift, 255)
    return np.abs(levels[None, :] - templates).sum(axis=1)


class Registers:
    def __init__(self):
        self.run = 0
        self.dwell_exponent = 13
        self.score_shift = 3
        self.settle = 64
        self.initial_power = 0x100000
        self.sof_threshold = 20000

    def write(self, index, word):
        if index == 0:
            self.run = word & 1
            self.dwell_exponent = (word >> 4) & 31
            self.score_shift = (word >> 12) & 15
        elif index == 1:
            self.settle = word & 0xFFFF
        elif index == 2:
            self.initial_power = word & MASK24
        else:
            self.sof_threshold = word & 0x3FFFF

    def effective_exponent(self):
        return min(max(self.dwell_exponent, 8), 16)


class Published:
    def __init__(self, lanes):
        self.cycle = -1
        self.dwells = 0
        self.commands = 0
        self.dwell_index = 0
        self.words = [0] * 7
        self.lane_words = [0] * lanes

    def copy(self):
        other = Published(len(self.lane_words))
        other.cycle = self.cycle
        other.dwells = self.dwells
        other.commands = self.commands
        other.dwell_index = self.dwell_index
        other.words = list(self.words)
        other.lane_words = list(self.lane_words)
        return other


class Dwell:
    def __init__(self, index, start, exponent, shift, scaled, offsets):
        self.index = index
        self.start = start
        self.exponent = exponent
        self.shift = shift
        self.scaled = scaled
        self.offsets = offsets
        self.i = []
        self.q = []
        self.last = None
        self.results = None
        self.stop = None
        self.cancelled = False
        self.end_sweep = False


class AmcModel:
    """Cycle model of the block at its ports.

    step() takes the inputs sampled at the edge that ends the present cycle and returns
    the outputs of that cycle: (m_tvalid, m_tdata, m_tuser, retune_valid, retune_data).
    """

    def __init__(self, lanes=16):
        self.lanes = lanes
        self.dwells_per_sweep = -(-CANDIDATES // lanes)
        self.report_words = 9 + lanes
        self.templates = None
        self.cycle = 0
        self.reset_line = [1, 1, 1]
        self.log = []
        self.clear()

    # reset state
    def clear(self):
        self.registers = Registers()
        self.candidates = [0] * CANDIDATES
        self.thresholds = [512 * (n + 1) for n in range(15)]
        self.reference_power = self.registers.initial_power
        self.power_event = None
        self.pipe = {}
        self.retune_valid = 0
        self.retune_data = 0
        self.tag = 0
        self.sequence = 0
        self.published = Published(self.lanes)
        self.previous = self.published
        self.malformed = 0
        self.short = 0
        self.long = 0
        self.synced = False
        self.packet = None
        self.header = HeaderDecoder()
        self.dwell = None
        self.next_start = None
        self.publish_at = None
        self.sweep = []
        self.pending = False
        self.restart_floor = None
        self.even_half = None
        self.transfer = None
        # sweep state of status word 0: retune_valid of the present cycle, the cycles of the
        # settle time (first, last) and whether a sweep is in progress
        self.valid_now = 0
        self.settle_time = None
        self.in_sweep = False
        # settle as written up to the cycle before last, which a transfer takes
        self.settle_lag = [self.registers.settle, self.registers.settle]

    def template_table(self):
        if self.templates is None:
            self.templates = np.full((8, 512), -1, dtype=np.int64)
        return self.templates

    # one cycle
    def step(self, rst_n, tvalid, tuser, tdata, ready):
        n = self.cycle
        if self.publish_at == n:
            self.publish(n)
        beat = self.pipe.pop(n, (0, 0, 0))
        m_valid, m_data, m_user = beat
        if m_valid:
            m_user |= self.tag << 1
        out = (m_valid, m_data, m_user, self.retune_valid, self.retune_data)

        in_reset = self.reset_line[-3] == 0
        self.reset_line = self.reset_line[1:] + [rst_n & 1]
        if in_reset:
            self.clear()
        else:
            self.edge(n, tvalid & 1, tuser & 1, tdata & 0xFFFFFFFF, ready & 1)
        self.cycle += 1
        return out

    def edge(self, n, tvalid, tuser, tdata, ready):
        self.valid_now = self.retune_valid
        self.settle_lag = [self.settle_lag[1], self.registers.settle]
        settle = max(self.settle_lag[0], 16)

        # retune transfer
        if self.retune_valid and ready:
            self.retune_valid = 0
            self.pending = False
            self.transfer = n
            self.settle_time = (n + 1, n + settle)
            self.log.append(("transfer", n))
            if self.registers.run:
                start = n + 1 + settle
                if self.restart_floor is not None:
                    start = max(start, self.restart_floor)
                self.next_start = (start, 0)
            self.restart_floor = None

        # reference power of a complete dwell
        if self.power_event is not None and self.power_event[0] == n:
            self.reference_power = self.power_event[1]
            self.power_event = None

        # dwell start
        if self.next_start is not None and self.next_start[0] == n:
            self.begin_dwell(n, self.next_start[1])
            self.next_start = None

        if tvalid and tuser:
            self.configuration_word(n, tdata)
            return
        self.end_packet()
        self.synced = True
        if not tvalid:
            self.pipe[n + 13] = (0, 0, 0)
            return

        # data symbol
        i = signed(tdata, 12)
        q = signed(tdata >> 12, 12)
        header_bits = self.header.symbol(i, q, self.registers.sof_threshold)
        self.pipe[n + 13] = (1, tdata, header_bits)
        dwell = self.dwell
        if dwell is not None and dwell.stop is not None and n >= dwell.stop:
            self.dwell = None
        elif dwell is not None and dwell.last is None:
            dwell.i.append(i)
            dwell.q.append(q)
            if len(dwell.i) == 1 << dwell.exponent:
                self.complete_dwell(n)

    # sweep control
    def begin_dwell(self, n, index):
        exponent = self.registers.effective_exponent()
        scaled = [(t * self.reference_power) >> 12 for t in self.thresholds]
        offsets = []
        for lane in range(self.lanes):
            m = index * self.lanes + lane
            offsets.append(self.candidates[m] & MASK24 if m < CANDIDATES else None)
        self.dwell = Dwell(index, n, exponent, self.registers.score_shift, scaled, offsets)
        if index == 0:
            self.in_sweep = True
        self.log.append(("start", n, index))

    def complete_dwell(self, n):
        dwell = self.dwell
        dwell.last = n
        power, cumulants = dwell_statistics(dwell.i, dwell.q, dwell.exponent)
        self.power_event = (n + 64, power)
        if dwell.cancelled:
            # complete, so its power counts, but never published
            self.dwell = None
            self.log.append(("complete", n, dwell.index))
            return
        active = [f for f in dwell.offsets if f is not None]
        histograms = lane_histograms(dwell.i, dwell.q, dwell.scaled, active)
        templates = self.template_table()
        if np.any(templates < 0):
            raise ValueError("dwell scored against templates never written")
        lanes = []
        for lane in range(self.lanes):
            m = dwell.index * self.lanes + lane
            if m >= CANDIDATES:
                lanes.append(None)
                continue
            scores = template_scores(histograms[lane], dwell.shift, templates)
            best = int(np.argmin(scores))
            lanes.append((int(scores[best]), lane, m, best, histograms[lane], scores))
        dwell.results = (power, cumulants, lanes)
        self.publish_at = n + 1024
        self.log.append(("complete", n, dwell.index))

    def publish(self, n):
        dwell = self.dwell
        power, cumulants, lanes = dwell.results
        self.previous = self.published
        state = self.published.copy()
        state.cycle = n
        state.dwells += 1
        state.dwell_index = dwell.index
        state.words = [1 << dwell.exponent, power] + cumulants
        state.lane_words = [0 if r is None else (1 << 31) | (r[2] << 25) | (r[3] << 22) | r[0]
                            for r in lanes]
        self.sweep.extend(r for r in lanes if r is not None)
        self.publish_at = None
        self.dwell = None
        self.log.append(("publish", n, dwell.index, lanes))
        if dwell.index + 1 < self.dwells_per_sweep:
            self.published = state
            if dwell.end_sweep:
                # a write just before the publication cancels what follows it
                self.sweep = []
            else:
                self.next_start = (n, dwell.index + 1)
            return

        # retune command
        score, lane, m, template, _, _ = min(self.sweep, key=lambda r: r[:4])
        self.sweep = []
        self.in_sweep = False
        state.commands += 1
        self.sequence = (self.sequence + 1) % 128
        entry = self.candidates[m]
        self.retune_data = ((entry & 0xFFFFFFFF) | (template << 32) | (m << 35)
                            | (self.sequence << 41))
        self.retune_valid = 1
        self.pending = True
        self.tag = (template << 5) | (self.sequence & 31)
        self.published = state
        self.log.append(("issue", n, self.retune_data))

    def cancel(self, w):
        # a publication within three cycles of the write still happens
        issue_coming = False
        dwell = self.dwell
        if self.publish_at is not None and self.publish_at <= w + 3:
            dwell.end_sweep = True
            issue_coming = dwell.index + 1 == self.dwells_per_sweep
        else:
            self.publish_at = None
            self.sweep = []
            if dwell is not None and dwell.last is None:
                if dwell.stop is None or dwell.stop > w + 2:
                    dwell.stop = w + 2
                dwell.cancelled = True
            else:
                self.dwell = None
        if not issue_coming:
            self.in_sweep = False
        self.next_start = None
        if not self.registers.run:
            self.restart_floor = None
        elif self.pending or issue_coming:
            self.restart_floor = w + 1024
        else:
            # a settle time that is still running holds the start back
            start = w + 1024
            if self.settle_time is not None:
                start = max(start, self.settle_time[1] + 1)
            self.next_start = (start, 0)
        self.log.append(("cancel", w))

    # packets
    def report(self, n):
        state = self.previous if self.published.cycle == n else self.published
        settling = self.settle_time is not None and self.settle_time[0] <= n <= self.settle_time[1]
        sweep_state = (int(self.in_sweep) << 3) | (int(settling) << 2) | (self.valid_now << 1)
        words = [((state.dwells & 0xFFFF) << 16) | ((state.commands & 0xFF) << 8)
                 | (state.dwell_index << 4) | sweep_state | self.registers.run]
        words += state.words
        words.append(((self.long & 0xFF) << 16) | ((self.short & 0xFF) << 8)
                     | (self.malformed & 0xFF))
        words += state.lane_words
        return words

    def configuration_word(self, n, word):
        packet = self.packet
        if packet is None:
            packet = {"position": 0, "report": self.report(n), "discard": not self.synced}
            self.packet = packet
            if not packet["discard"]:
                self.parse_header(packet, word)
        else:
            packet["position"] += 1
            if not packet["discard"]:
                self.payload(n, packet, word)
        p = packet["position"]
        status = packet["report"][p] if p < self.report_words else 0
        self.pipe[n + 13] = (1, status, 1)

    def parse_header(self, packet, word):
        opcode = word >> 28
        index = (word >> 12) & 0xFFF
        count = word & 0xFFF
        limit = {1: 4, 2: 48, 3: 15, 4: 1024}
        reach = 2 * index + count if opcode == 4 else index + count
        bad = (word >> 24) & 15 or opcode > 4 or (opcode > 0 and reach > limit[opcode])
        packet.update(opcode=opcode, index=index, count=count, bad=bool(bad), long=False)
        if bad:
            self.malformed = min(self.malformed + 1, 255)

    def payload(self, n, packet, word):
        if packet["bad"] or packet["opcode"] == 0:
            return
        j = packet["position"] - 1
        if j >= packet["count"]:
            if not packet["long"]:
                packet["long"] = True
                self.long = min(self.long + 1, 255)
            return
        opcode = packet["opcode"]
        target = packet["index"] + j
        if opcode == 1:
            self.registers.write(target, word)
            if target == 2:
                self.reference_power = self.registers.initial_power
        elif opcode == 2:
            self.candidates[target] = word & 0xFFFFFFFF
        elif opcode == 3:
            self.thresholds[target] = word & 0xFFFF
        else:
            half = 2 * packet["index"] + j
            if half % 2 == 0:
                self.even_half = word & 0xFFFFFFFF
            else:
                table = self.template_table()
                full = self.even_half | ((word & 0xFFFFFFFF) << 32)
                for t in range(8):
                    table[t, half // 2] = (full >> (8 * t)) & 0xFF
        self.cancel(n)

    def end_packet(self):
        packet = self.packet
        if packet is None:
            return
        self.packet = None
        if packet["discard"] or packet["bad"] or packet["opcode"] == 0:
            return
        if packet["position"] < packet["count"]:
            self.short = min(self.short + 1, 255)
