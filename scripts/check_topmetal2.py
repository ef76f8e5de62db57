import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# RULE
# The kit's TM2.bR keeps TopMetal2 lines 5 um apart where one of them is wider than 5 um and they run
# side by side for more than 50 um. Like the kit's deck, the check reads the drawing layer without fill.
WIDE_LINE = 5.0
PARALLEL_RUN = 50.0
SPACE = 5.0
WORST_SHOWN = 10


def kit_layer(layer_properties, name):
    for entry in ElementTree.parse(layer_properties).getroot().iter("properties"):
        if entry.findtext("name") == name:
            layer, datatype = entry.findtext("source").split("@")[0].split("/")
            return int(layer), int(datatype)
    raise LookupError(f"{name} is not in {layer_properties}")


def violations(gds, layer_properties):
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{gds} has {len(tops)} top cells")
    dbu = layout.dbu

    def shapes(name):
        index = layout.find_layer(*kit_layer(layer_properties, name))
        region = db.Region() if index is None else db.Region(tops[0].begin_shapes_rec(index))
        region.merge()
        return region

    topmetal2 = shapes("TopMetal2.drawing")
    if topmetal2.is_empty():
        raise ValueError(f"{gds} has no TopMetal2 shapes")

    # Wide parts, as the kit's deck derives them
    # Shrinking by half the width and growing back keeps only the parts wider than 5 um. Inductor
    # areas are left out of the wide parts, as in the deck.
    half = round(WIDE_LINE / 2 / dbu)
    wide = (topmetal2 - shapes("IND.drawing")).sized(-half).sized(half)

    # Spacing along a parallel run
    # Shielding is off, because every wide edge lies on an edge of the full layer and would shield
    # itself. A pair with a third line between them is then reported too, but the kit's 2 um width and
    # space rules put such a pair at least 6 um apart.
    pairs = topmetal2.separation_check(
        wide, round(SPACE / dbu), min_projection=round(PARALLEL_RUN / dbu) + 1, shielded=False)
    places = []
    seen = set()
    for pair in pairs.each():
        # Each place shows up from both of its lines when both are wide.
        edges = frozenset(tuple(sorted(((edge.x1, edge.y1), (edge.x2, edge.y2))))
                          for edge in (pair.first, pair.second))
        if edges in seen:
            continue
        seen.add(edges)
        box = pair.bbox()
        run = min(pair.first.length(), pair.second.length()) * dbu
        places.append((pair.distance() * dbu, box.center().x * dbu, box.center().y * dbu, run))
    places.sort()
    return len(topmetal2), wide.area() * dbu * dbu, places


def check(gds, layer_properties, report):
    try:
        shapes, wide_area, places = violations(gds, layer_properties)
    except Exception as error:
        lines = [f"FAIL {gds}: {error}"]
        passed = False
    else:
        lines = [f"{gds}: {shapes} TopMetal2 shapes, {wide_area:.0f} um2 of them wider than {WIDE_LINE:g} um"]
        for distance, x, y, run in places[:WORST_SHOWN]:
            lines.append(f"FAIL TM2.bR at {x:.2f} {y:.2f} um: {distance:.3f} um apart over a run of "
                         f"{run:.1f} um")
        passed = not places
        count = f"{len(places)} place" + ("" if len(places) == 1 else "s")
        lines.append(f"TOPMETAL2 CHECK {'PASS' if passed else 'FAIL'}: {count} closer than "
                     f"{SPACE:g} um beside a line wider than {WIDE_LINE:g} um over more than {PARALLEL_RUN:g} um")
    with open(report, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return passed


# SELFTEST
def two_lines(path, layer_properties, gap):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("topmetal2_selftest")
    layer = layout.layer(*kit_layer(layer_properties, "TopMetal2.drawing"))
    width, length = 6.0, 100.0
    top.shapes(layer).insert(db.DBox(0, 0, length, width))
    top.shapes(layer).insert(db.DBox(0, width + gap, length, 2 * width + gap))
    layout.write(path)


def selftest(folder, layer_properties):
    os.makedirs(folder, exist_ok=True)
    outcome = True
    for name, gap, wanted in (("close", 4.0, False), ("apart", 6.0, True)):
        gds = os.path.join(folder, f"{name}.gds")
        two_lines(gds, layer_properties, gap)
        passed = check(gds, layer_properties, os.path.join(folder, f"{name}.txt"))
        if passed != wanted:
            print(f"FAIL selftest: two 6 um lines {gap:g} um apart {'passed' if passed else 'failed'}")
            outcome = False
    print(f"TOPMETAL2 SELFTEST {'PASS' if outcome else 'FAIL'}")
    return outcome


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                         "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--gds")
    parser.add_argument("--report")
    parser.add_argument("--selftest", metavar="FOLDER")
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest(args.selftest, args.layers) else 1
    if not args.gds or not args.report:
        parser.error("--gds and --report are needed")
    return 0 if check(args.gds, args.layers, args.report) else 1


if __name__ == "__main__":
    sys.exit(main())
