import argparse
import collections
import hashlib
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--sram-gds", nargs="+", required=True)
args = parser.parse_args()


def geometry_digest(layout, index, memo):
    if index in memo:
        return memo[index]
    cell = layout.cell(index)
    parts = []
    for layer in layout.layer_indexes():
        region = db.Region(cell.shapes(layer))
        region.merge()
        polygons = sorted(str(polygon) for polygon in region.each())
        texts = cell.shapes(layer).each(db.Shapes.STexts)
        labels = sorted({f"{shape.text.string} {shape.text.trans}" for shape in texts})
        if polygons or labels:
            parts.append((str(layout.get_info(layer)), tuple(polygons), tuple(labels)))
    placements = set()
    for instance in cell.each_inst():
        array = instance.cell_inst
        placements.add((geometry_digest(layout, array.cell_index, memo), str(array.cplx_trans),
                        array.na, array.nb, str(array.a), str(array.b)))
    digest = hashlib.sha1(repr((sorted(parts), sorted(placements))).encode()).hexdigest()
    memo[index] = digest
    return digest


def count_shapes(layout, cell):
    return sum(1 for layer in layout.layer_indexes() for _ in cell.begin_shapes_rec(layer))


# LAYOUT
layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
print(f"READ gds {args.gds}, {layout.cells()} cells, top cells {' '.join(tops)}, dbu {layout.dbu}")
print(f"RESULT cells {layout.cells()}")
if tops != ["geode_rxbb"]:
    print(f"MISSING top cell geode_rxbb alone, found {' '.join(tops) or 'none'}")
top = layout.cell("geode_rxbb")

# OUTLINE
# The layout's extent must be the abstract's size.
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", open(args.lef).read(), re.M)
if top is not None and size:
    box = top.dbbox()
    print(f"RESULT extent_um {box.width():.3f} x {box.height():.3f}, LEF size {size.group(1)} x {size.group(2)}")
    if abs(box.width() - float(size.group(1))) > 0.001 or abs(box.height() - float(size.group(2))) > 0.001:
        print("UNMATCHED layout extent and LEF size differ")
elif not size:
    print(f"MISSING SIZE in {args.lef}")

# UNDEFINED CELLS
# A cell that is placed but never defined reads back as a ghost cell, with no shapes.
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        print(f"MISSING layout of cell {cell.name}, placed but not defined")

# SRAM LAYOUTS
# Each SRAM of the netlist must be placed as often as the netlist has it, with the kit's own layout.
expected = collections.Counter(re.findall(r"^\s*(RM_IHPSG13_\S+)\s", open(args.netlist).read(), re.M))
placed = collections.Counter()
if top is not None:
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("RM_IHPSG13_"):
            placed[name] += instance.size()
for kit_file in args.sram_gds:
    kit = db.Layout()
    kit.read(kit_file)
    kit_top = kit.top_cells()[0]
    name = kit_top.name
    if name not in expected:
        continue
    if layout.cell(name) is None:
        print(f"MISSING SRAM layout {name}")
        continue
    if placed[name] != expected[name]:
        print(f"UNMATCHED SRAM {name} placed {placed[name]} times, the netlist has {expected[name]}")

    # The SRAM is compared with the kit's layout by a digest of its geometry: each cell's own shapes as
    # merged polygons by layer, its labels, and the set of its placements with their cells' digests.
    # Shapes or placements drawn twice, as the merge of several SRAM files leaves them, give the same
    # digest as the kit's.
    ours = geometry_digest(layout, layout.cell(name).cell_index(), {})
    theirs = geometry_digest(kit, kit_top.cell_index(), {})
    shapes = count_shapes(layout, layout.cell(name))
    kit_shapes = count_shapes(kit, kit_top)
    print(f"RESULT sram {name} placed {placed[name]} of {expected[name]}, geometry "
          f"{'equal to' if ours == theirs else 'different from'} the kit's, {shapes} shapes against {kit_shapes}")
    if ours != theirs:
        print(f"UNMATCHED SRAM {name} differs from the kit's layout")
    elif shapes != kit_shapes:
        print(f"NOTE SRAM {name} carries {shapes - kit_shapes} shapes drawn more than once")

for name in expected:
    if not any(name in kit_file for kit_file in args.sram_gds):
        print(f"MISSING kit layout of {name} among the SRAM files given")

print("READBACK DONE")
