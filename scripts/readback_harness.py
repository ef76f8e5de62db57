import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--module", default="geode_rxbb")
parser.add_argument("--harness", required=True)
args = parser.parse_args()

# PORTS OF THE DELIVERED NETLIST
# Only the module's port declarations are read, up to its first wire or instance.
declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
ports = []
inside = False
with open(args.netlist) as netlist:
    for line in netlist:
        if line.startswith(f"module {args.module} "):
            inside = True
            continue
        if not inside:
            continue
        match = declaration.match(line)
        if match:
            direction, high, low, name = match.groups()
            ports.append((direction, high, low, name))
        elif re.match(r"^\s*(wire|assign|endmodule|sg13g2_|RM_IHPSG13_)", line):
            break

if not inside:
    sys.exit(f"module {args.module} not found in {args.netlist}")
if not ports:
    sys.exit(f"no port declarations read from module {args.module}")

# HARNESS
# Every pin of the block goes to a harness port of the same name, so that the block's own SDC applies
# at the harness ports unchanged.
with open(args.harness, "w") as harness:
    harness.write(f"module {args.module}_harness (\n")
    harness.write(",\n".join(f"  {name}" for _, _, _, name in ports))
    harness.write(");\n")
    for direction, high, low, name in ports:
        width = f"[{high}:{low}] " if high is not None else ""
        harness.write(f"  {direction} {width}{name};\n")
    harness.write(f"  {args.module} block (\n")
    harness.write(",\n".join(f"    .{name}({name})" for _, _, _, name in ports))
    harness.write(");\nendmodule\n")

bits = sum(abs(int(high) - int(low)) + 1 if high is not None else 1 for _, high, low, _ in ports)
print(f"harness {args.harness}: {len(ports)} ports, {bits} bits")
