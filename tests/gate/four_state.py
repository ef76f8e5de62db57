import argparse
import re
from pathlib import Path

import gate_sim
from gate_sim import CheckFailed

HERE = Path(__file__).resolve().parent

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--tie-core-reset", action="store_true",
                    help="tie the core reset synchronizer's reset pins high in a copy of the netlist")
parser.add_argument("--cycles", type=int, default=4000)
parser.add_argument("--timeout", type=int, default=300)
arguments = parser.parse_args()


def tie_core_reset(source, copy):
    tied = 0

    def tie(instance):
        nonlocal tied
        text, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", instance.group(0))
        tied += count
        return text

    text = re.sub(r"\\u_core_reset/stage[01]\S*\s+\(.*?\);", tie, Path(source).read_text(), flags=re.S)
    if tied != 2:
        raise CheckFailed(f"{tied} reset pins of u_core_reset found, 2 expected")
    Path(copy).write_text(text)
    print("tied the reset pins of u_core_reset/stage0 and stage1 high")


def check():
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    gate_sim.require_file(arguments.netlist)

    netlist = arguments.netlist
    if arguments.tie_core_reset:
        netlist = work / "netlist_tied.v"
        tie_core_reset(arguments.netlist, netlist)

    sources = [str(HERE / "four_state_tb.sv"), str(netlist)] + gate_sim.cell_models(work)
    log = gate_sim.simulate("geode_four_state_tb", sources, work, [f"+cycles={arguments.cycles}"],
                            arguments.timeout)

    for line in log.splitlines():
        if line.startswith(("unknown", "register")):
            print(line)
    summary = re.search(r"^samples (\d+) unknown (\d+) register errors (\d+)$", log, re.M)
    if not summary:
        raise CheckFailed("no summary line in the simulation log")
    samples, unknowns, register_errors = (int(field) for field in summary.groups())
    if samples < 2 * arguments.cycles:
        raise CheckFailed(f"{samples} samples, {2 * arguments.cycles} expected")
    print(f"{samples} samples of 7 control outputs over {arguments.cycles} clk_hi cycles after reset, "
          f"{unknowns} unknown, {register_errors} register errors")
    if unknowns or register_errors:
        return f"{unknowns} unknown samples and {register_errors} register errors"
    return None


gate_sim.main(check, f"four-state run of {arguments.netlist}")
