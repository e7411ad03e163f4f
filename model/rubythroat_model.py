# =============================================================================
# rubythroat_model.py  Reference model of the clk_core datapath and selector
# =============================================================================
"""Symbol-level reference model of rubythroat_bsc.

Bit-accurate, from the specification and the interface specification:

* the soft-symbol format, the slicer and the symbol error metric (3.1),
* the unique word, the four rotations, search, verify and lock, frame-start
  marks and the wk_frame mismatch count of each correlator (3.2, 6),
* the alignment word and the frame metric sums (3.3, 7.5),
* the order of the output stream: one symbol per working symbol, with no
  loss or repeat while fec_ready keeps its rule, frames paired by their
  starts, frame k taken on the sums over frame k-1 with ties kept (7.3 to 7.6),
* the record, bank, valid-bit and switch rules of the shadow state manager,
  the switch outcomes and the seed stream (3.4, 3.5, 5).

Checked only by decisions: the protection demodulator. Its samples are made
here from the same payload, with differential delay, carrier phase and
frequency offset, noise and a clk_pb offset in ppm. The testbench takes the
transmitted points, which every protection symbol must slice to once the
correlator has corrected its rotation, and an estimate of its metric from
the noise at the symbol instants. ProtectionDemod follows the demodulator
arithmetic (demodulator specification, section 2) with the nominal loop
delays instead of the pipeline's, so its soft symbols are close to the
design's but not equal. It predicts lock and decisions and the level of the
error metric, not the cycle of lock, because the seed reaches clk_pb at a
time that depends on the crossing.

The model is symbol-level, not cycle-level. Where an event on a cycle (a
reset, a switch, an overflow) starts a new segment of the output stream,
the testbench finds the segment's first symbol from its own drivers.
"""

import numpy as np

# -----------------------------------------------------------------------------
# Formats
# -----------------------------------------------------------------------------

UW_LENGTH = 32
UW_PATTERN = 0x1ACFFC1D
UW_THRESHOLD = 60
CHANNELS = 7
LOOP_WORDS = 4
WORDS_PER_CHANNEL = 32
AXIS_BITS = (1, 2, 3, 4)


def wrap12(value):
    value &= 0xFFF
    return value - 4096 if value & 0x800 else value


def pack(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def unpack(word):
    return wrap12(word >> 12), wrap12(word)


def clip12(value):
    return int(min(2047, max(-2048, value)))


def slice_axis(value, bits):
    shift = 12 - bits
    raw = ((value & 0xFFF) >> shift) << shift
    return wrap12(raw | (1 << (11 - bits)))


def slice_symbol(word, mod_order):
    bits = AXIS_BITS[mod_order]
    i, q = unpack(word)
    return pack(slice_axis(i, bits), slice_axis(q, bits))


def symbol_metric(i, q, mod_order):
    bits = AXIS_BITS[mod_order]
    error = abs(i - slice_axis(i, bits)) + abs(q - slice_axis(q, bits))
    return min(127, error >> (5 - bits))


def negate(value):
    return 2047 if value == -2048 else -value


def correct(i, q, rotation):
    """Correction of a symbol received with the given rotation."""
    if rotation == 0:
        return i, q
    if rotation == 1:
        return q, negate(i)
    if rotation == 2:
        return negate(i), negate(q)
    return negate(q), i


def rotate(i, q, rotation):
    """Rotation by rotation x 90 degrees, the inverse of correct()."""
    for _ in range(rotation % 4):
        i, q = negate(q), i
    return i, q


def constellation_point(index_i, index_q, mod_order):
    bits = AXIS_BITS[mod_order]
    step = 1 << (11 - bits)
    top = (1 << bits) - 1
    return (2 * index_i - top) * step, (2 * index_q - top) * step


def uw_symbol(k, pattern=UW_PATTERN, mod_order=0):
    # The unique word sits on the outer corner point of the modulation, so
    # that its symbols are constellation points of every order
    outer = ((1 << AXIS_BITS[mod_order]) - 1) << (11 - AXIS_BITS[mod_order])
    value = -outer if (pattern >> (31 - k)) & 1 else outer
    return value, value


# -----------------------------------------------------------------------------
# Unique-word correlator
# -----------------------------------------------------------------------------

SEARCH, VERIFY, LOCK = 0, 1, 2


class Correlator:
    """One correlator and its slicer, one symbol at a time.

    step() gives the symbol as written to the alignment buffer, the value it
    would have with the state before the symbol (they differ only on the
    symbol that gains or loses lock), the frame-start mark and the metric.
    """

    def __init__(self, frame_len, mod_order, pattern=UW_PATTERN,
                 threshold=UW_THRESHOLD):
        self.frame_len = frame_len
        self.mod_order = mod_order
        self.threshold = threshold
        self.expected = []
        for rotation in range(4):
            column = []
            for k in range(UW_LENGTH):
                t = (pattern >> (31 - k)) & 1
                column.append(self._expected_signs(t, rotation))
            self.expected.append(column)
        self.signs = [(0, 0)] * UW_LENGTH
        self.state = SEARCH
        self.rotation = 0
        self.check_at = None
        self.start_at = None
        self.misses = 0
        self.index = -1
        self.mismatches = 0
        self.lock_gained = []
        self.lock_lost = []

    @staticmethod
    def _expected_signs(t, rotation):
        return ((t, t), (1 - t, t), (1 - t, 1 - t), (t, 1 - t))[rotation]

    def counts(self):
        result = []
        for rotation in range(4):
            agree = 0
            for (si, sq), (ei, eq) in zip(self.signs, self.expected[rotation]):
                agree += (si == ei) + (sq == eq)
            result.append(agree)
        return result

    def step(self, word, wk_frame=None):
        self.index += 1
        n = self.index
        i, q = unpack(word)
        self.signs = self.signs[1:] + [(int(i < 0), int(q < 0))]
        counts = self.counts()
        hits = [r for r in range(4) if counts[r] >= self.threshold]
        state_before = self.state
        rotation_before = self.rotation

        frame_start = self.state == LOCK and n == self.start_at

        if self.state == SEARCH:
            if hits:
                self.rotation = hits[0]
                self.state = VERIFY
                self.check_at = n + self.frame_len
        elif self.state == VERIFY:
            if n == self.check_at:
                if counts[self.rotation] >= self.threshold:
                    self.state = LOCK
                    self.misses = 0
                    self.start_at = n + 1
                    self.check_at = n + self.frame_len
                    self.lock_gained.append(n)
                else:
                    self.state = SEARCH
        elif n == self.check_at:
            if counts[self.rotation] >= self.threshold:
                self.misses = 0
            else:
                self.misses += 1
            if self.misses == 4:
                self.state = SEARCH
                self.lock_lost.append(n)
            else:
                self.start_at = n + 1
                self.check_at = n + self.frame_len

        if self.state == LOCK:
            out = correct(i, q, self.rotation)
        else:
            out = (i, q)
        if state_before == LOCK:
            other = correct(i, q, rotation_before)
        else:
            other = (i, q)

        if wk_frame is not None and state_before == LOCK:
            if bool(wk_frame) != frame_start:
                self.mismatches += 1

        metric = symbol_metric(out[0], out[1], self.mod_order)
        return pack(*out), pack(*other), frame_start, metric


def correlate(words, frame_len, mod_order, wk_frames=None, **options):
    """Run a whole stream through one correlator."""
    correlator = Correlator(frame_len, mod_order, **options)
    rows = []
    for n, word in enumerate(words):
        flag = None if wk_frames is None else wk_frames[n]
        rows.append(correlator.step(word, flag))
    return rows, correlator


def frame_sums(rows):
    """Metric sums of every frame that starts with a mark, by start index."""
    sums = {}
    start = None
    total = 0
    for n, (_, _, frame_start, metric) in enumerate(rows):
        if frame_start:
            if start is not None:
                sums[start] = total
            start = n
            total = 0
        total += metric
    return sums


# -----------------------------------------------------------------------------
# Selector
# -----------------------------------------------------------------------------

def select_frames(frames, wk_sums, pb_sums, first_paired, carrier=0,
                  force=None):
    """Branch of every paired frame, 0 working and 1 protection.

    frames lists the frame numbers in order. wk_sums and pb_sums map a frame
    number to its metric sum, or to None where the sum is not known well
    enough to decide. A choice that rests on an unknown sum is None.
    """
    choices = {}
    previous = carrier
    for frame in frames:
        if frame < first_paired:
            choices[frame] = carrier
            previous = carrier
            continue
        if force is not None:
            choice = force
        elif frame == first_paired:
            choice = previous
        else:
            wk = wk_sums.get(frame - 1)
            pb = pb_sums.get(frame - 1)
            if wk is None or pb is None or previous is None:
                choice = None
            elif wk < pb:
                choice = 0
            elif pb < wk:
                choice = 1
            else:
                choice = previous
        choices[frame] = choice
        previous = choice
    return choices


def alignment_offset(wk_start_time, pb_start_time):
    """ALIGN value for two frame starts given in symbol times."""
    offset = int(round(abs(pb_start_time - wk_start_time)))
    pb_led = pb_start_time < wk_start_time
    return offset | (int(pb_led) << 16)


def alignment_made(offset, frame_len):
    return offset <= 2047 and offset < frame_len // 2


# -----------------------------------------------------------------------------
# Shadow state manager
# -----------------------------------------------------------------------------

RESULT_ACCEPTED = 1 << 0
RESULT_BUSY = 1 << 1
RESULT_EMPTY = 1 << 2
RESULT_CHANNEL = 1 << 3


class ShadowManager:
    """Record, bank and switch rules, one event at a time."""

    def __init__(self, eq_taps):
        self.eq_taps = eq_taps
        self.reset()

    def reset(self):
        self.valid = [False] * CHANNELS
        self.current = [0] * CHANNELS
        self.banks = {}
        self.discards = 0
        self.tag = 0
        self.last_channel = None
        self.active = False
        self.seeding = False
        self.flushed_working = False

    def record(self, words, channels):
        """A whole record: its words and the channel sampled with each."""
        channel = channels[0]
        good = (len(words) == self.eq_taps + LOOP_WORDS
                and channel < CHANNELS
                and all(c == channel for c in channels))
        if not good:
            self.discards = min(0xFFFF, self.discards + 1)
            return False
        bank = 1 - self.current[channel]
        self.banks[(bank, channel)] = list(words)
        self.current[channel] = bank
        self.valid[channel] = True
        return True

    def switch(self, channel):
        """Outcome word of SWITCH_RESULT and the seed words, if accepted."""
        result = channel << 8
        if self.seeding:
            result |= RESULT_BUSY
        if channel >= CHANNELS:
            result |= RESULT_CHANNEL
        elif not self.valid[channel]:
            result |= RESULT_EMPTY
        if result & 0xFF:
            return result, []
        self.tag = (self.tag + 1) % 4
        flushed = self.last_channel is not None and channel != self.last_channel
        self.last_channel = channel
        self.active = True
        self.seeding = True
        words = self.banks[(self.current[channel], channel)]
        seed = [(0 << 32) | (self.tag << 3) | channel]
        for word in words[:self.eq_taps]:
            seed.append((1 << 32) | word)
        for k, word in enumerate(words[self.eq_taps:]):
            kind = 3 if k == LOOP_WORDS - 1 else 2
            seed.append((kind << 32) | word)
        self.flushed_working = flushed
        return result | RESULT_ACCEPTED, seed

    def seed_done(self):
        self.seeding = False

    def channel_valid(self):
        return sum(1 << c for c in range(CHANNELS) if self.valid[c])


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------

class Payload:
    """Frames of one channel, with the unique word ending each frame.

    Symbol n lies at position (n + phase) mod frame_len of its frame, so the
    first frame start is at index frame_len - phase (or 0 when phase is 0).
    """

    def __init__(self, frame_len, mod_order, symbols, phase, rng,
                 pattern=UW_PATTERN):
        self.frame_len = frame_len
        self.mod_order = mod_order
        self.phase = phase
        self.pattern = pattern
        bits = AXIS_BITS[mod_order]
        levels = 1 << bits
        index_i = rng.integers(0, levels, symbols)
        index_q = rng.integers(0, levels, symbols)
        self.points = np.zeros((symbols, 2), dtype=np.int64)
        self.frame_start = np.zeros(symbols, dtype=np.int64)
        self.frame_number = np.zeros(symbols, dtype=np.int64)
        for n in range(symbols):
            position = (n + phase) % frame_len
            self.frame_number[n] = (n + phase) // frame_len
            self.frame_start[n] = int(position == 0)
            if position >= frame_len - UW_LENGTH:
                self.points[n] = uw_symbol(position - (frame_len - UW_LENGTH),
                                           pattern, mod_order)
            else:
                self.points[n] = constellation_point(index_i[n], index_q[n],
                                                     mod_order)

    def __len__(self):
        return len(self.points)

    def words(self):
        return [pack(int(i), int(q)) for i, q in self.points]


def working_stream(payload, rng, rotation=0, sigma=0.0, fades=()):
    """Working soft symbols: rotated points plus noise.

    fades lists (first symbol, last symbol, sigma) spans that replace sigma.
    """
    count = len(payload)
    sigmas = np.full(count, float(sigma))
    for first, last, level in fades:
        sigmas[first:last] = level
    noise = rng.standard_normal((count, 2)) * sigmas[:, None]
    words = []
    for n in range(count):
        i, q = rotate(int(payload.points[n][0]), int(payload.points[n][1]),
                      rotation)
        i = clip12(round(i + noise[n][0]))
        q = clip12(round(q + noise[n][1]))
        words.append(pack(i, q))
    return words


def raised_cosine(t, rolloff):
    t = np.asarray(t, dtype=float)
    result = np.sinc(t)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    result = result * np.cos(np.pi * rolloff * t) / safe
    limit = np.pi / 4 * np.sinc(1.0 / (2.0 * rolloff))
    return np.where(singular, limit, result)


def protection_samples(payload, rng, samples, ppm=0.0, delay=0.0,
                       phase=0.0, frequency=0.0, amplitude=1.0, sigma=0.0,
                       fades=(), rolloff=0.25, span=8, delay_steps=()):
    """12-bit converter samples of the protection carrier, I and Q packed.

    Sample j is taken at j / (2 (1 + ppm 1e-6)) symbol periods after symbol 0
    of the working stream, less delay symbols (positive: protection lags).
    frequency is the carrier offset in cycles per symbol and phase its start
    in radians. amplitude scales soft-symbol units to converter units, and
    sigma and the fades' levels are in converter units per axis. A fade
    (first symbol, last symbol, sigma) applies to the samples whose time
    falls in the span. delay_steps lists (first sample, new delay) changes.
    """
    index = np.arange(samples)
    delays = np.full(samples, float(delay))
    for first, value in delay_steps:
        delays[first:] = value
    tau = index / (2.0 * (1.0 + ppm * 1e-6)) - delays
    points = payload.points[:, 0] + 1j * payload.points[:, 1]
    signal = np.zeros(samples, dtype=complex)
    nearest = np.floor(tau).astype(np.int64)
    for k in range(-span, span + 1):
        n = nearest + k
        inside = (n >= 0) & (n < len(points))
        pulse = raised_cosine(tau - n, rolloff)
        signal += np.where(inside, points[np.clip(n, 0, len(points) - 1)],
                           0) * pulse
    carrier = np.exp(1j * (2 * np.pi * frequency * tau + phase))
    signal = signal * carrier * amplitude
    sigmas = np.full(samples, float(sigma))
    for first, last, level in fades:
        sigmas[(tau >= first) & (tau < last)] = level
    signal += (rng.standard_normal(samples)
               + 1j * rng.standard_normal(samples)) * sigmas
    i = np.clip(np.round(signal.real), -2048, 2047).astype(np.int64)
    q = np.clip(np.round(signal.imag), -2048, 2047).astype(np.int64)
    return [pack(int(a), int(b)) for a, b in zip(i, q)], tau


def ideal_receiver(samples, tau, payload, frequency=0.0, phase=0.0,
                   amplitude=1.0):
    """Decisions of a receiver with perfect timing and carrier.

    Takes the sample nearest each symbol instant and counts how many of them
    slice to the transmitted point, a check of the stimulus itself.
    """
    good = 0
    total = 0
    for n in range(len(payload)):
        j = int(np.argmin(np.abs(tau - n)))
        if abs(tau[j] - n) > 0.01:
            continue
        i, q = unpack(samples[j])
        value = (i + 1j * q) / amplitude
        value *= np.exp(-1j * (2 * np.pi * frequency * tau[j] + phase))
        word = pack(clip12(round(value.real)), clip12(round(value.imag)))
        expected = pack(int(payload.points[n][0]), int(payload.points[n][1]))
        position = (n + payload.phase) % payload.frame_len
        if position >= payload.frame_len - UW_LENGTH:
            continue
        total += 1
        good += slice_symbol(word, payload.mod_order) == expected
    return good, total


def expected_metric(mod_order, sigma, rng, count=20000):
    """Mean symbol metric of random points with Gaussian noise per axis."""
    bits = AXIS_BITS[mod_order]
    levels = 1 << bits
    total = 0
    for _ in range(count):
        i, q = constellation_point(int(rng.integers(levels)),
                                   int(rng.integers(levels)), mod_order)
        i = clip12(round(i + rng.standard_normal() * sigma))
        q = clip12(round(q + rng.standard_normal() * sigma))
        total += symbol_metric(i, q, mod_order)
    return total / count


# -----------------------------------------------------------------------------
# Protection demodulator, decision level
# -----------------------------------------------------------------------------

def _sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def _clamp(value, low, high):
    return max(low, min(high, value))


def _sine_table():
    return [int(np.floor(4095 * np.sin((2 * i + 1) * np.pi / 1024) + 0.5))
            for i in range(256)]


SINE_TABLE = _sine_table()

# Least coarse squared radius of the points that the acquisition detector
# counts, by MOD_ORDER
OUTER_LIMIT = (0, 3510, 4200, 5148)


def phasor(phase):
    index = (phase >> 22) & 0xFF
    quadrant = (phase >> 30) & 3
    low, high = SINE_TABLE[index], SINE_TABLE[255 - index]
    return ((high, low), (-low, high), (-high, -low), (low, -high))[quadrant]


class ProtectionDemod:
    """The demodulator arithmetic, one sample at a time.

    Every operation follows the demodulator specification, section 2. The
    loop delays are the nominal ones (carrier correction three symbols late,
    timing correction on the next sample, tap update twelve symbols late), so
    the soft symbols are close to the design's but not bit-equal. Use it for
    lock, decisions and metric levels.
    """

    def __init__(self, eq_taps, mod_order, seed_words, loop_gains=0x8AA4C6,
                 agc_target=0x400, track=True):
        self.taps_count = eq_taps
        self.mod_order = mod_order
        self.bits = AXIS_BITS[mod_order]
        shifts = [(loop_gains >> (4 * k)) & 0xF for k in range(6)]
        (self.timing_kp, self.timing_ki, self.carrier_kp, self.carrier_ki,
         self.lms_mu, self.agc_mu) = shifts
        self.agc_target = agc_target
        self.track = track
        taps = seed_words[:eq_taps]
        loop = seed_words[eq_taps:eq_taps + 4]
        self.acc = []
        for word in taps:
            i = wrap16(word >> 16)
            q = wrap16(word)
            self.acc.append([i << 8, q << 8])
        self.W = loop[0] & 0xFFFFFFFF
        self.a = (3 << 32) + (loop[1] & 0xFFFFFFFF)
        self.F = wrap32(loop[2])
        self.G = (loop[3] & 0xFFFF) << 16
        self.P = 0
        self.window = [(0, 0)] * 4
        self.pending_mu = []
        self.pending_t = 0
        self.label = 0
        self.midpoint = None
        self.previous_on_time = None
        self.line = [(0, 0)] * (2 * 11 + eq_taps)
        self.history = []
        self.phases = [0, 0, 0]
        self.errors = []
        self.symbols = 0
        self.average = 127 * 64
        self.below = 0
        self.lock = False
        self.output = []

    def _interpolate(self, mu):
        m = (mu >> 20) & 0xFFF
        p0, p1, p2, p3 = self.window
        result = []
        for axis in range(2):
            a0, a1, a2, a3 = p0[axis], p1[axis], p2[axis], p3[axis]
            c0 = 2 * a1
            c1 = a2 - a0
            c2 = 2 * a0 - 5 * a1 + 4 * a2 - a3
            c3 = -a0 + 3 * a1 - 3 * a2 + a3
            h2 = ((c3 * m) >> 12) + c2
            h1 = ((h2 * m) >> 12) + c1
            h0 = ((h1 * m) >> 12) + c0
            result.append(_sat((h0 + 1) >> 1, 12))
        return tuple(result)

    def sample(self, word):
        s_i, s_q = unpack(word)
        gain = self.G >> 16
        x = (_sat((s_i * gain + 4096) >> 13, 12),
             _sat((s_q * gain + 4096) >> 13, 12))
        self.window = self.window[1:] + [x]
        for mu in self.pending_mu:
            self._interpolant(self._interpolate(mu))
        self.pending_mu = []
        a0 = self.a + self.pending_t - (1 << 32)
        self.pending_t = 0
        w = 4 * self.W
        if a0 < (1 << 32):
            self.pending_mu.append(max(a0, 0))
            a1 = a0 + w
            if a1 < (1 << 32):
                self.pending_mu.append(max(a1, 0))
                self.a = a1 + w
            else:
                self.a = a1
        else:
            self.a = a0

    def _interpolant(self, v):
        if self.label == 0:
            self.midpoint = v
            self.label = 1
            return
        self.label = 0
        if self.previous_on_time is not None and self.midpoint is not None:
            u = self.midpoint
            prior = self.previous_on_time
            eg = (prior[0] - v[0]) * u[0] + (prior[1] - v[1]) * u[1]
            et = _sat(eg >> 8, 16) if self.track else 0
            if self.timing_kp != 15:
                self.pending_t = _clamp((et << 21) >> self.timing_kp,
                                        -(1 << 32), 1 << 32)
            if self.timing_ki != 15:
                self.W = _clamp(self.W + ((et << 17) >> self.timing_ki),
                                0x20000000, 0xFFFFFFFF)
        if self.track and self.agc_mu != 15:
            level = abs(v[0]) + abs(v[1])
            self.G = _clamp(self.G + (((self.agc_target - level) << 16)
                                      >> self.agc_mu), 0, (1 << 32) - 1)
        self.previous_on_time = v
        self._symbol(self.midpoint, v)

    def _symbol(self, midpoint, on_time):
        self.line = [on_time, midpoint] + self.line[:-2]
        taps = [(acc[0] >> 8, acc[1] >> 8) for acc in self.acc]
        sum_i = sum(w[0] * r[0] - w[1] * r[1] for w, r in zip(taps, self.line))
        sum_q = sum(w[0] * r[1] + w[1] * r[0] for w, r in zip(taps, self.line))
        y = (_sat((sum_i + (1 << 13)) >> 14, 12),
             _sat((sum_q + (1 << 13)) >> 14, 12))
        c, s = phasor(self.phases[0])
        z = (_sat((y[0] * c + y[1] * s + 1024) >> 11, 12),
             _sat((y[1] * c - y[0] * s + 1024) >> 11, 12))
        b = self.bits
        t = (z[0] >> (12 - b), z[1] >> (12 - b))
        d = (t[0] * (1 << (12 - b)) + (1 << (11 - b)),
             t[1] * (1 << (12 - b)) + (1 << (11 - b)))
        m = (2 * t[0] + 1, 2 * t[1] + 1)
        acquiring = self.average >= 24 * 64
        if acquiring:
            coarse = [(value ^ (value >> 11)) >> 4 for value in y]
            outer = (coarse[0] ** 2 + coarse[1] ** 2
                     >= OUTER_LIMIT[self.mod_order])
            m = (1 if z[0] >= 0 else -1, 1 if z[1] >= 0 else -1)
            ep = _sat((z[1] * m[0] - z[0] * m[1]) << (b - 1), 16)
            if not outer:
                ep = 0
        else:
            ep = _sat((z[1] * m[0] - z[0] * m[1]) >> (b - 1), 16)
        err = min(127, (abs(d[0] - z[0]) + abs(d[1] - z[1])) >> (5 - b))
        if not self.track:
            ep = 0
        if self.carrier_ki != 15 and not acquiring:
            new_f = _sat(self.F + ((ep << 16) >> self.carrier_ki), 32)
        else:
            new_f = self.F
        step = (ep << 16) >> self.carrier_kp if self.carrier_kp != 15 else 0
        self.P = (self.P + self.F + step) & 0xFFFFFFFF
        self.F = new_f
        self.phases = self.phases[1:] + [self.P]

        e8 = [_sat((d[k] - z[k] + (1 << (4 - b))) >> (5 - b), 8)
              for k in range(2)]
        er_i = (e8[0] * c - e8[1] * s + 2048) >> 12
        er_q = (e8[1] * c + e8[0] * s + 2048) >> 12
        self.errors.append((quantize_error(er_i), quantize_error(er_q),
                            list(self.line)))
        if len(self.errors) > 12:
            q_i, q_q, line = self.errors.pop(0)
            if self.track and self.lms_mu != 15 and self.symbols >= 12:
                for k, acc in enumerate(self.acc):
                    r = line[k]
                    s_i = (r[0] << 8) >> self.lms_mu
                    s_q = (r[1] << 8) >> self.lms_mu
                    acc[0] = _sat(acc[0] + q_i * s_i + q_q * s_q, 24)
                    acc[1] = _sat(acc[1] + q_q * s_i - q_i * s_q, 24)
        self.symbols += 1

        self.average = self.average + err - (self.average >> 6)
        if self.average < 16 * 64:
            self.below += 1
            if self.below >= 256:
                self.lock = True
        else:
            self.below = 0
        if self.average >= 24 * 64:
            self.lock = False
        self.output.append((pack(*z), err, self.lock))


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def quantize_error(value):
    if abs(value) < 2:
        return 0
    power = min(3, int(np.floor(np.log2(abs(value)))) - 1)
    return (1 << power) if value > 0 else -(1 << power)


def demodulate(samples, eq_taps, mod_order, seed_words, start=0, **options):
    """Soft symbols, errors and lock flags from sample start onwards."""
    demod = ProtectionDemod(eq_taps, mod_order, seed_words, **options)
    for word in samples[start:]:
        demod.sample(word)
    return demod.output
