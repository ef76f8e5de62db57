import argparse
import os
import sys
import time

# One thread a worker, so that the pool's size is the core count of the run.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import multiprocessing  # noqa: E402

import numpy as np  # noqa: E402

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import phy  # noqa: E402
import receiver  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MOST_WORKERS = 3

# GRID
# The acquisition measures the CFO as the angle of a lag-16 correlation, so one turn of that angle
# spans SAMPLE_RATE / 16. The points sit half a step off the turn's ends, where the estimate is
# ambiguous.
SNR_POINTS = list(range(0, 41))
CFO_STEPS = 16
CFO_TURN = phy.SAMPLE_RATE / 16
CFO_POINTS = [(-0.5 + (k + 0.5) / CFO_STEPS) * CFO_TURN for k in range(CFO_STEPS)]
SEEDS = 8
MCS_POINTS = (0, 3)
RMS_POINTS = (512.0, 4096.0)
RMS_CFO_POINTS = CFO_POINTS[1::4]
RMS_SEEDS = 3
STRONG_SNR = 40
CHECK_SNR_POINTS = (10, 30)
CHECK_SEEDS = 48


# FRAME
# The seed alone sets the data, length, branch gains, delay and noise, so that every SNR and CFO
# point of one seed sees the same frame and the same noise shape.
def frame_and_bus(mcs, snr, cfo, seed, rms):
    rng = np.random.default_rng(7000 + 100 * mcs + seed)
    length = int(rng.integers(1, 13))
    data = rng.integers(0, 256, length).tolist()
    gains = rng.uniform(0.5, 1.0, 2) * np.exp(1j * rng.uniform(0.0, 2 * np.pi, 2))
    lead = int(rng.integers(200, 300))
    frame = phy.Frame(mcs, data, seed_index=seed % 4)
    bus = phy.channel(frame, lead, 400, taps=((gains[0],), (gains[1],)), cfo=cfo, snr_db=snr,
                      rms=rms, rng=rng)
    return frame, bus


# CHEST ALTERNATIVE
# The estimate update's difference E - H at the pilot tones, E = Y x against the stored H, before
# any common-phase correction. Signal is the stored |H|^2 over the pilots of both branches.
def chest_symbol(job):
    pilots = phy.pilot_values(job.symbol)
    noise = 0
    signal = 0
    for i, a in enumerate(phy.PILOT_ACTIVE):
        for b in range(2):
            h_re, h_im = int(job.estimate_in[b, 0, a]), int(job.estimate_in[b, 1, a])
            e_re, e_im = int(job.tones[b, 0, a]) * int(pilots[i]), int(job.tones[b, 1, a]) * int(pilots[i])
            noise += receiver.approximate_magnitude(e_re - h_re, e_im - h_im)
            signal += h_re * h_re + h_im * h_im
    return receiver.log_eighths(signal) - 2 * receiver.log_eighths(noise)


def run_point(point):
    mcs, snr, cfo, seed, rms = point
    frame, bus = frame_and_bus(mcs, snr, cfo, seed, rms)
    result = receiver.receive(bus, keep=True)
    decoded = result.outcome == 0 and receiver.bit_errors(result, phy.byte_bits(frame.data)) == 0
    chest = None
    symbols = [job for job in result.jobs if getattr(job, "symbol", None) is not None]
    if len(symbols) >= phy.PHR_SYMBOLS:
        chest = sum(chest_symbol(job) for job in symbols[: phy.PHR_SYMBOLS])
    return {
        "mcs": mcs, "snr": snr, "cfo": cfo, "seed": seed, "rms": rms,
        "ended": result.outcome == 0, "decoded": decoded,
        "accumulated": result.accumulated, "chest": chest,
    }


# FIGURES
def mean(values):
    return float(np.mean(values)) if values else None


def mean_at(records, key, **where):
    chosen = [r[key] for r in records if r["ended"] and all(r[k] == v for k, v in where.items())]
    return mean(chosen)


def scatter(records, key, snr):
    """Mean over the CFO points of the standard deviation over the seeds."""
    deviations = []
    for cfo in CFO_POINTS:
        chosen = [r[key] for r in records if r["ended"] and r["snr"] == snr and r["cfo"] == cfo]
        if len(chosen) > 1:
            deviations.append(float(np.std(chosen)))
    return mean(deviations)


def mapped(value, offset, scale):
    return None if value is None else min(255.0, max(0.0, (value - offset) / 2 ** scale))


def monotonic(values):
    """True when the defined values never fall from one SNR to the next."""
    defined = [v for v in values if v is not None]
    return all(b >= a for a, b in zip(defined, defined[1:]))


def figures(records, offset, scale):
    main = [r for r in records if r["rms"] == 2048.0 and r["seed"] < SEEDS]
    result = {}

    # decoding threshold of MCS0, from which every frame of every CFO and seed decodes
    weakest = None
    for snr in reversed(SNR_POINTS):
        frames = [r for r in main if r["mcs"] == 0 and r["snr"] == snr]
        if not all(r["decoded"] for r in frames):
            break
        weakest = snr
    result["weakest"] = weakest

    def lqi(r):
        return receiver.link_quality(r["accumulated"], offset, scale)

    result["weakest_lqi"] = [lqi(r) for r in main if r["mcs"] == 0 and r["snr"] == weakest]
    result["strong_lqi"] = [lqi(r) for r in main if r["mcs"] == 3 and r["snr"] == STRONG_SNR and r["ended"]]
    result["strong_decoded"] = sum(r["decoded"] for r in main if r["mcs"] == 3 and r["snr"] == STRONG_SNR)
    span = [r for r in main if r["ended"] and weakest <= r["snr"] <= STRONG_SNR]
    result["distinct"] = len({lqi(r) for r in span})
    result["saturated_from"] = None
    for snr in reversed(SNR_POINTS):
        if not all(lqi(r) == 255 for r in main if r["snr"] == snr and r["ended"]):
            break
        result["saturated_from"] = snr

    # monotonic check at each CFO, from the MCS0 threshold up
    table = {}
    for cfo in CFO_POINTS:
        pilot = [mean_at(main, "accumulated", snr=snr, cfo=cfo) for snr in SNR_POINTS]
        chest = [mean_at(main, "chest", snr=snr, cfo=cfo) for snr in SNR_POINTS]
        table[cfo] = (pilot, chest)
    result["table"] = table
    above = [k for k, snr in enumerate(SNR_POINTS) if snr >= weakest]
    result["monotonic"] = {cfo: monotonic([mapped(table[cfo][0][k], offset, scale) for k in above])
                           for cfo in CFO_POINTS}
    result["monotonic_raw"] = {cfo: monotonic([table[cfo][0][k] for k in above]) for cfo in CFO_POINTS}
    result["chest_monotonic"] = {cfo: monotonic([table[cfo][1][k] for k in above]) for cfo in CFO_POINTS}
    return result


# TABLE
def rst_table(header, rows):
    cells = [header] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[k]) for row in cells) for k in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def shown(value, digits=0):
    return "." if value is None else "%.*f" % (digits, value)


def report(records, found, offset, scale, seconds, workers):
    main = [r for r in records if r["rms"] == 2048.0 and r["seed"] < SEEDS]
    weakest = found["weakest"]
    lines = [
        "LQI sweep",
        "=========",
        "",
        "Generated by ``model/lqi_sweep.py`` (``python3 model/lqi_sweep.py``), which runs the",
        "reference model's receiver over the grid below and writes this file. Do not edit it by hand.",
        "",
        "Grid",
        "----",
        "",
        "- SNR %d to %d dB in steps of 1 dB, per branch over the full sample rate." % (SNR_POINTS[0], SNR_POINTS[-1]),
        "- CFO at %d points over one turn of the acquisition's lag-16 correlation angle, from" % CFO_STEPS,
        "  %+.2f to %+.2f kHz (the unambiguous range is +-%.2f kHz)." % (CFO_POINTS[0] / 1e3, CFO_POINTS[-1] / 1e3,
                                                                     CFO_TURN / 2e3),
        "- %d seeds a point for MCS0 and for MCS3. A seed fixes the PSDU (1 to 12 bytes), the" % SEEDS,
        "  branch gains (0.5 to 1.0, any phase), the delay and the noise, the same at every point.",
        "- Flat channel, per-component RMS 2,048 at the bus. A second grid runs RMS %s at %d CFOs"
        % (" and ".join("%d" % r for r in RMS_POINTS), len(RMS_CFO_POINTS)),
        "  with %d MCS0 seeds." % RMS_SEEDS,
        "- At %s dB, MCS0 runs %d seeds at every CFO point." % (" and ".join("%d" % v for v in CHECK_SNR_POINTS),
                                                             CHECK_SEEDS),
        "- %d frames in all, %.0f s with %d workers." % (len(records), seconds, workers),
        "",
        "A frame ends normally when its PHR is valid. Only those frames get an LQI, and the means",
        "below are over them. A frame is decoded when its PSDU is correct.",
        "",
        "Constants",
        "---------",
        "",
        "DROP %d, OFFSET %d, SCALE %d, magnitude max + 3/8 min, 3 fraction bits of the logarithm."
        % (receiver.LQI_DROP, offset, scale),
        "LQI = clamp((A - OFFSET) >>> SCALE, 0, 255), where A is the sum of the three PHR symbols' L.",
        "",
        "Result",
        "------",
        "",
    ]
    weakest_lqi = found["weakest_lqi"]
    strong = found["strong_lqi"]
    cfo_pass = sum(found["monotonic"].values())
    chest_pass = sum(found["chest_monotonic"].values())
    rows = [
        ("weakest SNR at which every MCS0 frame decodes", "%d dB" % weakest),
        ("LQI of MCS0 frames there, min / mean / max",
         "%d / %.1f / %d" % (min(weakest_lqi), np.mean(weakest_lqi), max(weakest_lqi))),
        ("MCS3 frames decoded at %d dB" % STRONG_SNR,
         "%d of %d" % (found["strong_decoded"], SEEDS * CFO_STEPS)),
        ("LQI of MCS3 frames at %d dB, min / max" % STRONG_SNR, "%d / %d" % (min(strong), max(strong))),
        ("every frame at 0xFF from", shown(found["saturated_from"]) + " dB"),
        ("distinct LQI values, %d to %d dB" % (weakest, STRONG_SNR), "%d" % found["distinct"]),
        ("CFO points with the mean LQI monotonic in SNR", "%d of %d" % (cfo_pass, CFO_STEPS)),
        ("the same for the chest alternative", "%d of %d" % (chest_pass, CFO_STEPS)),
    ]
    lines += rst_table(("figure", "value"), rows)
    lines += [""]

    # per SNR
    lines += ["By SNR", "------", "",
              "Mean A and LQI over every CFO, the lowest and highest mean LQI of one CFO point, the",
              "spread of the mean A across the CFO points and the standard deviation of A over the",
              "seeds of one point. The last two columns give the same spread and deviation for the",
              "chest alternative's sum, in the same units (eighths of a binary logarithm). Its offset",
              "differs, so only these two figures compare.", ""]
    rows = []
    for k, snr in enumerate(SNR_POINTS):
        decoded0 = sum(r["decoded"] for r in main if r["mcs"] == 0 and r["snr"] == snr)
        decoded3 = sum(r["decoded"] for r in main if r["mcs"] == 3 and r["snr"] == snr)
        ended = [r for r in main if r["snr"] == snr and r["ended"]]
        pilot_means = [found["table"][cfo][0][k] for cfo in CFO_POINTS]
        chest_means = [found["table"][cfo][1][k] for cfo in CFO_POINTS]
        lqi_means = [mapped(v, offset, scale) for v in pilot_means if v is not None]
        pilot_defined = [v for v in pilot_means if v is not None]
        chest_defined = [v for v in chest_means if v is not None]
        rows.append((
            "%d" % snr, "%d" % decoded0, "%d" % decoded3, "%d" % len(ended),
            shown(mean([r["accumulated"] for r in ended]), 1),
            shown(mean([receiver.link_quality(r["accumulated"], offset, scale) for r in ended]), 1),
            shown(min(lqi_means) if lqi_means else None, 1), shown(max(lqi_means) if lqi_means else None, 1),
            shown(max(pilot_defined) - min(pilot_defined) if pilot_defined else None, 1),
            shown(scatter(main, "accumulated", snr), 1),
            shown(max(chest_defined) - min(chest_defined) if chest_defined else None, 1),
            shown(scatter(main, "chest", snr), 1),
        ))
    per_point = SEEDS * CFO_STEPS
    lines += rst_table(("SNR", "MCS0 ok", "MCS3 ok", "ended", "mean A", "mean LQI", "LQI min",
                        "LQI max", "A spread", "A sd", "chest spread", "chest sd"), rows)
    lines += ["", "Decoded counts are out of %d frames of each MCS, ended counts out of %d. LQI min and max"
              % (per_point, 2 * per_point),
              "are the lowest and highest mean over the seeds at one CFO point. With %d frames a point, the"
              % (2 * SEEDS), "seeds alone give a spread of about 3.5 standard errors (sd / %g each) across %d points."
              % (np.sqrt(2 * SEEDS), CFO_STEPS), ""]

    # per CFO
    lines += ["By CFO", "------", "",
              "Mean LQI over the seeds at each CFO point (columns, kHz) and SNR (rows, dB).", ""]
    header = ["SNR"] + ["%+.1f" % (cfo / 1e3) for cfo in CFO_POINTS]
    rows = []
    for k, snr in enumerate(SNR_POINTS):
        rows.append(["%d" % snr] + [shown(mapped(found["table"][cfo][0][k], offset, scale))
                                    for cfo in CFO_POINTS])
    rows.append(["mono"] + ["yes" if found["monotonic"][cfo] else "NO" for cfo in CFO_POINTS])
    rows.append(["chest"] + ["yes" if found["chest_monotonic"][cfo] else "NO" for cfo in CFO_POINTS])
    lines += rst_table(header, rows)
    lines += ["", "Row mono says whether the mean LQI never falls with SNR from %d dB up at that CFO, and"
              % weakest,
              "row chest the same for the chest alternative's mean sum.", ""]

    # CFO with more seeds
    lines += ["CFO with more seeds", "-------------------", "",
              "A seed gives the same noise shape at every SNR, so the scatter of one CFO point's mean",
              "over 8 seeds stays the same from row to row above. With %d MCS0 seeds a point the means"
              % CHECK_SEEDS,
              "of A at the CFO points lie within a few standard errors of each other.", ""]
    rows = []
    for snr in CHECK_SNR_POINTS:
        means, errors = [], []
        for cfo in CFO_POINTS:
            chosen = [r["accumulated"] for r in records if r["rms"] == 2048.0 and r["mcs"] == 0
                      and r["snr"] == snr and r["cfo"] == cfo and r["ended"]]
            means.append(float(np.mean(chosen)))
            errors.append(float(np.std(chosen) / np.sqrt(len(chosen))))
        rows.append(("%d" % snr, "%.1f" % min(means), "%.1f" % max(means), "%.1f" % (max(means) - min(means)),
                     "%.1f" % float(np.mean(errors))))
    lines += rst_table(("SNR", "lowest mean A", "highest mean A", "spread", "standard error"), rows)
    lines += [""]

    # input level
    lines += ["Input level", "-----------", "",
              "Mean LQI of MCS0 frames at other input levels, over %d CFO points and %d seeds."
              % (len(RMS_CFO_POINTS), RMS_SEEDS), ""]
    rows = []
    for snr in SNR_POINTS[::4]:
        row = ["%d" % snr]
        for rms in (RMS_POINTS[0], 2048.0, RMS_POINTS[1]):
            chosen = [receiver.link_quality(r["accumulated"], offset, scale) for r in records
                      if r["rms"] == rms and r["snr"] == snr and r["ended"] and r["mcs"] == 0
                      and r["cfo"] in RMS_CFO_POINTS and r["seed"] < RMS_SEEDS]
            row.append(shown(mean(chosen), 1))
        rows.append(row)
    lines += rst_table(("SNR", "RMS 512", "RMS 2048", "RMS 4096"), rows)
    lines += [""]
    return "\n".join(lines)


def grid():
    points = [(mcs, snr, cfo, seed, 2048.0) for mcs in MCS_POINTS for snr in SNR_POINTS
              for cfo in CFO_POINTS for seed in range(SEEDS)]
    points += [(0, snr, cfo, seed, rms) for rms in RMS_POINTS for snr in SNR_POINTS
               for cfo in RMS_CFO_POINTS for seed in range(RMS_SEEDS)]
    points += [(0, snr, cfo, seed, 2048.0) for snr in CHECK_SNR_POINTS for cfo in CFO_POINTS
               for seed in range(SEEDS, CHECK_SEEDS)]
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "runs", "lqi_sweep.rst"))
    parser.add_argument("--workers", type=int, default=MOST_WORKERS)
    arguments = parser.parse_args()
    workers = max(1, min(MOST_WORKERS, arguments.workers))

    started = time.time()
    with multiprocessing.Pool(workers) as pool:
        records = pool.map(run_point, grid(), chunksize=16)
    seconds = time.time() - started

    found = figures(records, receiver.LQI_OFFSET, receiver.LQI_SCALE)
    with open(arguments.out, "w") as handle:
        handle.write(report(records, found, receiver.LQI_OFFSET, receiver.LQI_SCALE, seconds, workers))
    print("weakest MCS0 SNR %s dB, LQI %s to %s, MCS3 at %d dB LQI %s to %s, %d distinct, monotonic at %d of %d CFOs"
          % (found["weakest"], min(found["weakest_lqi"]), max(found["weakest_lqi"]), STRONG_SNR,
             min(found["strong_lqi"]), max(found["strong_lqi"]), found["distinct"],
             sum(found["monotonic"].values()), CFO_STEPS))
    failed = not all(found["monotonic"].values()) or found["distinct"] < 8 or found["saturated_from"] is None
    print("LQI SWEEP %s, %d frames in %.0f s" % ("FAIL" if failed else "PASS", len(records), seconds))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
