import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import LOCKUP_MASTER, SCAN_CHAINS, clock_root, next_element, plain_name, through_buffers

# Synthesis appends the cell kind to the RTL name of a flop, such as $_DFFE_PP_, and the table gives
# the RTL name without its escapes.
def rtl_name(inst):
    return plain_name(inst).split("$_")[0].replace("\\", "")


def follow(block, chain):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = block.findBTerm(f"scan_out[{chain}]")
    if scan_in is None or scan_out is None or scan_in.getNet() is None or scan_out.getNet() is None:
        raise RuntimeError(f"chain {chain} has no scan ports")
    net, end = scan_in.getNet(), scan_out.getNet()
    flops, lockups, roots = [], 0, []
    while True:
        reach = through_buffers(net)
        element = next_element(reach)
        if element is None:
            if not flops or end not in reach:
                raise RuntimeError(f"chain {chain} ends at net {net.getName()} before scan_out")
            break
        if element.getMaster().getName() == LOCKUP_MASTER:
            lockups += 1
        else:
            flops.append(element)
            root = clock_root(element)
            if roots and roots[-1][0] == root:
                roots[-1][1] += 1
            else:
                roots.append([root, 1])
        net = element.findITerm("Q").getNet()
        if len(flops) > 100000:
            raise RuntimeError(f"chain {chain} does not end")
    return flops, lockups, roots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()

    lines = ["chain length lockups first last roots"]
    for chain in range(SCAN_CHAINS):
        flops, lockups, roots = follow(block, chain)
        root_text = ",".join(f"{root}:{count}" for root, count in roots)
        lines.append(f"{chain} {len(flops)} {lockups} {rtl_name(flops[0])} {rtl_name(flops[-1])} {root_text}")

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
