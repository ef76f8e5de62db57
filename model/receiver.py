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
ROTATE_GUARD = 2
VECTOR_GUARD = 4
ATAN_TABLE = [int(round(math.atan(2.0 ** -i) * phy.PHASE_TURN / (2 * math.pi))) for i in range(CORDIC_STEPS)]
CORDIC_GAIN = float(np.prod([math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(CORDIC_STEPS)]))
GAIN_INVERSE = int(round(2 ** 16 / CORDIC_GAIN))


def rotate(re, im, phase):
    """(re + j im) exp(j 2 pi phase / 2^24), 16-bit in and out, arrays."""
    quarter = ((phase + (1 << 21)) >> 22) & 3
    residual = to_signed(phase - (quarter << 22), 24)
    x = np.select([quarter == 0, quarter == 1, quarter == 2], [re, -im, -re], im) << ROTATE_GUARD
    y = np.select([quarter == 0, quarter == 1, quarter == 2], [im, re, -im], -re) << ROTATE_GUARD
    for i in range(CORDIC_STEPS):
        up = residual >= 0
        x, y = np.where(up, x - (y >> i), x + (y >> i)), np.where(up, y + (x >> i), y - (x >> i))
        residual = np.where(up, residual - ATAN_TABLE[i], residual + ATAN_TABLE[i])
    shift = 16 + ROTATE_GUARD
    return saturate(round_shift(x * GAIN_INVERSE, shift), 16), saturate(round_shift(y * GAIN_INVERSE, shift), 16)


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


# FFT
TWIDDLE_FRACTION = 14
_turn = 2 * np.pi * np.arange(phy.FFT_SIZE) / phy.FFT_SIZE
TWIDDLE_RE = np.round(np.cos(_turn) * 2 ** TWIDDLE_FRACTION).astype(np.int64)
TWIDDLE_IM = np.round(-np.sin(_turn) * 2 ** TWIDDLE_FRACTION).astype(np.int64)


def _bin_order():
    position = np.arange(phy.FFT_SIZE)
    m1, m2, m3, m4 = position // 32, (position // 8) % 4, (position // 2) % 4, position % 2
    return m1 + 4 * m2 + 16 * m3 + 64 * m4


BIN_AT_POSITION = _bin_order()


def fft128(re, im):
    """Radix-4, radix-4, radix-4, radix-2 DIF. Each pass rounds one bit off and saturates to 16 bits."""
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    shift = TWIDDLE_FRACTION + 1
    for block in (128, 32, 8):
        quarter = block // 4
        stride = phy.FFT_SIZE // block
        base = np.arange(0, phy.FFT_SIZE, block)[:, None]
        n = np.arange(quarter)[None, :]
        index = [base + n + m * quarter for m in range(4)]
        a_re = [re[i] for i in index]
        a_im = [im[i] for i in index]
        even_re, even_im = a_re[0] + a_re[2], a_im[0] + a_im[2]
        odd_re, odd_im = a_re[1] + a_re[3], a_im[1] + a_im[3]
        diff_re, diff_im = a_re[0] - a_re[2], a_im[0] - a_im[2]
        cross_re, cross_im = a_re[1] - a_re[3], a_im[1] - a_im[3]
        sums = [
            (even_re + odd_re, even_im + odd_im),
            (diff_re + cross_im, diff_im - cross_re),
            (even_re - odd_re, even_im - odd_im),
            (diff_re - cross_im, diff_im + cross_re),
        ]
        out_re = np.empty_like(re)
        out_im = np.empty_like(im)
        for m in range(4):
            k = (n * m * stride) % phy.FFT_SIZE
            w_re, w_im = TWIDDLE_RE[k], TWIDDLE_IM[k]
            s_re, s_im = sums[m]
            out_re[index[m]] = saturate(round_shift(s_re * w_re - s_im * w_im, shift), 16)
            out_im[index[m]] = saturate(round_shift(s_re * w_im + s_im * w_re, shift), 16)
        re, im = out_re, out_im
    first_re, first_im = re[0::2], im[0::2]
    second_re, second_im = re[1::2], im[1::2]
    re = np.empty_like(re)
    im = np.empty_like(im)
    re[0::2] = saturate(round_shift(first_re + second_re, 1), 16)
    im[0::2] = saturate(round_shift(first_im + second_im, 1), 16)
    re[1::2] = saturate(round_shift(first_re - second_re, 1), 16)
    im[1::2] = saturate(round_shift(first_im - second_im, 1), 16)
    bins_re = np.empty_like(re)
    bins_im = np.empty_like(im)
    bins_re[BIN_AT_POSITION] = re
    bins_im[BIN_AT_POSITION] = im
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
COMB_SCALE = 192
NORMAL_BITS = 14
RECIPROCAL_BITS = 44
WEIGHT_SHIFT = 24
SOFT_SHIFT = 20


class Combined:
    pass


def despread_order(mcs):
    table = phy.MCS_TABLE[mcs]
    return [j + m * table.logical for j in range(table.logical) for m in range(table.repetition)]


def combine(estimate, tones, s, mcs, scale=COMB_SCALE):
    h_re, h_im = estimate[:, 0], estimate[:, 1]
    y_re, y_im = tones[:, 0], tones[:, 1]
    z_re = np.sum(h_re * y_re + h_im * y_im, axis=0)
    z_im = np.sum(h_re * y_im - h_im * y_re, axis=0)

    pilots = phy.pilot_values(s).astype(np.int64)
    c_re = int(np.sum(pilots * z_re[phy.PILOT_ACTIVE]))
    c_im = int(np.sum(pilots * z_im[phy.PILOT_ACTIVE]))
    shift = max(0, max(abs(c_re), abs(c_im)).bit_length() - NORMAL_BITS)
    cn_re, cn_im = c_re >> shift, c_im >> shift
    power = cn_re * cn_re + cn_im * cn_im
    reciprocal = (1 << RECIPROCAL_BITS) // power if power else 0
    w_re = saturate(round_shift(scale * cn_re * reciprocal, WEIGHT_SHIFT), 16)
    w_im = saturate(round_shift(-scale * cn_im * reciprocal, WEIGHT_SHIFT), 16)

    data = np.array(phy.DATA_ACTIVE)[despread_order(mcs)]
    zn_re = saturate(z_re[data] >> shift, 24)
    zn_im = saturate(z_im[data] >> shift, 24)
    soft_re = saturate(round_shift(zn_re * w_re - zn_im * w_im, SOFT_SHIFT), 8)
    soft_im = saturate(round_shift(zn_re * w_im + zn_im * w_re, SOFT_SHIFT), 8)
    soft_re = np.clip(soft_re, -127, 127)
    soft_im = np.clip(soft_im, -127, 127)

    result = Combined()
    result.c = (c_re, c_im)
    result.shift = shift
    result.reciprocal = reciprocal
    result.weight = (w_re, w_im)
    result.phi = to_signed(angle(cn_re, cn_im), 24)
    result.soft = np.stack([soft_re, soft_im], axis=1)
    return result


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
                 track_sign=-1, fall_offset=2, latch=(4, 3), accumulate=True, comb_scale=192):
        self.energy_floor = energy_floor
        self.integral_shift = integral_shift
        self.proportional_shift = proportional_shift
        self.update_shift = update_shift
        self.track_sign = track_sign
        self.fall_offset = fall_offset
        self.latch = latch
        self.accumulate = accumulate
        self.comb_scale = comb_scale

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
        combined = combine(estimate, tones, s, mcs, config.comb_scale)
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
