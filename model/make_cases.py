import argparse
import os
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import phy  # noqa: E402
import receiver  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TRAIL = 400


class Case:
    def __init__(self, name, mcs, length, purpose, snr=20.0, cfo=0.0, lead=256, rms=2048.0,
                 taps=None, channel_name="flat", hcs_error=0, errors=(0, 0), psdu_snr=None,
                 impulses=(), total=None):
        self.name = name
        self.mcs = mcs
        self.length = length
        self.purpose = purpose
        self.snr = snr
        self.cfo = cfo
        self.lead = lead
        self.rms = rms
        self.taps = taps
        self.channel_name = channel_name
        self.hcs_error = hcs_error
        self.errors = errors
        self.psdu_snr = psdu_snr
        self.impulses = impulses
        self.total = total


def flat(gain0, gain1):
    return ((gain0,), (gain1,))


# Branch 0 has nulls near tones -36, 17 and 39, branch 1 only a mild slope across the band.
FADE_TAPS = (
    (1.0, 0.0, 0.35 - 0.30j, 0.0, 0.0, 0.72 + 0.62j),
    (0.90 + 0.20j, 0.25j, 0.10),
)

# Impulses at PSDU sample offsets, clipped at the bus to a magnitude of 46,341 on both branches,
# beyond the 39,795 that the derotator holds without saturating. Their phases are chosen so that
# the derotation turns each one past the negative limit of a part.
IMPULSES = ((214, 60000 - 60000j), (450, -60000 + 60000j), (553, -60000 + 60000j),
            (787, 60000 - 60000j))

CASES = [
    Case("mcs0_pad2", 0, 11, "MCS0 with 2 pad bits, odd timing offset, PSDU near threshold", cfo=8e3, lead=237,
         taps=flat(0.9 * np.exp(0.3j), 0.6 * np.exp(-1.2j)), psdu_snr=-12.0, errors=(1, 44)),
    Case("mcs1_basic", 1, 12, "MCS1 reception", cfo=-5e3, lead=250,
         taps=flat(0.7 * np.exp(2.1j), 1.0 * np.exp(0.4j))),
    Case("mcs2_basic", 2, 24, "MCS2 reception", cfo=3e3, lead=263,
         taps=flat(1.0 * np.exp(-0.8j), 0.8 * np.exp(2.9j))),
    Case("mcs3_pad2", 3, 11, "MCS3 with 2 pad bits, one symbol", cfo=12e3, lead=301,
         taps=flat(0.8 * np.exp(1.5j), 0.9 * np.exp(-2.5j))),
    Case("mcs3_long", 3, 60, "loop time frame with impulses in the PSDU", snr=22.0, cfo=-10e3,
         lead=222, taps=flat(1.0 * np.exp(0.2j), 0.7 * np.exp(-1.9j)), psdu_snr=2.0,
         impulses=IMPULSES),
    Case("sat_mcs0", 0, 3, "clean frame at the top of the input range", snr=None, lead=210,
         rms=4096.0, taps=flat(1.0, np.exp(1.0j))),
    Case("sat_mcs1", 1, 6, "clean frame at the top of the input range", snr=None, lead=211,
         rms=4096.0, taps=flat(np.exp(-0.5j), np.exp(2.0j))),
    Case("sat_mcs2", 2, 12, "clean frame at the top of the input range", snr=None, lead=212,
         rms=4096.0, taps=flat(np.exp(2.5j), np.exp(-1.0j))),
    Case("sat_mcs3", 3, 24, "clean frame at the top of the input range", snr=None, lead=213,
         rms=4096.0, taps=flat(np.exp(0.7j), np.exp(-2.8j))),
    Case("bad_hcs", 1, 10, "PHR with a wrong HCS, nothing reaches the MAC", cfo=2e3, lead=244,
         taps=flat(0.9 * np.exp(-0.4j), 0.8 * np.exp(1.3j)), hcs_error=0x10),
    Case("fade_mcs1", 1, 10, "frequency-selective channel, branch 0 deeply faded", snr=8.0,
         cfo=-3e3, lead=229, rms=4096.0, taps=FADE_TAPS, channel_name="taps", psdu_snr=-8.0,
         errors=(1, 40)),
    Case("ch0", 3, 40, "four-channel aligned workload", cfo=4e3, lead=240,
         taps=flat(0.9 * np.exp(0.9j), 0.7 * np.exp(-0.1j)), psdu_snr=-2.8, errors=(1, 80)),
    Case("ch1", 2, 22, "four-channel aligned workload", cfo=-7e3, lead=240,
         taps=flat(0.6 * np.exp(-2.2j), 1.0 * np.exp(1.1j)), psdu_snr=-5.0, errors=(1, 44)),
    Case("ch2", 1, 20, "four-channel aligned workload", cfo=1e3, lead=240,
         taps=flat(1.0 * np.exp(0.5j), 0.9 * np.exp(2.4j)), psdu_snr=-8.0, errors=(1, 40)),
    Case("ch3", 3, 31, "four-channel aligned workload", cfo=-2e3, lead=240,
         rms=512.0, taps=flat(0.8 * np.exp(-1.6j), 0.6 * np.exp(0.2j)), psdu_snr=-3.0, errors=(1, 62)),
    Case("edge_mcs2", 2, 11, "decoded without error at the edge of a wrong decision", cfo=6.5e3, lead=240,
         taps=flat(1.0 * np.exp(1.7j), 0.95 * np.exp(2.9j)), psdu_snr=-7.5, errors=(0, 0)),
    Case("lqi_04", 0, 2, "link quality near the MCS0 threshold", snr=4.0, cfo=-36e3, lead=231,
         taps=flat(0.8 * np.exp(2.6j), 0.7 * np.exp(-0.7j))),
    Case("lqi_08", 1, 3, "link quality", snr=8.0, cfo=27e3, lead=246,
         taps=flat(0.6 * np.exp(-1.4j), 0.9 * np.exp(0.3j))),
    Case("lqi_12", 2, 4, "link quality", snr=12.0, cfo=-18e3, lead=255,
         taps=flat(1.0 * np.exp(0.9j), 0.5 * np.exp(2.2j))),
    Case("lqi_16", 3, 5, "link quality", snr=16.0, cfo=9e3, lead=268,
         taps=flat(0.7 * np.exp(-2.9j), 0.8 * np.exp(1.6j))),
    Case("lqi_20", 0, 2, "link quality", snr=20.0, cfo=38e3, lead=219,
         taps=flat(0.9 * np.exp(1.2j), 0.6 * np.exp(-2.0j))),
    Case("lqi_24", 1, 3, "link quality", snr=24.0, cfo=-30e3, lead=242,
         taps=flat(0.5 * np.exp(0.1j), 1.0 * np.exp(-1.1j))),
    Case("lqi_28", 2, 4, "link quality", snr=28.0, cfo=21e3, lead=260,
         taps=flat(0.8 * np.exp(-0.5j), 0.8 * np.exp(2.8j))),
    Case("lqi_32", 3, 5, "link quality", snr=32.0, cfo=-12e3, lead=277,
         taps=flat(0.9 * np.exp(2.0j), 0.7 * np.exp(0.6j))),
    Case("lqi_38", 3, 5, "link quality saturated at 0xFF", snr=38.0, cfo=-3e3, lead=236,
         taps=flat(0.6 * np.exp(-2.4j), 0.9 * np.exp(-0.2j))),
]


def frame_of(case, index):
    rng = np.random.default_rng(1000 + index)
    data = rng.integers(0, 256, case.length).tolist()
    return phy.Frame(case.mcs, data, seed_index=index % 4, hcs_error=case.hcs_error), rng


def aligned_totals():
    """The ch cases share one STF start and one stream length."""
    longest = 0
    for index, case in enumerate(CASES):
        if case.name.startswith("ch"):
            frame, _ = frame_of(case, index)
            longest = max(longest, case.lead + frame.samples + TRAIL)
    for case in CASES:
        if case.name.startswith("ch"):
            case.total = longest


def build(case, index):
    frame, rng = frame_of(case, index)
    taps = case.taps if case.taps is not None else flat(1.0, 1.0)
    bus = phy.channel(frame, case.lead, TRAIL, taps=taps, cfo=case.cfo, snr_db=case.snr,
                      rms=case.rms, rng=rng, total=case.total, psdu_snr_db=case.psdu_snr,
                      impulses=case.impulses)
    return frame, bus


def expect_lines(case, frame, bus, result, errors):
    outcome = 1 if case.hcs_error else 0
    header = [frame.mcs, frame.length, len(bus), case.lead, outcome, errors, frame.symbols]
    decoded = result.data if outcome == 0 else []
    lines = ["%x" % value for value in header] + ["%02x" % byte for byte in frame.data + decoded]
    return lines + ["%02x" % result.link_quality]


def write_samples(directory, case, bus):
    with open(os.path.join(directory, case.name + ".samples.hex"), "w") as handle:
        handle.write("".join("%016x\n" % word for word in phy.bus_words(bus)))


def write_expect(directory, case, frame, bus, result, errors):
    with open(os.path.join(directory, case.name + ".expect.hex"), "w") as handle:
        handle.write("\n".join(expect_lines(case, frame, bus, result, errors)) + "\n")


def read_samples(directory, name):
    with open(os.path.join(directory, name + ".samples.hex")) as handle:
        return phy.words_to_bus([int(line, 16) for line in handle])


def read_case(directory, name):
    with open(os.path.join(directory, name + ".expect.hex")) as handle:
        expect = [int(line, 16) for line in handle]
    return read_samples(directory, name), expect


def check(directory, case, frame, config):
    """Decode the written samples and hold the result to the case's outcome and error range."""
    bus = read_samples(directory, case.name)
    result = receiver.receive(bus, config)
    errors = receiver.bit_errors(result, phy.byte_bits(frame.data))
    if case.hcs_error:
        ok = result.outcome == 1
    else:
        ok = result.outcome == 0 and result.length == frame.length
        ok = ok and case.errors[0] <= errors <= case.errors[1]
    return result, errors, ok and result.link_quality is not None


def readme_row(case, frame, errors, quality):
    snr = "clean" if case.snr is None else "%g" % case.snr
    psdu = "." if case.psdu_snr is None else "%g" % case.psdu_snr
    shown = "header" if errors is None else "%d" % errors
    return (case.name, case.mcs, case.length, frame.pad_bits, snr, psdu, "%+g" % (case.cfo / 1e3),
            case.lead, "%d" % case.rms, case.channel_name, shown, "." if quality is None else "%02X" % quality, case.purpose)


def readme(rows):
    lines = [
        "Test cases",
        "==========",
        "",
        "Every case is one channel's two-branch sample stream at the channelizer bus, with its",
        "expected result. The files are generated by ``model/make_cases.py`` (``make cases``) from",
        "fixed seeds, and are not edited by hand. The expected bytes are those that the reference",
        "model decodes from the written samples. The model is bit-exact with the RTL, so the",
        "testbench requires exactly these bytes, wrong bits included.",
        "",
        "Files",
        "-----",
        "",
        "``NAME.samples.hex`` has one line a sample instant, the 64-bit afe_data word",
        "{b1_q, b1_i, b0_q, b0_i}. The stream holds at least 200 samples of noise before the frame",
        "and at least 400 after it. Samples of different channels are independent streams, and",
        "the testbench interleaves them on the bus.",
        "",
        "``NAME.expect.hex`` has one hex number a line:",
        "",
        "========  ======================================================================",
        "line      content",
        "========  ======================================================================",
        "0         MCS of the frame",
        "1         PSDU length L in bytes",
        "2         number of lines of the samples file",
        "3         line of the first STF sample",
        "4         expected outcome, 0 frame decoded, 1 header error (nothing reaches the MAC)",
        "5         PSDU bits in which the model's decoding differs from the bytes sent",
        "6         number of PSDU symbols",
        "7 on      the L PSDU bytes that were sent, one a line",
        "7 + L on  for outcome 0, the L PSDU bytes that the model decodes, one a line",
        "last      the model's LQI of the frame, two hex digits",
        "========  ======================================================================",
        "",
        "The LQI line is written for every case. For outcome 0 the block's LINK_QUALITY register of",
        "the frame's channel must hold it after the frame. For outcome 1 the frame does not end",
        "normally, so the register must keep the value it had before the frame.",
        "",
        "Cases",
        "-----",
        "",
        "SNR is per branch over the full sample rate, and RMS is the per-component RMS of the",
        "noiseless frame over both branches. CFO applies to both branches. Delay is the line of",
        "the first STF sample. PSDU SNR adds a second noise source over the PSDU symbols only, so",
        "that acquisition, the channel estimate and the PHR see the first SNR and the payload is",
        "decoded near its threshold. Errors counts the model's wrong PSDU bits, and LQI is the last",
        "line of the expect file. The lqi cases cover the LQI's range from the MCS0 threshold to",
        "saturation with short frames. At a given SNR the LQI of one frame scatters by about",
        "10 steps (1.3 dB, one standard deviation), so neighbouring levels can come close.",
        "sat_mcs0 reads 0x{sat}, not 0xFF, because its first PHR symbol clips at the bus and the",
        "estimate update carries that error into the next two. fade_mcs1 reads 0x{fade}, because the",
        "difference of neighbouring pilots also holds the channel's change over 14 tones.",
        "",
    ]
    header = ("name", "MCS", "L", "pad bits", "SNR (dB)", "PSDU SNR", "CFO (kHz)", "delay", "RMS",
              "channel", "errors", "LQI", "purpose")
    table = [header] + rows
    widths = [max(len(str(row[k])) for row in table) for k in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines.append(rule)
    lines.append("  ".join(str(header[k]).ljust(widths[k]) for k in range(len(header))).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(row[k]).ljust(widths[k]) for k in range(len(header))).rstrip())
    lines.append(rule)
    lines += [
        "",
        "The ch0 to ch3 streams have the same length and the same STF start, so the testbench can",
        "send them as four aligned channels. A flat channel gives each branch its own complex gain.",
        "mcs3_long carries four impulses, one in each of PSDU symbols 1 to 4. Each is clipped at",
        "the bus to full scale in both parts of both branches, a magnitude of 46,341, and the",
        "derotator turns it past the negative limit of its output.",
        "The fade_mcs1 channel has these taps at one-sample spacing:",
        "",
        "- branch 0: {0}",
        "- branch 1: {1}",
        "",
    ]
    taps0 = ", ".join("%g%+gj" % (t.real, t.imag) for t in np.asarray(FADE_TAPS[0], complex))
    taps1 = ", ".join("%g%+gj" % (t.real, t.imag) for t in np.asarray(FADE_TAPS[1], complex))
    quality = {row[0]: row[11] for row in rows}
    text = "\n".join(lines).replace("{sat}", quality["sat_mcs0"]).replace("{fade}", quality["fade_mcs1"])
    return text.replace("{0}", taps0).replace("{1}", taps1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--specification", action="store_true",
                        help="decode with the specification's literal acquisition and loop rules")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    aligned_totals()
    config = receiver.Config.specification() if arguments.specification else receiver.Config()

    rows = []
    failures = 0
    for index, case in enumerate(CASES):
        frame, bus = build(case, index)
        write_samples(arguments.out, case, bus)
        result, errors, ok = check(arguments.out, case, frame, config)
        # A frame without a PHR has no LQI, and its case fails.
        if result.link_quality is not None:
            write_expect(arguments.out, case, frame, bus, result, errors)
        failures += 0 if ok else 1
        timing = result.ltf_start - (case.lead + phy.STF_LENGTH) if result.detected else None
        cfo = result.coarse_cfo - case.cfo if result.detected else float("nan")
        tracked = float("nan")
        if result.outcome == 0:
            tracked = -result.final_increment * phy.SAMPLE_RATE / phy.PHASE_TURN - case.cfo
        shown = "%d" % errors if result.outcome == 0 else "-"
        status = "errors %s  timing %s  cfo error %.1f Hz, tracked %.1f Hz  LQI %s  %s" % (
            shown, timing, cfo, tracked, result.link_quality, "ok" if ok else "FAIL")
        rows.append(readme_row(case, frame, errors if result.outcome == 0 else None, result.link_quality))
        print("%-11s %5d lines  %s" % (case.name, len(bus), status))

    with open(os.path.join(arguments.out, "README.rst"), "w") as handle:
        handle.write(readme(rows))
    if failures:
        print("%d case(s) failed the model's receiver" % failures)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
