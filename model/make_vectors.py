import argparse
import os
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases  # noqa: E402
import phy  # noqa: E402
import receiver  # noqa: E402

SEGMENT_START = 0x100
SYMBOL_LAST = 0x200
TAIL_STEP = 0x400
PAD_STEP = 0x800


README = """Unit reference vectors of the Geode-RXBB reference model
======================================================

Written by model/make_vectors.py from the same streams as tests/cases, with the model's default
configuration (receiver.Config). Each case has its own folder. Every .hex file has one value a
line in hex, readable by $readmemh. Parts are 16-bit two's complement and a 64-bit word is
{b1_q, b1_i, b0_q, b0_i} as on afe_data. Jobs are numbered from 0 (the LTF job) as in jobs.txt.

acq.txt          one line a case: name, T, increment, sample of arming, sample of the fall and the
                 latched P (real, imaginary), decimal. The input is tests/cases/NAME.samples.hex,
                 searched from line 0.
acq_trace.txt    one line a sample: n, P real, P imaginary, R (decimal).
jobs.txt         one line a job: job, kind, symbol s, MCS, window W, phase_W, increment (decimal).

FFT (derotator and transform)
fft_setup.hex    one line a job: phase_W in bits 47:24, increment (21-bit, sign-extended to 24) in 23:0.
fft_input.hex    128 lines a job: ring words of samples W to W + 127.
fft_rotated.hex  128 lines a job: the derotated words (derotator output).
fft_bins.hex     128 lines a job: bin k = 0 to 127 in natural order, branch 1 in the upper half.

Combiner, demapper, estimator (symbol jobs only, from job 1)
comb_setup.hex     one line a job: MCS in bits 15:12, symbol s in 11:0.
comb_estimate.hex  104 lines a job: chest_ram word of active tone a before the job.
comb_tones.hex     104 lines a job: FFT output of active tone a, {y1_q, y1_i, y0_q, y0_i}.
comb_pilot.hex     one line a job: normalization shift in 63:56, phi (24 bits) in 55:32, w_q in 31:16,
                   w_i in 15:0.
comb_soft.hex      96 lines a job: {soft_q, soft_i}, 8 bits each, in despreading order.
demap_coded.hex    N_cbps lines a job: soft bits {hard, confidence} in interleaved order.
chest_after.hex    104 lines a job, every job including the LTF job: estimates after the job.

Viterbi decoder (PHR steps first, then the PSDU steps)
vit_pairs.hex      one line a trellis step, bits 11:0. Bits 7:4 pair_soft0, 3:0 pair_soft1.
                   Bit 8: first step of a segment (metrics set to 0 and 64 before it).
                   Bit 9: last step of a symbol (traceback after it).
                   Bit 10: tail step (that symbol's traceback starts from state 0 at this step).
                   Bit 11: pad step (its decision is dropped).
vit_symbols.hex    one line a symbol job: released bits in 23:16, symbol_start_state in 13:8,
                   decisions in 7:0.
vit_released.hex   one line a released bit, in release order over all jobs.
vit_decisions.hex  one line a decision (symbol_bit_value), every step of every symbol job in order.
                   Pad steps after the PSDU tail carry 0.
vit_metrics.hex    8 lines a symbol job: pm_ram words after the job, state 8 w + k in bits 8 k + 7:8 k
                   of word w.
"""


def word(parts):
    """64-bit word {b1_q, b1_i, b0_q, b0_i} from values[b, part]."""
    value = 0
    for b in range(2):
        for part in range(2):
            value |= (int(parts[b][part]) & 0xFFFF) << (32 * b + 16 * part)
    return "%016x" % value


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def step_flags(result):
    """Flags of every trellis step, PHR first, in the order the decoder sees them."""
    flags = []
    for s in range(phy.PHR_SYMBOLS):
        for k in range(12):
            value = SEGMENT_START if s == 0 and k == 0 else 0
            value |= SYMBOL_LAST if k == 11 else 0
            value |= TAIL_STEP if s == phy.PHR_SYMBOLS - 1 and k == 11 else 0
            flags.append(value)
    if result.outcome != 0:
        return flags
    table = phy.MCS_TABLE[result.phr["mcs"]]
    tail = 8 * result.length + phy.TAIL_BITS - 1
    for step in range(table.symbols(result.length) * table.data_bits):
        value = SEGMENT_START if step == 0 else 0
        value |= SYMBOL_LAST if step % table.data_bits == table.data_bits - 1 else 0
        value |= TAIL_STEP if step == tail else 0
        value |= PAD_STEP if step > tail else 0
        flags.append(value)
    return flags


def write_case(directory, bus, result):
    os.makedirs(directory, exist_ok=True)
    detection = result.detection
    write(os.path.join(directory, "acq_trace.txt"),
          ["%d %d %d %d" % (n, detection.p_re[n], detection.p_im[n], detection.r[n]) for n in range(len(bus))])

    jobs = []
    fft_input, fft_setup, fft_rotated, fft_bins = [], [], [], []
    comb_estimate, comb_tones, comb_setup, comb_pilot, comb_soft = [], [], [], [], []
    demap_coded, chest_after = [], []
    vit_symbols, vit_released, vit_decisions, vit_metrics = [], [], [], []
    pairs = []
    words = phy.bus_words(bus)

    for index, job in enumerate(result.jobs):
        kind = "ltf" if index == 0 else "symbol"
        symbol = getattr(job, "symbol", -1)
        mcs = getattr(job, "mcs", -1)
        jobs.append("%d %s %d %d %d %d %d" % (index, kind, symbol, mcs, job.window, job.phase, job.increment))
        fft_input += ["%016x" % w for w in words[job.window: job.window + phy.FFT_SIZE]]
        fft_setup.append("%06x%06x" % (job.phase, job.increment & 0xFFFFFF))
        for n in range(phy.FFT_SIZE):
            fft_rotated.append(word(job.derotated[:, :, n]))
            fft_bins.append(word(job.bins[:, :, n]))
        if index == 0:
            chest_after += [word(job.estimate[:, :, a]) for a in range(104)]
            continue

        combined = job.combined
        comb_setup.append("%x%03x" % (mcs, symbol))
        comb_estimate += [word(job.estimate_in[:, :, a]) for a in range(104)]
        comb_tones += [word(job.tones[:, :, a]) for a in range(104)]
        comb_pilot.append("%02x%06x%04x%04x" % (combined.shift, combined.phi & 0xFFFFFF,
                                               combined.weight[1] & 0xFFFF, combined.weight[0] & 0xFFFF))
        comb_soft += ["%02x%02x" % (q & 0xFF, i & 0xFF) for i, q in combined.soft]
        demap_coded += ["%x" % v for v in job.soft_bits]
        chest_after += [word(job.estimate[:, :, a]) for a in range(104)]
        pairs += [(int(a), int(b)) for a, b in job.pairs]
        vit_symbols.append("%02x%02x%02x" % (len(job.released), job.start_state, len(job.decisions)))
        vit_released += ["%x" % bit for bit in job.released]
        vit_decisions += ["%x" % bit for bit in job.decisions]
        vit_metrics += ["%016x" % w for w in job.metrics_out]

    flags = step_flags(result)
    vit_pairs = ["%03x" % (flags[k] | (a << 4) | b) for k, (a, b) in enumerate(pairs)]
    files = {
        "jobs.txt": jobs, "fft_input.hex": fft_input, "fft_setup.hex": fft_setup,
        "fft_rotated.hex": fft_rotated, "fft_bins.hex": fft_bins, "comb_setup.hex": comb_setup,
        "comb_estimate.hex": comb_estimate, "comb_tones.hex": comb_tones, "comb_pilot.hex": comb_pilot,
        "comb_soft.hex": comb_soft, "demap_coded.hex": demap_coded, "chest_after.hex": chest_after,
        "vit_pairs.hex": vit_pairs, "vit_symbols.hex": vit_symbols, "vit_released.hex": vit_released,
        "vit_decisions.hex": vit_decisions, "vit_metrics.hex": vit_metrics,
    }
    for name, lines in files.items():
        write(os.path.join(directory, name), lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(make_cases.ROOT, "build", "model", "vectors"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    make_cases.aligned_totals()

    table = ["# name T increment armed_at fall_at latched_re latched_im"]
    for index, case in enumerate(make_cases.CASES):
        frame, bus = make_cases.build(case, index)
        result = receiver.receive(bus, keep=True)
        detection = result.detection
        table.append("%s %d %d %d %d %d %d" % (case.name, detection.ltf_start, detection.increment,
                                             detection.armed_at, detection.fall_at, *detection.latched))
        write_case(os.path.join(arguments.out, case.name), bus, result)
        print("%-11s %d jobs" % (case.name, len(result.jobs)))
    write(os.path.join(arguments.out, "acq.txt"), table)
    with open(os.path.join(arguments.out, "README.txt"), "w") as handle:
        handle.write(README)
    return 0


if __name__ == "__main__":
    sys.exit(main())
