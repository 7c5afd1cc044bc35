# Chip layout stream

import os
import re
import sys

import pya

flow_home = os.environ["FLOW_HOME"]
sys.path.insert(0, os.path.join(flow_home, "util"))
import def2stream  # noqa: E402
import generate_klayout_tech  # noqa: E402

platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

# Check the platform's bond pad against its abstract
# The merge puts every cell's origin at its DEF location, so the bond pad's GDS must span the LEF's
# SIZE from its origin, as FOREIGN 0 0 states. def_file, gds_file, tech_dir, core_lef, core_gds,
# bond_pad_lef, bond_pad_gds and seal_gds come from klayout's -rd options.
with open(bond_pad_lef) as handle:  # noqa: F821
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.MULTILINE)
pad_layout = pya.Layout()
pad_layout.read(bond_pad_gds)  # noqa: F821
pad_cell = pad_layout.cell("bondpad_70x70")
if size is None or pad_cell is None:
    print(f"chip_stream: no bondpad_70x70 size in {bond_pad_lef} or cell in {bond_pad_gds}")  # noqa: F821
    sys.exit(1)
pad_size = [round(float(value) / pad_layout.dbu) for value in size.groups()]
if pad_cell.bbox() != pya.Box(0, 0, *pad_size):
    print(f"chip_stream: the bond pad {pad_cell.bbox()} does not span {size.group(1)} x {size.group(2)} um from its origin")
    sys.exit(1)
print(f"chip_stream: bond pad {pad_cell.dbbox()} from {bond_pad_gds}")  # noqa: F821

# Write the technology file
# Its LEF paths count from the DEF's folder, because KLayout reads them from there and would
# otherwise drop the vias with only a warning.
lef_files = [
    os.path.join(library, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(library, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(library, "sg13g2_io", "lef", "sg13g2_io.lef"),
    os.path.abspath(bond_pad_lef),  # noqa: F821
    os.path.abspath(core_lef),  # noqa: F821
]
tech_file = os.path.join(os.path.abspath(tech_dir), "klayout.lyt")  # noqa: F821
print(f"chip_stream: writing {tech_file}")
generate_klayout_tech.generate_klayout_tech(
    template_lyt=os.path.join(platform, "sg13g2.lyt"),
    output_lyt=tech_file,
    lef_files=lef_files,
    reference_dir=os.path.dirname(os.path.abspath(def_file)),  # noqa: F821
    map_files=[os.path.join(platform, "sg13g2.map")],
    use_relative_paths=True,
)

# Read only the listed LEFs
# KLayout also reads every LEF in the DEF's folder by default, where the floorplan may have left
# the partition's placeholder abstract.
with open(tech_file) as handle:
    tech_text = handle.read()
if tech_text.count("<read-lef-with-def>true</read-lef-with-def>") != 1:
    print("chip_stream: no read-lef-with-def option in the technology file")
    sys.exit(1)
with open(tech_file, "w") as handle:
    handle.write(tech_text.replace("<read-lef-with-def>true</read-lef-with-def>", "<read-lef-with-def>false</read-lef-with-def>"))

# Merge the DEF with the layouts of the cells, pads, bond pads and the core partition
gds_files = [
    os.path.join(library, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(library, "sg13g2_io", "gds", "sg13g2_io.gds"),
    bond_pad_gds,  # noqa: F821
    core_gds,  # noqa: F821
]
# Allow the SRAMs' empty cells
# These bit-cell wrappers inside the partition hold no shapes in the kit's own SRAM layouts, so the
# merge would report them as missing.
empty_cells = r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$"
print(f"chip_stream: streaming {def_file} to {gds_file}")  # noqa: F821
errors = def2stream.merge_gds(
    pya_mod=pya,
    tech_file=tech_file,
    layer_map="",
    in_def=os.path.abspath(def_file),  # noqa: F821
    design_name="serval_chip",
    in_files=" ".join(gds_files),
    seal_file=seal_gds,  # noqa: F821
    out_file=gds_file,  # noqa: F821
    allow_empty=empty_cells,
)
print(f"chip_stream: {errors} errors")

# Check the top cell's contents
# KLayout reads each via of the DEF as a cell of its own, and the signal wires use the technology
# LEF's vias (VIA_Via1_YY and so on), so a top cell without them has lost its signal vias.
layout = pya.Layout()
layout.read(gds_file)  # noqa: F821
top = layout.cell("serval_chip")
children = {}
for inst in top.each_inst():
    children[inst.cell.name] = children.get(inst.cell.name, 0) + 1
vias = sum(count for name, count in children.items() if name.startswith("VIA_Via"))
print(f"chip_stream: {vias} signal via instances in serval_chip")
for name, wanted in (("bondpad_70x70", 92), ("serval_core", 1), ("sealring_top", 1)):
    found = children.get(name, 0)
    print(f"chip_stream: {found} instances of {name}")
    if found != wanted:
        print(f"chip_stream: expected {wanted} instances of {name}")
        errors += 1
if vias == 0:
    print("chip_stream: no signal via in the top cell")
    errors += 1
# Check that the seal ring's boundary is the die of the DEF
with open(def_file) as handle:  # noqa: F821
    die = None
    for line in handle:
        if line.startswith("DIEAREA"):
            numbers = [int(word) for word in line.replace("(", " ").replace(")", " ").split()[1:5]]
            die = pya.Box(*numbers)
            break
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(line.split()[3])
seal_cell = layout.cell("sealring_top")
if die is None or seal_cell is None:
    print("chip_stream: no die area in the DEF or no seal ring to hold to it")
    errors += 1
else:
    scale = layout.dbu * def_units
    die = pya.Box(round(die.left / scale), round(die.bottom / scale), round(die.right / scale), round(die.top / scale))
    seal_box = seal_cell.bbox()
    print(f"chip_stream: seal ring {seal_box}, die {die}")
    if seal_box != die:
        print("chip_stream: the seal ring does not match the die")
        errors += 1
if layout.cell("bondpad_70x70").bbox().empty():
    print("chip_stream: the bond pad cell is empty")
    errors += 1
sys.exit(1 if errors else 0)
