# Chip fill

import re
import sys
import time

import pya

# Read the merged layout
# in_gds and out_gds come from klayout's -rd options.
layout = pya.Layout()
layout.read(in_gds)  # noqa: F821
top = layout.cell("serval_chip")
if top is None:
    print(f"chip_fill: no cell serval_chip in {in_gds}")  # noqa: F821
    sys.exit(1)
dbu = layout.dbu
start = time.time()


def um(value):
    return int(round(value / dbu))


def layer(number, datatype=0):
    index = layout.find_layer(number, datatype)
    return index if index is not None else layout.layer(number, datatype)


# Fill only inside the seal ring
inside = pya.Region(top.begin_shapes_rec(layer(39))).merged().holes()
if inside.is_empty():
    print("chip_fill: no seal ring, so nothing to fill inside")
    sys.exit(1)

# Keep device layers off every cell, because no device layer may lie over a cell
# Each cell's outline is widened by the largest Activ fill keep-out of the kit (AFil.i, 1.5 um).
outlines = pya.Region()
for inst in top.each_inst():
    if inst.cell.name != "sealring_top":
        outlines.insert(inst.bbox())
activ_keep_out = outlines.merged().sized(um(1.5))

# Fill patterns of the kit's own fill scripts: layer, square sizes, space between squares,
# and space to drawn shapes of the layer
# The kit's own patterns left Metal2 at 34% against the global minimum of 35%, so Metal1 to Metal5
# get a third pass of 1.0 um squares, the kit's minimum fill width, 0.6 um apart (the minimum fill
# space is 0.42 um), in the gaps between the partition's wires. Metal2 still read 33.75% in run
# clean-2, so its large squares are 4 um wide and 1 um apart (64% where they fit, against 49%).
metals = [
    ("Metal1", 8, ((3.5, 1.5), (1.0, 1.5), (1.0, 0.6)), 0.42),
    ("Metal2", 10, ((4.0, 1.0), (1.0, 1.5), (1.0, 0.6)), 0.42),
    ("Metal3", 30, ((4.0, 2.0), (1.0, 2.0), (1.0, 0.6)), 0.42),
    ("Metal4", 50, ((4.0, 2.0), (1.0, 2.0), (1.0, 0.6)), 0.42),
    ("Metal5", 67, ((4.0, 2.0), (1.0, 2.0), (1.0, 0.6)), 0.42),
]
top_metals = [
    ("TopMetal1", 126, ((5.0, 10.0, 3.05),), 3.0),
    ("TopMetal2", 134, ((5.0, 10.0, 3.05),), 3.0),
]


def fill_cell(name, number, width, height, space):
    cell = layout.create_cell(name)
    cell.shapes(layer(number, 22)).insert(pya.Box(um(space / 2), um(space / 2), um(space / 2 + width), um(space / 2 + height)))
    return cell, pya.Box(0, 0, um(width + space), um(height + space))


# Find the SRAMs inside the partition
# Their Metal1 to Metal4 are nearly solid, so those layers are not filled over them, and their
# shapes, a million in some tiles, are not read.
sram_name = re.compile(r"RM_IHPSG13_1P_\d+x\d+_c\d_bm_bist$")
sram_cells = [cell.cell_index() for cell in layout.each_cell() if sram_name.match(cell.name)]
sram_outlines = pya.Region()
instances = top.begin_instances_rec()
instances.targets = sram_cells
while not instances.at_end():
    sram_outlines.insert((instances.trans() * instances.inst_trans()) * instances.inst_cell().bbox())
    instances.next()
sram_outlines.merge()
print(f"chip_fill: {sram_outlines.count()} SRAM outlines kept free of fill on Metal1 to Metal4")
sram_layers = {"Metal1", "Metal2", "Metal3", "Metal4"}

# Work in tiles, so that each step sees only the shapes near it
tile = um(125.0)
bounds = inside.bbox()
halo = um(5.0)
no_fill = pya.Region(top.begin_shapes_rec(layer(160)))
patterns = {}
for name, number, passes, keep in metals:
    patterns[name] = [fill_cell(f"serval_chip_{name}_fill_{k}", number, size, size, space) for k, (size, space) in enumerate(passes)]
for name, number, passes, keep in top_metals:
    patterns[name] = [fill_cell(f"serval_chip_{name}_fill", number, width, height, space) for width, height, space in passes]
# Activ fill is 4 um wide and 1 um apart, the kit's minimum fill space, because its own pattern
# (3.4 um, 1.6 um apart) left Activ at 34.82% against the global minimum of 35% in run clean-2.
activ_cell, activ_box = fill_cell("serval_chip_Activ_fill", 1, 4.0, 4.0, 1.0)
patterns["Activ"] = [(activ_cell, activ_box)]

for y in range(bounds.bottom, bounds.top, tile):
    for x in range(bounds.left, bounds.right, tile):
        box = pya.Box(x, y, min(x + tile, bounds.right), min(y + tile, bounds.top))
        area = (inside & pya.Region(box))
        if area.is_empty():
            continue
        search = box.enlarged(halo, halo)
        for name, number, _, keep in metals + top_metals:
            drawn = pya.Region()
            for datatype in (0, 23, 24):
                shapes = top.begin_shapes_rec_overlapping(layer(number, datatype), search)
                if name in sram_layers:
                    shapes.unselect_cells(sram_cells)
                drawn += pya.Region(shapes)
            free = area - drawn.sized(um(keep)) - no_fill
            if name in sram_layers:
                free -= sram_outlines.sized(um(keep))
            # Fill with the large squares, then what they leave with the smaller ones
            for cell, footprint in patterns[name]:
                if free.is_empty():
                    break
                parts = pya.Region()
                untouched = pya.Region()
                top.fill_region(free, cell.cell_index(), footprint, pya.Point(x, y), parts, pya.Vector(), untouched)
                free = parts + untouched
    print(f"chip_fill: row at {y * dbu:.0f} um done after {time.time() - start:.0f} s", flush=True)

# Fill Activ outside the cells only, in one step, since it has no drawn shapes to read
# The seal ring is one cell over the whole die, so its own Activ is kept out by a 5 um margin instead.
top.fill_region(inside.sized(-um(5.0)) - activ_keep_out, activ_cell.cell_index(), activ_box, pya.Point(0, 0))

# Report the fill of each layer
failed = False
die_area = inside.area() * dbu * dbu
for name, cells in patterns.items():
    filled = 0.0
    for cell, _ in cells:
        shape_area = sum(pya.Region(cell.begin_shapes_rec(index)).area() for index in layout.layer_indexes()) * dbu * dbu
        count = sum(inst.size() for inst in top.each_inst() if inst.cell_index == cell.cell_index())
        filled += count * shape_area
    print(f"chip_fill: {name} fill {filled / 1e6:.3f} mm2, {100 * filled / die_area:.1f}% of the area inside the seal ring")
    if filled == 0.0:
        failed = True
if failed:
    print("chip_fill: a layer got no fill")
    sys.exit(1)

layout.write(out_gds)  # noqa: F821
print(f"chip_fill: wrote {out_gds} after {time.time() - start:.0f} s")  # noqa: F821
