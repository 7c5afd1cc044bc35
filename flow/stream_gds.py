# Core layout stream

import os
import sys

import pya

flow_home = os.environ["FLOW_HOME"]
sys.path.insert(0, os.path.join(flow_home, "util"))
import def2stream  # noqa: E402
import generate_klayout_tech  # noqa: E402

platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
masters = [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
]

# Write the technology file
# It is written into tech_dir from the platform's sg13g2.lyt, with its LEF paths counted from the
# DEF's folder, because KLayout reads them from there and would otherwise drop the vias with only
# a warning. def_file, gds_file, tech_dir and design come from klayout's -rd options.
lef_files = [
    os.path.join(library, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(library, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(library, "sg13g2_sram", "lef", master + ".lef") for master in masters]
tech_file = os.path.join(os.path.abspath(tech_dir), "klayout.lyt")  # noqa: F821
print(f"stream_gds: writing {tech_file}")
generate_klayout_tech.generate_klayout_tech(
    template_lyt=os.path.join(platform, "sg13g2.lyt"),
    output_lyt=tech_file,
    lef_files=lef_files,
    reference_dir=os.path.dirname(os.path.abspath(def_file)),  # noqa: F821
    map_files=[os.path.join(platform, "sg13g2.map")],
    use_relative_paths=True,
)

# Merge the DEF with the cells' and macros' layouts
gds_files = [os.path.join(library, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(library, "sg13g2_sram", "gds", master + ".gds") for master in masters
]
# Allow the SRAMs' empty cells
# These bit-cell wrappers hold no shapes in the kit's own SRAM layouts, so the merge would
# report them as missing.
empty_cells = r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$"
print(f"stream_gds: streaming {def_file} to {gds_file}")  # noqa: F821
errors = def2stream.merge_gds(
    pya_mod=pya,
    tech_file=tech_file,
    layer_map="",
    in_def=os.path.abspath(def_file),  # noqa: F821
    design_name=design,  # noqa: F821
    in_files=" ".join(gds_files),
    seal_file="",
    out_file=gds_file,  # noqa: F821
    allow_empty=empty_cells,
)
print(f"stream_gds: {errors} errors")

# Count the signal vias in the top cell
# KLayout reads each via of the DEF as a cell of its own. The signal wires use the technology
# LEF's vias (VIA_Via1_YY and so on), while the grid's vias are defined in the DEF itself, so a
# top cell without LEF vias means that the LEF views were not found and the signal wires are open.
layout = pya.Layout()
layout.read(gds_file)  # noqa: F821
vias = sum(1 for inst in layout.cell(design).each_inst() if inst.cell.name.startswith("VIA_Via"))  # noqa: F821
print(f"stream_gds: {vias} signal via instances in {design}")  # noqa: F821
if vias == 0:
    print("stream_gds: no signal via in the top cell")
    errors += 1
sys.exit(1 if errors else 0)
