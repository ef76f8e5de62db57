import argparse
import csv
import re
import sys
from pathlib import Path

# The start trace covers one time step of the simulator's 1 ps precision.
START_NS = 0.001

TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


class ActivityError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name).strip()


def read_saif(path, scope):
    # The trace holds one scope with nets, the netlist's top level. A name in it is the net's own
    # name, so the '/' inside escaped netlist names never acts as a divider here.
    path = Path(path)
    if not path.is_file():
        raise ActivityError(f"missing trace {path}")
    text = path.read_text()
    timescale = re.search(r"\(TIMESCALE\s+([0-9.]+)\s*([a-z]+)\s*\)", text)
    duration = re.search(r"\(DURATION\s+([0-9.]+)\s*\)", text)
    if not timescale or not duration or timescale.group(2) not in TIME_UNITS:
        raise ActivityError(f"{path} has no TIMESCALE or DURATION")
    unit = float(timescale.group(1)) * TIME_UNITS[timescale.group(2)]

    nets = {}
    path_stack = []
    in_net = False
    depth_at_net = None
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if stripped.startswith("(INSTANCE "):
            path_stack.append(stripped[len("(INSTANCE "):].strip())
        elif stripped == "(NET":
            in_net = True
            depth_at_net = len(path_stack)
        elif stripped == ")":
            if in_net and depth_at_net == len(path_stack):
                in_net = False
            elif path_stack:
                path_stack.pop()
        elif in_net:
            match = re.fullmatch(r"\((.+?) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)\)",
                                 stripped)
            if not match:
                raise ActivityError(f"{path}:{number}: unparsed net line '{stripped}'")
            if "/".join(path_stack) != scope:
                continue
            name = unescape(match.group(1))
            if name in nets:
                raise ActivityError(f"{path}:{number}: net {name} appears twice")
            nets[name] = (int(match.group(2)), int(match.group(3)), int(match.group(5)))
        elif stripped.startswith(("(SAIFILE", "(SAIFVERSION", "(DIRECTION", "(PROGRAM_NAME", "(DIVIDER",
                                  "(TIMESCALE", "(DURATION", "//")) or stripped == "":
            continue
        else:
            raise ActivityError(f"{path}:{number}: unparsed line '{stripped}'")
    if not nets:
        raise ActivityError(f"{path} has no net in scope {scope}")
    return nets, int(duration.group(1)), unit


def convert(saif, start_saif, pins, scope, from_ns, to_ns, output):
    nets, duration, unit = read_saif(saif, scope)
    end_ns = duration * unit * 1e9
    if to_ns is None:
        to_ns = end_ns
    if from_ns < 0 or to_ns <= from_ns:
        raise ActivityError(f"window {from_ns} to {to_ns} ns is empty")
    if abs(to_ns - end_ns) > 1e-3:
        raise ActivityError(f"window ends at {to_ns} ns, the trace at {end_ns:.3f} ns")
    window = round((to_ns - from_ns) * 1e-9 / unit)
    seconds = window * unit

    # The simulator counts a toggle at the opening of a trace for every bit that is high then. A
    # second trace of one time step from the same opening holds exactly those toggles, and they are
    # taken off.
    start, start_duration, start_unit = read_saif(start_saif, scope)
    if start_unit != unit or abs(start_duration * unit * 1e9 - from_ns - START_NS) > 1e-6:
        raise ActivityError(f"the start trace {start_saif} does not cover {START_NS} ns from {from_ns} ns")

    rows = []
    missing = []
    with open(pins) as source:
        reader = csv.DictReader(source, delimiter="\t")
        for row in reader:
            key = row["net"]
            if key not in nets or key not in start:
                missing.append(f"{row['instance']}/{row['pin']}" if row["instance"] else row["pin"])
                continue
            zero, high, toggles = nets[key]
            if zero + high != duration:
                raise ActivityError(f"net {key}: T0 and T1 add up to {zero + high}, not the duration {duration}")
            if high > window:
                raise ActivityError(f"net {key}: high for {high} of a window of {window}")
            opening = start[key][2]
            if opening > 1 or opening > toggles:
                raise ActivityError(f"net {key}: {opening} toggles at the opening of the trace")
            rows.append((row["instance"], row["pin"], (toggles - opening) / seconds, high / window))
    if missing:
        for name in missing[:20]:
            print(f"FAIL no trace of the net at {name}")
        raise ActivityError(f"{len(missing)} pins have no net in the trace {saif} or its start")

    with open(output, "w") as target:
        target.write("instance\tpin\ttoggles_per_second\tduty\n")
        for instance, pin, rate, duty in rows:
            target.write(f"{instance}\t{pin}\t{rate:.6g}\t{duty:.6g}\n")
    print(f"activity of {len(rows)} pins over {from_ns:.3f} to {to_ns:.3f} ns from {len(nets)} traced nets")
    return from_ns, to_ns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--start-saif", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--scope", default="geode_power_top/bench/dut")
    parser.add_argument("--from-ns", type=float, default=0.0)
    parser.add_argument("--to-ns", type=float)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        convert(arguments.saif, arguments.start_saif, arguments.pins, arguments.scope, arguments.from_ns,
                arguments.to_ns, arguments.output)
    except ActivityError as error:
        print(f"FAIL activity: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
