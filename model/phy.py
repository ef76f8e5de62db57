import numpy as np

# IEEE Std 802.15.4g-2012, clause 18.2 (MR-OFDM PHY), option 1, with the fixed sequences of
# the Geode-RXBB specification (Waveform) in place of the standard's tables.

# NUMEROLOGY
SAMPLE_RATE = 4e6 / 3
FFT_SIZE = 128
PREFIX = 32
SYMBOL_LENGTH = FFT_SIZE + PREFIX
STF_LENGTH = 640
LTF_LENGTH = 320
PHR_BITS = 36
PHR_SYMBOLS = 3
TAIL_BITS = 6
PHASE_BITS = 24
PHASE_TURN = 1 << PHASE_BITS

ACTIVE_TONES = [t for t in range(-52, 53) if t != 0]
PILOT_TONES = [-49, -35, -21, -7, 7, 21, 35, 49]
DATA_TONES = [t for t in ACTIVE_TONES if t not in PILOT_TONES]
STF_TONES = list(range(-48, 0, 8)) + list(range(8, 49, 8))
PILOT_ACTIVE = [ACTIVE_TONES.index(t) for t in PILOT_TONES]
DATA_ACTIVE = [ACTIVE_TONES.index(t) for t in DATA_TONES]
ACTIVE_BINS = np.array([t % FFT_SIZE for t in ACTIVE_TONES])

SCRAMBLER_SEEDS = (0x1FF, 0x0F0, 0x17F, 0x0AA)


class Mcs:
    def __init__(self, number, bits_per_tone, repetition):
        self.number = number
        self.bits_per_tone = bits_per_tone
        self.repetition = repetition
        self.logical = 96 // repetition
        self.coded_bits = self.logical * bits_per_tone
        self.data_bits = self.coded_bits // 2

    def symbols(self, length):
        return -(-(8 * length + TAIL_BITS) // self.data_bits)

    def pad_bits(self, length):
        return self.symbols(length) * self.data_bits - 8 * length - TAIL_BITS


MCS_TABLE = {0: Mcs(0, 1, 4), 1: Mcs(1, 1, 2), 2: Mcs(2, 2, 2), 3: Mcs(3, 2, 1)}


# PN9 SEQUENCE
def pn9(count, state=0x1FF):
    bits = np.empty(count, dtype=np.int64)
    for k in range(count):
        bit = (state >> 8) & 1
        bits[k] = bit
        state = ((state << 1) & 0x1FF) | (bit ^ ((state >> 4) & 1))
    return bits


PN = pn9(511)
STF_VALUES = (1 - 2 * PN[0:12]) * (1 + 1j) / np.sqrt(2)
LTF_VALUES = 1 - 2 * PN[12:116]
PILOT_SIGNS = 1 - 2 * PN[116:124]


def symbol_sign(s):
    return 1 - 2 * int(PN[s % 511])


def pilot_values(s):
    return PILOT_SIGNS * symbol_sign(s)


# HEADER
def crc8(bits):
    register = 0
    for bit in bits:
        feedback = ((register >> 7) & 1) ^ int(bit)
        register = (register << 1) & 0xFF
        if feedback:
            register ^= 0x07
    return register


def field_bits(value, width):
    return [(value >> (width - 1 - k)) & 1 for k in range(width)]


def field_value(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | int(bit)
    return value


def phr_bits(mcs, length, seed_index, hcs_error=0):
    bits = field_bits(mcs, 5) + [0] + field_bits(length, 11) + [0] + field_bits(seed_index, 2) + [0, 0]
    hcs = crc8(bits) ^ hcs_error
    return bits + field_bits(hcs, 8) + [0] * TAIL_BITS


def parse_phr(bits):
    bits = [int(b) for b in bits]
    fields = {
        "mcs": field_value(bits[0:5]),
        "length": field_value(bits[6:17]),
        "seed": field_value(bits[18:20]),
        "hcs": field_value(bits[22:30]),
    }
    fields["hcs_ok"] = fields["hcs"] == crc8(bits[0:22])
    fields["valid"] = fields["hcs_ok"] and fields["mcs"] <= 3 and 1 <= fields["length"] <= 2047
    return fields


# PSDU BITS
def byte_bits(data):
    return [(byte >> k) & 1 for byte in data for k in range(8)]


def bits_to_bytes(bits):
    return [sum(int(bits[8 * n + k]) << k for k in range(8)) for n in range(len(bits) // 8)]


def psdu_bits(data, mcs, seed_index):
    """Scrambled data, tail and scrambled pad bits. The scrambler is not stepped over the tail."""
    pad = MCS_TABLE[mcs].pad_bits(len(data))
    sequence = pn9(8 * len(data) + pad, SCRAMBLER_SEEDS[seed_index])
    plain = np.array(byte_bits(data), dtype=np.int64)
    scrambled = plain ^ sequence[: 8 * len(data)]
    return np.concatenate([scrambled, np.zeros(TAIL_BITS, dtype=np.int64), sequence[8 * len(data):]])


def descramble(bits, seed_index):
    return np.asarray(bits, dtype=np.int64) ^ pn9(len(bits), SCRAMBLER_SEEDS[seed_index])


# CODING AND MAPPING
def coded_pair(state, bit):
    a = bit ^ (state >> 1 & 1) ^ (state >> 2 & 1) ^ (state >> 4 & 1) ^ (state >> 5 & 1)
    b = bit ^ (state & 1) ^ (state >> 1 & 1) ^ (state >> 2 & 1) ^ (state >> 5 & 1)
    return a, b


def encode(bits, state=0):
    coded = np.empty(2 * len(bits), dtype=np.int64)
    for k, bit in enumerate(bits):
        coded[2 * k], coded[2 * k + 1] = coded_pair(state, int(bit))
        state = ((state << 1) | int(bit)) & 63
    return coded, state


def interleaver_positions(coded_bits):
    k = np.arange(coded_bits)
    return (coded_bits // 12) * (k % 12) + k // 12


def interleave(coded):
    interleaved = np.empty_like(coded)
    interleaved[interleaver_positions(len(coded))] = coded
    return interleaved


def map_logical(interleaved, mcs):
    if MCS_TABLE[mcs].bits_per_tone == 1:
        return (1 - 2 * interleaved).astype(complex)
    pairs = 1 - 2 * interleaved.reshape(-1, 2)
    return (pairs[:, 0] + 1j * pairs[:, 1]) / np.sqrt(2)


def symbol_tones(interleaved, mcs, s):
    """The 104 active tone values of symbol s in active order."""
    logical = map_logical(interleaved, mcs)
    tones = np.zeros(104, dtype=complex)
    tones[DATA_ACTIVE] = logical[np.arange(96) % MCS_TABLE[mcs].logical]
    tones[PILOT_ACTIVE] = pilot_values(s)
    return tones


# TIME SIGNAL
def tones_to_time(tones, active=ACTIVE_TONES):
    bins = np.zeros(FFT_SIZE, dtype=complex)
    for tone, value in zip(active, tones):
        bins[tone % FFT_SIZE] = value
    return np.fft.ifft(bins) * FFT_SIZE


def stf_time():
    period = tones_to_time(STF_VALUES * np.sqrt(104 / 12), STF_TONES)
    return np.tile(period, STF_LENGTH // FFT_SIZE)


def ltf_time():
    period = tones_to_time(LTF_VALUES)
    return np.concatenate([period[-64:], period, period])


def ofdm_symbol(tones):
    body = tones_to_time(tones)
    return np.concatenate([body[-PREFIX:], body])


class Frame:
    """One transmitted frame with everything a test needs to check the receiver."""

    def __init__(self, mcs, data, seed_index=0, hcs_error=0):
        self.mcs = mcs
        self.data = list(data)
        self.length = len(self.data)
        self.seed_index = seed_index
        self.symbols = MCS_TABLE[mcs].symbols(self.length)
        self.pad_bits = MCS_TABLE[mcs].pad_bits(self.length)
        self.phr = phr_bits(mcs, self.length, seed_index, hcs_error)
        self.psdu = psdu_bits(self.data, mcs, seed_index)
        self.tones = []

        header_coded, _ = encode(self.phr)
        for s in range(PHR_SYMBOLS):
            chunk = header_coded[24 * s: 24 * (s + 1)]
            self.tones.append(symbol_tones(interleave(chunk), 0, s))

        payload_coded, _ = encode(self.psdu)
        size = MCS_TABLE[mcs].coded_bits
        for n in range(self.symbols):
            chunk = payload_coded[size * n: size * (n + 1)]
            self.tones.append(symbol_tones(interleave(chunk), mcs, PHR_SYMBOLS + n))

        pieces = [stf_time(), ltf_time()] + [ofdm_symbol(t) for t in self.tones]
        self.signal = np.concatenate(pieces)

    @property
    def samples(self):
        return len(self.signal)


# CHANNEL AND BUS
def channel(frame, lead, trail, taps=((1.0,), (1.0,)), cfo=0.0, snr_db=None, rms=2048.0,
            rng=None, total=None, psdu_snr_db=None, impulses=()):
    """Two-branch stream of one channel as 16-bit I/Q, shape (samples, 2 branches, 2 parts).

    The noiseless frame is scaled so that its per-component RMS over both branches is rms, and
    the noise of each branch is set from that RMS at snr_db. Over the PSDU, psdu_snr_db adds a
    second noise source, and each impulse (PSDU sample, complex value) is added to both branches.
    """
    length = total if total is not None else lead + frame.samples + trail
    assert length >= lead + frame.samples + trail
    streams = np.zeros((length, 2), dtype=complex)
    for branch in range(2):
        received = np.convolve(frame.signal, np.asarray(taps[branch], dtype=complex))
        streams[lead: lead + len(received), branch] = received

    n = np.arange(length)
    streams *= np.exp(2j * np.pi * cfo * n / SAMPLE_RATE)[:, None]

    window = streams[lead: lead + frame.samples]
    power = np.mean(np.abs(window) ** 2) / 2
    streams *= rms / np.sqrt(power)
    if snr_db is not None:
        sigma = rms / np.sqrt(10 ** (snr_db / 10))
        streams += sigma * (rng.standard_normal((length, 2)) + 1j * rng.standard_normal((length, 2)))

    psdu = lead + STF_LENGTH + LTF_LENGTH + PHR_SYMBOLS * SYMBOL_LENGTH
    end = lead + frame.samples
    if psdu_snr_db is not None:
        sigma = rms / np.sqrt(10 ** (psdu_snr_db / 10))
        shape = (end - psdu, 2)
        streams[psdu:end] += sigma * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))
    for offset, value in impulses:
        streams[psdu + offset] += value

    bus = np.empty((length, 2, 2), dtype=np.int64)
    bus[:, :, 0] = np.clip(np.round(streams.real), -32768, 32767)
    bus[:, :, 1] = np.clip(np.round(streams.imag), -32768, 32767)
    return bus


def bus_words(bus):
    """64-bit afe_data words {b1_q, b1_i, b0_q, b0_i}."""
    parts = (bus.reshape(len(bus), 4) & 0xFFFF).astype(np.uint64)
    return [int(p[0]) | int(p[1]) << 16 | int(p[2]) << 32 | int(p[3]) << 48 for p in parts]


def words_to_bus(words):
    words = np.asarray(words, dtype=np.uint64)
    parts = np.stack([(words >> np.uint64(16 * k)) & np.uint64(0xFFFF) for k in range(4)], axis=1)
    parts = parts.astype(np.int64)
    parts[parts >= 32768] -= 65536
    return parts.reshape(len(words), 2, 2)
