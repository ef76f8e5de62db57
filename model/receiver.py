import math

import numpy as np

import phy

# FIXED-POINT HELPERS
def round_shift(value, shift):
    """Arithmetic right shift with rounding half up (add half, then floor)."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    limit = 1 << (bits - 1)
    if isinstance(value, np.ndarray):
        return np.clip(value, -limit, limit - 1)
    return max(-limit, min(limit - 1, value))


def to_signed(value, bits):
    value = value & ((1 << bits) - 1)
    if isinstance(value, np.ndarray):
        return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)
    return value - (1 << bits) if value >= 1 << (bits - 1) else value


# CORDIC
CORDIC_STEPS = 16
VECTOR_GUARD = 4
ATAN_TABLE = [int(round(math.atan(2.0 ** -i) * phy.PHASE_TURN / (2 * math.pi))) for i in range(CORDIC_STEPS)]


def angle(x, y):
    """Phase of x + j y as a 24-bit unsigned word; the angle of zero is zero."""
    x, y = int(x), int(y)
    if x == 0 and y == 0:
        return 0
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 23
    x <<= VECTOR_GUARD
    y <<= VECTOR_GUARD
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
    return z % phy.PHASE_TURN


# ACQUISITION
class Detection:
    pass


def acquire(bus, config=None):
    """Search from line 0 of the stream, as a channel that starts searching at reset."""
    config = config or Config()
    plateau = 64
    reduced = np.clip(round_shift(bus, 6), -511, 511)
    ri, rq = reduced[:, :, 0], reduced[:, :, 1]
    count = len(bus)

    # Window sums of the zero-extended stream, equal to the masked P and R recursions
    product_re = np.zeros(count, dtype=np.int64)
    product_im = np.zeros(count, dtype=np.int64)
    product_re[16:] = np.sum(ri[16:] * ri[:-16] + rq[16:] * rq[:-16], axis=1)
    product_im[16:] = np.sum(rq[16:] * ri[:-16] - ri[16:] * rq[:-16], axis=1)
    energy = np.sum(ri * ri + rq * rq, axis=1)

    def window(values, newest_lag):
        total = np.concatenate([[0], np.cumsum(values)])
        n = np.arange(count)
        high = n - newest_lag + 1
        low = np.maximum(n - newest_lag - 15, 0)
        return np.where(high > 0, total[np.maximum(high, 0)] - total[np.minimum(low, np.maximum(high, 0))], 0)

    p_re = window(product_re, 0)
    p_im = window(product_im, 0)
    r = window(energy, 16)
    magnitude = np.maximum(np.abs(p_re), np.abs(p_im)) + (np.minimum(np.abs(p_re), np.abs(p_im)) >> 1)
    condition = (2 * magnitude >= r) & (r >= config.energy_floor)

    detection = Detection()
    detection.p_re, detection.p_im, detection.r = p_re, p_im, r
    detection.found = False
    run = 0
    armed_at = None
    latched = (0, 0)
    for n in range(31, count):
        if armed_at is None:
            run = run + 1 if condition[n] else 0
            if run == plateau:
                armed_at = n
            continue
        if not condition[n]:
            detection.found = True
            detection.armed_at = armed_at
            detection.fall_at = n
            detection.ltf_start = n - config.fall_offset
            detection.latched = latched
            phase = to_signed(angle(*latched), 24)
            detection.angle = phase
            detection.increment = saturate(round_shift(-phase, 4), 21)
            return detection
        if config.latch[0] * magnitude[n] >= config.latch[1] * r[n]:
            if config.accumulate:
                latched = (latched[0] + int(p_re[n]), latched[1] + int(p_im[n]))
            else:
                latched = (int(p_re[n]), int(p_im[n]))
    return detection


# DEROTATOR
class Derotator:
    def __init__(self, ltf_start, increment, config):
        self.phase = 0
        self.index = ltf_start
        self.increment = increment
        self.config = config

    def start_job(self, window):
        span = (window - self.index) % phy.PHASE_TURN
        self.phase = (self.phase + self.increment * span) % phy.PHASE_TURN
        self.index = window
        return self.phase

    def track(self, phi):
        phi = self.config.track_sign * phi
        self.increment = saturate(self.increment + (phi >> self.config.integral_shift), 21)
        self.phase = (self.phase + (phi >> self.config.proportional_shift)) % phy.PHASE_TURN

    def window_phases(self):
        return (self.phase + self.increment * np.arange(phy.FFT_SIZE)) % phy.PHASE_TURN



# The rotation keeps the CORDIC gain K/2 in its output, and the FFT's pass 2 twiddles take it out.
ROTATE_STEPS = 14
ROTATE_GAIN = float(np.prod([math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(ROTATE_STEPS)]))


def rotate(re, im, phase):
    """(K/2) (re + j im) exp(j 2 pi phase / 2^24), 16-bit parts in and out, arrays."""
    quarter = ((phase >> 22) + ((phase >> 21) & 1)) & 3
    residual = to_signed(phase, 22)
    x = np.select([quarter == 0, quarter == 1, quarter == 2], [re, -im, -re], im) << 2
    y = np.select([quarter == 0, quarter == 1, quarter == 2], [im, re, -im], -re) << 2
    for i in range(ROTATE_STEPS):
        up = residual >= 0
        x, y = np.where(up, x - (y >> i), x + (y >> i)), np.where(up, y + (x >> i), y - (x >> i))
        residual = np.where(up, residual - ATAN_TABLE[i], residual + ATAN_TABLE[i])
    return saturate((x + 4) >> 3, 16), saturate((y + 4) >> 3, 16)


# FFT
# Each pass's twiddles are applied as the next pass reads its input, and pass 2's include 2/K.
def _cosine_table(gain):
    return [int(math.floor(gain * 16384 * math.cos(2 * math.pi * i / phy.FFT_SIZE) + 0.5)) for i in range(33)]


COSINE = _cosine_table(1.0)
COSINE_GAIN = _cosine_table(2 / ROTATE_GAIN)


def twiddle(exponent, table):
    """Parts of G W^e from a quarter-wave table."""
    quarter, fraction = exponent // 32, exponent % 32
    near, far = table[fraction], table[32 - fraction]
    return ((near, -far), (-far, -near), (-near, far), (far, near))[quarter]


def _twiddle_arrays(exponents, table):
    pairs = [twiddle(int(e), table) for e in exponents]
    return np.array([p[0] for p in pairs], dtype=np.int64), np.array([p[1] for p in pairs], dtype=np.int64)


_address = np.arange(phy.FFT_SIZE)
PASS_TWIDDLES = [
    _twiddle_arrays((_address % 32) * (_address // 32), COSINE_GAIN),
    _twiddle_arrays(4 * (_address % 8) * ((_address // 8) % 4), COSINE),
    _twiddle_arrays(16 * (_address % 2) * ((_address // 2) % 4), COSINE),
]


def _bin_order():
    position = np.arange(phy.FFT_SIZE)
    m1, m2, m3, m4 = position // 32, (position // 8) % 4, (position // 2) % 4, position % 2
    return m1 + 4 * m2 + 16 * m3 + 64 * m4


BIN_AT_POSITION = _bin_order()


def _output(total):
    return saturate((total + 2) >> 2, 16)


def fft128(re, im):
    """Bins k = 0 to 127 of the derotated window, the DFT divided by 16 after 2/K."""
    re = 2 * np.array(re, dtype=np.int64)
    im = 2 * np.array(im, dtype=np.int64)
    for number, block in enumerate((128, 32, 8)):
        if number > 0:
            w_re, w_im = PASS_TWIDDLES[number - 1]
            re, im = (re * w_re - im * w_im + 4096) >> 13, (re * w_im + im * w_re + 4096) >> 13
        quarter = block // 4
        base = np.arange(0, phy.FFT_SIZE, block)[:, None]
        n = np.arange(quarter)[None, :]
        index = [base + n + m * quarter for m in range(4)]
        u_re = [re[i] for i in index]
        u_im = [im[i] for i in index]
        even_re, even_im = u_re[0] + u_re[2], u_im[0] + u_im[2]
        odd_re, odd_im = u_re[1] + u_re[3], u_im[1] + u_im[3]
        diff_re, diff_im = u_re[0] - u_re[2], u_im[0] - u_im[2]
        cross_re, cross_im = u_re[1] - u_re[3], u_im[1] - u_im[3]
        sums = [
            (even_re + odd_re, even_im + odd_im),
            (diff_re + cross_im, diff_im - cross_re),
            (even_re - odd_re, even_im - odd_im),
            (diff_re - cross_im, diff_im + cross_re),
        ]
        out_re = np.empty_like(re)
        out_im = np.empty_like(im)
        for m in range(4):
            out_re[index[m]] = _output(sums[m][0])
            out_im[index[m]] = _output(sums[m][1])
        re, im = out_re, out_im
    w_re, w_im = PASS_TWIDDLES[2]
    re, im = (re * w_re - im * w_im + 4096) >> 13, (re * w_im + im * w_re + 4096) >> 13
    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    out_re[0::2], out_im[0::2] = _output(re[0::2] + re[1::2]), _output(im[0::2] + im[1::2])
    out_re[1::2], out_im[1::2] = _output(re[0::2] - re[1::2]), _output(im[0::2] - im[1::2])
    bins_re = np.empty_like(re)
    bins_im = np.empty_like(im)
    bins_re[BIN_AT_POSITION] = out_re
    bins_im[BIN_AT_POSITION] = out_im
    return bins_re, bins_im


def transform_window(bus, window, phases):
    """Derotated window and its bins for both branches: arrays (2, 128)."""
    samples = bus[window: window + phy.FFT_SIZE]
    derotated = np.empty((2, 2, phy.FFT_SIZE), dtype=np.int64)
    bins = np.empty((2, 2, phy.FFT_SIZE), dtype=np.int64)
    for b in range(2):
        derotated[b, 0], derotated[b, 1] = rotate(samples[:, b, 0], samples[:, b, 1], phases)
        bins[b, 0], bins[b, 1] = fft128(derotated[b, 0], derotated[b, 1])
    return derotated, bins


def active_tones(bins):
    """Tone values Y[b, part, a] of the 104 active tones."""
    return bins[:, :, phy.ACTIVE_BINS]


# CHANNEL ESTIMATOR
def ltf_estimate(tones):
    signs = phy.LTF_VALUES.astype(np.int64)
    return saturate(tones * signs[None, None, :], 16)


def update_estimate(estimate, tones, reference, update_shift):
    """reference: per active tone (real sign, imaginary sign or 0, qpsk flag)."""
    x_re, x_im, qpsk = reference
    y_re, y_im = tones[:, 0], tones[:, 1]
    target_re = y_re * x_re + y_im * x_im
    target_im = y_im * x_re - y_re * x_im
    target_re = np.where(qpsk, round_shift(target_re * 181, 8), target_re)
    target_im = np.where(qpsk, round_shift(target_im * 181, 8), target_im)
    target = np.stack([target_re, target_im], axis=1)
    return saturate(estimate + ((target - estimate) >> update_shift), 16)


# COMBINER
# Magnitudes for exponents and shifts are one's complements, so -2^n counts as n bits.
COMB_NORMAL_BITS = 12
COMB_RECIPROCAL_BITS = 37
COMB_ANGLE_GUARD = 8


class Combined:
    pass


def despread_order(mcs):
    table = phy.MCS_TABLE[mcs]
    return [j + m * table.logical for j in range(table.logical) for m in range(table.repetition)]


def _magnitude(value):
    return np.where(value < 0, -value - 1, value)


def tone_exponent(parts):
    """Block exponent of the four parts of a tone word, per tone: arrays (2, 2, tones) in."""
    largest = np.max(_magnitude(parts).reshape(4, -1), axis=0)
    return np.select([largest >= 1 << 14, largest >= 1 << 13, largest >= 1 << 12], [3, 2, 1], 0)


def comb_angle(x, y):
    """The combiner's vectoring CORDIC on c', as a 24-bit unsigned word."""
    if x == 0 and y == 0:
        return 0
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 23
    x <<= COMB_ANGLE_GUARD
    y <<= COMB_ANGLE_GUARD
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
    return z % phy.PHASE_TURN


def combine(estimate, tones, s, mcs):
    """estimate, tones: arrays (2 branches, 2 parts, 104 tones)."""
    estimate_exponent = tone_exponent(estimate)
    tone_value_exponent = tone_exponent(tones)
    h = estimate >> estimate_exponent[None, None, :]
    y = tones >> tone_value_exponent[None, None, :]
    h_re, h_im = h[:, 0], h[:, 1]
    y_re, y_im = y[:, 0], y[:, 1]
    exponent = estimate_exponent + tone_value_exponent
    v_re = np.sum(h_re * y_re + h_im * y_im, axis=0) << exponent
    v_im = np.sum(h_re * y_im - h_im * y_re, axis=0) << exponent

    pilots = phy.pilot_values(s).astype(np.int64)
    c_re = int(np.sum(pilots * v_re[phy.PILOT_ACTIVE]))
    c_im = int(np.sum(pilots * v_im[phy.PILOT_ACTIVE]))
    length = max(int(_magnitude(c_re)), int(_magnitude(c_im))).bit_length()
    shift = max(0, length - COMB_NORMAL_BITS)
    cn_re, cn_im = c_re >> shift, c_im >> shift

    power = cn_re * cn_re + cn_im * cn_im
    if power <= 1 << (COMB_RECIPROCAL_BITS - 15):
        reciprocal = (1 << 15) - 1
    else:
        reciprocal = (1 << COMB_RECIPROCAL_BITS) // power
    magnitude_re = min(32767, (3 * abs(cn_re) * reciprocal) >> 13)
    magnitude_im = min(32767, (3 * abs(cn_im) * reciprocal) >> 13)
    w_re = -magnitude_re if cn_re < 0 else magnitude_re
    w_im = magnitude_im if cn_im < 0 else -magnitude_im
    if power == 0:
        w_re, w_im = 0, 0

    data = np.array(phy.DATA_ACTIVE)[despread_order(mcs)]
    zn_re = saturate(v_re[data] >> shift, 15)
    zn_im = saturate(v_im[data] >> shift, 15)
    half = 1 << 17
    soft_re = np.clip((zn_re * w_re - zn_im * w_im + half) >> 18, -127, 127)
    soft_im = np.clip((zn_im * w_re + zn_re * w_im + half) >> 18, -127, 127)

    result = Combined()
    result.c = (c_re, c_im)
    result.pilot_real = [int(v) for v in v_re[phy.PILOT_ACTIVE]]
    result.pilot_imaginary = [int(v) for v in v_im[phy.PILOT_ACTIVE]]
    result.pilot_signs = [int(p) for p in pilots]
    result.shift = shift
    result.power = power
    result.normal = (cn_re, cn_im)
    result.reciprocal = reciprocal
    result.weight = (w_re, w_im)
    result.phi = to_signed(comb_angle(cn_re, cn_im), 24)
    result.soft = np.stack([soft_re, soft_im], axis=1)
    return result


# LINK QUALITY
# The noise term is taken from the exact complex differences of neighbouring combined pilots, each
# multiplied by its known value, so that the common phase cancels.
LQI_DROP = 8
LQI_OFFSET = 400
LQI_SCALE = 0
LQI_ACCUMULATOR_BITS = 13


def pilot_terms(combined):
    """floor(v_i / 2^DROP) of both parts, inverted where the pilot's known value is -1."""
    terms = []
    for real, imaginary, sign in zip(combined.pilot_real, combined.pilot_imaginary, combined.pilot_signs):
        t_re, t_im = real >> LQI_DROP, imaginary >> LQI_DROP
        if sign < 0:
            t_re, t_im = ~t_re, ~t_im
        terms.append((t_re, t_im))
    return terms


def approximate_magnitude(d_re, d_im):
    a = d_re if d_re >= 0 else -d_re - 1
    b = d_im if d_im >= 0 else -d_im - 1
    large, small = max(a, b), min(a, b)
    return large + (small >> 2) + (small >> 3)


def pilot_noise(combined):
    terms = pilot_terms(combined)
    return sum(approximate_magnitude(terms[i][0] - terms[i - 1][0], terms[i][1] - terms[i - 1][1])
               for i in range(1, len(terms)))


def log_eighths(value):
    """8 floor(log2 x) plus the three bits below the leading one, 0 for x = 0."""
    if value <= 0:
        return 0
    exponent = value.bit_length() - 1
    fraction = (value << 3 >> exponent) & 7
    return 8 * exponent + fraction


def symbol_quality(combined):
    """N and L of one symbol job."""
    noise = pilot_noise(combined)
    quality = log_eighths(combined.power) + 16 * combined.shift - 2 * log_eighths(noise)
    return noise, to_signed(quality, 11)


def link_quality(accumulated, offset=None, scale=None):
    offset = LQI_OFFSET if offset is None else offset
    scale = LQI_SCALE if scale is None else scale
    return max(0, min(255, (accumulated - offset) >> scale))


# DEMAPPER AND DEINTERLEAVER
def demap(soft, mcs):
    """Soft bits {hard, confidence} in interleaved order."""
    table = phy.MCS_TABLE[mcs]
    sums = soft.reshape(table.logical, table.repetition, 2).sum(axis=1)
    shift = 2 + int(math.log2(table.repetition))
    confidence = np.minimum(7, np.abs(sums) >> shift)
    bits = ((sums < 0).astype(np.int64) << 3) | confidence
    if table.bits_per_tone == 1:
        return bits[:, 0]
    return bits.reshape(-1)


def deinterleave(soft_bits):
    positions = phy.interleaver_positions(len(soft_bits))
    coded = soft_bits[positions]
    return coded.reshape(-1, 2)


# VITERBI DECODER
TRACEBACK_DEPTH = 32
_states = np.arange(64)
_coded = np.array([[phy.coded_pair(p, b) for b in (0, 1)] for p in range(64)])
NEW_BIT = _states & 1
PREDECESSOR = np.stack([_states >> 1, (_states >> 1) | 32])
PREDECESSOR_CODED = np.stack([_coded[PREDECESSOR[x], NEW_BIT] for x in (0, 1)])


class Decoder:
    def __init__(self):
        self.start_segment()

    def start_segment(self):
        self.metrics = np.full(64, 64, dtype=np.int64)
        self.metrics[0] = 0
        self.survivors = []
        self.released = 0

    def step(self, soft0, soft1):
        hard = np.array([soft0 >> 3, soft1 >> 3])
        confidence = np.array([soft0 & 7, soft1 & 7])
        candidates = []
        for x in (0, 1):
            branch = np.sum((PREDECESSOR_CODED[x] != hard[None, :]) * confidence[None, :], axis=1)
            candidates.append((self.metrics[PREDECESSOR[x]] + branch) & 255)
        choose = ((candidates[1] - candidates[0]) & 255) >= 128
        self.metrics = np.where(choose, candidates[1], candidates[0])
        self.survivors.append(choose.astype(np.int64))

    def best_state(self):
        relative = ((self.metrics - self.metrics[0] + 128) & 255) - 128
        return int(np.argmin(relative))

    def symbol(self, pairs, tail_step=None):
        """Steps of one symbol, then its traceback. Returns released bits, decisions, start state."""
        first = len(self.survivors)
        for soft0, soft1 in pairs:
            self.step(int(soft0), int(soft1))
        last = len(self.survivors) - 1
        low = max(0, first - TRACEBACK_DEPTH)
        top = last if tail_step is None else tail_step
        state = self.best_state() if tail_step is None else 0

        decisions = {}
        start_state = 0
        for k in range(top, low - 1, -1):
            decisions[k] = state & 1
            state = (state >> 1) | (int(self.survivors[k][state]) << 5)
            if k == first:
                start_state = state if first > 0 else 0

        release_top = top if tail_step is not None else top - TRACEBACK_DEPTH
        released = [decisions[k] for k in range(self.released, release_top + 1)]
        self.released = max(self.released, release_top + 1)
        symbol_bits = [decisions.get(k, 0) if k <= top else 0 for k in range(first, last + 1)]
        return released, symbol_bits, start_state

    def metric_words(self):
        """pm_ram words: state 8 w + k in bits 8 k + 7 to 8 k of word w."""
        return [sum(int(self.metrics[8 * w + k]) << (8 * k) for k in range(8)) for w in range(8)]


# RE-ENCODER
def reference_symbols(decisions, start_state, mcs, s):
    coded, _ = phy.encode(decisions, start_state)
    interleaved = phy.interleave(coded)
    table = phy.MCS_TABLE[mcs]
    x_re = np.empty(104, dtype=np.int64)
    x_im = np.zeros(104, dtype=np.int64)
    qpsk = np.zeros(104, dtype=bool)
    if table.bits_per_tone == 1:
        logical_re = 1 - 2 * interleaved
        logical_im = np.zeros_like(logical_re)
    else:
        logical_re = 1 - 2 * interleaved[0::2]
        logical_im = 1 - 2 * interleaved[1::2]
    d = np.arange(96) % table.logical
    x_re[phy.DATA_ACTIVE] = logical_re[d]
    x_im[phy.DATA_ACTIVE] = logical_im[d]
    qpsk[phy.DATA_ACTIVE] = table.bits_per_tone == 2
    x_re[phy.PILOT_ACTIVE] = phy.pilot_values(s)
    return x_re, x_im, qpsk


# RECEIVER
class Config:
    """Register values and the acquisition rules. The defaults are the values that decode."""

    def __init__(self, energy_floor=2048, integral_shift=8, proportional_shift=1, update_shift=3,
                 track_sign=-1, fall_offset=2, latch=(4, 3), accumulate=True):
        self.energy_floor = energy_floor
        self.integral_shift = integral_shift
        self.proportional_shift = proportional_shift
        self.update_shift = update_shift
        self.track_sign = track_sign
        self.fall_offset = fall_offset
        self.latch = latch
        self.accumulate = accumulate

    @classmethod
    def specification(cls):
        """The rules and register defaults exactly as the specification states them."""
        return cls(integral_shift=6, proportional_shift=1, track_sign=1, fall_offset=8,
                   accumulate=False)


class Job:
    pass


class Result:
    def __init__(self):
        self.detected = False
        self.outcome = None
        self.length = None
        self.data = []
        self.psdu_bits = []
        self.jobs = []
        self.accumulated = None
        self.link_quality = None


def receive(bus, config=None, keep=False):
    config = config or Config()
    result = Result()
    detection = acquire(bus, config)
    result.detection = detection
    if not detection.found:
        return result
    result.detected = True
    result.ltf_start = detection.ltf_start
    result.increment = detection.increment
    result.coarse_cfo = -detection.increment * phy.SAMPLE_RATE / phy.PHASE_TURN
    derotator = Derotator(detection.ltf_start, detection.increment, config)
    decoder = Decoder()

    def run_fft(window):
        if window + phy.FFT_SIZE > len(bus):
            return None
        derotator.start_job(window)
        phases = derotator.window_phases()
        derotated, bins = transform_window(bus, window, phases)
        job = Job()
        job.window = window
        job.phase = derotator.phase
        job.increment = derotator.increment
        if keep:
            job.derotated, job.bins = derotated, bins
        return job, active_tones(bins)

    started = run_fft(detection.ltf_start + 184)
    if started is None:
        return result
    job, tones = started
    estimate = ltf_estimate(tones)
    if keep:
        job.estimate = estimate.copy()
    result.jobs.append(job)

    def run_symbol(s, mcs, tail_step):
        nonlocal estimate
        started = run_fft(detection.ltf_start + 344 + phy.SYMBOL_LENGTH * s)
        if started is None:
            return None
        job, tones = started
        job.symbol = s
        job.mcs = mcs
        combined = combine(estimate, tones, s, mcs)
        job.noise, job.quality = symbol_quality(combined)
        if s < phy.PHR_SYMBOLS:
            result.accumulated = to_signed((0 if s == 0 else result.accumulated) + job.quality,
                                           LQI_ACCUMULATOR_BITS)
        derotator.track(combined.phi)
        soft_bits = demap(combined.soft, mcs)
        pairs = deinterleave(soft_bits)
        job.metrics_in = decoder.metric_words()
        released, decisions, start_state = decoder.symbol(pairs, tail_step)
        reference = reference_symbols(decisions, start_state, mcs, s)
        if keep:
            job.estimate_in = estimate.copy()
            job.tones = tones
            job.combined = combined
            job.pairs = pairs
            job.released = released
            job.decisions = decisions
            job.start_state = start_state
            job.metrics_out = decoder.metric_words()
        estimate = update_estimate(estimate, tones, reference, config.update_shift)
        if keep:
            job.estimate = estimate.copy()
        job.phi = combined.phi
        job.soft_bits = soft_bits
        result.jobs.append(job)
        return released

    header = []
    for s in range(phy.PHR_SYMBOLS):
        tail = phy.PHR_BITS - 1 if s == phy.PHR_SYMBOLS - 1 else None
        released = run_symbol(s, 0, tail)
        if released is None:
            return result
        header += released
    result.phr = phy.parse_phr(header)
    result.link_quality = link_quality(result.accumulated)
    if not result.phr["valid"]:
        result.outcome = 1
        return result

    mcs = result.phr["mcs"]
    length = result.phr["length"]
    table = phy.MCS_TABLE[mcs]
    tail_step = 8 * length + phy.TAIL_BITS - 1
    decoder.start_segment()
    bits = []
    for n in range(table.symbols(length)):
        steps = range(n * table.data_bits, (n + 1) * table.data_bits)
        released = run_symbol(phy.PHR_SYMBOLS + n, mcs, tail_step if tail_step in steps else None)
        if released is None:
            return result
        bits += released
    result.outcome = 0
    result.length = length
    result.psdu_bits = phy.descramble(bits[: 8 * length], result.phr["seed"])
    result.data = phy.bits_to_bytes(result.psdu_bits)
    result.final_increment = derotator.increment
    return result


def bit_errors(result, truth_bits):
    truth = np.asarray(truth_bits)
    got = np.asarray(result.psdu_bits, dtype=np.int64)
    if len(got) != len(truth):
        return len(truth)
    return int(np.sum(got != truth))
