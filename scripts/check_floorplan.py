import argparse
import os
import re
import sys

import odb

# TARGETS
UTILIZATION = 0.52
ASPECT_RATIO = 1.3
BAND_CHANNEL = 80.0
EDGE_PASSAGE = 40.0
WEST_PASSAGE = 250.0
SCAN_CHAINS = 8
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal2"
ORIENTATIONS = {
    "ring0": "R0", "ring1": "R0", "ring2": "MX", "ring3": "MX",
    "chest_ram": "R0", "surv_ram": "R0", "pm_ram": "MX",
    "deint_ram": "R0", "fft_bank0": "R0", "fft_bank1": "MX",
}
FLOW_SETTINGS = {
    "DIE_AREA": "0 0 2381.28 1848.42",
    "CORE_AREA": "32.16 34.02 2349.12 1814.40",
    "GEODE_SCAN_CHAINS": "8",
    "MIN_ROUTING_LAYER": "Metal2",
    "MAX_ROUTING_LAYER": "Metal5",
}
WIDE_MACRO = 600.0
# The closing repair may size a scan flop up, so both drive strengths count.
SCAN_MASTERS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2")
LOCKUP_MASTER = "sg13g2_dllrq_1"
PLAIN_FLOP = re.compile(r"^sg13g2_dfrbpq?_[12]$")
REPEATERS = ("sg13g2_buf_", "sg13g2_dlygate")
TOLERANCE = 0.01

results = []


def judge(name, passed, detail):
    results.append((name, passed, detail))


def plain_name(inst):
    return inst.getName().replace("\\/", "/")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def read_block(path):
    if not os.path.isfile(path):
        sys.exit(f"FLOORPLAN CHECK FAIL: cannot read {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def config_values(path):
    values = {}
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


# FLOW SETTINGS
def check_settings(config):
    for name, wanted in FLOW_SETTINGS.items():
        found = config.get(name)
        judge(f"setting {name}", found == wanted, f"{found} (target {wanted})")


# OUTLINE AND UTILIZATION
def cell_area(block, skip_buffers):
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        # Fill cells take every free site after routing, so they are left out of the cell area.
        if master.getType() == "CORE_SPACER":
            continue
        if master.isBlock():
            macros += area
        elif not (skip_buffers and master.getName().startswith("sg13g2_buf_")):
            cells += area
    return cells, macros


def check_outline(block, synth_block, freeze_cells):
    left, bottom, right, top = box_um(block, block.getCoreArea())
    width, height = right - left, top - bottom
    ratio = width / height
    judge("outline", abs(ratio / ASPECT_RATIO - 1) < 0.01,
          f"core {width:.2f} x {height:.2f} um, {ratio:.3f}:1 (target {ASPECT_RATIO}:1)")

    # The starting utilization belongs to the synthesis at RTL freeze, from which the outline was sized.
    # A later release adds logic by ECO on that outline, so its own synthesis is only reported.
    cells, macros = cell_area(synth_block, skip_buffers=True)
    start = (freeze_cells + macros) / (width * height)
    judge("starting utilization", abs(start - UTILIZATION) < 0.01,
          f"{100 * start:.1f}% from {freeze_cells:.0f} um2 of synthesized cells at RTL freeze and {macros:.0f} um2 "
          f"of macros (target {100 * UTILIZATION:.0f}%)")
    current = (cells + macros) / (width * height)
    print(f"INFO current synthesis: {100 * current:.1f}% from {cells:.0f} um2 of synthesized cells on the "
          f"frozen outline")

    cells, macros = cell_area(block, skip_buffers=False)
    placed = (cells + macros) / (width * height)
    judge("placed utilization", placed >= start - TOLERANCE,
          f"{100 * placed:.1f}% with scan flops and port buffers")


# MACROS
def sram_wrapper(inst):
    parts = plain_name(inst).split("/")
    return parts[-2] if len(parts) >= 2 and parts[-1] == "memory" else None


def macro_boxes(block):
    boxes = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            boxes[inst] = box_um(block, inst.getBBox())
    return boxes


def blocked(block, region):
    left, bottom, right, top = region
    for blockage in block.getBlockages():
        if blockage.isSoft():
            continue
        b_left, b_bottom, b_right, b_top = box_um(block, blockage.getBBox())
        if (b_left <= left + TOLERANCE and b_bottom <= bottom + TOLERANCE
                and b_right >= right - TOLERANCE and b_top >= top - TOLERANCE):
            return True
    return False


def gap_legal(block, gap, minimum, region):
    return gap < TOLERANCE or gap >= minimum - TOLERANCE or blocked(block, region)


def check_macros(block, halo):
    boxes = macro_boxes(block)
    core = box_um(block, block.getCoreArea())
    grid = block.getTech().getManufacturingGrid() if block.getTech().hasManufacturingGrid() else 1
    wrappers = {}
    for inst, box in boxes.items():
        wrapper = sram_wrapper(inst)
        name = plain_name(inst)
        if wrapper:
            wrappers[wrapper] = inst
        orient = inst.getOrient()
        wanted = ORIENTATIONS.get(wrapper)
        judge(f"orientation {name}", orient == wanted and orient not in ("R90", "R270", "MXR90", "MYR90"),
              f"{orient} (plan {wanted})")
        judge(f"fixed {name}", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              inst.getPlacementStatus())
        inside = (box[0] >= core[0] - TOLERANCE and box[1] >= core[1] - TOLERANCE
                  and box[2] <= core[2] + TOLERANCE and box[3] <= core[3] + TOLERANCE)
        x, y = inst.getLocation()
        judge(f"legal {name}", inside and x % grid == 0 and y % grid == 0,
              f"at {microns(block, x):.3f} {microns(block, y):.3f} um, inside the core: {inside}")
    judge("macro count", sorted(wrappers) == sorted(ORIENTATIONS),
          f"{len(boxes)} macros, wrappers {sorted(wrappers)}")

    # Edge passages
    for inst, (left, bottom, right, top) in boxes.items():
        name = plain_name(inst)
        edges = [
            ("west", left - core[0], (core[0], bottom, left, top)),
            ("east", core[2] - right, (right, bottom, core[2], top)),
            ("south", bottom - core[1], (left, core[1], right, bottom)),
            ("north", core[3] - top, (left, top, right, core[3])),
        ]
        for side, gap, region in edges:
            judge(f"edge passage {name} {side}", gap_legal(block, gap, EDGE_PASSAGE, region),
                  f"{gap:.2f} um (flush, at least {EDGE_PASSAGE:.0f} um, or blocked)")

    # Channels between macros
    items = list(boxes.items())
    for i, (first, a) in enumerate(items):
        for second, b in items[i + 1:]:
            names = f"{plain_name(first)} {plain_name(second)}"
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            judge(f"overlap {names}", overlap_x <= TOLERANCE or overlap_y <= TOLERANCE,
                  f"{max(overlap_x, 0):.2f} x {max(overlap_y, 0):.2f} um")
            if overlap_y > TOLERANCE:
                low, high = (a, b) if a[0] < b[0] else (b, a)
                gap = high[0] - low[2]
                region = (low[2], max(a[1], b[1]), high[0], min(a[3], b[3]))
                judge(f"band channel {names}", gap_legal(block, gap, BAND_CHANNEL, region),
                      f"{gap:.2f} um (abutting, at least {BAND_CHANNEL:.0f} um, or blocked)")
            if overlap_x > TOLERANCE:
                low, high = (a, b) if a[1] < b[1] else (b, a)
                gap = high[1] - low[3]
                region = (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
                judge(f"channel {names}", gap_legal(block, gap, BAND_CHANNEL, region),
                      f"{gap:.2f} um (abutting, at least {BAND_CHANNEL:.0f} um, or blocked)")

    # Bands: any horizontal line crosses two wide macros, or one wide and two narrow ones, at most.
    levels = sorted({round(v, 3) for box in boxes.values() for v in (box[1], box[3])})
    worst = (0, 0)
    legal = True
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossing = [box for box in boxes.values() if box[1] < middle < box[3]]
        wide = sum(1 for box in crossing if box[2] - box[0] > WIDE_MACRO)
        narrow = len(crossing) - wide
        if not (narrow <= 2 and (wide <= 1 or (wide == 2 and narrow == 0))):
            legal = False
        worst = max(worst, (wide, narrow))
    judge("bands", legal, f"widest band {worst[0]} wide and {worst[1]} narrow macros")

    # Ring block in the northeast, beside the west passage
    rings = [boxes[wrappers[name]] for name in ("ring0", "ring1", "ring2", "ring3") if name in wrappers]
    if len(rings) == 4:
        west = min(box[0] for box in rings) - core[0]
        judge("west passage", west >= WEST_PASSAGE - TOLERANCE,
              f"{west:.1f} um beside the ring block (at least {WEST_PASSAGE:.0f} um)")
        north = core[3] - max(box[3] for box in rings)
        east = core[2] - max(box[2] for box in rings)
        judge("ring block", north <= EDGE_PASSAGE and east <= EDGE_PASSAGE + TOLERANCE,
              f"{north:.1f} um from the north edge, {east:.1f} um from the east edge")
    else:
        judge("ring block", False, "not all four rings were found")

    # Keep-outs: no row reaches into a macro's halo, so detailed placement keeps every cell out of it.
    # Global placement still lets a few cells overlap a macro; they are counted for information.
    halo_x, halo_y = halo
    crossing_rows = 0
    for row in block.getRows():
        left, bottom, right, top = box_um(block, row.getBBox())
        for box in boxes.values():
            if (left < box[2] + halo_x - TOLERANCE and right > box[0] - halo_x + TOLERANCE
                    and bottom < box[3] + halo_y - TOLERANCE and top > box[1] - halo_y + TOLERANCE):
                crossing_rows += 1
                break
    judge("keep-outs", crossing_rows == 0 and len(list(block.getRows())) > 0,
          f"{crossing_rows} rows inside a macro halo of {halo_x:g} x {halo_y:g} um")
    overlapping = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        left, bottom, right, top = box_um(block, inst.getBBox())
        x, y = (left + right) / 2, (bottom + top) / 2
        if any(box[0] < x < box[2] and box[1] < y < box[3] for box in boxes.values()):
            overlapping += 1
    judge("cells over macros before legalization", True, f"{overlapping} cells")


# PINS
def pin_side(block, bterm):
    die = box_um(block, block.getDieArea())
    sides, layers = set(), set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            left, bottom, right, top = box_um(block, box)
            layers.add(box.getTechLayer().getName())
            if left <= die[0] + TOLERANCE:
                sides.add("west")
            if right >= die[2] - TOLERANCE:
                sides.add("east")
            if bottom <= die[1] + TOLERANCE:
                sides.add("south")
            if top >= die[3] - TOLERANCE:
                sides.add("north")
    return sides, layers, bterm.getBBox()


def check_pins(block):
    groups = [
        ("channelizer", r"^(afe_valid|afe_chan\[\d+\]|afe_data\[\d+\]|afe_clk|afe_rst_n)$", {"west"}),
        ("MAC stream", r"^mac_\w+(\[\d+\])?$", {"east"}),
        ("register port", r"^host_\w+(\[\d+\])?$", {"south"}),
        ("clocks, reset and test", r"^(clk_hi|clk_lo|scan_clk|rst_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$",
         {"south", "west"}),
    ]
    corner = 400.0
    die = box_um(block, block.getDieArea())
    counted = {name: [0, 0] for name, _, _ in groups}
    for bterm in block.getBTerms():
        name = bterm.getName()
        sides, layers, box = pin_side(block, bterm)
        if bterm.getSigType() in ("POWER", "GROUND"):
            judge(f"supply pin {name}", layers == {SUPPLY_PIN_LAYER}, f"on {sorted(layers)}")
            continue
        judge(f"pin layer {name}", bool(layers) and layers <= set(SIGNAL_LAYERS), f"on {sorted(layers)}")
        for group, pattern, wanted in groups:
            if not re.match(pattern, name):
                continue
            good = len(sides) == 1 and sides <= wanted
            if group == "clocks, reset and test":
                x = microns(block, box.xMin()) - die[0]
                y = microns(block, box.yMin()) - die[1]
                good = good and x < corner and y < corner
            counted[group][0] += 1
            counted[group][1] += 0 if good else 1
            if not good:
                judge(f"pin side {name}", False, f"{sorted(sides)} is not the {group} side")
            break
        else:
            judge(f"pin side {name}", False, "belongs to no interface of the plan")
    for group, (count, wrong) in counted.items():
        judge(f"pin sides {group}", count > 0 and wrong == 0, f"{count} pins, {wrong} on the wrong side")


# ROUTING LAYERS
def check_routing(block):
    tech = block.getTech()
    low, high = block.getMinRoutingLayer(), block.getMaxRoutingLayer()
    names = {layer.getRoutingLevel(): layer.getName() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
    judge("signal routing layers", (names.get(low), names.get(high)) == (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]),
          f"{names.get(low)} to {names.get(high)} in the database")
    top = tech.findLayer(SIGNAL_LAYERS[-1]).getRoutingLevel()
    above = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                above += 1
                break
    judge("signal wires above Metal5", above == 0, f"{above} nets")


# SCAN CHAINS
def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return net.getName()
        source = driver.getInst()
        master = source.getMaster().getName()
        if master.startswith("sg13g2_slgcp_"):
            net = source.findITerm("CLK").getNet()
        elif master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
            net = source.findITerm("A").getNet()
        else:
            return plain_name(source)
    return None


def synchronizer_or_leg(inst, block):
    name = plain_name(inst)
    if re.search(r"/leg[01]_sync[01]$", name):
        return True
    if re.search(r"/stage0(\$.*)?$", name):
        return True
    # Synthesis names a second stage after the synchronizer's output net, so it is found by its first
    # stage. Hold repair may put delay cells between the two, so the D input is traced back through them.
    net = inst.findITerm("D").getNet()
    while net is not None:
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return False
        source = driver.getInst()
        if source.getMaster().getName().startswith(REPEATERS):
            net = source.findITerm("A").getNet()
            continue
        return re.search(r"/stage0(\$.*)?$", plain_name(source)) is not None
    return False


def through_buffers(net):
    """The net and every net that buffers repeat it onto."""
    # Hold repair after the clock tree puts delay cells into the chains and the scan_en tree, so they
    # are followed like buffers.
    reached, pending = [net], [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith(REPEATERS):
                output = next(i for i in inst.getITerms() if i.isOutputSignal())
                if output.getNet() is not None and output.getNet() not in reached:
                    reached.append(output.getNet())
                    pending.append(output.getNet())
    return reached


def next_element(nets):
    for net in nets:
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if master in SCAN_MASTERS and iterm.getMTerm().getName() == "SCD":
                return iterm.getInst()
            if master == LOCKUP_MASTER and iterm.getMTerm().getName() == "D":
                return iterm.getInst()
    return None


def check_scan(block):
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in SCAN_MASTERS]
    plain = [inst for inst in block.getInsts() if PLAIN_FLOP.match(inst.getMaster().getName())]
    stray = [plain_name(inst) for inst in plain if not synchronizer_or_leg(inst, block)]
    judge("scan replacement", len(scan_flops) > 0 and not stray,
          f"{len(scan_flops)} scan flops, {len(plain)} plain flops, {len(stray)} outside the clock muxes "
          f"and synchronizers {stray[:3]}")

    seen = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None or scan_out.getNet() is None:
            judge(f"scan chain {chain}", False, "scan ports are missing")
            continue
        net, length, lockups, broken = scan_in.getNet(), 0, 0, ""
        previous_root, last = None, None
        end = scan_out.getNet()
        while True:
            reach = through_buffers(net)
            element = next_element(reach)
            if element is None:
                if length == 0 or end not in reach:
                    broken = f"ends at net {net.getName()} before scan_out"
                break
            if element.getMaster().getName() == LOCKUP_MASTER:
                lockups += 1
                net = element.findITerm("Q").getNet()
                previous_root = None
                continue
            if element.getId() in seen:
                broken = f"passes {plain_name(element)} twice"
                break
            seen.add(element.getId())
            root = clock_root(element)
            if previous_root is not None and root != previous_root:
                broken = f"changes clock root at {plain_name(element)} without a lockup latch"
                break
            previous_root = root
            length += 1
            last = element
            net = element.findITerm("Q").getNet()
        if not broken and last is not None and synchronizer_or_leg(last, block):
            broken = f"ends on the synchronizer stage {plain_name(last)}"
        judge(f"scan chain {chain}", not broken, broken or f"{length} flops, {lockups} lockup latches")
        lengths.append(length)
    unchained = len(scan_flops) - len(seen)
    judge("scan chains complete", unchained == 0, f"{unchained} scan flops in no chain")
    if lengths:
        judge("scan chains balanced", max(lengths) - min(lengths) <= 1,
              f"lengths {min(lengths)} to {max(lengths)}")

    enabled = {net.getName() for net in through_buffers(block.findBTerm("scan_en").getNet())}
    loose = sum(1 for inst in scan_flops
                if inst.findITerm("SCE").getNet() is None or inst.findITerm("SCE").getNet().getName() not in enabled)
    judge("scan enable", loose == 0, f"{loose} scan flops without scan_en")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed or final database")
    parser.add_argument("--synth-odb", required=True, help="synthesized database, for the starting utilization")
    parser.add_argument("--config", required=True, help="flow settings")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    block = read_block(args.odb)
    synth_block = read_block(args.synth_odb)

    config = config_values(args.config)
    check_settings(config)
    check_outline(block, synth_block, float(config["GEODE_FREEZE_CELL_AREA"]))
    check_macros(block, [float(value) for value in config["MACRO_PLACE_HALO"].split()])
    check_pins(block)
    check_routing(block)
    check_scan(block)

    failed = [result for result in results if not result[1]]
    with open(args.report, "w") as report:
        for name, passed, detail in results:
            line = f"{'PASS' if passed else 'FAIL'} {name}: {detail}"
            report.write(line + "\n")
            if not passed or not name.startswith(("orientation", "fixed", "legal", "edge passage", "overlap",
                                                  "band channel", "channel", "pin layer", "supply pin")):
                print(line)
        verdict = f"FLOORPLAN CHECK {'FAIL' if failed else 'PASS'}: {len(results)} items, {len(failed)} failed"
        report.write(verdict + "\n")
        print(verdict)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
