import argparse
import os
import re
import time
from pathlib import Path

import gate_sim
import timed_netlist
from gate_sim import CheckFailed

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
BENCH = ROOT / "tb"

# The specification's shortest core clock pulse, and the resolution of the comparison with the steady
# state, both in ps
PULSE_LIMIT = 4170.0
RESOLUTION = 1.0
WINDOWS = ("func_hi before", "switch down", "func_lo", "switch up", "func_hi after")

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--corner", choices=("slow", "fast"), required=True)
parser.add_argument("--unsynchronized-leg", action="store_true",
                    help="close the clk_hi leg of the rate mux straight from its request in the netlist copy")
parser.add_argument("--down-only", action="store_true", help="stop after the switch to clk_lo")
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()


def pin_net(text, instance, pin):
    block = re.search(r"\s" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
    if not block:
        raise CheckFailed(f"instance {instance.strip()} not found")
    net = re.search(r"\." + pin + r"\(([^)]*)\)", block.group(1))
    if not net:
        raise CheckFailed(f"instance {instance.strip()} has no pin {pin}")
    return block, net


# The clk_hi leg closes as soon as the request rises, while clk_hi is high, and so cuts its pulse
# short. The inverter has no delay of its own.
def unsynchronize_leg(netlist):
    text = netlist.read_text()
    request_block, request = pin_net(text, "\\u_rate_mux/leg0_request ", "X")
    gate_block, enable = pin_net(text, "\\u_rate_mux/leg0_gate ", "B")
    start = gate_block.start(1) + enable.start(1)
    end = gate_block.start(1) + enable.end(1)
    text = text[:start] + "selftest_enable0" + text[end:]
    ports = re.search(r"(?m)^module geode_rxbb \(.*?\);\n", text, re.S)
    module_end = text.rindex("endmodule")
    text = (text[:ports.end()] + " wire selftest_enable0;\n" + text[ports.end():module_end]
            + f" sg13g2_inv_1 selftest_inverter (.A({request.group(1)}), .Y(selftest_enable0));\n"
            + text[module_end:])
    netlist.write_text(text)
    print(f"u_rate_mux/leg0_gate enabled by the inverse of {request.group(1).strip()} instead of {enable.group(1).strip()}")


def timed(step, function):
    start = time.monotonic()
    result = function()
    print(f"wall {step} {time.monotonic() - start:.0f} s")
    return result


def judge_pulses(log):
    meters = {}
    for line in log.splitlines():
        if not line.startswith("meter "):
            continue
        match = re.fullmatch(r"meter (.+) window (\d) phases (\d+) high ([\d.]+) to ([\d.]+) ps "
                             r"low ([\d.]+) to ([\d.]+) ps unknown (\d+)", line)
        if not match:
            raise CheckFailed(f"unparsed meter line: {line}")
        name, window = match[1], int(match[2])
        meters.setdefault(name, {})[window] = (int(match[3]), float(match[4]), float(match[5]),
                                               float(match[6]), float(match[7]), int(match[8]))
    if not meters:
        raise CheckFailed("no pulse figures in the simulation log")

    failed = []
    last = 1 if arguments.down_only else 4
    for name, windows in meters.items():
        if sorted(windows) != list(range(5)):
            raise CheckFailed(f"{name}: pulse figures for windows {sorted(windows)}")
        gated = " gated " in name
        unknown = windows[0][5]
        steady = [windows[w] for w in (0, 4) if windows[w][0] > 0]
        needed = [w for w in range(last + 1) if not gated]
        empty = [WINDOWS[w] for w in needed if windows[w][0] == 0]
        if not steady:
            failed.append(name)
            print(f"FAIL {name}: no pulses in func_hi outside the switches")
            continue
        steady_high = min(window[1] for window in steady)
        steady_low = min(window[3] for window in steady)
        active = [windows[w] for w in range(last + 1) if windows[w][0] > 0]
        shortest_high = min(window[1] for window in active)
        shortest_low = min(window[3] for window in active)
        lo = windows[2]
        problems = []
        if unknown:
            problems.append(f"{unknown} unknown values")
        if empty:
            problems.append(f"no pulses in {', '.join(empty)}")
        if shortest_high < steady_high - RESOLUTION:
            problems.append(f"high phase {shortest_high:.1f} ps against {steady_high:.1f} ps in steady state")
        if shortest_low < steady_low - RESOLUTION:
            problems.append(f"low phase {shortest_low:.1f} ps against {steady_low:.1f} ps in steady state")
        shortest = min(shortest_high, shortest_low)
        against = "above" if shortest >= PULSE_LIMIT else "below"
        verdict = "FAIL" if problems else "PASS"
        if problems:
            failed.append(name)
        print(f"{verdict} {name}: shortest high {shortest_high:.1f} ps, low {shortest_low:.1f} ps; "
              f"steady func_hi high {steady_high:.1f} ps, low {steady_low:.1f} ps; "
              f"func_lo high {lo[1]:.1f} ps, low {lo[3]:.1f} ps; "
              f"{against} the {PULSE_LIMIT:.0f} ps limit; {sum(w[0] for w in windows.values())} phases"
              + (f"; {'; '.join(problems)}" if problems else ""))
    return failed, len(meters)


def check():
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    gate_sim.require_file(arguments.odb)

    # Netlist, probes and delays from the database
    netlist = work / "netlist.v"
    probes = work / "probe.svh"
    sdf = work / f"{arguments.corner}.sdf"
    environment = dict(os.environ, GATE_ODB=arguments.odb, GATE_NETLIST=str(netlist), GATE_PROBES=str(probes),
                       GATE_CORNER=arguments.corner, GATE_SPEF=str(work / f"{arguments.corner}.spef"),
                       GATE_SDF=str(sdf))
    openroad = ["openroad", "-threads", "1", "-exit", "-no_splash", "-no_init"]
    timed("netlist", lambda: gate_sim.run(openroad + [str(HERE / "write_netlist.tcl")], work / "write_netlist.log",
                                          timeout=600, env=environment))
    timed("probes", lambda: gate_sim.run(openroad + [str(HERE / "rate_switch_probes.tcl")],
                                         work / "rate_switch_probes.log", timeout=600, env=environment))
    timed("delays", lambda: gate_sim.run(openroad + [str(HERE / "write_sdf.tcl")], work / "write_sdf.log",
                                         timeout=1200, env=environment))
    probe_count = len(re.findall(r"^geode_pulse_meter ", probes.read_text(), re.M))
    if probe_count < 3:
        raise CheckFailed(f"only {probe_count} probes in {probes}")

    if arguments.unsynchronized_leg:
        unsynchronize_leg(netlist)

    # Delays into the netlist
    models, arcs = timed_netlist.timed_models(work)
    counts, ports = timed("annotation", lambda: timed_netlist.timed_netlist(netlist, sdf, work / "timed_netlist.v",
                                                                            arcs))
    print("delays " + ", ".join(f"{name} {value}" for name, value in counts.items()))
    if counts.get("arcs without a model path") or counts.get("wire delays without a pin"):
        raise CheckFailed("delays of the delay file found no place in the netlist")

    # Simulation
    commands = work / "sources.f"
    commands.write_text("+timescale+1ns/1ps\n")
    sources = [str(BENCH / name) for name in ("geode_tb_pkg.sv", "geode_tb_channelizer.sv", "geode_tb_mac.sv",
                                              "geode_tb_host.sv")]
    sources += [str(HERE / "rate_switch_tb.sv"), str(work / "timed_netlist.v")] + models
    image = work / "geode_rate_switch_tb.vvp"
    timed("compile", lambda: gate_sim.run(["iverilog", "-g2012", "-gspecify", "-c", str(commands), f"-I{work}",
                                           "-s", "geode_rate_switch_tb", "-o", str(image)] + sources,
                                          work / "compile.log", timeout=900, env=None))
    plusargs = ["+down_only"] if arguments.down_only else []
    start = time.monotonic()
    log = gate_sim.run(["vvp", "-n", str(image)] + plusargs, work / "simulation.log", timeout=arguments.timeout,
                       env=None, cwd=ROOT)
    print(f"wall simulation {time.monotonic() - start:.0f} s")
    if not re.search(r"^done$", log, re.M):
        raise CheckFailed(f"the simulation did not finish, see {work / 'simulation.log'}")

    # Results
    for line in log.splitlines():
        if line.startswith(("four channels", "two channels", "STATUS", "rate_low_active", "samples", "frame",
                            "simulated", "BENCH FAIL")):
            print(line)
    failed, meters = judge_pulses(log)
    if meters != probe_count + 1:
        raise CheckFailed(f"pulse figures for {meters} pins, {probe_count + 1} probed")
    bench_failures = len(re.findall(r"^BENCH FAIL", log, re.M))
    if failed or bench_failures:
        return f"{len(failed)} of {meters} pins with short pulses, {bench_failures} bench failures"
    return None


gate_sim.main(check, f"rate switch at the {arguments.corner} corner of {arguments.odb}")
