import argparse
import os
import re
from pathlib import Path

import gate_sim
from gate_sim import CheckFailed

HERE = Path(__file__).resolve().parent

# The high phase of clk_hi, in units of 0.1 ps
HIGH_PHASE = 41665

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--unsynchronized-leg", action="store_true",
                    help="gate the clk_lo leg of the rate mux straight from its request in the netlist copy")
parser.add_argument("--timeout", type=int, default=600)
arguments = parser.parse_args()


def pin_net(text, instance, pin):
    block = re.search(r"\s" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
    if not block:
        raise CheckFailed(f"instance {instance.strip()} not found")
    net = re.search(r"\." + pin + r"\(([^)]*)\)", block.group(1))
    if not net:
        raise CheckFailed(f"instance {instance.strip()} has no pin {pin}")
    return block, net


def unsynchronize_leg(netlist):
    text = netlist.read_text()
    request_block, request = pin_net(text, "\\u_rate_mux/leg1_request ", "X")
    gate_block, enable = pin_net(text, "\\u_rate_mux/leg1_gate ", "B")
    start = gate_block.start(1) + enable.start(1)
    end = gate_block.start(1) + enable.end(1)
    netlist.write_text(text[:start] + request.group(1) + text[end:])
    print(f"u_rate_mux/leg1_gate enabled by {request.group(1).strip()} instead of {enable.group(1).strip()}")


def check():
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    gate_sim.require_file(arguments.odb)

    # Netlist and probe flop
    netlist = work / "netlist.v"
    probe_file = work / "probe.txt"
    environment = dict(os.environ, GATE_ODB=arguments.odb, GATE_NETLIST=str(netlist), GATE_PROBE=str(probe_file))
    gate_sim.run(["openroad", "-exit", "-no_splash", "-no_init", str(HERE / "write_netlist.tcl")],
                 work / "write_netlist.log", timeout=600, env=environment)
    gate_sim.run(["openroad", "-exit", "-no_splash", "-no_init", str(HERE / "core_clock_probe.tcl")],
                 work / "core_clock_probe.log", timeout=600, env=environment)
    probe = probe_file.read_text().strip()
    if not probe:
        raise CheckFailed(f"no probe flop in {probe_file}")
    (work / "probe.svh").write_text(f"`define CORE_CLOCK_PROBE dut.\\{probe} .CLK\n")

    if arguments.unsynchronized_leg:
        unsynchronize_leg(netlist)

    # Switch to clk_lo and back
    sources = [str(HERE / "rate_switch_tb.sv"), str(netlist)] + gate_sim.cell_models(work)
    log = gate_sim.simulate("geode_rate_switch_tb", sources, work, [], arguments.timeout)

    for line in log.splitlines():
        if line.startswith(("rate_low_active", "register", "STATUS", "EVENT")):
            print(line)
    errors = re.search(r"^register errors (\d+)$", log, re.M)
    if not errors:
        raise CheckFailed("no register result in the simulation log")

    failed = []
    for name, where in (("mac_clk", "mac_clk"), ("flop", f"CLK of {probe}")):
        meter = re.search(rf"^meter {name} high ([\d.]+) ps low ([\d.]+) ps pulses (\d+) unknown (\d+)$", log, re.M)
        if not meter:
            raise CheckFailed(f"no pulse figures for {name} in the simulation log")
        high, low = (round(float(value) * 10) for value in meter.group(1, 2))
        pulses, unknowns = int(meter[3]), int(meter[4])
        verdict = "PASS" if min(high, low) >= HIGH_PHASE and pulses > 0 and unknowns == 0 else "FAIL"
        if verdict == "FAIL":
            failed.append(name)
        print(f"{verdict} {where}: shortest high {high / 10:.1f} ps, shortest low {low / 10:.1f} ps, "
              f"limit {HIGH_PHASE / 10:.1f} ps, {pulses} pulses, {unknowns} unknown")
    if failed or int(errors[1]):
        return f"{' and '.join(failed) or 'no clock'} short, {errors[1]} register errors"
    return None


gate_sim.main(check, f"rate switch of {arguments.odb}")
