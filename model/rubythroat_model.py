# =============================================================================
# rubythroat_model.py  Reference model of datapath, selector and demodulator
# =============================================================================
"""Reference model of rubythroat_bsc.

Bit-accurate, from the specification and the interface specification:

* the soft-symbol format, the slicer and the symbol error metric (3.1),
* the unique word, the four rotations, search, verify and lock, a frame
  start after every expected position in lock, hit or miss, the marks'
  confirmation and the wk_frame mismatch count of each correlator (3.2, 6),
* branch service, which a branch enters with confirmed marks and keeps
  through missed words while its correlator keeps lock and its symbols keep
  coming (7.1),
* the alignment word and the frame metric sums (3.3, 7.5),
* the order of the output stream: one symbol per working symbol, with no
  loss or repeat while fec_ready keeps its rule, frames paired by their
  starts, and paired frame k given only by a branch whose marks are
  confirmed at its start, else taken on the sums over frame k-1, where the
  other branch must be lower by more than SELECT_MARGIN and a tie keeps the
  carrying branch (7.3 to 7.6),
* the record, bank, valid-bit and switch rules of the shadow state manager,
  the switch outcomes and the seed stream (3.4, 3.5, 5),
* the protection demodulator, cycle by cycle from a restart: soft symbols,
  symbol error metric, lock flag and loop state (demodulator specification,
  sections 2 to 6), given the cycle of the restart and of every sample.

The protection samples are made here from the same payload, with
differential delay, carrier phase and frequency offset, noise and a clk_pb
offset in ppm. The testbench also takes the transmitted points, which every
protection symbol must slice to once the correlator has corrected its
rotation, and an estimate of its metric from the noise at the symbol
instants.

Apart from the protection demodulator the model is symbol-level. Where an
event on a cycle (a reset, a switch, an overflow) starts a new segment of
the output stream, the testbench finds the segment's first symbol from its
own drivers.
"""

from collections import namedtuple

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
PAUSE_CYCLES = 64


class Correlator:
    """One correlator and its slicer, one symbol at a time.

    step() gives the symbol as written to the alignment buffer, the value it
    would have with the state before the symbol (they differ only on the
    symbol that gains or loses lock), the frame-start mark and the metric.
    In lock the symbol after every expected position is marked, whether the
    unique word there was found or missed.

    The marks are confirmed from frame lock and from each hit, until a miss
    or until pause() reports 64 clk_core cycles or more without a symbol.
    marks lists every frame start as (symbol index, confirmed), with the
    confirmation as it stands at that symbol. held is set at frame lock and
    at each hit and cleared by such a pause and by loss of lock, so a branch
    holds its service through missed words but returns after a gap only
    with confirmed marks.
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
        self.confirmed = False
        self.held = False
        self.marks = []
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
        if frame_start:
            self.marks.append((n, self.confirmed))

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
                    self.confirmed = True
                    self.held = True
                    self.start_at = n + 1
                    self.check_at = n + self.frame_len
                    self.lock_gained.append(n)
                else:
                    self.state = SEARCH
        elif n == self.check_at:
            hit = counts[self.rotation] >= self.threshold
            self.misses = 0 if hit else self.misses + 1
            self.confirmed = hit
            if self.misses == 4:
                self.state = SEARCH
                self.held = False
                self.lock_lost.append(n)
            else:
                self.held = self.held or hit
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

    def pause(self, cycles):
        """No symbol for this many clk_core cycles before the next one."""
        if cycles >= PAUSE_CYCLES:
            self.confirmed = False
            self.held = False


def qualified(correlator, seeded=True, carrier_lock=True):
    """Whether a branch may enter service (working) or is qualified
    (protection). For the protection branch, seeded and carrier_lock say
    that its words carry the current seed tag with those flags."""
    return (correlator.state == LOCK and correlator.confirmed and seeded
            and carrier_lock)


def in_service(correlator, seeded=True, carrier_lock=True):
    """Whether a branch may be in service as far as its correlator and
    flags go, the protection branch also needing its alignment. A branch
    that left service on a switch, a reset or a fall of carrier lock enters
    again only when qualified()."""
    return (correlator.state == LOCK and correlator.held and seeded
            and carrier_lock)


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
                  force=None, select_margin=0, wk_unconfirmed=(),
                  pb_unconfirmed=()):
    """Branch of every paired frame, 0 working and 1 protection.

    frames lists the frame numbers in order. wk_sums and pb_sums map a frame
    number to its metric sum, or to None where the sum is not known well
    enough to decide. A choice that rests on an unknown sum is None.

    wk_unconfirmed and pb_unconfirmed hold the frames at whose start that
    branch's marks are not confirmed, because the unique word ending the
    frame before was missed. When only one branch is confirmed it takes the
    frame whatever the sums, margin and force, and when neither is the
    branch that carried frame k-1 keeps frame k. Otherwise that branch keeps
    frame k unless the other branch's sum is lower by more than
    select_margin (the SELECT_MARGIN register).
    """
    choices = {}
    previous = carrier
    for frame in frames:
        if frame < first_paired:
            choices[frame] = carrier
            previous = carrier
            continue
        wk_confirmed = frame not in wk_unconfirmed
        pb_confirmed = frame not in pb_unconfirmed
        if wk_confirmed != pb_confirmed:
            choice = 0 if wk_confirmed else 1
        elif not wk_confirmed:
            choice = previous
        elif force is not None:
            choice = force
        elif frame == first_paired:
            choice = previous
        else:
            wk = wk_sums.get(frame - 1)
            pb = pb_sums.get(frame - 1)
            if wk is None or pb is None or previous is None:
                choice = None
            elif wk - pb < -select_margin:
                choice = 0
            elif wk - pb > select_margin:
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
        """A clk_core reset. The seed tag counts again from zero, and the
        demodulator reports no seed from the reset until it has loaded the
        next one, so no tag from before the reset is ever matched."""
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
# Protection demodulator, cycle by cycle
# -----------------------------------------------------------------------------

def _sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def _wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _clamp(value, low, high):
    return max(low, min(high, value))


def _sine_table():
    return [int(np.floor(4095 * np.sin((2 * i + 1) * np.pi / 1024) + 0.5))
            for i in range(256)]


SINE_TABLE = _sine_table()

# Least coarse squared radius of the points that the acquisition detector
# counts, by MOD_ORDER
OUTER_LIMIT = (0, 3510, 4200, 5148)

ONE_SAMPLE = 1 << 32
START_OFFSET = 4 << 32
TIMING_FREQ_LOW = 0x20000000
UPDATE_DELAY = 12
AVERAGE_START = 127 * 64
LOCK_ENTER = 16 * 64
LOCK_EXIT = 24 * 64
RESET_LOOP_WORDS = (0x40000000, 0, 0, 0x1000)


def phasor(phase):
    index = (phase >> 22) & 0xFF
    quadrant = (phase >> 30) & 3
    low, high = SINE_TABLE[index], SINE_TABLE[255 - index]
    return ((high, low), (-low, high), (-high, -low), (low, -high))[quadrant]


def reset_seed(eq_taps):
    """Tap and loop words of the state after a reset: the unity filter."""
    taps = [(0x4000 << 16) if k == eq_taps // 2 else 0 for k in range(eq_taps)]
    return taps + list(RESET_LOOP_WORDS)


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def quantize_error(value):
    if abs(value) < 2:
        return 0
    power = min(3, abs(value).bit_length() - 2)
    return (1 << power) if value > 0 else -(1 << power)


def interpolate(window, mu):
    """Cubic Farrow interpolant between window[1] and window[2]."""
    p0, p1, p2, p3 = window
    result = []
    for axis in range(2):
        a0, a1, a2, a3 = p0[axis], p1[axis], p2[axis], p3[axis]
        c1 = a2 - a0
        c2 = 2 * a0 - 5 * a1 + 4 * a2 - a3
        c3 = -a0 + 3 * a1 - 3 * a2 + a3
        h2 = ((c3 * mu) >> 12) + c2
        h1 = ((h2 * mu) >> 12) + c1
        h0 = ((h1 * mu) >> 12) + 2 * a1
        result.append(_sat((h0 + 1) >> 1, 12))
    return tuple(result)


# One protection symbol and the state after the edge that puts it out. cycle
# counts edges from the one that takes sample 0, z is the soft symbol (I in
# bits 23:12), err the symbol error metric and lock the carrier_lock bit of
# symbol_word. The tap words have I in bits 31:16.
Symbol = namedtuple("Symbol", ["cycle", "z", "err", "lock", "timing_freq",
                               "carrier_freq", "agc_gain", "taps"])


class ProtectionDemod:
    """The protection demodulator, one clk_pb cycle at a time.

    The arithmetic is that of the demodulator specification, section 2, and
    every register of the loops is loaded in the cycle that the pipeline
    gives, so the soft symbols, the metric, the lock flag and the loop state
    match the design bit for bit. The object starts in the state that a
    restart leaves (after the edge at which load or the reset's restart
    acts). Each clock() is one edge: the first takes sample 0.

    Loop gains, AGC target, MOD_ORDER and track are the registered settings
    and may be changed between edges.
    """

    def __init__(self, eq_taps, mod_order, seed_words=None,
                 loop_gains=0x8AA4C6, agc_target=0x400, track=True):
        if seed_words is None:
            seed_words = reset_seed(eq_taps)
        self.eq_taps = eq_taps
        self.mod_order = mod_order
        self.loop_gains = loop_gains
        self.agc_target = agc_target
        self.track = track
        self.cycle = -1
        self.output = []

        taps = seed_words[:eq_taps]
        loop = seed_words[eq_taps:eq_taps + LOOP_WORDS]
        self.acc_i = [wrap16(word >> 16) << 8 for word in taps]
        self.acc_q = [wrap16(word) << 8 for word in taps]
        self.W = max(loop[0] & 0xFFFFFFFF, TIMING_FREQ_LOW)
        self.position = START_OFFSET + (loop[1] & 0xFFFFFFFF)
        self.F = wrap32(loop[2])
        self.G = (loop[3] & 0xFFFF) << 16
        self.P = 0

        # Input registers
        self.run = True
        self.restarted = True
        self.sample_word = 0
        self.sample_valid = False

        # AGC and NCO
        self.agc_product = (0, 0)
        self.agc_product_valid = False
        self.agc_out = (0, 0)
        self.agc_out_valid = False
        self.step_less_one = 4 * self.W - ONE_SAMPLE
        self.double_step_less_one = 8 * self.W - ONE_SAMPLE
        self.correction = 0
        self.correction_valid = False
        self.parity = 0
        self.window = [(0, 0)] * 4
        self.nco_valid_first = False
        self.nco_valid_second = False
        self.nco_on_time = 0
        self.nco_mu_first = 0
        self.nco_mu_second = 0
        self.coefficient_valid_first = False
        self.coefficient_valid_second = False
        self.coefficient_on_time = 0
        self.coefficient_first = (0, 0)
        self.coefficient_second = (0, 0)
        # Horner pipelines: (valid, on time, interpolant) per stage
        self.evaluators = [[(False, 0, (0, 0))] * 6, [(False, 0, (0, 0))] * 6]

        # Gardner detector and AGC loop
        self.previous_valid = False
        self.midpoint_valid = False
        self.previous_on_time = (0, 0)
        self.midpoint = (0, 0)
        self.difference_valid = False
        self.difference = 0
        self.detector_product_valid = False
        self.detector_product = 0
        self.detector_valid = False
        self.detector_error = 0
        self.level_valid = False
        self.level_error = 0

        # Elastic buffer
        self.held_valid = False
        self.held_midpoint = (0, 0)
        self.count = 0
        self.write_pointer = 0
        self.read_pointer = 0
        self.took_last = False
        self.entries = [((0, 0), (0, 0))] * 4

        # Equalizer
        raw_entries = 2 * (UPDATE_DELAY - 1)
        self.raw = [(0, 0)] * raw_entries
        self.scaled = [(0, 0)] * eq_taps
        self.errors = []
        self.symbol_count = 0
        self.step_valid = False
        self.step_i = [0] * eq_taps
        self.step_q = [0] * eq_taps
        self.line_valid = False
        self.filter_stages = [(False, (0, 0))] * 4

        # Carrier recovery
        self.cosine, self.sine = phasor(0)
        self.rotate_valid = False
        self.rotate = ((0, 0), 0, 0)
        self.derotated_valid = False
        self.derotated = ((0, 0), 0, 0, False)
        self.slicer_valid = False
        self.slicer = (0, (0, 0), (0, 0), 0, 0, False, False)
        self.phase_error_valid = False
        self.phase_error = 0
        self.integral_error = 0
        self.scaled_error = ((0, 0), 0, 0)
        self.symbol_metric = 0
        self.back_valid = False
        self.back = (0, 0)
        self.error_valid = False
        self.error_word = (0, 0)
        self.average = AVERAGE_START
        self.acquiring = True
        self.lock_count = 0
        self.carrier_lock = False
        self.symbol_z = 0
        self.symbol_lock = False

    # -------------------------------------------------------------------------

    def taps(self):
        return [((acc_i >> 8) & 0xFFFF) << 16 | ((acc_q >> 8) & 0xFFFF)
                for acc_i, acc_q in zip(self.acc_i, self.acc_q)]

    def state(self):
        """Status outputs after the last edge."""
        return {"timing_freq": self.W, "carrier_freq": self.F & 0xFFFFFFFF,
                "agc_gain": self.G >> 16, "taps": self.taps(),
                "carrier_lock": self.carrier_lock}

    def clock(self, word=None, run=True, header=False):
        """One clk_pb edge. word is the sample at the pins (None: no valid),
        run the pins' settings_valid and pb_enable, header the seed loader's
        header flag in the cycle before the edge. Gives the Symbol that the
        edge puts out, or None."""
        self.cycle += 1
        flush = not self.run
        gains = self.loop_gains
        timing_kp = gains & 0xF
        timing_ki = (gains >> 4) & 0xF
        carrier_kp = (gains >> 8) & 0xF
        carrier_ki = (gains >> 12) & 0xF
        lms_mu = (gains >> 16) & 0xF
        agc_mu = (gains >> 20) & 0xF
        mod_order = self.mod_order
        bits = mod_order + 1
        track = self.track

        # Stages run from the output back to the input, so that each reads
        # the stage before it as it stood before the edge. These registers
        # feed stages upstream of their own and are read first.
        cosine, sine = self.cosine, self.sine
        acquiring = self.acquiring
        error_valid, error_word = self.error_valid, self.error_word
        correction_valid, correction = self.correction_valid, self.correction
        frequency = self.W
        gain = self.G >> 16

        # Symbol output
        symbol = None
        symbol_valid = self.slicer_valid and not flush
        if self.slicer_valid:
            self.symbol_z = self.slicer[0]
            self.symbol_lock = self.carrier_lock

        # Lock detector
        if header:
            self.average = AVERAGE_START
            self.acquiring = True
            self.lock_count = 0
            self.carrier_lock = False
        elif self.phase_error_valid and not flush:
            average = self.average + self.symbol_metric - (self.average >> 6)
            self.average = average
            self.acquiring = average >= LOCK_EXIT
            if average < LOCK_ENTER:
                if self.lock_count == 255:
                    self.carrier_lock = True
                else:
                    self.lock_count += 1
            else:
                self.lock_count = 0
                if average >= LOCK_EXIT:
                    self.carrier_lock = False

        # Error for the equalizer
        if self.back_valid:
            self.error_word = (quantize_error(self.back[0]),
                               quantize_error(self.back[1]))
        self.error_valid = self.back_valid and not flush

        # Error rotated back by the phasor
        if self.phase_error_valid:
            (e8_i, e8_q), c, s = self.scaled_error
            self.back = ((e8_i * c - e8_q * s + 2048) >> 12,
                         (e8_q * c + e8_i * s + 2048) >> 12)
        self.back_valid = self.phase_error_valid and not flush

        # Sine table, loop filter and NCO
        self.cosine, self.sine = phasor(self.P)
        if self.phase_error_valid:
            wide = self.phase_error << 16
            proportional = 0 if carrier_kp == 15 else wide >> carrier_kp
            self.P = (self.P + self.F + proportional) & 0xFFFFFFFF
            if carrier_ki != 15:
                self.F = _sat(self.F + ((self.integral_error << 16)
                                        >> carrier_ki), 32)

        # Phase detector, scaled error and metric
        if self.slicer_valid:
            _, detector_sum, error, c, s, slicer_acquiring, outer = self.slicer
            if not track or not (outer or not slicer_acquiring):
                self.phase_error = 0
                self.integral_error = 0
            elif slicer_acquiring:
                self.phase_error = _sat(detector_sum << mod_order, 16)
                self.integral_error = (_sat(detector_sum, 9)
                                       if mod_order != 0 else 0)
            else:
                self.phase_error = _sat(detector_sum >> mod_order, 16)
                self.integral_error = self.phase_error
            shift = 4 - mod_order
            half = 1 << (shift - 1)
            self.scaled_error = ((_sat((error[0] + half) >> shift, 8),
                                  _sat((error[1] + half) >> shift, 8)), c, s)
            self.symbol_metric = min(127, (abs(error[0]) + abs(error[1]))
                                     >> shift)
        self.phase_error_valid = self.slicer_valid and not flush

        # Slicer
        if self.derotated_valid:
            (z_i, z_q), c, s, outer = self.derotated
            t_i = z_i >> (12 - bits)
            t_q = z_q >> (12 - bits)
            step = 1 << (12 - bits)
            error = (t_i * step + (step >> 1) - z_i,
                     t_q * step + (step >> 1) - z_q)
            if acquiring:
                m_i = -1 if z_i < 0 else 1
                m_q = -1 if z_q < 0 else 1
            else:
                m_i = 2 * t_i + 1
                m_q = 2 * t_q + 1
            detector_sum = z_q * m_i - z_i * m_q
            self.slicer = (((z_i & 0xFFF) << 12) | (z_q & 0xFFF),
                           detector_sum, error, c, s, acquiring, outer)
        self.slicer_valid = self.derotated_valid and not flush

        # Derotator sums
        if self.rotate_valid:
            (y_i, y_q), c, s = self.rotate
            z_i = _sat((y_i * c + y_q * s + 1024) >> 11, 12)
            z_q = _sat((y_q * c - y_i * s + 1024) >> 11, 12)
            u_i = (y_i ^ (y_i >> 11)) >> 4 & 0x7F
            u_q = (y_q ^ (y_q >> 11)) >> 4 & 0x7F
            outer = u_i * u_i + u_q * u_q >= OUTER_LIMIT[mod_order]
            self.derotated = ((z_i, z_q), c, s, outer)
        self.derotated_valid = self.rotate_valid and not flush

        # Derotator products
        out_valid, out_data = self.filter_stages[3]
        if out_valid:
            self.rotate = (out_data, cosine, sine)
        self.rotate_valid = out_valid and not flush

        # Equalizer filter pipeline
        stages = self.filter_stages
        new_stages = [None] * 4
        for index in (3, 2, 1):
            valid, data = stages[index - 1]
            new_stages[index] = (valid and not flush,
                                 data if valid else stages[index][1])
        if self.line_valid:
            sum_i = 0
            sum_q = 0
            for acc_i, acc_q, (r_i, r_q) in zip(self.acc_i, self.acc_q,
                                                self.raw):
                v_i = acc_i >> 12
                v_q = acc_q >> 12
                sum_i += v_i * r_i - v_q * r_q
                sum_q += v_i * r_q + v_q * r_i
            y = (_sat((sum_i + 512) >> 10, 12), _sat((sum_q + 512) >> 10, 12))
        else:
            y = stages[0][1]
        new_stages[0] = (self.line_valid and not flush, y)
        self.filter_stages = new_stages

        # Tap accumulators
        if self.step_valid:
            for k in range(self.eq_taps):
                self.acc_i[k] = _sat(self.acc_i[k] + self.step_i[k], 24)
                self.acc_q[k] = _sat(self.acc_q[k] + self.step_q[k], 24)

        # Elastic buffer take
        count = self.count
        take = (not flush and count != 0
                and (not self.took_last or count == 3))
        take_midpoint, take_on_time = self.entries[self.read_pointer]

        # Update products
        pop = (take and self.symbol_count == UPDATE_DELAY
               and len(self.errors) != 0)
        update = pop and track and lms_mu != 15
        if update:
            q_i, q_q = self.errors[0]
            self.step_i = [q_i * s_i + q_q * s_q for s_i, s_q in self.scaled]
            self.step_q = [q_q * s_i - q_i * s_q for s_i, s_q in self.scaled]
        self.step_valid = update and not flush

        # Error FIFO
        if flush:
            self.errors = []
        else:
            if pop:
                self.errors.pop(0)
            if error_valid:
                self.errors.append(error_word)

        # Line of interpolants
        if flush:
            self.symbol_count = 0
        elif take and self.symbol_count != UPDATE_DELAY:
            self.symbol_count += 1
        if take:
            raw = self.raw
            last = len(raw)
            entering = [((r_i << 8) >> lms_mu, (r_q << 8) >> lms_mu)
                        for r_i, r_q in (raw[last - 2], raw[last - 1])]
            self.scaled = entering + self.scaled[:-2]
            self.raw = [take_on_time, take_midpoint] + raw[:-2]
        self.line_valid = take and not flush

        # Interpolants of this cycle
        valid_0, on_time_0, data_0 = self.evaluators[0][5]
        valid_1, on_time_1, data_1 = self.evaluators[1][5]

        # Elastic buffer pairs and entries
        pair_valid = False
        pair_midpoint = self.held_midpoint
        pair_on_time = data_0
        if valid_0 and on_time_0:
            pair_valid = self.held_valid
        elif valid_0 and valid_1 and on_time_1:
            pair_valid = True
            pair_midpoint = data_0
            pair_on_time = data_1
        write = pair_valid and not flush
        if valid_1 and not on_time_1:
            self.held_midpoint = data_1
        elif valid_0 and not on_time_0 and not valid_1:
            self.held_midpoint = data_0
        if flush:
            self.held_valid = False
            self.count = 0
            self.write_pointer = 0
            self.read_pointer = 0
            self.took_last = False
        else:
            if valid_0:
                self.held_valid = not (on_time_1 if valid_1 else on_time_0)
            if write:
                entries = list(self.entries)
                entries[self.write_pointer] = (pair_midpoint, pair_on_time)
                self.entries = entries
                self.write_pointer = (self.write_pointer + 1) & 3
            if take:
                self.read_pointer = (self.read_pointer + 1) & 3
            self.count = count + int(write) - int(take)
            self.took_last = take

        # Timing loop filter
        if self.detector_valid and not flush and timing_ki != 15:
            step = (self.detector_error << 17) >> timing_ki
            self.W = _clamp(self.W + step, TIMING_FREQ_LOW, 0xFFFFFFFF)
        self.correction = _clamp((self.detector_error << 21) >> timing_kp,
                                 -ONE_SAMPLE, ONE_SAMPLE)
        self.correction_valid = (self.detector_valid and not flush
                                 and timing_kp != 15)

        # Gardner detector
        if self.detector_product_valid:
            self.detector_error = _sat(self.detector_product >> 8, 16)
        self.detector_valid = (self.detector_product_valid and not flush
                               and track)
        if self.difference_valid:
            self.detector_product = self.difference
        self.detector_product_valid = self.difference_valid and not flush
        detect = False
        detect_on_time = data_0
        detect_midpoint = self.midpoint
        if valid_0 and on_time_0:
            detect = self.previous_valid and self.midpoint_valid
        elif valid_1 and on_time_1:
            detect = self.previous_valid
            detect_on_time = data_1
            detect_midpoint = data_0
        if detect:
            prior = self.previous_on_time
            self.difference = (
                (prior[0] - detect_on_time[0]) * detect_midpoint[0]
                + (prior[1] - detect_on_time[1]) * detect_midpoint[1])
        self.difference_valid = detect and not flush
        if flush:
            self.previous_valid = False
            self.midpoint_valid = False
        elif valid_0:
            if on_time_0 or (valid_1 and on_time_1):
                self.previous_valid = True
            self.midpoint_valid = not (on_time_1 if valid_1 else on_time_0)
        if valid_0 and on_time_0:
            self.previous_on_time = data_0
        elif valid_1 and on_time_1:
            self.previous_on_time = data_1
        if valid_1 and not on_time_1:
            self.midpoint = data_1
        elif valid_0 and not on_time_0 and not valid_1:
            self.midpoint = data_0

        # AGC loop
        if self.level_valid and not flush:
            self.G = _clamp(self.G + ((self.level_error << 16) >> agc_mu),
                            0, 0xFFFFFFFF)
        level_present = (valid_0 and on_time_0) or (valid_1 and on_time_1)
        if level_present:
            level = data_0 if (valid_0 and on_time_0) else data_1
            self.level_error = (self.agc_target
                                - (abs(level[0]) + abs(level[1])))
        self.level_valid = (level_present and not flush and track
                            and not acquiring and agc_mu != 15)

        # Horner pipelines
        for evaluator, valid, on_time, value in (
                (0, self.coefficient_valid_first, self.coefficient_on_time,
                 self.coefficient_first),
                (1, self.coefficient_valid_second,
                 1 - self.coefficient_on_time, self.coefficient_second)):
            stages = self.evaluators[evaluator]
            if flush:
                self.evaluators[evaluator] = [(False, on_time, value)] + [
                    (False, entry[1], entry[2]) for entry in stages[:5]]
            else:
                self.evaluators[evaluator] = ([(valid, on_time, value)]
                                              + stages[:5])

        # Farrow coefficients and interpolants
        if self.nco_valid_first:
            self.coefficient_first = interpolate(self.window,
                                                 self.nco_mu_first)
            if self.nco_valid_second:
                self.coefficient_second = interpolate(self.window,
                                                      self.nco_mu_second)
            self.coefficient_on_time = self.nco_on_time
        self.coefficient_valid_first = self.nco_valid_first and not flush
        self.coefficient_valid_second = self.nco_valid_second and not flush

        # Timing NCO and window
        # The position register has six whole bits and wraps
        applied = correction if correction_valid else 0
        base = _wrap(self.position + applied, 38)
        first = _wrap(base - ONE_SAMPLE, 38)
        second = _wrap(base + self.step_less_one, 38)
        emit_first = self.agc_out_valid and first < ONE_SAMPLE
        emit_second = emit_first and second < ONE_SAMPLE
        self.nco_valid_first = emit_first and not flush
        self.nco_valid_second = emit_second and not flush
        self.nco_on_time = self.parity
        self.nco_mu_first = 0 if first < 0 else (first >> 20) & 0xFFF
        self.nco_mu_second = 0 if second < 0 else (second >> 20) & 0xFFF
        if not self.agc_out_valid:
            self.position = base
        else:
            if emit_second:
                self.position = _wrap(base + self.double_step_less_one, 38)
            elif emit_first:
                self.position = second
            else:
                self.position = first
            self.parity ^= int(emit_first) ^ int(emit_second)
            self.window = self.window[1:] + [self.agc_out]
        self.step_less_one = 4 * frequency - ONE_SAMPLE
        self.double_step_less_one = 8 * frequency - ONE_SAMPLE

        # AGC
        if self.agc_product_valid:
            self.agc_out = self.agc_product
        self.agc_out_valid = self.agc_product_valid and not flush
        if self.sample_valid:
            s_i, s_q = unpack(self.sample_word)
            self.agc_product = (_sat((s_i * gain + 4096) >> 13, 12),
                                _sat((s_q * gain + 4096) >> 13, 12))
        self.agc_product_valid = (self.sample_valid and not flush
                                  and not self.restarted)

        # Input registers
        self.restarted = False
        self.sample_valid = word is not None
        if word is not None:
            self.sample_word = word
        self.run = run

        if symbol_valid:
            symbol = Symbol(self.cycle, self.symbol_z, self.symbol_metric,
                            self.symbol_lock, self.W, self.F & 0xFFFFFFFF,
                            self.G >> 16, self.taps())
            self.output.append(symbol)
        return symbol


def demodulate(samples, eq_taps, mod_order, seed_words=None, start=0,
               stop=None, header_at=None, **options):
    """Symbols from a restart whose sample 0 is samples[start].

    One sample is taken in every cycle up to samples[stop - 1]. header_at is
    the index of the sample taken at the edge at which a header of the next
    seed restarts the lock detector, if any. A sample of None is a cycle
    without sample_valid.
    """
    demod = ProtectionDemod(eq_taps, mod_order, seed_words, **options)
    end = len(samples) if stop is None else stop
    for index in range(start, end):
        demod.clock(samples[index], header=index == header_at)
    return demod.output
