import argparse
import os
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases  # noqa: E402
import phy  # noqa: E402
import receiver  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
PLACED_LINE = 64


# TRACE
class Trace:
    def __init__(self):
        self.jobs = []
        self.tones = []
        self.soft = []
        self.phi = []
        self.estimates = []
        self.released = []
        self.frames = []
        self.noise = []
        self.level = []
        self.link_quality = []
        self.register = []
        self.errors = []
        self.ended = False


def signed16(value):
    return value - 65536 if value >= 32768 else value


def word_parts(word, count):
    return [signed16((word >> (16 * k)) & 0xFFFF) for k in range(count)]


def read_trace(path):
    trace = Trace()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "job":
                trace.jobs.append([int(v) for v in fields[1:5]])
            elif kind == "tone":
                trace.tones.append([int(fields[1])] + word_parts(int(fields[2], 16), 2)
                                   + word_parts(int(fields[3], 16), 2))
            elif kind == "soft":
                trace.soft.append((int(fields[1]), int(fields[2])))
            elif kind == "phi":
                trace.phi.append(int(fields[1]))
            elif kind == "estimate":
                trace.estimates.append([int(fields[1])] + word_parts(int(fields[2], 16), 4))
            elif kind == "released":
                trace.released.append(int(fields[1]))
            elif kind == "frame":
                trace.frames.append((int(fields[1]), [int(v, 16) for v in fields[3:]]))
            elif kind == "noise":
                trace.noise.append(int(fields[1]))
            elif kind == "level":
                trace.level.append(int(fields[1]))
            elif kind == "link_quality":
                trace.link_quality.append((int(fields[1]), int(fields[2])))
            elif kind == "register":
                trace.register.append(int(fields[1], 16))
            elif kind == "end":
                trace.ended = True
            else:
                trace.errors.append(line.strip())
    return trace


# MODEL
class Expected:
    pass


def expected_values(name, config):
    """The model's view of one case, in the order in which the RTL trace lists it."""
    bus, _ = make_cases.read_case(CASES, name)
    result = receiver.receive(bus, config, keep=True)
    expected = Expected()
    expected.jobs, expected.tones, expected.soft, expected.phi = [], [], [], []
    expected.estimates, expected.released = [], []
    expected.noise, expected.level = [], []
    channel = 0
    for job in result.jobs:
        symbol = getattr(job, "symbol", None)
        if symbol is None:
            kind, number = 0, 0
        else:
            kind, number = (1, symbol) if symbol < phy.PHR_SYMBOLS else (2, symbol)
        expected.jobs.append([channel, kind, number, (job.window + PLACED_LINE) % phy.PHASE_TURN])
        bins = job.bins

        def tone(index):
            k = int(phy.ACTIVE_BINS[index])
            return [k, int(bins[0, 0, k]), int(bins[0, 1, k]), int(bins[1, 0, k]), int(bins[1, 1, k])]

        if symbol is not None:
            order = list(phy.PILOT_ACTIVE)
            order += [phy.DATA_ACTIVE[d] for d in receiver.despread_order(job.mcs)]
            expected.tones += [tone(a) for a in order]
            expected.soft += [(int(i), int(q)) for i, q in job.combined.soft]
            expected.phi.append(job.phi % phy.PHASE_TURN)
            expected.released += [int(b) for b in job.released]
            expected.noise.append(job.noise)
            expected.level.append(job.quality)
        expected.tones += [tone(a) for a in range(104)]
        for a in range(104):
            h = job.estimate[:, :, a]
            expected.estimates.append([128 * channel + a, int(h[0, 0]), int(h[0, 1]), int(h[1, 0]),
                                       int(h[1, 1])])
    expected.frames = [(1, list(result.data))] if result.outcome == 0 else []

    # Only a frame that ends normally updates LINK_QUALITY, which rst_n has cleared before the case.
    ended = result.outcome == 0
    expected.link_quality = [(channel, result.link_quality)] if ended else []
    expected.register = [result.link_quality if ended else 0]
    return expected


# COMPARISON
SECTIONS = ("jobs", "tones", "soft", "phi", "estimates", "released", "frames", "noise", "level",
            "link_quality", "register")


def compare(trace, expected):
    """Differences between the RTL trace and the model, one line each, at most three a section."""
    problems = ["trace line not understood: " + line for line in trace.errors]
    if not trace.ended:
        problems.append("the trace has no end line")
    counts = {}
    for section in SECTIONS:
        got = getattr(trace, section)
        want = getattr(expected, section)
        counts[section] = len(want)
        if len(got) != len(want):
            problems.append("%s: %d in the RTL trace, %d in the model" % (section, len(got), len(want)))
        shown = 0
        for index, (a, b) in enumerate(zip(got, want)):
            if a != b:
                if shown < 3:
                    problems.append("%s %d: RTL %s, model %s" % (section, index, a, b))
                shown += 1
        if shown > 3:
            problems.append("%s: %d more differences" % (section, shown - 3))
    return problems, counts


def case_name(path):
    return os.path.basename(path).split(".")[0]


# SELF TEST
# Each fault must be reported. The model faults break the estimate update, once by one more
# bit of shift and once by taking the previous symbol's references, and the LQI, once by one
# more step of OFFSET and once by one more bit of DROP.
def shifted_update(estimate, tones, reference, update_shift):
    return ORIGINAL_UPDATE(estimate, tones, reference, update_shift + 1)


def stale_update(estimate, tones, reference, update_shift):
    global STALE_REFERENCE
    used = STALE_REFERENCE if STALE_REFERENCE is not None else reference
    STALE_REFERENCE = reference
    return ORIGINAL_UPDATE(estimate, tones, used, update_shift)


ORIGINAL_UPDATE = receiver.update_estimate
STALE_REFERENCE = None


def trace_faults(trace):
    faults = []
    for section, index, position in (("tones", -1, 2), ("soft", 40, 0), ("phi", 0, None),
                                     ("estimates", -1, 3), ("released", 10, None), ("frames", 0, 1),
                                     ("noise", -1, None), ("level", 1, None), ("link_quality", 0, 1),
                                     ("register", 0, None)):
        values = getattr(trace, section)
        if not values:
            continue
        broken = Trace()
        broken.__dict__.update({key: list(value) if isinstance(value, list) else value
                                for key, value in trace.__dict__.items()})
        item = values[index]
        if section == "frames":
            item = (item[0], [item[1][0] ^ 1] + item[1][1:])
        elif position is None:
            item = item ^ 1
        else:
            item = list(item)
            item[position] += 1
            item = tuple(item) if section in ("soft", "link_quality") else item
        getattr(broken, section)[index] = item
        faults.append(("%s changed in the trace" % section, broken))
    return faults


def self_test(paths, config):
    global STALE_REFERENCE
    missed = 0
    for path in paths:
        trace = read_trace(path)
        name = case_name(path)
        expected = expected_values(name, config)
        for what, broken in trace_faults(trace):
            problems, _ = compare(broken, expected)
            if not problems:
                print("%s: not found: %s" % (name, what))
                missed += 1
    model_faults = (
        ("update shift one too large", "update_estimate", shifted_update, ("estimates",)),
        ("update from the previous symbol's references", "update_estimate", stale_update, ("estimates",)),
        ("LQI offset one step too large", "LQI_OFFSET", receiver.LQI_OFFSET + 1, ("link_quality", "register")),
        ("LQI drop one bit too large", "LQI_DROP", receiver.LQI_DROP + 1, ("noise",)),
    )
    for what, name, value, sections in model_faults:
        found = 0
        original = getattr(receiver, name)
        setattr(receiver, name, value)
        for path in paths:
            STALE_REFERENCE = None
            problems, _ = compare(read_trace(path), expected_values(case_name(path), config))
            if any(p.startswith(sections) for p in problems):
                found += 1
        setattr(receiver, name, original)
        print("model fault '%s': %s differ in %d of %d cases" % (what, " and ".join(sections), found, len(paths)))
        if found == 0:
            missed += 1
    return missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("traces", nargs="+")
    parser.add_argument("--update-shift", type=int, default=3)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    config = receiver.Config(update_shift=arguments.update_shift)

    if arguments.self_test:
        missed = self_test(arguments.traces, config)
        print("SELF TEST %s" % ("FAIL, %d faults not found" % missed if missed else "PASS"))
        return 1 if missed else 0

    failed = 0
    totals = dict.fromkeys(SECTIONS, 0)
    for path in arguments.traces:
        name = case_name(path)
        problems, counts = compare(read_trace(path), expected_values(name, config))
        for section in SECTIONS:
            totals[section] += counts[section]
        if problems:
            failed += 1
            print("%s: %d differences" % (name, len(problems)))
            for problem in problems:
                print("  " + problem)
        else:
            print("%s: equal (%s)" % (name, ", ".join("%d %s" % (counts[s], s) for s in SECTIONS)))
    print("compared %s over %d cases" % (", ".join("%d %s" % (totals[s], s) for s in SECTIONS),
                                        len(arguments.traces)))
    print("DATAPATH %s" % ("FAIL, %d cases differ" % failed if failed else "EQUAL"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
