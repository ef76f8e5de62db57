import argparse
import os
import re
from pathlib import Path

import gate_sim
from gate_sim import CheckFailed

HERE = Path(__file__).resolve().parent

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                    help="swap two scan-in connections of this chain in the netlist copy")
parser.add_argument("--timeout", type=int, default=600)
arguments = parser.parse_args()


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def swap_scan_inputs(netlist, first, second):
    text = netlist.read_text()
    spans = []
    for name in (first, second):
        instance = re.search(r"\bsg13g2_sdf\w+\s+" + re.escape(verilog_name(name)) + r"\s*\(.*?\);",
                             text, re.S)
        if not instance:
            raise CheckFailed(f"instance {name} not found in {netlist}")
        pin = re.compile(r"\.SCD\(([^)]*)\)").search(text, instance.start(), instance.end())
        if not pin:
            raise CheckFailed(f"instance {name} has no SCD connection")
        spans.append(pin)
    (low, high) = sorted(spans, key=lambda pin: pin.start())
    text = (text[:low.start(1)] + high.group(1) + text[low.end(1):high.start(1)] + low.group(1)
            + text[high.end(1):])
    netlist.write_text(text)
    print(f"swapped the scan inputs of {first} and {second}")


def check():
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    gate_sim.require_file(arguments.odb)

    # Netlist and chains from the database
    netlist = work / "netlist.v"
    chains_file = work / "chains.txt"
    order_file = work / "chain_order.txt"
    environment = dict(os.environ, GATE_ODB=arguments.odb, GATE_NETLIST=str(netlist),
                       GATE_CHAINS=str(chains_file), GATE_CHAIN_ORDER=str(order_file))
    gate_sim.run(["openroad", "-exit", "-no_splash", "-no_init", str(HERE / "write_netlist.tcl")],
                 work / "write_netlist.log", timeout=600, env=environment)
    gate_sim.run(["openroad", "-exit", "-no_splash", "-no_init", str(HERE / "scan_chains.tcl")],
                 work / "scan_chains.log", timeout=600, env=environment)

    database = {}
    for line in chains_file.read_text().splitlines():
        fields = re.fullmatch(r"chain (\d+) flops (\d+) lockups (\d+)", line)
        if not fields:
            raise CheckFailed(f"unparsed line in {chains_file}: {line}")
        database[int(fields[1])] = (int(fields[2]), int(fields[3]))
    if sorted(database) != list(range(8)):
        raise CheckFailed(f"{len(database)} scan chains in the database, 8 expected")

    # Broken copy for the self test
    if arguments.break_chain is not None:
        members = [line.split()[1].replace("\\", "") for line in order_file.read_text().splitlines()
                   if line.split()[0] == str(arguments.break_chain) and "scan_lockup" not in line]
        if len(members) < 1000:
            raise CheckFailed(f"chain {arguments.break_chain} is too short to break")
        swap_scan_inputs(netlist, members[400], members[900])

    # The pattern is longer than the longest chain, so that every bit of every chain reaches scan_out.
    # The same bound limits the search for the marker.
    limit = max(flops for flops, lockups in database.values()) + 64
    sources = [str(HERE / "scan_flush_tb.sv"), str(netlist)] + gate_sim.cell_models(work)
    log = gate_sim.simulate("geode_scan_flush_tb", sources, work, [f"+limit={limit}"], arguments.timeout)

    bench_faults = len(re.findall(r"^FAIL", log, re.M))
    measured = {}
    for fields in re.finditer(r"^chain (\d+) length (\d+) compared (\d+) errors (\d+)$", log, re.M):
        measured[int(fields[1])] = tuple(int(field) for field in fields.groups()[1:])
    if sorted(measured) != sorted(database):
        raise CheckFailed("the simulation reported no result for some scan chains")

    # A lockup latch is open while its launching clock is low, so it adds no shift cycle.
    failed = []
    for chain, (flops, lockups) in sorted(database.items()):
        length, compared, errors = measured[chain]
        verdict = "PASS" if length == flops and compared == limit and errors == 0 else "FAIL"
        if verdict == "FAIL":
            failed.append(str(chain))
        latches = "1 lockup latch" if lockups == 1 else f"{lockups} lockup latches"
        print(f"{verdict} chain {chain} shifts in {length} cycles, database {flops} scan flops and {latches}, "
              f"{errors} of {compared} bits wrong")
    if failed or bench_faults:
        return f"{len(failed)} of {len(database)} chains wrong, {bench_faults} faults reported by the bench"
    return None


gate_sim.main(check, f"scan flush of {arguments.odb}")
