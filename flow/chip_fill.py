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

# Metal1 to Metal5 get 5 um squares, the widest fill of MFil.a2, then pieces cut from the space the
# squares leave, on a grid fixed to the die with the squares' pitch (MFil.a1 1.0 um, MFil.b and
# MFil.c 0.42 um)
# Pieces follow the gaps between wires, where squares of a fixed grid rarely fit. In clean-5's chip
# the routed logic beside the SRAMs got 2% of Metal2 as fill, so its windows fell under 25%. Squares
# and pieces 1 um apart raise Metal5 to 69%, over the global maximum of 60%, so they are 2.5 um
# apart, and 2 um on Metal2, which has the least drawn metal.
metals = [("Metal1", 8, 2.5), ("Metal2", 10, 2.0), ("Metal3", 30, 2.5), ("Metal4", 50, 2.5), ("Metal5", 67, 2.5)]
square = 5.0
piece_width = 1.0
piece_space = 0.42
keep = 0.42

# TopMetal1 and TopMetal2 keep the kit's pattern: layer, width, height, space between shapes, and
# space to drawn shapes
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

# Keep every piece within half a density window (400 um) of an SRAM, and elsewhere only pieces of
# 4 um2 or more, which saves shapes where the windows have coverage to spare
near_sram = sram_outlines.sized(um(400.0))
least_near = um(1.0) * um(1.0)
least_far = um(2.0) * um(2.0)


# Open a region to the fill's minimum width
# Sizing drops short slanted edges, as at the IO corner cells, so the result is clipped to the region.
def opened(region):
    return region.sized(-um(piece_width / 2)).sized(um(piece_width / 2)) & region


def cut_pieces(free, box, space, least):
    # Cut the free area on a grid fixed to the die, so that no piece exceeds 5 x 5 um
    lines = pya.Region()
    pitch = um(square + space)
    gap = um(space)
    first_x = box.left - box.left % pitch - pitch
    for x in range(first_x, box.right + pitch, pitch):
        lines.insert(pya.Box(x, box.bottom - pitch, x + gap, box.top + pitch))
    first_y = box.bottom - box.bottom % pitch - pitch
    for y in range(first_y, box.top + pitch, pitch):
        lines.insert(pya.Box(box.left - pitch, y, box.right + pitch, y + gap))
    pieces = opened(free - lines)

    # Pull apart pieces that the opening left closer than MFil.b
    # Two parts joined by a short neck under 1 um wide come apart with only the neck's length between them.
    for _ in range(2):
        gaps = pieces.space_check(um(piece_space)).polygons(1)
        if gaps.is_empty():
            break
        pieces = opened(pieces - gaps.sized(um(piece_space / 2)))

    # Drop pieces that still break a fill rule, have slanted edges, or are too small
    faults = pieces.space_check(um(piece_space)).polygons(1) + pieces.width_check(um(piece_width)).polygons(1)
    pieces = pieces.not_interacting(faults).rectilinear()
    pieces = pieces.with_bbox_max(0, um(square) + 1, False)

    # Drop pieces with a corner off the 5 nm drawing grid
    # Pieces cut beside slanted or sized shapes can end between grid points, which the deck's
    # metal filler grid rules reject (1,106 markers in run fill-4's chip).
    off_grid = pieces.grid_check(um(0.005), um(0.005)).polygons(1)
    pieces = pieces.not_interacting(off_grid)
    return pieces.with_area(least, None, False)


# Work in tiles, so that each step sees only the shapes near it
tile = um(125.0)
bounds = inside.bbox()
halo = um(5.0)
no_fill = pya.Region(top.begin_shapes_rec(layer(160)))
patterns = {}
for name, number, space in metals:
    patterns[name] = [fill_cell(f"serval_chip_{name}_fill", number, square, square, space)]
for name, number, passes, _ in top_metals:
    patterns[name] = [fill_cell(f"serval_chip_{name}_fill", number, width, height, space) for width, height, space in passes]
piece_cells = {}
for name, number, _ in metals:
    piece_cells[name] = layout.create_cell(f"serval_chip_{name}_fill_pieces")
    top.insert(pya.CellInstArray(piece_cells[name].cell_index(), pya.Trans()))
# Activ fill is 4 um wide and 1 um apart, the kit's minimum fill space, because its own pattern
# (3.4 um, 1.6 um apart) left Activ at 34.82% against the global minimum of 35% in run clean-2.
activ_cell, activ_box = fill_cell("serval_chip_Activ_fill", 1, 4.0, 4.0, 1.0)
patterns["Activ"] = [(activ_cell, activ_box)]


def drawn_near(name, number, search):
    drawn = pya.Region()
    for datatype in (0, 23, 24):
        shapes = top.begin_shapes_rec_overlapping(layer(number, datatype), search)
        if name in sram_layers:
            shapes.unselect_cells(sram_cells)
        drawn += pya.Region(shapes)
    return drawn


for y in range(bounds.bottom, bounds.top, tile):
    for x in range(bounds.left, bounds.right, tile):
        box = pya.Box(x, y, min(x + tile, bounds.right), min(y + tile, bounds.top))
        area = (inside & pya.Region(box))
        if area.is_empty():
            continue
        search = box.enlarged(halo, halo)
        least = least_far if (near_sram & pya.Region(box)).is_empty() else least_near

        # Fill the metals with squares, then pieces
        # Pieces stay 0.21 um inside the tile, so that those of neighbouring tiles keep MFil.b apart.
        for name, number, space in metals:
            free = area - drawn_near(name, number, search).sized(um(keep)) - no_fill
            if name in sram_layers:
                free -= sram_outlines.sized(um(keep))
            cell, footprint = patterns[name][0]
            parts = pya.Region()
            untouched = pya.Region()
            top.fill_region(free, cell.cell_index(), footprint, pya.Point(x, y), parts, pya.Vector(), untouched)
            inner = pya.Region(box.enlarged(-um(piece_space / 2), -um(piece_space / 2)))
            pieces = cut_pieces((parts + untouched) & inner, box, space, least)
            piece_cells[name].shapes(layer(number, 22)).insert(pieces)

        # Fill the top metals with the large shapes, then what they leave with the smaller ones
        for name, number, _, spacing in top_metals:
            free = area - drawn_near(name, number, search).sized(um(spacing)) - no_fill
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
placed = {}
for inst in top.each_inst():
    placed[inst.cell_index] = placed.get(inst.cell_index, 0) + inst.size()
failed = False
die_area = inside.area() * dbu * dbu
for name in [name for name, *_ in metals] + [name for name, *_ in top_metals] + ["Activ"]:
    cells = [cell for cell, _ in patterns[name]] + ([piece_cells[name]] if name in piece_cells else [])
    filled = 0.0
    count = 0
    for cell in cells:
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
        shape_area = sum(pya.Region(cell.shapes(index)).area() for index in layout.layer_indexes()) * dbu * dbu
        filled += placed.get(cell.cell_index(), 0) * shape_area
        count += placed.get(cell.cell_index(), 0) * shapes
    print(f"chip_fill: {name} fill {filled / 1e6:.3f} mm2, {100 * filled / die_area:.1f}% of the area inside the seal ring, {count} shapes")
    if filled == 0.0:
        failed = True
if failed:
    print("chip_fill: a layer got no fill")
    sys.exit(1)

layout.write(out_gds)  # noqa: F821
print(f"chip_fill: wrote {out_gds} after {time.time() - start:.0f} s")  # noqa: F821
