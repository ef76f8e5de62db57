import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

import activity

# Every run of a model starts from the same random state, so that a run without the trace and a
# run with it go through exactly the same cycles.
SEED_PLUSARGS = ["+verilator+seed+1", "+verilator+rand+reset+2"]


class RunError(Exception):
    pass


def simulate(model, plusargs, log, timeout):
    command = [str(model)] + SEED_PLUSARGS + plusargs
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise RunError(f"missing model {model}")
    except subprocess.TimeoutExpired:
        raise RunError(f"the run ran past {timeout} s, see {log}")
    text = Path(log).read_text(errors="replace")
    if result.returncode != 0:
        raise RunError(f"the model exited with {result.returncode}, see {log}")
    end = re.search(r"^POWER end ([0-9.]+) ns$", text, re.M)
    if not end:
        raise RunError(f"the run did not end through its final block, see {log}")
    print(f"{Path(log).name}: {float(end.group(1)):.3f} ns simulated in {time.monotonic() - start:.0f} s")
    return text, float(end.group(1))


def bench_verdict(text, log):
    for line in text.splitlines():
        if line.startswith("BENCH FAIL"):
            print(line)
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        raise RunError(f"the bench did not pass, see {log}")


def figure(text, name, log):
    values = re.findall(rf"^FIGURE {re.escape(name)} ([0-9.]+)$", text, re.M)
    if len(values) != 1:
        raise RunError(f"{len(values)} lines 'FIGURE {name}' in {log}, expected one")
    return float(values[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--plusargs", default="")
    parser.add_argument("--window", default="", help="FROM_NS:TO_NS, or two FIGURE names as FROM_NAME,TO_NAME")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    plusargs = arguments.plusargs.split()
    trace = work / "trace.saif"
    for stale in (trace, work / "start.saif", work / "activity.tsv"):
        stale.unlink(missing_ok=True)
    try:
        # WINDOW
        # A window is checked against a whole run without the trace first, since the traced run ends
        # at the window's close.
        if arguments.window:
            log = work / "bench.log"
            text, end_ns = simulate(arguments.model, plusargs, log, arguments.timeout)
            bench_verdict(text, log)
            if re.fullmatch(r"[0-9.]+:[0-9.]+", arguments.window):
                from_ns, to_ns = (float(value) for value in arguments.window.split(":"))
            elif re.fullmatch(r"\w+,\w+", arguments.window):
                from_name, to_name = arguments.window.split(",")
                from_ns, to_ns = figure(text, from_name, log), figure(text, to_name, log)
            else:
                raise RunError(f"unparsed window '{arguments.window}'")
            if not 0.0 <= from_ns < to_ns <= end_ns:
                raise RunError(f"window {from_ns:.3f} to {to_ns:.3f} ns lies outside the run of {end_ns:.3f} ns")
            window_args = [f"+power_from_ns={from_ns}", f"+power_to_ns={to_ns}"]
        else:
            from_ns = 0.0
            to_ns = None
            window_args = []

        # TRACED RUNS
        log = work / "trace.log"
        text, end_ns = simulate(arguments.model, plusargs + [f"+power_saif={trace}"] + window_args, log,
                                arguments.timeout)
        if arguments.window:
            if not re.search(r"^POWER trace to ", text, re.M):
                raise RunError(f"the traced run ended before the window closed, see {log}")
        else:
            bench_verdict(text, log)
        if not re.search(r"^POWER trace from ", text, re.M):
            raise RunError(f"the trace never started, see {log}")

        # The start trace covers one time step from the window's opening, and holds the toggles that
        # the simulator counts as a trace opens.
        start = work / "start.saif"
        log = work / "start.log"
        start_args = [f"+power_saif={start}", f"+power_from_ns={from_ns}",
                      f"+power_to_ns={from_ns + activity.START_NS}"]
        text, _ = simulate(arguments.model, plusargs + start_args, log, arguments.timeout)
        if not re.search(r"^POWER trace to ", text, re.M):
            raise RunError(f"the start trace did not close, see {log}")

        # ACTIVITY
        from_ns, to_ns = activity.convert(trace, start, arguments.pins, "geode_power_top/bench/dut", from_ns,
                                          to_ns if to_ns is not None else end_ns, work / "activity.tsv")
        (work / "window.txt").write_text(f"from_ns {from_ns:.3f} to_ns {to_ns:.3f}\n")
    except (RunError, activity.ActivityError) as error:
        print(f"FAIL activity run: {error}")
        sys.exit(1)
    print(f"PASS activity run over {from_ns:.3f} to {to_ns:.3f} ns")


if __name__ == "__main__":
    main()
